set block [ord::get_db_block]
set clock [$block findNet clk]

proc memory_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# This file is both hooks of the stage: before the tree it prepares, after it finishes.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0

    # The platform estimates clock wires at 51 ohm/um, where the trunks will run on M5 (19 ohm/um).
    set_wire_rc -clock -layer M5

    # MEMORY CLOCK PINS OFF THE TREE
    # The tree builder puts macros on a tree of their own, clocked well apart from the registers.
    # Their pins leave the clock net here and join the register tree once it is built.
    foreach iterm [memory_clock_pins] {
        if {[$iterm getNet] ne $clock} {
            utl::error FLW 930 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on clk"
        }
        $iterm disconnect
    }
    return
}

# MEMORY CLOCK PINS ON THE REGISTER TREE
# The ungated tree runs from the port through the tree's buffers to the clock gates and the free
# registers. Each memory pin joins the nearest net of it that drives such a sink. It never joins
# a net behind a clock gate, which would gate the memory with that register group.
set leaves {}
set nets [list $clock]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[regexp {^(ICG|SDF|DFF)} [$master getName]]} {
            set leaf 1
        }
    }
    if {$leaf} {
        lappend leaves $net
    }
}

foreach iterm [memory_clock_pins] {
    if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 931 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still connected"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best ""
    set distance 1e18
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[[$driver getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $net
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 932 "no register tree net found for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    utl::info FLW 933 [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
