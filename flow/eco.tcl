# ECO ON THE ROUTED BLOCK
# The routed block (base variant, 6_final) is timed here with its extracted parasitics, the same
# extraction that sign-off reads, at both corners. The script then mends what the whole sign-off
# of the routed block found, in this order:
#   1. supply: a macro whose supply stripes reach a strap of their net at one side only gets a
#      second M9 strap of that net, stacked down to its M4 stripes;
#   2. clock skew: leaf nets whose registers are clocked far ahead of the latest get a buffer;
#   3. clock slew: a tree net whose register clock pins see a slow edge is split into local groups,
#      each with a buffer of its own;
#   4. data slew, then hold, then setup if the edits cost it.
# Only new and changed cells move in legalisation, their nets are routed again, and the result is
# the eco variant's 6_1_fill, from which the flow writes 6_final and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Thresholds, in the libraries' units (ps) and microns.
set clock_slew_limit [setting ECO_CLOCK_SLEW 70]
set clock_group_span [setting ECO_CLOCK_GROUP_UM 20]
set skew_target      [setting ECO_SKEW_TARGET 77]
set skew_setup_room  [setting ECO_SKEW_SETUP_ROOM 30]
set hold_margin      [setting ECO_HOLD_MARGIN 10]
set setup_margin     [setting ECO_SETUP_MARGIN 5]

# PARASITICS AND CONSTRAINTS
# The extraction of the routed block serves both corners. A net that an edit changes loses its
# extracted wire and is timed without one: placement estimates cannot be mixed in (EST-0104). The
# constraints are read again on the built tree, as in the clock-tree stage, so that port budgets
# count from the registers' mean arrival.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_in.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc state {label} {
    foreach corner $::env(CORNERS) {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        utl::info FLW 940 [format "ECO %s, %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner $setup $hold]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set over [regexp -all -line {VIOLATED} $text]
    utl::info FLW 941 "ECO $label: $over max-slew violations"
    if {$over > 0 && $over <= 20} {
        puts $text
    }
}
state "on entry"

# Cells and their masters before the edits: what is new or changed afterwards moves and is routed.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

# 1. SUPPLY STRAPS OVER THE MACROS
# Each macro's M4 stripes stack up to the M9 straps of their net that cross them. A macro that one
# strap of a net crosses draws that net's current along the 0.096 um stripes from that strap alone:
# the register file, 8.36 um wide, had its one VDD strap 0.3 um from its right edge and dropped 4%
# there. A copy of the strap and of its stacks goes over the macro's far edge, unless it would come
# within a micron of a strap of the other net.
proc strap_boxes {net} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps $box
            }
        }
    }
    return $straps
}

