read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# SETTINGS
# Plain assignments of the flow's configuration; lines that make would expand are not needed here.
set settings [dict create]
set stream [open $::env(CHECK_CONFIG)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*([^$#]*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $stream
foreach name {MAX_ROUTING_LAYER WEST_CHANNEL TILE_CHANNEL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
        verdict 0 "the settings give no $name"
        dict set settings $name 0
    }
}

# ROUTING LAYERS
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
    "signals end on M7 (MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER])"
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $high_pins] == 0}] "signal pins on M7 or below [lrange $high_pins 0 4]"

# SUPPLY STRAPS
# DRCFILL shapes are the pads that pdngen adds inside its via stacks.
set strays {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            set shape [$wire getWireShapeType]
            if {$shape eq "DRCFILL" || ($shape eq "FOLLOWPIN" && $layer in {M1 M2}) || $layer in {M8 M9}} {
                continue
            }
            dict incr strays "$shape on $layer"
        }
    }
}
verdict [expr {[dict size $strays] == 0}] "supply straps on M8 and M9 only, rails on M1 and M2 $strays"

# MACROS, CHANNELS AND KEEP-OUTS
# A macro's pin edge is the side of its box that its signal pins touch once placed.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    return [expr {$west > $east ? "west" : "east"}]
}

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}

set west_channel [expr {round([dict get $settings WEST_CHANNEL] * $dbu)}]
set tile_channel [expr {round([dict get $settings TILE_CHANNEL] * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set width [expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $tile_channel : $west_channel}]

    verdict [expr {[$core yMax] - [$box yMax] < 0.27 * $dbu}] "$name is flush with the north core edge"

    set faced {}
    foreach channel $soft {
        set touches [expr {$edge eq "east" ? [$channel xMin] == [$box xMax] : [$channel xMax] == [$box xMin]}]
        if {$touches && [$channel xMax] - [$channel xMin] >= $width - 1 && [$channel yMin] <= [$box yMin]
                && [$channel yMax] >= [$box yMax]} {
            set faced $channel
        }
    }
    verdict [expr {$faced ne ""}] [format "%s (%s) faces a channel of at least %.1f um with its %s pin edge" \
        $name [$inst getOrient] [um $width] $edge]

    set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
    set crowding 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x
                && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
            incr crowding
        }
    }
    verdict [expr {$crowding == 0}] "$name keeps rows [dict get $settings MACRO_ROWS_HALO_X] um away ($crowding rows inside)"
}

# PIN SIDES
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [lindex [$bterm getBPins] 0]
    set box [lindex [$box getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] >= [$die yMax]} { return [list north $x] }
    if {[$box yMin] <= [$die yMin]} { return [list south $x] }
    if {[$box xMin] <= [$die xMin]} { return [list west $x] }
    return [list east $x]
}

set middle [expr {[$die dx] / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign [side_of $bterm] side x
    switch -glob $name {
        m_axi_*   { set ok [expr {$side eq "north"}] }
        s_axis_*  { set ok [expr {$side eq "south" && $x < $middle}] }
        m_axis_*  { set ok [expr {$side eq "south" && $x > $middle}] }
        clk - rst_n { set ok [expr {$side eq "south" && abs($x - $middle) < 0.05 * [$die dx]}] }
        scan_*    { set ok [expr {$side eq "west"}] }
        default   { set ok 0 }
    }
    if {!$ok} {
        lappend misplaced "$name $side"
    }
}
verdict [expr {[llength $misplaced] == 0}] \
    "pins by interface: m_axi north, s_axis south-west, m_axis south-east, clk and rst_n south middle, scan west [lrange $misplaced 0 5]"

# SCAN
set plain {}
set loose {}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    }
    if {[string match SDFH* $master]} {
        incr flops
        foreach pin {SI SE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                lappend loose "[$inst getName]/$pin"
            }
        }
    }
}
verdict [expr {[llength $plain] == 0 && $flops > 0}] "all $flops flops are scan flops [lrange $plain 0 4]"
verdict [expr {[llength $loose] == 0}] "every scan flop has SI and SE connected [lrange $loose 0 4]"

set tied {}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend tied [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $tied] == 0}] "no scan output is tied off [lrange $tied 0 4]"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
