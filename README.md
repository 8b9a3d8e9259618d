# Kudus-HRS

Kudus-HRS is one slice of a hybrid sparse-dense retrieval scorer: it walks a query's posting
lists document-at-a-time, prunes documents that cannot reach the top 32, reads the int8
embedding of every survivor from its HBM pseudo-channel, and fuses lexical and dense scores into
a sorted top-32 list. Its results equal exhaustive scoring, bit for bit. It is one flat ASAP7
block at 1.1 GHz with nine SRAM macros, built with OpenROAD-flow-scripts and the project's own
hooks.

![Placement of the routed slice after the ECO: macros dark, registers coloured by unit](runs/eco_route.png)

The design is **not signed off**. The second release run (`make signoff` from a clean checkout at
4c56bad, route stage from 44b768c) built the routed block; an ECO stage on that routed database
(`flow/eco.tcl`, `make eco`) then mended its misses, and `make signoff` in the same checkout at
b96d01b ran the ECO, the views, the whole `signoff run` in both modes and the own checks. Routing,
LVS, DRC, hold, clock slew, IR drop, port skew and 20 other checks pass, and so do all own
checks. Two misses remain, each listed in `signoff/pending` with its figure: setup at SS, -5.3 ps
on one endpoint, and one pin 0.0022 ns over the slew limit, both left by the ECO's own hold
repair. The runs and what each changed are in `runs/release.rst`, `runs/release_second.rst` and
`runs/eco.rst`. The outline for RTL freeze is proposed: a 4:1 die of 440.64 x 110.16 um
(48,541 um2), 52.9% full at global placement, and the RTL is ready to freeze at it.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 909 ps at SS, 5% OCV, 30 ps setup uncertainty | **WNS -5.3 ps** at SS on 1 of 45,533 endpoints; +156.7 ps at TT | second ECO sign-off, b96d01b |
| Hold | every corner, 10 ps uncertainty | +16.6 ps at SS, +11.7 ps at TT, +6.7 ps at FF | second ECO sign-off |
| Dense rate | X x LANES / 256 <= 1.03 | 16.072 cycles a document at 16 lanes, ratio 1.0045 | second ECO sign-off (bench) |
| Rank safety | results equal exhaustive scoring | 11 of 11 bench runs pass on the RTL, and on the synthesized and final netlists | second ECO sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | second ECO sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | second ECO sign-off |
| Size | about 50,000 placed cells | 101,998 cells at synthesis, 111,702 placed, above the plan | second ECO sign-off |
| Utilization | 53% at RTL freeze | 52.9% at global placement, 4:1 die | `scripts/utilization.tcl`, second ECO run |
| Routing | M1 to M7 signals, M8 and M9 power | clean; LVS clean; DRC deck clean on 108 of 540 windows | second ECO sign-off |
| Electrical | Liberty's limits | **1 pin over 0.32 ns slew** at SS (`input166/A`, 0.3222 ns), none at TT and FF; clock slew 54.0 ps at TT against 60 | second ECO sign-off |
| IR drop | at most 3% per rail | 2.0% on VDD, 2.8% on VSS | second ECO sign-off |
| Port skew | within 45.45 ps of the mean arrival | 37.1 ps at SS | second ECO sign-off |
| Power | reported | 95.7 mW on the workload at 909 ps | second ECO sign-off |
| SLVT | at most 28% of cells | 7.1% | `scripts/slvt_share.tcl`, second ECO run |
| Clock gating | at least 80% of flops gated | 99.7% | `scripts/gated_flops.tcl`, second ECO run |
| Skew | within 80 ps | 77.6 ps at SS, 46.6 ps at FF | `scripts/clock_skew.tcl`, second ECO run |
| Scan | full scan, 16 chains | 16 of 16 chains shift in simulation of the final netlist | `scripts/scan_shift.py`, second ECO run |
| Reset | no control output unknown after reset | none of 5 in Icarus, final netlist | `scripts/reset_x.py`, second ECO run |

The sign-off is `signoff run signoff/kudus_hrs.toml --record` on the final database and GDS, the
ECO variant's `6_final`; its figures are in `runs/signoff.csv` and its record in `runs/eco.rst`.
That run read the second release run's pending rows and so also failed on rows under which
nothing failed any more (hold, clock slew, VDD drop); the rows now list its own two misses. A run
of the affected checks (slack, electrical, clocks, ir) with the new rows on the same database
found both misses open under them and no stale row (SIGNOFF PARTIAL, `runs/eco.rst`); no whole
run has yet read them.