set added_straps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bbox [$inst getBBox]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set others [strap_boxes [$block findNet [expr {$name eq "VDD" ? "VSS" : "VDD"}]]]
        set crossing {}
        foreach box [strap_boxes $net] {
            if {[$box xMin] >= [$bbox xMin] && [$box xMax] <= [$bbox xMax]} {
                lappend crossing $box
            }
        }
        if {[llength $crossing] == 0} {
            utl::warn FLW 942 "[$inst getName]: no M9 strap of $name crosses it"
            continue
        }
        # The farthest point from the straps' centres is one of the macro's two edges.
        set centres [lsort -integer [lmap box $crossing {expr {([$box xMin] + [$box xMax]) / 2}}]]
        set left_gap [expr {[lindex $centres 0] - [$bbox xMin]}]
        set right_gap [expr {[$bbox xMax] - [lindex $centres end]}]
        set gap [expr {max($left_gap, $right_gap)}]
        utl::info FLW 939 [format "%s: %s straps reach its edges within %.2f um" [$inst getName] $name [expr {$gap / double($dbu)}]]
        if {[llength $crossing] > 1} {
            continue
        }
        set model [lindex $crossing [expr {$left_gap >= $right_gap ? 0 : "end"}]]
        set width [expr {[$model xMax] - [$model xMin]}]
        set margin [expr {round(0.1 * $dbu)}]
        set x [expr {$left_gap >= $right_gap ? [$bbox xMin] + $margin : [$bbox xMax] - $margin - $width}]
        set dx [expr {$x - [$model xMin]}]
        # The other net's straps keep at least a micron away.
        set crowded 0
        foreach box $others {
            if {[$box xMax] + $dbu > $x && [$box xMin] - $dbu < $x + $width} {
                set crowded 1
            }
        }
        if {$crowded} {
            utl::warn FLW 943 [format "%s: no second %s strap, since one at %.3f um would crowd a strap of the other net" \
                [$inst getName] $name [expr {$x / double($dbu)}]]
            continue
        }
        # The stacks under the model strap within the macro, and the strap itself, moved by dx.
        set swire [odb::dbSWire_create $net ROUTED]
        set stacks 0
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box xMin] < [$model xMin] || [$box xMax] > [$model xMax]} {
                    continue
                }
                if {[$box isVia]} {
                    if {[$box yMin] < [$bbox yMin] || [$box yMax] > [$bbox yMax]} {
                        continue
                    }
                    set cx [expr {([$box xMin] + [$box xMax]) / 2 + $dx}]
                    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {[$box getBlockVia] ne "NULL"} {
                        odb::dbSBox_create $swire [$box getBlockVia] $cx $cy FOLLOWPIN
                    } else {
                        odb::dbSBox_create $swire [$box getTechVia] $cx $cy FOLLOWPIN
                    }
                    incr stacks
                } elseif {[[$box getTechLayer] getName] ne "M9" && [$box yMin] >= [$bbox yMin] && [$box yMax] <= [$bbox yMax]} {
                    odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
                        [expr {[$box xMax] + $dx}] [$box yMax] STRIPE
                } elseif {[[$box getTechLayer] getName] eq "M9" && $box eq $model} {
                    odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
                        [expr {[$box xMax] + $dx}] [$box yMax] STRIPE
                }
            }
        }
        # The new strap is a pin of the net on M9, as every other strap is.
        set bterm [lindex [$net getBTerms] 0]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$model getTechLayer] [expr {[$model xMin] + $dx}] [$model yMin] \
            [expr {[$model xMax] + $dx}] [$model yMax]
        $bpin setPlacementStatus FIRM
        utl::info FLW 944 [format "%s: %s strap added at x %.3f um with %d vias (farthest point was %.2f um from a strap)" \
            [$inst getName] $name [expr {$x / double($dbu)}] $stacks [expr {$gap / double($dbu)}]]
        incr added_straps
    }
}
utl::info FLW 945 "$added_straps macro straps added"

source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/supply_rc.tcl
global_route -start_incremental

# Register clock pins and the clock nets that drive them
proc is_register {master} {
    return [regexp {^(SDF|DFF|ICG)} [$master getName]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [[$iterm getInst] getMaster]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# insert_buffer may number the names that it is given, so the new net is found from the buffer.
proc clock_output {buffer} {
    set inst [sta::sta_to_db_inst $buffer]
    set net [[$inst findITerm Y] getNet]
    $net setSigType CLOCK
    utl::info FLW 955 "[$inst getName] drives [$net getName] at [lmap v [$inst getLocation] {expr {$v / 1000.0}}]"
}

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [register_sinks $net]]} {
        lappend clock_nets $net
    }
}

