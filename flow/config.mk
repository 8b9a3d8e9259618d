export DESIGN_NAME     = kudus_hrs
export DESIGN_NICKNAME = kudus_hrs
export PLATFORM        = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR     = $(PROJECT_DIR)/flow

MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CONSTRAINTS
# The flow times the functional mode with scan_en free, so that shift paths are repaired too.
export SDC_FILE         = $(PROJECT_DIR)/constraints/kudus_hrs_func.sdc
export SCAN_ENABLE_FREE = 1

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
# The release run's sign-off read 4 ps less setup slack than the flow at global route, and slews
# up to 22% above Liberty's limit where the flow had met it, so repair aims past both.
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN        = 20

# SYNTHESIS
# Mapped at the slow corner. The first Vt named gives the flops and clock buffers.
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth.tcl
export ABC_AREA           = 0

# FLOORPLAN
# A 4:1 die of 440.64 x 110.16 um around a core of 8,120 sites by 400 rows (438.48 x 108.0 um).
export DIE_AREA  = 0 0 440.64 110.16
export CORE_AREA = 1.08 1.08 439.56 109.08

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export WEST_CHANNEL         = 16
export TILE_CHANNEL         = 20
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

export PDN_TCL         = $(FLOW_DIR)/pdn.tcl
export M9_STRAP_WIDTH  = 0.4
export M9_STRAP_PITCH  = 10.8
export M9_STRAP_OFFSET = 2.0
# A macro that only one strap of a net crosses gets a second (flow/macro_straps.tcl).
export POST_PDN_TCL    = $(FLOW_DIR)/macro_straps.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The channels' soft blockages count as filled, which leaves the rows about 57% full before any
# repair. A fixed density of 0.60 then never converged, so the density follows the load.
export PLACE_DENSITY_LB_ADDON = 0.20

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16

export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl

# CLOCK TREE
# Repair waits for the hook, which reads the constraints again on the built tree.
export FLOW_SDC_FILE          = $(SDC_FILE)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -clk_nets clk
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair after the tree aims past the gap to the extracted block (flow/cts.tcl).
export CTS_HOLD_SLACK_MARGIN  = 15
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/supply_rc.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/supply_rc.tcl
export SKIP_REPORT_METRICS  = 1
