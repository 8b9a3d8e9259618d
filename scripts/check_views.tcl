set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set design $::env(DESIGN_NAME)
set mismatches 0

proc mismatch {message} {
    global mismatches
    if {$mismatches < 20} {
        puts "views check: $message"
    }
    incr mismatches
}

proc read_kit_libraries {} {
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
}

proc read_ports {} {
    global work
    set file [open $work/ports.txt]
    set ports [split [string trim [read $file]] "\n"]
    close $file
    return $ports
}

# Differences between two lists of 'name direction' lines
proc compare_ports {what expected found} {
    foreach line $expected {
        set wanted($line) 1
    }
    foreach line $found {
        if {![info exists wanted($line)]} {
            mismatch "$what has '$line', which the netlist lacks"
        }
        set seen($line) 1
    }
    foreach line $expected {
        if {![info exists seen($line)]} {
            mismatch "$what lacks '$line' of the netlist"
        }
    }
}

switch $::env(VIEWS_PART) {
    netlist {
        # NETLIST AND EXTRACTION
        suppress_msg 1212
        read_kit_libraries
        read_verilog $views/$design.v
        link_design $design
        set ports {}
        foreach port [get_ports *] {
            lappend ports "[get_full_name $port] [sta::port_direction $port]"
        }
        set file [open $work/ports.txt w]
        puts $file [join [lsort $ports] "\n"]
        close $file
        puts "views check: netlist has [llength $ports] port bits and [llength [get_cells *]] cells"

        read_spef $views/${design}_slow.spef
        report_parasitic_annotation
    }

    sdc {
        # ONE MODE'S CONSTRAINTS
        set mode $::env(VIEWS_MODE)
        set sdc $views/${design}_$mode.sdc
        suppress_msg 1212
        read_kit_libraries
        read_verilog $views/$design.v
        link_design $design
        read_sdc $sdc

        set file [open $sdc]
        set text [read $file]
        close $file
        foreach line [split $text "\n"] {
            if {[regexp {^\s*source\s} $line]} {
                mismatch "$mode SDC sources another file: $line"
            }
        }
        foreach corner {SS FF} {
            if {![regexp "\n#\\s+$corner \\(\[a-z\]+\\)\\s+mean \[0-9.\]+ ps" $text]} {
                mismatch "$mode SDC states no insertion delay at $corner"
            }
        }

        set scan_enable [dict get {func 0 scan_shift 1} $mode]
        set held [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
        if {$held ne $scan_enable} {
            mismatch "$mode SDC holds scan_en at '$held', not $scan_enable"
        }
        if {[llength [all_clocks]] != 1 || [get_full_name [all_clocks]] ne "clk"} {
            mismatch "$mode SDC defines the clocks '[get_full_name [all_clocks]]', not clk alone"
        }
    }

    lib {
        # ONE CORNER'S TIMING MODEL
        set corner $::env(VIEWS_CORNER)
        read_liberty $views/${design}_$corner.lib
        set cells [get_lib_cells -quiet */$design]
        if {[llength $cells] != 1} {
            error "${design}_$corner.lib holds [llength $cells] cells named $design"
        }
        set cell [lindex $cells 0]

        # Port bits, and a wrapper that instantiates the model for timing
        set ports {}
        set names {}
        set declarations {}
        set connections {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_pwr_gnd]} continue
            set name [get_name $port]
            set direction [sta::liberty_port_direction $port]
            set bits {}
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    set member [$members next]
                    lappend bits [get_name $member]
                    lappend ports "[get_name $member] [sta::liberty_port_direction $member]"
                }
                $members finish
                regexp {\[(\d+)\]$} [lindex $bits 0] -> first
                regexp {\[(\d+)\]$} [lindex $bits end] -> last
                lappend declarations "  $direction \[$first:$last\] $name;"
            } else {
                lappend ports "$name $direction"
                lappend declarations "  $direction $name;"
            }
            lappend names $name
            lappend connections ".$name\($name\)"
        }
        $iterator finish

        # write_timing_model gives the supply pins as plain inputs.
        set file [open $work/supplies.txt]
        set expected [read_ports]
        foreach supply [split [string trim [read $file]] "\n"] {
            lappend expected "[lindex $supply 0] input"
        }
        close $file
        compare_ports "${design}_$corner.lib" $expected $ports

        set wrapper [open $work/wrapper_$corner.v w]
        puts $wrapper "module views_wrapper ([join $names {, }]);"
        puts $wrapper [join $declarations "\n"]
        puts $wrapper "  $design block ([join $connections {, }]);"
        puts $wrapper "endmodule"
        close $wrapper
        read_verilog $work/wrapper_$corner.v
        link_design views_wrapper

        # Clock to output, which must be shorter at FF than at SS
        create_clock -name clk -period 10000 [get_ports clk]
        set_output_delay 0 -clock clk [all_outputs]
        set latest [expr {10000 - [sta::time_sta_ui [sta::worst_slack_cmd max]]}]
        set earliest [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "views check: %s clock to output %.1f to %.1f ps" $corner $earliest $latest]
        set file [open $work/clock_to_output_$corner.txt w]
        puts $file "$earliest $latest"
        close $file
        if {$corner eq "fast"} {
            set file [open $work/clock_to_output_slow.txt]
            lassign [read $file] slow_earliest slow_latest
            close $file
            if {$latest >= $slow_latest || $earliest >= $slow_earliest} {
                mismatch [format "the fast model's clock to output (%.1f to %.1f ps) is no quicker than the slow one's (%.1f to %.1f ps)" \
                    $earliest $latest $slow_earliest $slow_latest]
            }
        }
    }

    lef {
        # ABSTRACT AND ROUTED DATABASE
        read_db $views/$design.odb
        read_lef $views/$design.lef
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        if {[$block getName] ne $design} {
            mismatch "the database holds block [$block getName]"
        }
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            error "$design.lef has no macro $design"
        }
        set die [$block getDieArea]
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            mismatch [format "LEF size %.3f x %.3f um, die %.3f x %.3f um" \
                [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
                [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
        }

        # Pin shapes of each side as 'layer x0 y0 x1 y1', origin at the die's corner
        set lef_ports {}
        set lef_supplies {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
            if {![llength $shapes]} {
                mismatch "LEF pin $name has no shape"
            }
            set lef_shapes($name) [lsort $shapes]
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend lef_supplies "$name [string tolower [$mterm getSigType]]"
            } else {
                lappend lef_ports "$name [string tolower [$mterm getIoType]]"
            }
        }
        set odb_ports {}
        set odb_supplies {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend odb_supplies "$name [string tolower [$bterm getSigType]]"
            } else {
                lappend odb_ports "$name [string tolower [$bterm getIoType]]"
            }
            set shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes "[[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]"
                }
            }
            set shapes [lsort $shapes]
            if {[info exists lef_shapes($name)] && $shapes ne $lef_shapes($name)} {
                set index 0
                while {[lindex $shapes $index] eq [lindex $lef_shapes($name) $index]} {
                    incr index
                }
                mismatch "LEF pin $name has [llength $lef_shapes($name)] shapes, the database's [llength $shapes]; first difference '[lindex $lef_shapes($name) $index]' against '[lindex $shapes $index]' (dbu)"
            }
        }
        set ports [read_ports]
        compare_ports "$design.lef" $ports $lef_ports
        compare_ports "$design.odb" $ports $odb_ports
        if {[lsort $lef_supplies] ne [lsort $odb_supplies] || [llength $lef_supplies] < 2} {
            mismatch "LEF supply pins '[lsort $lef_supplies]', the database's '[lsort $odb_supplies]'"
        }
        set file [open $work/supplies.txt w]
        puts $file [join [lsort $odb_supplies] "\n"]
        close $file
        puts "views check: LEF has [llength $lef_ports] signal pins and supplies '[lsort $lef_supplies]'"
    }

    default {
        error "VIEWS_PART '$::env(VIEWS_PART)' is none of netlist, sdc, lib, lef"
    }
}

if {$mismatches} {
    puts "views check: $mismatches mismatches in part $::env(VIEWS_PART)"
    exit 1
}
