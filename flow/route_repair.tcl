# ROUTE REPAIR
# Sourced ahead of filler placement, in a session of its own. The routing step stops after its
# sixth pass, because its stubborn-tiles passes ran the process out of memory on top of the
# 36 GB that the routed design holds. A fresh session starts from the routed wires and runs the
# router's passes again on what is left, with four workers, so that a stubborn tile's growth
# fits. Its report is 5_3_route_repair_drc.rpt.
set_thread_count $::env(ROUTE_REPAIR_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt -verbose 1 \
    -drc_report_iter_step 5
