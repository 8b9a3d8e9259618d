FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
WORK_HOME := $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/asap7/kudus_hrs/base
ECO_RESULTS := $(WORK_HOME)/results/asap7/kudus_hrs/eco

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. Flops without a scan
# twin are barred, so that every register can be swapped for SDFH after synthesis.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* ICG*

# A fixed thread count keeps placement the same from run to run for the same netlist. Synthesis
# repeats once the flow's pass-through buffers are named after their nets (flow/synth.tcl).
ORFS := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(WORK_HOME) NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place-db check-func check-scan-shift place place-report early check-floorplan check-utilization bench goals ci clean picture routed-picture congestion cts route finish eco eco-supply views signoff own-checks

# STAMPS
# The flow's make follows file dates, and a new checkout dates every file anew. Each part of the
# flow therefore carries a stamp of its inputs' content, and a different stamp clears the results
# that depend on it: the RTL, models, constraints, settings and placement hooks clear everything,
# the clock-tree hook the results from the clock tree on, the routing hook those from routing on.
PLACE_INPUTS := $(wildcard rtl/*.sv models/*.v constraints/*.sdc) flow/config.mk flow/macro_place.tcl \
                flow/synth.tcl flow/pins.tcl flow/pdn.tcl flow/macro_straps.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/supply_connect.tcl
PLACE_STAMP  := $(WORK_HOME)/place.$(shell cat $(PLACE_INPUTS) | sha1sum | cut -c1-12)
CTS_STAMP    := $(WORK_HOME)/cts.$(shell cat $(PLACE_INPUTS) flow/cts.tcl flow/clock_edits.tcl | sha1sum | cut -c1-12)
ROUTE_STAMP  := $(WORK_HOME)/route.$(shell cat $(PLACE_INPUTS) flow/cts.tcl flow/clock_edits.tcl flow/supply_rc.tcl | sha1sum | cut -c1-12)
ECO_STAMP    := $(WORK_HOME)/eco.$(shell cat $(PLACE_INPUTS) flow/cts.tcl flow/clock_edits.tcl flow/supply_rc.tcl flow/eco.tcl flow/extract_spef.tcl | sha1sum | cut -c1-12)

$(PLACE_STAMP):
	rm -rf $(WORK_HOME)
	mkdir -p $(WORK_HOME)
	touch $@

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(WORK_HOME)/cts.* $(WORK_HOME)/route.* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

$(ROUTE_STAMP): $(CTS_STAMP)
	rm -f $(WORK_HOME)/route.* $(RESULTS)/5_* $(RESULTS)/6_*
	rm -rf $(WORK_HOME)/eco.* $(ECO_RESULTS)
	touch $@

synth: $(PLACE_STAMP)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# The checks on the placed database read it and nothing else, so they can run side by side.
place-db: floorplan
	$(ORFS) place

check-func: place-db
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_func CHECK_MODE=func

check-scan-shift: place-db
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_scan_shift CHECK_MODE=scan_shift

place: check-func check-scan-shift

place-report: place-db
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_7_report

early: place-db
	signoff run signoff/kudus_hrs.toml --early $(RESULTS)/3_place.odb --out build/flow/signoff-early

check-floorplan: place-db
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk \
	    openroad -exit -no_init -no_splash -threads 8 scripts/check_floorplan.tcl

# Utilization at global placement against the frozen outline's 53 +-1%. A miss listed in
# tb/pending with its figure passes here up to that figure (exit 3).
check-utilization: place-db
	openroad -exit -no_init -no_splash -threads 4 scripts/utilization.tcl; status=$$?; \
	test $$status = 0 || test $$status = 3

bench:
	signoff run signoff/kudus_hrs.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# The goals need the bench's rate and the die's area, read here from the placed database.
goals: place-db
	signoff run signoff/kudus_hrs.toml --only bench,placement,goals -D layout=base/3_place --out build/signoff-goals

# The bench needs nothing from the flow, so it runs beside synthesis and placement.
ci:
	mkdir -p build; $(MAKE) --no-print-directory bench > build/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory -j6 place place-report check-floorplan check-utilization early goals; status=$$?; \
	wait $$bench || status=1; cat build/bench.log; \
	scripts/synth_passthru_faults.sh || status=1; exit $$status

clean:
	rm -rf $(WORK_HOME)

# Layout picture of the placed database for the run records
picture: place
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_BOXES=$(WORK_HOME)/place_boxes.txt \
	    openroad -exit -no_init -no_splash scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(WORK_HOME)/place_boxes.txt runs/trial_place.png 1600

# Layout picture of a routed database, the ECO's block unless LAYOUT names another
LAYOUT ?= eco/6_final
routed-picture:
	PICTURE_ODB=$(WORK_HOME)/results/asap7/kudus_hrs/$(LAYOUT).odb PICTURE_BOXES=$(WORK_HOME)/routed_boxes.txt \
	    openroad -exit -no_init -no_splash scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(WORK_HOME)/routed_boxes.txt runs/$(subst /,_,$(LAYOUT))_route.png 1600

# Congestion picture of the global-route database: route-guide demand over track capacity
congestion:
	mkdir -p $(WORK_HOME)/congestion
	CONGESTION_ODB=$(RESULTS)/5_1_grt.odb CONGESTION_MAP=$(WORK_HOME)/congestion/map.txt \
	    openroad -exit -no_init -no_splash -threads 4 scripts/congestion_map.tcl
	$(PYTHON_EXE) scripts/congestion_picture.py $(WORK_HOME)/congestion/map.txt runs/closure_congestion.png 2000 \
	    > $(WORK_HOME)/congestion/summary.txt

# CLOCK TREE, ROUTING AND GDS
cts: place $(CTS_STAMP)
	$(ORFS) cts

# Detailed routing. The router keeps every worker of a batch, a quarter of the block's tiles in
# pass 0, with its grid graph and its rule-check data until the whole batch has ended, and then
# frees them: a heap profile read 25.4 GB live just before the first batch ended, 3.1 GB after.
# With glibc's allocator the freed heap is not given back and later passes grew it to a 47.2 GB
# peak on a 47 GB machine; jemalloc (Debian package libjemalloc2) gives it back, and the router
# then routed the same database, byte for byte, at a 35.0 GB peak (Kudus-HRS runs, Closure run,
# Router memory). The router ends on a pass with no violation, by itself; the stage fails on any
# violation left (5_route_drc.rpt).
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

route: cts $(ROUTE_STAMP)
	@test -e $(JEMALLOC) || { echo "route: $(JEMALLOC) is missing (package libjemalloc2)"; exit 1; }
	$(ORFS) grt
	LD_PRELOAD=$(JEMALLOC) $(ORFS) route
	@violations=$$(grep -c "violation type" $(WORK_HOME)/reports/asap7/kudus_hrs/base/5_route_drc.rpt); \
	if [ "$$violations" != 0 ]; then echo "detailed route left $$violations violations"; exit 1; fi

finish: route
	$(ORFS) finish

# ECO ON THE ROUTED BLOCK
# flow/eco.tcl mends the routed block (supply straps over the macros, clock slew and skew, data
# slew, hold) with the extraction that sign-off reads, and routes the changed nets again. Its
# result is the flow's eco variant, whose 6_final and GDS are the block that is signed off. A stamp
# of the script's and the earlier stages' inputs skips a finished ECO.
ECO := $(ORFS) FLOW_VARIANT=eco

# The ECO's session runs under jemalloc too, for its router: from the a0e9037 run's base block it
# built the same 6_final.odb, byte for byte, at a 39.3 GB peak against 46.9 GB (Kudus-HRS runs,
# Closure run, Router memory). The route rule, which make eco always runs first, fails when the
# library is missing.

eco: finish
	if [ ! -e $(ECO_STAMP) ]; then \
	    rm -rf $(WORK_HOME)/eco.* $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	    cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_in.odb && \
	    cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_in.sdc && \
	    cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_eco_in.spef && \
	    LD_PRELOAD=$(JEMALLOC) $(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	    $(ECO) do-6_report do-gds && \
	    touch $(ECO_STAMP); \
	fi
	test -e $(ECO_STAMP)
	@if [ -s $(ECO_RESULTS)/6_0_eco_misses.txt ]; then \
	    echo "ECO left violations:"; cat $(ECO_RESULTS)/6_0_eco_misses.txt; exit 1; \
	fi

# The kept clock buffers' supply pins, which global_connect skips while they are dont_touch
# (flow/eco_supply.tcl). It runs on every call, since a second call finds nothing to connect.
eco-supply: eco
	ECO_SUPPLY_ODB=$(ECO_RESULTS)/6_final.odb openroad -exit -no_init -no_splash -threads 4 \
	    flow/eco_supply.tcl > $(WORK_HOME)/logs/asap7/kudus_hrs/eco/6_9_eco_supply.log 2>&1 || \
	    { tail -20 $(WORK_HOME)/logs/asap7/kudus_hrs/eco/6_9_eco_supply.log; exit 1; }
	grep "^eco_supply:" $(WORK_HOME)/logs/asap7/kudus_hrs/eco/6_9_eco_supply.log

# HAND-OFF VIEWS
# The timing views are written one corner a session, because with both loaded the fast view takes
# the slow clock-to-output, and from constraints without their driving cells (flow/views.tcl).
# Each mode's SDC is the tool's own writing of the mode's file, with the insertion delay that the
# corner sessions measured (scripts/views_sdc.tcl). The kit has one RC set, so the SS and FF SPEF
# are one extraction under two names. The writer's timing models lack the derates and time the clock
# from an ideal edge, so each port's arcs are moved to the flat block's slack under the hand-off SDC
# (flow/views_margin.sh). Every view is then read back (scripts/check_views.sh). Each port's slack
# from the timing models is compared with flat timing among the own checks (scripts/model_vs_flat.sh),
# so that a miss there does not hold back the sign-off run.
VIEWS := $(CURDIR)/build/views

views: eco-supply
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast
	$(ECO) run RUN_SCRIPT=$(CURDIR)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_func CORNERS=slow VIEWS_MODE=func
	$(ECO) run RUN_SCRIPT=$(CURDIR)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_scan_shift CORNERS=slow \
	    VIEWS_MODE=scan_shift
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(ECO_RESULTS)/6_final.odb $(VIEWS)/kudus_hrs.odb
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/kudus_hrs.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS)/kudus_hrs.v
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS)/kudus_hrs_slow.spef
	ln -f $(VIEWS)/kudus_hrs_slow.spef $(VIEWS)/kudus_hrs_fast.spef
	cp $(ECO_RESULTS)/kudus_hrs.lef $(ECO_RESULTS)/kudus_hrs_func.sdc $(ECO_RESULTS)/kudus_hrs_scan_shift.sdc $(VIEWS)
	flow/views_margin.sh $(ECO_RESULTS) $(VIEWS)
	scripts/check_views.sh $(VIEWS)

# SIGN-OFF
# The whole sign-off of the routed block, then the project's own checks. Figures are recorded in
# runs/signoff.csv.
signoff: eco-supply views
	signoff run signoff/kudus_hrs.toml --out build/signoff-full --record; echo $$? > build/signoff-full.status
	scripts/own_checks.sh
	cp build/reports/gated_flops.txt runs/clock_gating.txt
	test "$$(cat build/signoff-full.status)" = 0

own-checks:
	scripts/own_checks.sh
