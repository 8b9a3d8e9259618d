# One session of the timing-model comparison (scripts/model_vs_flat.sh), in OpenSTA.
# MVF_PART flat: the views' netlist with its extraction, propagated clock.
# MVF_PART model: the block's Liberty model in a one-instance wrapper, propagated clock.
# Both read the hand-off SDC of mode func with the clock propagated, so the port delays are
# moved to count from the corner's mean clock arrival: the external register launches an input
# the mean after the edge at clk, and captures an output the mean after it. The derates are read
# in both sessions, as a top would read them: on the model they scale the clock-to-output arcs,
# which are cell delays, and leave its setup and hold arcs as they are.
# The session writes, for every port but the clock, its direction, its worst setup slack with the
# data rising and falling at the port, then its hold slack the same way, in ps ('none' where no
# path is timed).
set views $::env(VIEWS_DIR)
set work $::env(MVF_WORK)
set design $::env(DESIGN_NAME)
set corner $::env(MVF_CORNER)
set part $::env(MVF_PART)
set label [dict get {slow SS fast FF} $corner]
suppress_msg 1212

foreach library $::env(MVF_LIB_FILES) {
    read_liberty $library
}

# HAND-OFF CONSTRAINTS, PORT DELAYS FROM THE MEAN ARRIVAL
set file [open $views/${design}_func.sdc]
set text [read $file]
close $file
if {![regexp "#\\s+$label \\($corner\\)\\s+mean (\[0-9.\]+) ps" $text -> mean]} {
    error "${design}_func.sdc quotes no mean clock arrival at $label"
}
set sdc [open $work/${part}_$corner.sdc w]
set shifted 0
set derates 0
foreach line [split $text "\n"] {
    if {[string match "current_design *" $line]} {
        continue
    }
    if {[string match "set_timing_derate *" $line]} {
        incr derates
    }
    if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*)$} $line -> command kind value rest]} {
        set moved [expr {$kind == "input" ? $value + $mean : $value - $mean}]
        set line [format "%s %.4f %s" $command $moved $rest]
        incr shifted
    }
    puts $sdc $line
}
close $sdc
if {$shifted == 0 || $derates == 0} {
    error "${design}_func.sdc gave $shifted port delays and $derates derates"
}
puts "model vs flat: $part at $label, $shifted port delays moved by the mean arrival of $mean ps"

# DESIGN
if {$part == "flat"} {
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
    read_sdc $work/${part}_$corner.sdc
    set_propagated_clock [all_clocks]
} elseif {$part == "model"} {
    read_liberty $::env(MVF_MODEL)
    # The wrapper takes the netlist's port declarations.
    set file [open $views/$design.v]
    set declarations {}
    set connections {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} {
            break
        }
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend connections ".$name\($name\)"
        }
    }
    close $file
    set file [open $work/wrapper.v w]
    puts $file "module ${design}_wrapper ([join [lmap c $connections {regsub {^\.(\w+)\(.*} $c {\1}}] {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  $design u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $work/wrapper.v
    link_design ${design}_wrapper
    read_sdc $work/${part}_$corner.sdc
    set_propagated_clock [all_clocks]
} else {
    error "MVF_PART '$part' is neither flat nor model"
}

# WORST SLACK A PORT AND TRANSITION
# The transition is the data's at the port, so that the rise and fall arcs are compared apart.
proc port_slack {port kind transition} {
    if {[sta::port_direction $port] == "input"} {
        set paths [find_timing_paths -${transition}_from $port -path_delay $kind -group_path_count 1]
    } else {
        set paths [find_timing_paths -${transition}_to $port -path_delay $kind -group_path_count 1]
    }
    set worst none
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst == "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set out [open $work/${part}_$corner.txt w]
set count 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name == "clk"} {
        continue
    }
    set slacks {}
    foreach kind {max min} {
        foreach transition {rise fall} {
            lappend slacks [port_slack $port $kind $transition]
        }
    }
    puts $out "$name [sta::port_direction $port] [join $slacks]"
    incr count
}
close $out
puts "model vs flat: $part at $label, $count ports written"
