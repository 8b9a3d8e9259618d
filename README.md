# Kudus-HRS

Kudus-HRS is one slice of a hybrid sparse-dense retrieval scorer. It walks a query's posting
lists document-at-a-time, prunes documents that cannot reach the top 32, reads the int8
embedding of every survivor from its HBM pseudo-channel, and fuses lexical and dense scores into
a sorted top-32 list whose results equal exhaustive scoring, bit for bit. It is one flat ASAP7
block of 440.64 x 110.16 um at 1.1 GHz with nine SRAM macros, built with
OpenROAD-flow-scripts and the project's own hooks.

![Signed-off slice, ECO block of cff11cb: macros dark, registers coloured by unit as the legend names them, other cells grey](runs/eco_6_final_route.png)

**Release 1.0.** The block is **signed off**: `make signoff` at cff11cb ended SIGNOFF PASS (29
checks passed, five not applicable) and every own check passed, and
`signoff run signoff/kudus_hrs.toml --release` on the same block then ended SIGNOFF PASS with 30
checks, the record of figures included (`runs/release_1_0_signoff.txt`). `signoff/pending` is
empty. The figures below are those of the cff11cb run.

The RTL and macro models are frozen at 443147a; the only later RTL change (665e686) is
simulation-only code that guards the assertions after a random start. The outline at freeze,
the 4:1 die of 440.64 x 110.16 um (48,541 um2), is a goal of the locked limits and passes.

## Targets and results

`make signoff` at cff11cb: `signoff run signoff/kudus_hrs.toml --record` on the ECO's routed
block in both modes, then `scripts/own_checks.sh` (Kudus-HRS runs, Closure run).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 909 ps at SS, 5% OCV, 30 ps setup uncertainty | +1.7 ps at SS (`stall_held[3]` to a return-path clock-gate enable), +174.6 ps at TT; +6.52 ns in `scan_shift` | sign-off, slack |
| Hold | every corner, 10 ps uncertainty | +17.8 ps SS, +15.3 ps TT, +5.5 ps FF (`m_axi_rdata[211]` into its port register) | sign-off, slack |
| Dense rate | X x LANES / 256 <= 1.03 | 16.072 cycles a document at 16 lanes, ratio 1.0045 | sign-off, goals |
| Rank safety | results equal exhaustive scoring | bench 14 of 14 on the RTL; gate simulation 22 of 22 on the synthesized and final netlists | sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off |
| Size | about 100,000 synthesized, 112,000 placed | 101,998 synthesized, 117,839 placed | sign-off |
| Outline | die at most 48,541 um2 | 48,541 um2; 52.9% at global placement, 58.4% routed | sign-off, goals |
| Routing | M1 to M7 signals, M8 and M9 power | clean (0 opens, shorts or rule violations); LVS and DRC clean | sign-off |
| Electrical | Liberty's limits | 0 pins over; worst slew 0.3011 ns against 0.32 ns, at SS | sign-off |
| IR drop | at most 3% per rail | 2.03% on VDD, 1.61% on VSS, both at the register file | sign-off, ir |
| Clock slew | at most 60 ps at TT | 49.3 ps | sign-off, clocks |
| Port skew | within 45.45 ps of the mean arrival | 29.8 ps at SS | sign-off, clocks |
| Power | reported | 95.49 mW on the workload at 909 ps, TT | sign-off, power |
| Skew | within 80 ps | 68.5 ps at SS, 51.9 ps at FF | `scripts/clock_skew.tcl` |
| SLVT | at most 28% of cells | 6.8% | `scripts/slvt_share.tcl` |
| Clock gating | at least 80% of flops gated | 99.7% of 19,872 flops (`runs/clock_gating.txt`) | `scripts/gated_flops.tcl` |
| Scan | 16 chains shift | 16 of 16 chains shift on the final netlist | `scripts/scan_shift.py` |
| Reset | four-state and random start | 5 of 5 four-state runs, 30 of 30 from a random start | `scripts/reset_x.py`, `scripts/reset_random.py` |

## Closed and open

Closed: the specification, interface, review table and integration notes; the reference model,
cases, testbench and mutants; the RTL at full size, frozen; the constraints; the flow to GDS with
its checks; the grid, clock tree and hold repair at their own stages (Kudus-HRS runs, Closure
run); the ECO, which needed 161 hold buffers, one net split for slew and nine resized cells; the
hand-off views, read back on the signed-off block and compared by sign-off; the whole sign-off
and the own checks.

Open:

