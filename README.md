# Kudus-HRS

Kudus-HRS is one slice of a hybrid sparse-dense retrieval scorer: it walks a query's posting
lists document-at-a-time, prunes documents that cannot reach the top 32, reads the int8
embedding of every survivor from its HBM pseudo-channel, and fuses lexical and dense scores into
a sorted top-32 list. Its results equal exhaustive scoring, bit for bit. It is one flat ASAP7
block at 1.1 GHz with nine SRAM macros, built with OpenROAD-flow-scripts and the project's own
hooks.

![Placement of the routed slice: macros dark, registers coloured by unit](runs/release_route.png)

The design is **not signed off**. The second release run (`make signoff` from a clean checkout at
4c56bad, route stage from 44b768c) built the GDS and ran the whole `signoff run` in both modes:
routing, LVS, DRC, setup and 22 other checks pass, and hold, clock slew, data slew and IR drop on
VDD miss, each listed in `signoff/pending` with its figure. The first release run (c9af895) and
what it changed are in `runs/release.rst`. The outline for RTL freeze is proposed: a 4:1 die of
440.64 x 110.16 um (48,541 um2), 52.9% full at global placement, and the RTL is ready to freeze
at it.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 909 ps at SS, 5% OCV, 30 ps setup uncertainty | WNS +2.3 ps at SS | second release sign-off, 44b768c |
| Hold | every corner, 10 ps uncertainty | **-10.8 ps** at SS, **-14.9 ps** at FF, on 2 to 9 memory read-data inputs | second release sign-off |
| Dense rate | X x LANES / 256 <= 1.03 | 16.072 cycles a document at 16 lanes, ratio 1.0045 | second release sign-off (bench) |
| Rank safety | results equal exhaustive scoring | 11 of 11 bench runs pass on the RTL, and on the synthesized and final netlists | second release sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | second release sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | second release sign-off |
| Size | about 50,000 placed cells | 101,998 cells at synthesis, above the plan | second release sign-off |
| Utilization | 53% at RTL freeze | 52.9% at global placement, 4:1 die | `scripts/utilization.tcl`, second release run |
| Routing | M1 to M7 signals, M8 and M9 power | clean; LVS clean; DRC deck clean on 108 of 540 windows | second release sign-off |
| Electrical | Liberty's limits | **2 pins over 0.32 ns slew** at SS, 7 at FF; **clock slew 134.9 ps** at TT against 60 ps on 12 pins | second release sign-off |
| IR drop | at most 3% per rail | **4.0% on VDD** at the candidate-queue register file, VSS passes | second release sign-off |
| Power | reported | 95.7 mW on the workload at 909 ps | second release sign-off |
| SLVT | at most 28% of cells | 7.1% | `scripts/slvt_share.tcl`, second release run |
| Clock gating | at least 80% of flops gated | 99.7% | `scripts/gated_flops.tcl`, second release run |
| Skew | within 80 ps | **84.4 ps at SS**, 52.2 ps at FF | `scripts/clock_skew.tcl`, second release run |
| Scan | full scan, 16 chains | 16 of 16 chains shift in simulation of the final netlist | `scripts/scan_shift.py`, second release run |
| Reset | no control output unknown after reset | none of 5 in Icarus, final netlist | `scripts/reset_x.py`, second release run |

The sign-off is `signoff run signoff/kudus_hrs.toml --record` on the final database and GDS; its
figures are in `runs/signoff.csv` and its record in `runs/release_second.rst`. That run read the
first run's pending rows and so ended SIGNOFF FAIL on rows under which nothing failed any more;
the rows now list its own misses. A run of the six affected checks with those rows on the same
database found every miss open and no stale row; no whole run has yet read them.

Closed: the specification, interface and review table; the reference model and cases; the RTL
at full size; the testbench; mutants; the dense-rate goal; the constraints; the flow to GDS with
its hand-off views; routing and LVS; setup; the clock-tree structure; the own checks (written,
each seen to fail on a bad input); the whole sign-off run in both modes; the outline for RTL
freeze.

Open, each with its cause in `signoff/pending` and the run records:

- Hold at memory read-data inputs (-14.9 ps at FF), whose registers are clocked after the mean
  arrival that the port budget refers to. The flow's repair left them at +10 ps with its own
  parasitics, and no repair round has run on the routed database.
- Clock slew at 12 register pins (134.9 ps at TT, worst `u_back.u_return.count[2]`), not yet
  traced, and data slew at 2 to 7 gate clones.
- IR drop on VDD at the candidate-queue register file, 4.0%: its one VDD strap crosses it 0.5 um
  from its right edge, so the current runs the length of its thin M4 stripes.
- Register skew at SS, 84.4 ps against 80 ps (Clock tree structure record).
- Detailed routing is stopped after six passes, because the stubborn-tiles passes ran out of
  memory in the first release run; the second run was clean after five.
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
| `doc/` | specification, interface, physical design, design review |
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
`.ci/run` on a clean clone at commit 4c56bad took 22 min 15 s on 8 threads, all checks passing,
beside a flow run and a sign-off run on the same machine.

Outside CI:

| Target | Does |
|---|---|
| `cts`, `route`, `finish` | clock tree, routing, fill, final report and GDS |
| `signoff` | every stage from a clean checkout to GDS, the views, the whole `signoff run` (`build/signoff-full`, figures in `runs/signoff.csv`) and `scripts/own_checks.sh` |
| `own-checks` | utilization, skew at SS and FF, gated-flop share, SLVT share, scan shift and four-state reset simulation of the final netlist |
| `views` | LEF and one Liberty a corner, each written in a session of its own, with the GDS, netlist, SPEF and SDC, in `build/views` |
| `congestion` | the congestion picture of the global-route database (`runs/release_congestion.png`) |
| `picture` | the placed layout picture |

Each part of the flow carries a stamp of its inputs' content, so a changed input clears the
results that depend on it. `python3 model/make_cases.py` rewrites the cases and
`python3 model/test_model.py` checks the model.

The own checks stand where the sign-off command does not judge a target. They are not sign-off:
only SIGNOFF PASS from `signoff` signs the block off.
