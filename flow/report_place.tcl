source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Timing is read in the functional mode, with scan_en held low as at sign-off.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(PROJECT_DIR)/constraints/kudus_hrs_func.sdc
estimate_parasitics -placement

set memories [get_cells -filter "ref_name =~ fake*"]
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name memory_read -from $memories
group_path -name memory_write -to $memories

utl::teeFileBegin $::env(REPORTS_DIR)/3_7_place_report.rpt

# SETUP AT THE SLOW CORNER
puts "\n== setup, slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1

# HOLD AT THE FAST CORNER
puts "\n== hold, fast corner"
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -format end -digits 1

# CELLS
puts "\n== cells"
report_design_area
set counts [dict create all 0 scan_flops 0 clock_gates 0 plain_flops 0 slvt 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    dict incr counts all
    foreach {kind pattern} {scan_flops SDFH* clock_gates ICG* plain_flops DFF* slvt *_SL macros fake*} {
        if {[string match $pattern $master]} {
            dict incr counts $kind
        }
    }
}
dict for {kind count} $counts {
    puts [format "%-12s %7d" $kind $count]
}
puts [format "slvt share   %6.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]

# CONGESTION
# A trial global route, which is not saved, gives each layer's use and overflow.
puts "\n== congestion"
source $::env(FASTROUTE_TCL)
global_route -verbose -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $::env(REPORTS_DIR)/3_7_congestion.rpt

utl::teeFileEnd