- The signed-off block cannot be rebuilt from the repository, and no whole `make signoff` from an
  empty build folder has ended SIGNOFF PASS. Synthesis does not repeat: each run numbers 150 to 170
  pass-through buffers of the top-k compare trees in another order (same 102,007 cells), and
  placement, which repeats on one netlist, then places another block. The cff11cb block was built
  by `make` from an empty folder at 665e686, again from the clock tree on at 840bcdd (the place
  stamp renamed by hand twice for settings that do not change placement), and by `make eco` and
  `make signoff` at cff11cb. One `make signoff` from an empty folder at 7890d78 built another
  block: its ECO closed setup (+4.1 ps SS) and hold (+5.3 ps FF) but left 10 max-slew violations on
  one net, up to 2.85 ps over 320 ps, so the stage failed and sign-off did not run (Kudus-HRS runs,
  Closure run, Whole run from an empty build folder). The cause inside Yosys is not found.
- Setup at SS is met by 1.7 ps. The ECO repaired to a 10 ps aim and lost 12.6 ps between its
  estimate and the extraction.
- Detailed routing peaks at 42.6 to 47.7 GB of the build machine's 47 (base flow and ECO); what the
  router holds in its first pass is not found. A CI run beside it was once killed for memory.
- Routed incrementally, the ECO's router stopped on pins without access points, so it routes the
  whole block again (about an hour).
- The walker's rate is below its target when several cursors advance (0.889, 0.727 and 0.421
  candidates a cycle for 2, 4 and 8); it does not limit the dense rate.
- The final ABC pass maps with the platform's speed script and no delay target, so adders and
  compares become ripple chains wherever they are not the slice's longest path.
- The memories' views are typical only, so their timing, power and drop are estimates.
- The block's timing models carry no timing derate (`write_timing_model` leaves it out), so
  against flat timing they are optimistic on every port, by up to 30.7 ps of hold at SS and
  19.0 ps at FF (`scripts/model_vs_flat.sh`, run on the cff11cb block's views). A top should time
  the block's ports flat or keep that margin.

## Commands

The test command, which CI runs from a clean checkout:

    make ci

It runs synthesis, floorplan and placement; beside them,
`signoff run --only lock,design,bench,coverage,mutants`; and then, side by side on the placed
database, the check stage in both modes, the placement report, the floorplan check,
`signoff run --early` and `signoff run --only bench,placement,goals -D layout=base/3_place`. A
run of `.ci/run` on a clean clone of f992065 passed in 14 min 41 s with the machine otherwise
idle, one of cff11cb in 15 min 54 s beside the ECO's final report and the views step, and one of
7890d78 in 10 min 30 s beside a global route (22 min 2 s at 659e4d0, when the checks on the
placed database ran one after another).

| Target | Does |
|---|---|
| `cts`, `route`, `finish` | clock tree, routing (fails on any violation left), fill, final report and GDS of the base flow |
| `eco` | `flow/eco.tcl` on the routed block (repair, full detailed route on the kept guides, extraction in a session of its own), then its final report and GDS, the flow's `eco` variant; fails on any setup, hold or slew violation left |
| `views` | hand-off views of the ECO's block in `build/views`, each read back by `scripts/check_views.sh`, and the timing models compared port by port with flat timing by `scripts/model_vs_flat.sh`; the LEF, Liberty and SDC files are also committed under `views/` and compared by sign-off |
| `signoff` | every stage from a clean checkout to the ECO's GDS, the views, the whole `signoff run` with `--record`, `scripts/own_checks.sh`, and `runs/clock_gating.txt` from the final block |
| `own-checks` | utilization, skew at SS and FF, gated-flop share, SLVT share, scan shift, four-state reset and reset from random start |
| `routed-picture`, `picture`, `congestion` | layout pictures with a legend, and the global route's congestion picture |

Each part of the flow carries a stamp of its inputs' content, so a changed input clears the results
that depend on it. From an empty build folder the flow to the base flow's GDS took 1 h 53 min on
eight threads at 7890d78, and its ECO another 3 h 15 min in three rounds of about an hour each, a
full detailed route apiece; the router peaked at 42.6 GB in the base flow and, by its own line,
47.7 GB in the ECO, with a swap file on. `python3 model/make_cases.py` rewrites the cases and
`python3 model/test_model.py` checks the model.

## Tools

The project needs the `signoff` command installed on the build machine: it is the project's
sign-off, and only its SIGNOFF PASS counts. The own checks stand where it does not judge a
target, and are not sign-off. The project also needs OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout's Python module
(`$PYTHON_EXE`) and Python 3.11.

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
| `scripts/` | floorplan check, pictures, views check and the own checks (`own_checks.sh`) |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `views/` | hand-off LEF, Liberty at SS and FF and an SDC per mode, generated by `make views` |
| `runs/` | run table, records, layout pictures and report excerpts |
