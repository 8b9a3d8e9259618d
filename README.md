# Kudus-HRS

Kudus-HRS is one slice of a hybrid sparse-dense retrieval scorer. It walks a query's posting
lists document-at-a-time, prunes documents that cannot reach the top 32, reads the int8
embedding of every survivor from its HBM pseudo-channel, and fuses lexical and dense scores into
a sorted top-32 list whose results equal exhaustive scoring, bit for bit. It is one flat ASAP7
block of 440.64 x 110.16 um at 1.1 GHz with nine SRAM macros, built with
OpenROAD-flow-scripts and the project's own hooks.

![Signed-off slice, the block that make signoff at 97d6385, a0e9037 and f42fea2 built: macros dark, registers coloured by unit as the legend names them, other cells grey](runs/eco_6_final_route.png)

**Release 1.0.** The block is **signed off**. `make signoff` at f42fea2, run in a fresh clone
from an empty build folder, rebuilt every stage to the ECO's GDS and the views, and ended
**SIGNOFF PASS** by itself: 28 checks passed and six were not applicable, `rebuilt` found the five
committed views equal to the rebuilt ones, and every own check passed (3 h 46 min, exit status 0,
`runs/whole_signoff_f42fea2.txt`). `signoff run signoff/kudus_hrs.toml --release` on that block
then ended SIGNOFF PASS with 29 checks, the record of figures included
(`runs/whole_release_f42fea2.txt`). The run's routed and final databases are byte for byte those of the earlier whole runs at a0e9037 and 97d6385, which ended
SIGNOFF PASS too (`runs/whole_signoff_a0e9037.txt`, `runs/whole_release_a0e9037.txt`,
`runs/release_1_0_signoff.txt`). `signoff lock` passes and `signoff/pending` is empty. Later
commits change records only.

The RTL and macro models are frozen at 443147a; the only later RTL change (665e686) is
simulation-only code that guards the assertions after a random start. The outline at freeze,
the 4:1 die of 440.64 x 110.16 um (48,541 um2), is a goal of the locked limits and passes.

## Targets and results

`signoff run signoff/kudus_hrs.toml --record` in both modes and `scripts/own_checks.sh`, in
`make signoff` at f42fea2 from an empty build folder (Kudus-HRS runs, Closure run, Whole run at
f42fea2); the figures equal those of the a0e9037 and 97d6385 runs, whose block is the same.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 909 ps at SS, 5% OCV, 30 ps setup uncertainty | +6.3 ps at SS (a walker cursor's `pending` register to a block-gate clock-gate enable), +196.2 ps at TT; +6.51 ns in `scan_shift` | sign-off, slack |
| Hold | every corner, 10 ps uncertainty | +16.7 ps SS, +14.9 ps TT, +8.6 ps FF (`m_axi_rdata[113]` into its port register) | sign-off, slack |
| Dense rate | X x LANES / 256 <= 1.03 | 16.072 cycles a document at 16 lanes, ratio 1.0045 | sign-off, goals |
| Rank safety | results equal exhaustive scoring | bench 14 of 14 on the RTL; gate simulation 22 of 22 on the synthesized and final netlists | sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off |
| Size | about 100,000 synthesized, 112,000 placed | 101,998 synthesized, 118,244 placed | sign-off |
| Outline | die at most 48,541 um2 | 48,541 um2; 52.9% at global placement, 58.4% routed | sign-off, goals |
| Routing | M1 to M7 signals, M8 and M9 power | clean (0 opens, shorts or rule violations); LVS and DRC clean | sign-off |
| Electrical | Liberty's limits | 0 pins over; worst slew 0.2942 ns against 0.32 ns, at SS | sign-off |
| IR drop | at most 3% per rail | 2.03% on VDD, 1.61% on VSS, both at the register file | sign-off, ir |
| Clock slew | at most 60 ps at TT | 27.2 ps | sign-off, clocks |
| Port skew | within 45.45 ps of the mean arrival | 30.5 ps at SS | sign-off, clocks |
| Power | reported | 95.74 mW on the workload at 909 ps, TT | sign-off, power |
| Skew | within 80 ps | 79.1 ps at SS, 54.3 ps at FF | `scripts/clock_skew.tcl` |
| SLVT | at most 28% of cells | 6.8% | `scripts/slvt_share.tcl` |
| Clock gating | at least 80% of flops gated | 99.7% of 19,872 flops (`runs/clock_gating.txt`) | `scripts/gated_flops.tcl` |
| Scan | 16 chains shift | 16 of 16 chains shift on the final netlist | `scripts/scan_shift.py` |
| Reset | four-state and random start | 5 of 5 four-state runs, 30 of 30 from a random start | `scripts/reset_x.py`, `scripts/reset_random.py` |

## Closed and open

Closed: the specification, interface, review table and integration notes; the reference model,
cases, testbench and mutants; the RTL at full size, frozen; the constraints; the flow to GDS with
its checks; the grid, clock tree and hold repair at their own stages (Kudus-HRS runs, Closure
run); a repeatable build (five syntheses of 97d6385 gave one netlist, and two whole runs from
empty folders the same routed and final databases); the ECO, which closed in one round with 95
hold buffers, three nets split for slew and 17 leaf nets delayed; the hand-off views, read back
and compared by sign-off; the sign-off, with one `make signoff` from an empty folder ending
SIGNOFF PASS, and the own checks; and the router's memory. A heap profile showed that the router
keeps every worker of a batch, a quarter of the tiles, with its rule-check data and grid graph
until the batch ends (25.4 GB live), and that glibc's allocator does not give the freed heap back,
which took the a0e9037 run's routers to 47.2 and 46.9 GB on the 47 GB machine. The route and ECO
stages now preload jemalloc for the router, and the route stage has no pass limit: the whole run
at f42fea2 built the same routed and final databases with router peaks of 35.6 and 38.5 GB and a
maximum resident set of 40.2 GB, against 48.3 GB (Kudus-HRS runs, Closure run, Router memory and
Whole run at f42fea2).

Open:

- Skew at SS is 79.1 ps against the 80 ps bar, and setup at SS is met by 6.3 ps: the margins of
  this block are small.
- The ECO's router still peaks near 40 GB on the 47 GB build machine, so two routers of this
  block cannot run side by side.
- The global route's database differs from run to run in the order of one internal id list,
  while its netlist, placement, guides, access points and GCell usage are the same; the router
  gave the same database from it in all three whole runs.
- Routed incrementally, the ECO's router stopped on pins without access points, so it routes the
  whole block again (about an hour a round).
- The walker's rate is below its target when several cursors advance (0.889, 0.727 and 0.421
  candidates a cycle for 2, 4 and 8); it does not limit the dense rate.
