source [file join [file dirname [file normalize [info script]]] check_settings.tcl]

set corner [setting SKEW_CORNER slow]
set odb [setting SKEW_ODB $results/eco/6_final.odb]
set spef $results/eco/6_final_$corner.spef
if {![file exists $spef]} {
    set spef $results/eco/6_final.spef
}
set spef [setting SKEW_SPEF $spef]
set sdc [setting SKEW_SDC $root/constraints/kudus_hrs_func.sdc]
set limit [setting SKEW_LIMIT 80]
set report_dir [setting REPORT_DIR $root/build/reports]

# LIBERTY OF ONE CORNER
# The flow's slow and fast lists, for the LVT and SLVT cells. The macros have typical views only.
read_db $odb
set process [dict get {slow SS fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt $process]
    }
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            read_liberty $nldm/[$master getName].lib
        }
    }
}

# PARASITICS AND CONSTRAINTS
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
if {[llength [all_clocks]] == 0} {
    puts "clock_skew: [file tail $sdc] defines no clock"
    exit 2
}
set_propagated_clock [all_clocks]

# Arrivals on a clock net without parasitics would leave out its wire, so the check stops there.
# An output without a net (the tree's dummy loads) has nothing to annotate.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set bare {}
foreach name [lrange [split $unannotated "\n"] 1 end] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$name in $sources || ($pin ne "" && [$pin net] ne "NULL" && [get_property $pin clocks] ne "")} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    puts "clock_skew: [llength $bare] clock net drivers have no parasitics in [file tail $spef]: [lrange $bare 0 9]"
    exit 2
}

# ARRIVALS AT THE CLOCK PINS
# Each arrival is taken midway between its early and late value, which cancels the 5% derates. A
# pin that no clock reaches still has the arrival of plain data, which does not count.
proc arrival {pin edge} {
    if {[get_property $pin clocks] eq ""} {
        return ""
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Every clock pin of a macro counts as a sink, read or write. A macro clock pin that the clock
# does not reach fails the check like an unclocked flop.
set flops {}
set memories {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        continue
    }
    set time [arrival $pin [expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}]]
    if {$time eq ""} {
        lappend unclocked [get_full_name $pin]
    } else {
        lappend flops [list [get_full_name $pin] $time]
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set port [get_lib_pins -quiet "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"]
        if {$port eq "" || ![get_property $port is_clock]} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set name [get_full_name $pin]
        set time [arrival $pin rise]
        if {$time eq ""} {
            lappend unclocked $name
        } else {
            lappend memories [list $name $time]
        }
    }
}
if {[llength $flops] == 0} {
    puts "clock_skew: no flop clock pin found"
    exit 2
}

# SPREAD
# The limit holds over every sink. The register-only figure is kept beside it for comparison with
# earlier runs.
proc span {sinks} {
    set sorted [lsort -real -index 1 $sinks]
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    return [list {*}[lindex $sorted 0] {*}[lindex $sorted end] $mean]
}
lassign [span $flops] first_pin first last_pin last mean
lassign [span [concat $flops $memories]] sink_first_pin sink_first sink_last_pin sink_last sink_mean
set spread [expr {$last - $first}]
set sink_spread [expr {$sink_last - $sink_first}]
set pass [expr {$sink_spread <= $limit && [llength $unclocked] == 0}]

# REPORT
file mkdir $report_dir
set report [open $report_dir/clock_skew_$corner.txt w]
puts $report "Clock arrival at every clock sink, corner $corner ($process), [file tail $odb] with [file tail $spef]"
puts $report "Propagated clock, [file tail $sdc] read with the tree built. Times in ps, midway between early and late.\n"
puts $report "                     Every sink  Registers"
puts $report [format "Sinks            %10d %10d" [expr {[llength $flops] + [llength $memories]}] [llength $flops]]
puts $report [format "Earliest         %10.1f %10.1f" $sink_first $first]
puts $report [format "Latest           %10.1f %10.1f" $sink_last $last]
puts $report [format "Mean             %10.1f %10.1f" $sink_mean $mean]
puts $report [format "Spread           %10.1f %10.1f" $sink_spread $spread]
puts $report [format "\nLimit            %10s ps, over every sink" $limit]
puts $report [format "Earliest sink    %s" $sink_first_pin]
puts $report [format "Latest sink      %s" $sink_last_pin]
puts $report [format "Earliest flop    %s" $first_pin]
puts $report [format "Latest flop      %s" $last_pin]
puts $report [format "No arrival       %d  %s" [llength $unclocked] [lrange $unclocked 0 9]]

puts $report "\nFlops by arrival"
set bin 20
set histogram [dict create]
foreach flop $flops {
    dict incr histogram [expr {int(floor([lindex $flop 1] / $bin)) * $bin}]
}
foreach start [lsort -integer [dict keys $histogram]] {
    puts $report [format "  %5d to %5d  %6d" $start [expr {$start + $bin}] [dict get $histogram $start]]
}

puts $report "\nMacro clock pins"
foreach memory [lsort -index 0 $memories] {
    lassign $memory name time
    puts $report [format "  %-50s %7.1f  %+7.1f from the flop mean" $name $time [expr {$time - $mean}]]
}
close $report

puts [format "%s clock_skew_%s %.1fps over every sink (registers %.1fps)" [expr {$pass ? "PASS" : "FAIL"}] \
    $corner $sink_spread $spread]
exit [expr {!$pass}]
