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

# Halves a list of {iterm x y} across its longer side until each part has at most limit sinks
# within span database units, half-perimeter.
proc clusters {sinks limit span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && ([llength $sinks] == 1 || $width + $height <= $span)} {
        return [list $sinks]
    }
    set wide [expr {$width >= $height}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [clusters [lrange $sorted $half end] $limit $span]]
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

    # CLOCK GATES BY REGISTER CLUSTER
    # One gate can drive 1,500 flops (the top K list), and the tree builder then balances gated
    # branches of very different depth and misses by 150 ps. Each gate is split by location until
    # it drives at most 12 flops within 15 um, each part is an ICGx4 among its flops, and the tree
    # is built only to the gates (CTS_ARGS -clk_nets), so that every gated branch is one short net.
    set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    set span [expr {15 * [$block getDbUnitsPerMicron]}]
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
            }
        }
        set index 0
        $gate swapMaster $gate_master
        foreach group [clusters $sinks 12 $span] {
            set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
            set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
            if {$index == 0} {
                set part $gate
            } else {
                set part [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
                foreach pin {CLK ENA SE} {
                    [$part findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$gated getName]_$index"]
                $net setSigType CLOCK
                [$part findITerm GCLK] connect $net
                foreach sink $group {
                    [lindex $sink 0] disconnect
                    [lindex $sink 0] connect $net
                }
            }
            $part setLocation $x $y
            $part setPlacementStatus PLACED
            incr index
        }
        if {$index > 1} {
            utl::info FLW 934 "[$gate getName] split in $index for [llength $sinks] flops"
        }
    }
    detailed_placement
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

# Each memory gets a BUFx4 of its own beside its clock pin, fed from the nearest leaf net, and is
# aimed memory_lead ps ahead of the mean register arrival, give or take memory_tolerance, so that
# the skew limit holds over the memory pins too. Hung on a leaf's parent net 30 ps ahead of that
# leaf's flops, as at first, they came 34 to 66 ps ahead of the flop mean and set the skew. The
# small lead still saves hold buffers at the memories' 50 ps hold, while their read data has over
# 500 ps to spare.
proc driver_of {net} {
    if {$net eq "" || $net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc parent_of {net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        return ""
    }
    set net [[$driver findITerm A] getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

source $::env(FLOW_DIR)/clock_edits.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_flop_arrivals] earliest latest mean
set memory_lead 10
set memory_tolerance 10
set target [expr {$mean - $memory_lead}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set memories {}
foreach iterm [memory_clock_pins] {
    if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 931 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still connected"
    }
    set memory [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        utl::error FLW 935 "[$memory getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set best ""
    set distance 1e18
    foreach net $leaves {
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    if {$best eq ""} {
        utl::error FLW 932 "no register tree net found for [$memory getName]"
    }

    set name "[$memory getName]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set side [expr {$x < ([[$memory getBBox] xMin] + [[$memory getBBox] xMax]) / 2 ? -1 : 1}]
    $buffer setLocation [expr {$x + $side * round(1.5 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    [$buffer findITerm A] connect $best
    lappend memories [dict create iterm $iterm buffer $buffer name $name feed $best stages 0 done 0]
}

# The memories move together, a step each a round, since each estimate takes the whole block, and
# every arrival of a round is read before any memory moves. A late memory climbs to its feed's
# parent, and an early one gets a BUFx2 stage beside its buffer (about 18 ps at SS). A stage
# beside the feed's driver instead, to take the long wire off the tree net, added about 50 ps,
# more than the tolerance allows.
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap memory $memories {get_property [clock_sta_pin [dict get $memory iterm]] arrival_max_rise}]
    set moved 0
    set updated {}
    foreach memory $memories arrival $arrivals {
        if {[dict get $memory done]} {
            lappend updated $memory
            continue
        }
        set buffer [dict get $memory buffer]
        set higher [parent_of [dict get $memory feed]]
        if {$arrival > $target + $memory_tolerance && [dict get $memory stages] == 0 && $higher ne ""} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $higher
            dict set memory feed $higher
            incr moved
        } elseif {$arrival < $target - $memory_tolerance && [dict get $memory stages] < 4} {
            lassign [$buffer getLocation] buffer_x buffer_y
            set stage_name "[dict get $memory name]_delay_[dict get $memory stages]"
            clock_output [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [clock_sta_pin [$buffer findITerm A]] \
                -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
                -buffer_name $stage_name -net_name $stage_name]
            dict incr memory stages
            incr moved
        } else {
            dict set memory done 1
            utl::info FLW 933 [format "%s clocked at %.1f ps from %s through %d delay stages, aimed at %.1f ps" \
                [dict get $memory name] $arrival [[dict get $memory feed] getName] [dict get $memory stages] $target]
        }
        lappend updated $memory
    }
    set memories $updated
    if {$moved == 0} {
        break
    }
}
detailed_placement

# SCAN CHAINS BY CLOCK BRANCH
# Chains were stitched by place alone, so neighbours in a chain often hang on different branches of
# the tree, and each such link is a hold path across the skew between them. Inside each chain,
# flops are now taken branch by branch in the order the chain first reaches each branch. The ends
# stay where they are, so the ports keep their nets.
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                return $inst
            }
            if {$pin eq "A" && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set links 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set order {}
    set flop [scan_successor [$port getNet]]
    while {$flop ne ""} {
        lappend order $flop
        set flop [scan_successor [[$flop findITerm QN] getNet]]
    }
    set first_seen [dict create]
    set keyed {}
    foreach flop $order {
        set branch [[[$flop findITerm CLK] getNet] getName]
        if {![dict exists $first_seen $branch]} {
            dict set first_seen $branch [dict size $first_seen]
        }
        lappend keyed [list [dict get $first_seen $branch] $flop]
    }
    set middle [lmap entry [lsort -integer -index 0 [lrange $keyed 1 end-1]] {lindex $entry 1}]
    set order [concat [lindex $order 0] $middle [lindex $order end]]
    for {set index 1} {$index < [llength $order]} {incr index} {
        set input [[lindex $order $index] findITerm SI]
        $input disconnect
        $input connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    }
    incr links [expr {[dict size $first_seen] - 1}]
    incr chain
}

# Buffers left without a load by the new links are removed. The tree's dummy loads have no output
# net and stay.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set removed 1
        }
    }
}
utl::info FLW 936 "$chain chains regrouped, $links links between clock branches"

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# SLEW AND SKEW ON THE BUILT TREE
# Long leaf nets are split, then early leaf nets delayed (flow/clock_edits.tcl). The skew target
# is 10 ps inside the 80 ps limit, for the routed clock wires that the estimate does not see.
lassign [clock_flop_arrivals] earliest latest mean
utl::info FLW 963 [format "tree as built: flops clocked %.1f to %.1f ps, mean %.1f ps (slow, late)" $earliest $latest $mean]
clock_split_slow_nets 60 45 20 30 25 BUFx12_ASAP7_75t_L cts
estimate_parasitics -placement
clock_delay_early_leaves 70 30 BUFx2_ASAP7_75t_L cts
estimate_parasitics -placement
lassign [clock_flop_arrivals] earliest latest mean
utl::info FLW 964 [format "tree after the edits: flops clocked %.1f to %.1f ps, mean %.1f ps (slow, late)" $earliest $latest $mean]

# REPAIR
# Hold repaired to 10 ps here and at global route read -10.8 ps at SS and -14.9 ps at FF once
# routed and extracted (Kudus-HRS runs, Second release run), so hold aims further here, on
# placement estimates, where repair is about seven times faster than at global route. An aim of
# 25 ps found 23,021 endpoints and stopped at the buffer limit (RSZ-0060, 22,000); 15 ps is
# taken, and global route keeps the flow's 10 ps.
# Hold buffers crowd the channel mouths, where the legalizer's default reach can fall short.
clock_keep_buffers
set hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
repair_timing_helper
set ::env(HOLD_SLACK_MARGIN) $hold_margin
detailed_placement -max_displacement {2000 200}
check_placement -verbose
