source [file join [file dirname [file normalize [info script]]] check_settings.tcl]

set odb [setting UTILIZATION_ODB $results/base/3_3_place_gp.odb]
set target [setting UTILIZATION_TARGET 53]
set tolerance [setting UTILIZATION_TOLERANCE 1]
set report_dir [setting REPORT_DIR $root/build/reports]

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Fill belongs to routing and is left out, so that a later database gives the same figure.
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* [$master getName]]} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        }
    }
}
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
set pass [expr {abs($utilization - $target) <= $tolerance}]

# LISTED MISS
# While tb/pending lists the miss with its figure, a figure up to that one is open and a higher
# one fails, so that a regression fails on the commit that makes it.
set listed ""
set pending [setting UTILIZATION_PENDING $root/tb/pending]
if {[file exists $pending]} {
    set stream [open $pending]
    foreach line [split [read $stream] "\n"] {
        if {[string match "utilization *" $line]} {
            if {![regexp {^utilization ([0-9]+\.[0-9]+)%} $line -> listed]} {
                puts "utilization: the row of [file tail $pending] gives no figure: $line"
                exit 1
            }
        }
    }
    close $stream
}
set verdict [expr {$pass ? "PASS" : "FAIL"}]
if {!$pass && $listed ne "" && $utilization <= $listed + 0.005} {
    set verdict OPEN
}

# REPORT
file mkdir $report_dir
set report [open $report_dir/utilization.txt w]
puts $report "Utilization of [file tail $odb]\n"
puts $report [format "Core              %.3f x %.3f um, %.1f um2, %.2f:1" $width $height \
    [expr {$width * $height}] [expr {$width / $height}]]
puts $report [format "Standard cells    %d, %.1f um2, of which %d taps, %.1f um2" $cells $cell_area $taps $tap_area]
puts $report [format "Macros            %d, %.1f um2" $macros $macro_area]
puts $report [format "Utilization       %.2f%%, target %s%% within %s point" $utilization $target $tolerance]
if {$listed ne ""} {
    puts $report [format "Listed miss       %s%% in tb/pending" $listed]
}
close $report

puts [format "%s utilization %.2f%% at %s, target %s +-%s%%%s" $verdict $utilization [file tail $odb] $target \
    $tolerance [expr {$listed eq "" ? "" : ", listed miss $listed%"}]]
exit [dict get {PASS 0 OPEN 3 FAIL 1} $verdict]