Closed: the specification, interface and review table; the reference model and cases; the RTL
at full size; the testbench; mutants; the dense-rate goal; the constraints; the flow to GDS with
its hand-off views and the ECO stage; routing, LVS and DRC; hold; clock slew; IR drop; port skew;
the clock-tree structure and the 80 ps skew target; the own checks (written, each seen to fail on
a bad input); the whole sign-off run in both modes; the outline for RTL freeze.

Open, each with its cause in `signoff/pending` and the run records:

- Setup at SS, -5.3 ps on `u_stall.stall_now[3]` to `u_front.u_query_slots.allocate_pointer[3]`.
  The ECO's hold repair put an HB4xp67 (85 ps) on that register's output while it timed the new
  clock-group net without its wire.
- Slew at `input166/A`, 0.3222 ns at SS against 0.32: the ECO's hold repair left its driver
  72 um away. The next step for both is a second ECO round on the extracted result.
- Detailed routing is stopped after six passes in the base flow, because the stubborn-tiles
  passes ran out of memory in the first release run; the second run was clean after five, and the
  ECO's router, at most ten passes, clean after seven.
- The ECO times the nets that it changes without wire (extraction and placement estimates cannot
  be mixed in one session), so its own figures for them are optimistic; both remaining misses
  come from that.
- The ECO session does not apply the flow's barred-cell list, so its hold repair used 432
  HB4xp67 delay cells, which the flow bars with `*xp*`. Routing, LVS and DRC pass with them;
  the next ECO run should bar them as the flow does.
- The cell count is about twice the plan, because registers dominate.
- The final ABC pass of synthesis maps with the platform's speed script and no delay target, so
  adders and compares become ripple chains wherever they are not the slice's longest path.
- The walker's rate is below its target when several cursors advance together. It does not
  limit the dense rate.
- RTL assertions fire at time 0 in Verilator from random start values, because the reset
  pipeline itself starts random. Every assertion is guarded by reset.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical design, integration, design review |
| `rtl/` | SystemVerilog, one module a file; `kudus_hrs.sv` is the top |
| `models/` | the project's behavioural models of the four macro types |
| `model/` | Python reference model and the case generator (`make_cases.py`) |
| `tests/cases/` | cases written by `model/make_cases.py` |
| `tb/` | self-checking testbench and AXI4 memory model |
| `constraints/` | SDC for `func` and `scan_shift` |
| `flow/` | ORFS settings and Tcl hooks |
| `scripts/` | floorplan check, layout picture and the own checks (`own_checks.sh`) |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command installed on the build machine: it is the project's
sign-off, and only its SIGNOFF PASS counts. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout's Python module
(`$PYTHON_EXE`) and Python 3.11.

## Commands

The test command, which CI runs from a clean checkout:

    make ci

It runs synthesis, floorplan and placement with the check stage, the placement report, the
floorplan check, `signoff run --early` on the placed database, and
`signoff run signoff/kudus_hrs.toml --only lock,design,bench,coverage,mutants,goals`. A run of
`.ci/run` on a clean clone at commit 4402739 took 23 min 49 s on 8 threads, all checks passing.

Outside CI:

| Target | Does |
|---|---|
| `cts`, `route`, `finish` | clock tree, routing, fill, final report and GDS of the base flow |
| `eco` | `flow/eco.tcl` on the routed block (supply straps, clock skew and slew, data slew, hold), then its final report and GDS, the flow's `eco` variant; about 75 minutes, peak 41 GB |
| `signoff` | every stage from a clean checkout to the ECO's GDS, the views, the whole `signoff run` (`build/signoff-full`, figures in `runs/signoff.csv`) and `scripts/own_checks.sh` |
| `own-checks` | utilization, skew at SS and FF, gated-flop share, SLVT share, scan shift and four-state reset simulation of the final netlist |
| `views` | the hand-off views of the ECO's block in `build/views`: database, GDS, LEF, one Liberty a corner (each written in a session of its own), netlist, SPEF for SS and FF (one extraction), one stand-alone SDC a mode; then `scripts/check_views.sh` reads each back |
| `congestion` | the congestion picture of the global-route database (`runs/release_congestion.png`) |
| `picture` | the placed layout picture |

Each part of the flow carries a stamp of its inputs' content, so a changed input clears the
results that depend on it. `python3 model/make_cases.py` rewrites the cases and
`python3 model/test_model.py` checks the model.

The own checks stand where the sign-off command does not judge a target. They are not sign-off:
only SIGNOFF PASS from `signoff` signs the block off.