- The final ABC pass maps with the platform's speed script and no delay target, so adders and
  compares become ripple chains wherever they are not the slice's longest path.
- The memories' views are typical only, so their timing, power and drop are estimates.
- The block's timing models carry no timing derate (`write_timing_model` leaves it out), so
  against flat timing they are optimistic on every port, by up to 33.0 ps of hold at SS and
  17.8 ps at FF (`scripts/model_vs_flat.sh` in the views step of the 97d6385 run). A top should
  time the block's ports flat or keep that margin.

## Commands

The test command, which CI runs from a clean checkout:

    make ci

It runs synthesis, floorplan and placement; beside them,
`signoff run --only lock,design,bench,coverage,mutants`; and then, side by side on the placed
database, the check stage in both modes, the placement report, the floorplan check,
`signoff run --early` and `signoff run --only bench,placement,goals -D layout=base/3_place`. A
run of `.ci/run` on a clean clone of f992065 passed in 14 min 41 s with the machine otherwise
idle, one of 97d6385 in 12 min 58 s beside the synthesis and placement of a whole run, one of
32e030b in 12 min 34 s beside a views fault run, one of 50fac07 in 13 min 55 s with the machine
otherwise idle, one of 4a9bcbc in 19 min 3 s beside an ECO run, one of 7285163 in 12 min 24 s
with the machine otherwise idle, one of 0c77302 in 18 min 45 s with the machine otherwise idle,
and one of
7890d78 in 10 min 30 s beside a global route (22 min 2 s at 659e4d0, when the checks on the
placed database ran one after another). One run at 82864b0, beside a release run and a router
run, failed its mutants check when the sign-off command could not start its own bench script
(`prlimit: failed to execute .../test=phases.sh: Text file busy`); the run at 50fac07, with the
same bench and mutants, passed.

| Target | Does |
|---|---|
| `cts`, `route`, `finish` | clock tree, routing (the router under jemalloc; fails on any violation left), fill, final report and GDS of the base flow |
| `eco` | `flow/eco.tcl` on the routed block (repair, full detailed route on the kept guides, extraction in a session of its own), then its final report and GDS, the flow's `eco` variant; fails on any setup, hold or slew violation left |
| `views` | hand-off views of the ECO's block in `build/views`, each read back by `scripts/check_views.sh`, and the timing models compared port by port with flat timing by `scripts/model_vs_flat.sh`; the LEF, Liberty and SDC files are also committed under `views/` and compared by sign-off |
| `signoff` | every stage from a clean checkout to the ECO's GDS, the views, the whole `signoff run` with `--record`, `scripts/own_checks.sh`, and `runs/clock_gating.txt` from the final block |
| `own-checks` | utilization, skew at SS and FF, gated-flop share, SLVT share, scan shift, four-state reset and reset from random start |
| `routed-picture`, `picture`, `congestion` | layout pictures with a legend, and the global route's congestion picture |

Each part of the flow carries a stamp of its inputs' content, so a changed input clears the results
that depend on it. From an empty build folder, `make signoff` at 97d6385 took 3 h 39 min on eight
threads: 2 h 6 min to the base flow's GDS, 1 h 11 min for the ECO (one round with a full
detailed route, then its final report and GDS) and 22 min for the views, the sign-off run and
the own checks. The same run at a0e9037 took 4 h 49 min on a slower machine, and at f42fea2,
with the router under jemalloc, 3 h 46 min (base flow's GDS at 1 h 54 min, ECO's GDS at
3 h 14 min), with the same results. `python3 model/make_cases.py` rewrites the cases and
`python3 model/test_model.py` checks the model.

## Tools

The project needs the `signoff` command installed on the build machine: it is the project's
sign-off, and only its SIGNOFF PASS counts. The own checks stand where it does not judge a
target, and are not sign-off. The project also needs OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout's Python module
(`$PYTHON_EXE`), Python 3.11 and the jemalloc allocator (Debian package `libjemalloc2`, which the
route stage preloads for the router and fails without).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical design, integration, design review |
| `rtl/` | SystemVerilog, one module a file; `kudus_hrs.sv` is the top |
| `models/` | the project's behavioural models of the four macro types |
| `model/` | Python reference model and the case generator (`make_cases.py`) |
| `tests/cases/` | cases written by `model/make_cases.py` |
| `tb/` | self-checking testbenches and the AXI4 memory model |
| `constraints/` | SDC for `func` and `scan_shift` |
| `flow/` | ORFS settings and Tcl hooks |
| `scripts/` | floorplan check, pictures, views check, the own checks (`own_checks.sh`) and the router's heap-profile probe |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `views/` | hand-off LEF, Liberty at SS and FF and an SDC per mode, generated by `make views` |
| `runs/` | run table, records, layout pictures and report excerpts |
