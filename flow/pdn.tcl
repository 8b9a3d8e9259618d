# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails reach the M9 straps by stacks where they cross. M3 to M7 carry no straps.
# pdngen's own arrays put V6 cuts 34 nm apart, where the deck wants 45. One cut pitch serves every
# cut layer of a stack, so it is set by the widest rule, V8 with 40 nm cuts 57 nm apart.
set m9_width $::env(M9_STRAP_WIDTH)
set m9_pitch $::env(M9_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $::env(M9_STRAP_OFFSET) -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# One cut a level keeps each stack's M3 pad to a single track. Arrays four cuts wide (0.36 um)
# covered ten M3 tracks at every strap crossing, and 45 signal wires were left shorted or too
# close to them after routing.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 1

# MEMORY GRID
# Each macro's M4 supply stripes stack up to every M9 strap of their net that crosses them. M8
# straps over the macros cut most of those stacks, and left the register file with five of
# nineteen, so the memory grid has none.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $memories} {
        lappend memories [[$inst getMaster] getName]
    }
}
define_pdn_grid -name memories -macro -cells $memories -grid_over_boundary -voltage_domains CORE \
    -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.114 0.114}
