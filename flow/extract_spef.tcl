# extract_parasitics orders the wires of the database that it runs on and drops the router's
# patches (the M2 pads under stacked V1 and V2), so the ECO extracts a saved copy in a session of
# its own.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
