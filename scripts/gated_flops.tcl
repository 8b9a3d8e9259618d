source [file join [file dirname [file normalize [info script]]] check_settings.tcl]

set odb [setting GATED_ODB $results/eco/6_final.odb]
set bar [setting GATED_MIN 80]
set report_dir [setting REPORT_DIR $root/build/reports]

read_db $odb
set block [ord::get_db_block]

# CLOCK SOURCE OF A NET
# Walks back through buffers and inverters to the first cell that is neither. The answer is a
# kind (gate, port, logic or undriven) and a name.
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                return [list port [[lindex [$net getBTerms] 0] getName]]
            }
            return [list undriven [$net getName]]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$driver getName]]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [list logic [$driver getName]]
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list undriven ""]
}

# FLOPS BY CLOCK SOURCE
set flops 0
set gated 0
set per_gate [dict create]
set ungated {}
set sources [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $sources $net]} {
        dict set sources $net [source_of $net]
    }
    lassign [dict get $sources $net] kind name
    if {$kind eq "gate"} {
        incr gated
        dict incr per_gate [string map {\\ {}} $name]
    } else {
        lappend ungated [list [string map {\\ {}} [$inst getName]] $kind [string map {\\ {}} $name]]
    }
}
if {$flops == 0} {
    puts "gated_flops: no flop in [file tail $odb]"
    exit 2
}
set share [expr {100.0 * $gated / $flops}]
set pass [expr {$share >= $bar}]

# REPORT
# Written to be copied into the run records as it stands.
file mkdir $report_dir
set report [open $report_dir/gated_flops.txt w]
puts $report "Clock-gated flops in [file tail [file dirname $odb]]/[file tail $odb], written by scripts/gated_flops.tcl"
puts $report "A flop is gated when an ICG lies on its clock path, traced back through buffers and inverters.\n"
puts $report [format "Flops          %d" $flops]
puts $report [format "Gated          %d" $gated]
puts $report [format "Not gated      %d" [llength $ungated]]
puts $report [format "Share          %.2f%%, at least %s%%" $share $bar]
puts $report [format "Clock gates    %d with flops" [dict size $per_gate]]

set kinds [dict create]
foreach flop $ungated {
    dict incr kinds [lindex $flop 1]
}
puts $report "\nFlops not gated, by clock source"
dict for {kind count} $kinds {
    puts $report [format "  %-10s %d" $kind $count]
}
set shown 100
foreach flop [lrange [lsort -index 0 $ungated] 0 [expr {$shown - 1}]] {
    lassign $flop name kind source
    puts $report "  $name  ($kind $source)"
}
if {[llength $ungated] > $shown} {
    puts $report "  and [expr {[llength $ungated] - $shown}] more"
}

puts $report "\nFlops behind each clock gate"
foreach gate [lsort [dict keys $per_gate]] {
    puts $report [format "  %6d  %s" [dict get $per_gate $gate] $gate]
}
close $report

puts [format "%s gated_flops %.1f%%" [expr {$pass ? "PASS" : "FAIL"}] $share]
exit [expr {!$pass}]
