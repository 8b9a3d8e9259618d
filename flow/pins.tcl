set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc span {center half} {
    return [format "%.3f-%.3f" [expr {$center - $half}] [expr {$center + $half}]]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MACRO EDGES
set tiles {}
set west_band_bottom 1e9
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeram7_64x256" && ![string match *query* [$inst getName]]} {
        lappend tiles [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
    }
    if {$name eq "fakeregfile_64x64"} {
        set queue_east [um [[$inst getBBox] xMax]]
    }
    if {$name eq "fakeram_256x64"} {
        set west_band_bottom [expr {min($west_band_bottom, [um [[$inst getBBox] yMin]])}]
    }
}
lassign [lsort -real -index 0 $tiles] tile0 tile1 tile2 tile3
set channel_low [expr {([lindex $tile0 1] + [lindex $tile1 0]) / 2}]

# MEMORY CONTROLLER, NORTH
# The whole R channel comes down the channel of tiles 0 and 1, where the return path sits, and
# spreads over both tiles on M5 and M7.
set_io_pin_constraint -region top:[span $channel_low 45] -pin_names [ports m_axi_r*]
set_io_pin_constraint -region top:[format "%.3f-%.3f" $queue_east [lindex $tile0 0]] -pin_names [ports m_axi_ar*]

# NETWORK ENDPOINT AND CLOCK, SOUTH
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[span $middle 3] -pin_names {clk rst_n}
set_io_pin_constraint -region bottom:[format "0-%.3f" [expr {$middle - 4}]] -pin_names [ports s_axis_*]
set_io_pin_constraint -region bottom:[format "%.3f-%.3f" [expr {0.6 * $die_width}] [expr {0.95 * $die_width}]] \
    -pin_names [ports m_axis_*]

# SCAN, WEST BELOW THE POSTING BUFFERS
set_io_pin_constraint -region left:[format "2-%.3f" [expr {$west_band_bottom - 4}]] -pin_names [ports scan_*]