# 2. CLOCK SKEW
# The skew check takes each arrival midway between early and late at the slow corner. With both
# corners loaded only the late slow arrival is at hand; on the second release run it was 6.8% above
# the midway one at both ends of the spread (315.1 for 295.0 ps, 405.1 for 379.4 ps), so skew_target
# is scaled by that. Leaf nets whose earliest register lies more than skew_target ahead of the
# latest register get a buffer between their driver and their registers, if every register there
# launches with skew_setup_room of setup slack to spare.
set late_derate 1.068
proc late_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}
set latest 0
foreach net $clock_nets {
    foreach iterm [register_sinks $net] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set latest [expr {max($latest, [late_arrival $iterm])}]
        }
    }
}
set arrivals {}
foreach net $clock_nets {
    foreach iterm [register_sinks $net] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend arrivals [late_arrival $iterm]
        }
    }
}
set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set floor [expr {$latest - $skew_target * $late_derate}]
utl::info FLW 948 [format "latest register clock arrival %.1f ps (slow, late); leaf nets ahead of %.1f ps are delayed" $latest $floor]
set delay_cell BUFx2_ASAP7_75t_L
set delayed 0
set kept 0
foreach net $clock_nets {
    set flops {}
    set earliest 1e9
    foreach iterm [register_sinks $net] {
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set flops {}
            break
        }
        lappend flops $iterm
        set earliest [expr {min($earliest, [late_arrival $iterm])}]
    }
    if {[llength $flops] == 0 || $earliest >= $floor} {
        continue
    }
    set room 1e9
    foreach iterm $flops {
        set room [expr {min($room, [get_property [get_pins "[[$iterm getInst] getName]/QN"] slack_max])}]
    }
    if {$room < $skew_setup_room} {
        utl::info FLW 949 [format "%s: registers at %.1f ps, left as they are (setup slack %.1f ps)" [$net getName] $earliest $room]
        incr kept
        continue
    }
    set driver [driver_iterm $net]
    lassign [$driver getAvgXY] found x y
    set name "eco_[$net getName]_delay"
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [lmap iterm $flops {sta_pin $iterm}] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_buffer -net_name $name]
    clock_output $buffer
    incr delayed
}
set earliest 1e9
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [register_sinks $net] {
            if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                set earliest [expr {min($earliest, [late_arrival $iterm])}]
            }
        }
    }
}
utl::info FLW 950 [format "%d leaf nets delayed, %d kept for setup; register arrivals now %.1f to %.1f ps (slow, late), a spread of %.1f ps midway" \
    $delayed $kept $earliest $latest [expr {($latest - $earliest) / $late_derate}]]
# 3. CLOCK SLEW
# The tree builder left a net of the register tree's own branch that reaches registers up to 67 um
# from its driver, with an edge over twice the limit at the far ones. Its register pins are grouped
# by squares of clock_group_span, and each group gets a buffer at its centre. The first ECO run fed
# those buffers from the same long net, which cleared the slew but clocked the registers 27 ps
# later still, the latest of the block (port and return-path registers, with the worst setup path).
# Each group buffer is therefore fed from a net of the main tree within feed_reach of it, the one
# whose driver's arrival plus the buffer's own delay (group_delay) comes nearest to the registers'
# mean arrival, or else from the nearest.
set buffer_cell BUFx12_ASAP7_75t_L
set feed_reach [expr {[setting ECO_FEED_REACH_UM 30] * $dbu}]
set group_delay [setting ECO_GROUP_DELAY 25]
set feeds {}
foreach net [$block getNets] {
    set driver [driver_iterm $net]
    if {[$net getSigType] ne "CLOCK" || [string match eco_* [$net getName]] || $driver eq ""
            || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro 1
        }
    }
    if {$macro} {
        continue
    }
    lassign [$driver getAvgXY] found x y
    lappend feeds [list $net $x $y [get_property [sta_pin $driver] arrival_max_rise]]
}
proc feed_for {x y skip} {
    set best ""
    set best_cost 1e18
    set nearest ""
    set nearest_distance 1e18
    foreach feed $::feeds {
        lassign $feed net fx fy arrival
        if {$net eq $skip} {
            continue
        }
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $feed
        }
        set cost [expr {abs($arrival + $::group_delay - $::mean)}]
        if {$distance <= $::feed_reach && $cost < $best_cost} {
            set best_cost $cost
            set best $feed
        }
    }
    return [expr {$best ne "" ? $best : $nearest}]
}
set split 0
foreach net $clock_nets {
    set sinks [register_sinks $net]
    set worst 0
    foreach iterm $sinks {
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    if {$worst <= $clock_slew_limit} {
        continue
    }
    set groups [dict create]
    set span [expr {$clock_group_span * $dbu}]
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        dict lappend groups "[expr {$x / $span}] [expr {$y / $span}]" [list $iterm $x $y]
    }
    set index 0
    dict for {key group} $groups {
        set x [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
        set y [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]) / $dbu}]
        set pins [lmap sink $group {sta_pin [lindex $sink 0]}]
        set name "eco_[$net getName]_$index"
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
            -buffer_name ${name}_buffer -net_name $name]
        clock_output $buffer
        set feed [feed_for [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $net]
        set input [[sta::sta_to_db_inst $buffer] findITerm A]
        $input disconnect
        $input connect [lindex $feed 0]
        utl::info FLW 959 [format "%s fed from %s, driven at %.1f ps (slow, late), %.1f um away; register mean %.1f ps" \
            [[sta::sta_to_db_inst $buffer] getName] [[lindex $feed 0] getName] [lindex $feed 3] \
            [expr {(abs([lindex $feed 1] - $x * $dbu) + abs([lindex $feed 2] - $y * $dbu)) / $dbu}] $mean]
        incr index
    }
    utl::info FLW 946 [format "%s: clock slew %.1f ps at its registers, split into %d groups" \
        [$net getName] $worst $index]
    incr split
}
utl::info FLW 947 "$split clock nets split"

