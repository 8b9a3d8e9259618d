include $(dir $(DESIGN_CONFIG))config.mk

# CLOCK TREE
# Repair waits for the hook, which reads the constraints again on the built tree.
export FLOW_SDC_FILE          = $(SDC_FILE)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl

# Setup repair is held to the worst endpoint. Most failing endpoints are scan_en paths, timed at the
# functional period only because the flow leaves scan_en free, and the rest are clock-gate enables.
export TNS_END_PERCENT = 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
