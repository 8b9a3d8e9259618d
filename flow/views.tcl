# HAND-OFF VIEWS
# One corner a session (CORNERS holds one name), because with both corners loaded the fast view
# takes the slow corner's clock-to-output. The constraints are the final ones without their
# set_driving_cell lines: write_timing_model would count the clock port's driving cell into every
# arc, and the top gives its own drivers.
source $::env(SCRIPTS_DIR)/load.tcl

if { [llength $::env(CORNERS)] != 1 } {
  error "views.tcl writes one corner a session; CORNERS is '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

set source_sdc [open $::env(RESULTS_DIR)/6_final.sdc]
set views_sdc [open $::env(RESULTS_DIR)/6_views.sdc w]
set dropped 0
foreach line [split [read $source_sdc] "\n"] {
  if { [string match "set_driving_cell *" $line] } {
    incr dropped
    continue
  }
  puts $views_sdc $line
}
close $source_sdc
close $views_sdc
if { $dropped == 0 } {
  error "6_final.sdc has no set_driving_cell line; the constraints have changed"
}
puts "views.tcl: $dropped set_driving_cell lines left out"

load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
