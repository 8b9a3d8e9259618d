source [file join [file dirname [file normalize [info script]]] check_settings.tcl]

set odb [setting SLVT_ODB $results/eco/6_final.odb]
set limit [setting SLVT_LIMIT 28]
set report_dir [setting REPORT_DIR $root/build/reports]

read_db $odb
set block [ord::get_db_block]

# CELLS BY THRESHOLD
# Fill, taps and decaps carry no logic and are left out.
set counts [dict create]
set cells 0
set unknown {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt]} {
        lappend unknown $master
        continue
    }
    dict incr counts $vt
    incr cells
}
if {[llength $unknown] || $cells == 0} {
    puts "slvt_share: $cells standard cells, [llength $unknown] of no known threshold: [lrange [lsort -unique $unknown] 0 9]"
    exit 2
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
set pass [expr {$share <= $limit}]

# REPORT
file mkdir $report_dir
set report [open $report_dir/slvt_share.txt w]
puts $report "Threshold voltage of the standard cells in [file tail $odb] (fill, taps and decaps left out)\n"
puts $report [format "%-6s %8s %8s" Suffix Cells Share]
foreach vt {R L SL SRAM} {
    if {[dict exists $counts $vt]} {
        puts $report [format "%-6s %8d %7.2f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
    }
}
puts $report [format "%-6s %8d" All $cells]
puts $report [format "\nSLVT share %.2f%%, at most %s%%" $share $limit]
close $report

puts [format "%s slvt_share %.1f%%" [expr {$pass ? "PASS" : "FAIL"}] $share]
exit [expr {!$pass}]
