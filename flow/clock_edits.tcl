# CLOCK EDITS ON A BUILT TREE
# Shared by the clock-tree stage (flow/cts.tcl), on placement estimates, and the ECO
# (flow/eco.tcl), on the extracted routed block. Times are in ps at the slow corner, late.

proc clock_is_register {master} {
    return [regexp {^(SDF|DFF|ICG)} [$master getName]]
}

proc clock_is_flop {iterm} {
    return [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc clock_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [clock_is_register [[$iterm getInst] getMaster]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc clock_arrival {iterm} {
    return [get_property [clock_sta_pin $iterm] arrival_max_rise]
}

proc clock_leaf_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [llength [clock_register_sinks $net]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Latest and mean clock arrival over every flop
proc clock_flop_arrivals {} {
    set arrivals {}
    foreach net [clock_leaf_nets] {
        foreach iterm [clock_register_sinks $net] {
            if {[clock_is_flop $iterm]} {
                lappend arrivals [clock_arrival $iterm]
            }
        }
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    return [list $earliest $latest $mean]
}

# Macro clock pins on the tree
proc clock_memory_sinks {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Repair keeps off the tree. Its speed-VT move swapped 24 of the tree's BUFx12, the root among
# them, to SLVT after the tree was built, and the register spread at SS grew from 59.8 to 84.4 ps
# (Kudus-HRS runs, Clock skew over every sink). Every buffer that drives a clock net is therefore
# dont_touch from the clock-tree stage's repair on, and an edit that removes one clears it first.
proc clock_keep_buffers {} {
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        set driver [clock_driver $net]
        if {[$net getSigType] eq "CLOCK" && $driver ne ""
                && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            [$driver getInst] setDoNotTouch 1
            incr kept
        }
    }
    utl::info FLW 979 "$kept clock buffers kept from repair"
    return $kept
}

# insert_buffer may number the names that it is given, so the new net is found from the buffer.
proc clock_output {buffer} {
    set inst [sta::sta_to_db_inst $buffer]
    set net [[$inst findITerm Y] getNet]
    $net setSigType CLOCK
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::info FLW 955 "[$inst getName] drives [$net getName] at [lmap v [$inst getLocation] {expr {$v / double($dbu)}}]"
    return $inst
}

# SKEW
# The skew check takes each arrival midway between early and late, over the flops and the macro
# clock pins. Only the late arrival is at hand here, and on the second release run it was 6.8%
# above the midway one at both ends of the spread, so the target is scaled by that. A leaf net of
# flops whose earliest flop lies more than the target ahead of the latest sink gets a delay buffer
# between its driver and its flops, if every flop there launches with setup_room of setup slack
# to spare. A macro clock pin that early gets delay stages of the same cell ahead of its buffer,
# up to three, if the macro's outputs have setup_room to spare. Returns the count of nets delayed.
proc clock_delay_early_leaves {target setup_room cell prefix} {
    set late_derate 1.068
    lassign [clock_flop_arrivals] earliest last_flop mean
    set memories [clock_memory_sinks]
    set latest $last_flop
    foreach iterm $memories {
        set latest [expr {max($latest, [clock_arrival $iterm])}]
    }
    set floor [expr {$latest - $target * $late_derate}]
    utl::info FLW 948 [format "register clock arrivals %.1f to %.1f ps, latest sink %.1f ps (slow, late); sinks ahead of %.1f ps are delayed" \
        $earliest $last_flop $latest $floor]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set delayed 0
    set kept 0
    foreach net [clock_leaf_nets] {
        set flops {}
        set first 1e9
        foreach iterm [clock_register_sinks $net] {
            if {![clock_is_flop $iterm]} {
                set flops {}
                break
            }
            lappend flops $iterm
            set first [expr {min($first, [clock_arrival $iterm])}]
        }
        if {[llength $flops] == 0 || $first >= $floor} {
            continue
        }
        set room 1e9
        foreach iterm $flops {
            set room [expr {min($room, [get_property [get_pins "[[$iterm getInst] getName]/QN"] slack_max])}]
        }
        if {$room < $setup_room} {
            utl::info FLW 949 [format "%s: flops at %.1f ps, left as they are (setup slack %.1f ps)" [$net getName] $first $room]
            incr kept
            continue
        }
        lassign [[clock_driver $net] getAvgXY] found x y
        set name "${prefix}_[$net getName]_delay"
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $flops {clock_sta_pin $iterm}] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${name}_buffer -net_name $name]
        clock_output $buffer
        incr delayed
    }

    foreach iterm $memories {
        set pin [clock_sta_pin $iterm]
        set arrival [clock_arrival $iterm]
        if {$arrival >= $floor} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set room 1e9
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            set room [expr {min($room, [get_property $output slack_max])}]
        }
        if {$room < $setup_room} {
            utl::info FLW 949 [format "%s at %.1f ps, left as it is (setup slack %.1f ps)" $name $arrival $room]
            incr kept
            continue
        }
        # A BUFx2 right at the macro pin added about 50 ps, so the stages go ahead of the memory's
        # own buffer, about 18 ps each.
        set driver [clock_driver [$iterm getNet]]
        set load $pin
        if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            [$driver getInst] setDoNotTouch 0
            set load [clock_sta_pin [[$driver getInst] findITerm A]]
        }
        lassign [$driver getAvgXY] found x y
        for {set stage 0} {$stage < 3 && $arrival < $floor} {incr stage} {
            set stage_name "${prefix}_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_delay_$stage"
            clock_output [insert_buffer -buffer_cell $cell -load_pins $load \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $stage_name -net_name $stage_name]
            set arrival [clock_arrival $iterm]
        }
        utl::info FLW 961 [format "%s delayed by %d stages to %.1f ps" $name $stage $arrival]
        incr delayed
    }
    utl::info FLW 950 "$delayed leaf nets and macro clock pins delayed, $kept kept for setup"
    return $delayed
}

# SLEW
# The tree builder left a net of the register tree's own branch that reaches flops up to 67 um
# from its driver, with an edge over twice the limit at the far ones (Kudus-HRS runs, Second
# release run). A leaf net whose register pins see an edge over slew_limit, or reach further than
# reach_um from the driver, is split into squares of span_um, each group behind a buffer at its
# centre. Fed from the long net itself, the groups came 27 ps late (Kudus-HRS runs, ECO runs), so
# each group buffer is fed from a net of the main tree within feed_um of it, the one whose
# driver's arrival plus the buffer's own delay (group_delay) comes nearest to the register mean,
# or else from the nearest. Returns the count of nets split.
proc clock_feeds {} {
    set feeds {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [clock_driver $net]
        if {[$net getSigType] ne "CLOCK" || $driver eq ""
                || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set macro 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro 1
            }
        }
        if {$macro || [regexp {_(delay|group_[0-9]+)(_[0-9]+)?$} [$net getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lappend feeds [list $net $x $y [get_property [clock_sta_pin $driver] arrival_max_rise]]
    }
    return $feeds
}

proc clock_feed_for {feeds x y skip reach group_delay mean} {
    set best ""
    set best_cost 1e18
    set nearest ""
    set nearest_distance 1e18
    foreach feed $feeds {
        lassign $feed net fx fy arrival
        if {$net eq $skip} {
            continue
        }
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $feed
        }
        set cost [expr {abs($arrival + $group_delay - $mean)}]
        if {$distance <= $reach && $cost < $best_cost} {
            set best_cost $cost
            set best $feed
        }
    }
    return [expr {$best ne "" ? $best : $nearest}]
}

proc clock_split_slow_nets {slew_limit reach_um span_um feed_um group_delay cell prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {round($span_um * $dbu)}]
    set feeds [clock_feeds]
    lassign [clock_flop_arrivals] earliest latest mean
    set split 0
    foreach net [clock_leaf_nets] {
        set sinks [clock_register_sinks $net]
        lassign [[clock_driver $net] getAvgXY] found dx dy
        set worst 0
        set farthest 0
        foreach iterm $sinks {
            set worst [expr {max($worst, [get_property [clock_sta_pin $iterm] slew_max])}]
            lassign [$iterm getAvgXY] found x y
            set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
        }
        set farthest [expr {$farthest / double($dbu)}]
        if {$worst <= $slew_limit && $farthest <= $reach_um} {
            continue
        }
        set groups [dict create]
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            dict lappend groups "[expr {$x / $span}] [expr {$y / $span}]" [list $iterm $x $y]
        }
        set index 0
        dict for {key group} $groups {
            set x [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
            set y [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
            set name "${prefix}_[$net getName]_group_$index"
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {clock_sta_pin [lindex $sink 0]}] \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name ${name}_buffer -net_name $name]
            set inst [clock_output $buffer]
            set feed [clock_feed_for $feeds $x $y $net [expr {$feed_um * $dbu}] $group_delay $mean]
            set input [$inst findITerm A]
            $input disconnect
            $input connect [lindex $feed 0]
            utl::info FLW 959 [format "%s fed from %s, driven at %.1f ps, %.1f um away; register mean %.1f ps" \
                [$inst getName] [[lindex $feed 0] getName] [lindex $feed 3] \
                [expr {(abs([lindex $feed 1] - $x) + abs([lindex $feed 2] - $y)) / $dbu}] $mean]
            incr index
        }
        utl::info FLW 946 [format "%s: clock slew %.1f ps, flops up to %.1f um from its driver, split into %d groups" \
            [$net getName] $worst $farthest $index]
        incr split

        # A driver left without a load goes.
        set driver [clock_driver $net]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
                && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            utl::info FLW 962 "[[$driver getInst] getName] removed, without a load"
            [$driver getInst] setDoNotTouch 0
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
    utl::info FLW 947 "$split clock nets split"
    return $split
}