state "after the clock edits"

# 4. DATA SLEW, HOLD AND SETUP
# Slew. repair_design judges a net that it changes without its wire: in the first ECO run it put a
# BUFx5 in place of an INVx11 that drives 26 pins over 80 um, and the slew there rose from 0.327
# to 0.365 ns after routing. It also judges one corner, and the scan_en branch to the walker's
# clock gates, a BUFx24 driving 118 SE pins over 36 um of resistive wire, reached 0.3206 ns at the
# fast corner only. So every net with a pin over Liberty's limit at either corner, with its
# extracted wire, is split like the clock nets above: its loads are grouped by squares of
# clock_group_span, each group behind a BUFx4 at its centre.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slow_nets [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_property $pin direction] eq "input"} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            dict set slow_nets [$net getName] $net
        }
    }
}
set data_split 0
dict for {name net} $slow_nets {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        utl::warn FLW 956 "$name: slew over the limit, and its driver is no buffer or inverter; left as it is"
        continue
    }
    set groups [dict create]
    set span [expr {$clock_group_span * $dbu}]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend groups "[expr {$x / $span}] [expr {$y / $span}]" [list $iterm $x $y]
    }
    set index 0
    dict for {key group} $groups {
        set x [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
        set y [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]) / $dbu}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap sink $group {sta_pin [lindex $sink 0]}] \
            -location [list $x $y] -buffer_name "eco_${name}_$index" -net_name "eco_${name}_$index"
        incr index
    }
    utl::info FLW 957 "$name: loads over the slew limit, split into $index groups"
    incr data_split
}
utl::info FLW 958 "$data_split data nets split"
state "after the data net splits"

repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
state "after hold repair"
set worst_setup 1e9
foreach corner $::env(CORNERS) {
    set worst_setup [expr {min($worst_setup, [worst_slack -max -corner $corner])}]
}
if {$worst_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
    state "after setup repair"
}

if {[info exists ::env(ECO_DRY_RUN)]} {
    utl::info FLW 951 "dry run: nothing is placed, routed or written"
    exit
}

# LEGALISATION
# Cells that neither are new nor changed master stay where they are.
set moving 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr moving
    }
}
utl::info FLW 952 "$moving new or changed cells to legalise"
detailed_placement -max_displacement {2000 200}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ROUTING
# The nets of every new, changed or moved cell lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 953 "[dict size $touched] nets to route again"
global_route -end_incremental -verbose

set_thread_count [setting ECO_ROUTE_THREADS 4]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter [setting ECO_ROUTE_END_ITERATION 10] \
    -verbose 1
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
