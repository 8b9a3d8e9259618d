# Kudus-HRS

Kudus-HRS is one slice of a hybrid sparse-dense retrieval scorer: it walks a query's posting
lists document-at-a-time, prunes documents that cannot reach the top 32, reads the int8
embedding of every survivor from its HBM pseudo-channel, and fuses lexical and dense scores into
a sorted top-32 list. Its results equal exhaustive scoring, bit for bit. It is one flat ASAP7
block at 1.1 GHz with nine SRAM macros, built with OpenROAD-flow-scripts and the project's own
hooks.

![Placement of the routed slice: macros dark, registers coloured by unit](runs/release_route.png)

The design is **not signed off**. The release run (`make signoff` from a clean checkout, started
at commit c9af895 and restarted from the changed stage at d1aba74, d0dab81 and bc46aaf) has built
the GDS and run the whole `signoff run` in both modes: 22 checks pass and six fail, each listed
in `signoff/pending` with its figure, so the verdict is SIGNOFF OPEN. The outline for RTL freeze is proposed: a 4:1 die of
440.64 x 110.16 um (48,541 um2), 53.0% full at global placement, and the RTL is ready to freeze
at it.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 909 ps at SS, 5% OCV, 30 ps setup uncertainty | **WNS -4.2 ps** at SS, 14 clock-gate enables, 20.9 ps in all | release sign-off, bc46aaf |
| Hold | every corner, 10 ps uncertainty | **-22.4 ps** at SS, -15.2 ps at FF, on one input (`m_axi_rdata[123]`) | release sign-off, bc46aaf |
| Dense rate | X x LANES / 256 <= 1.03 | 16.072 cycles a document at 16 lanes, ratio 1.0045 | release sign-off (bench) |
| Rank safety | results equal exhaustive scoring | 11 of 11 bench runs pass on the RTL, 22 of 22 on the synthesized and final netlists | release sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | release sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | release sign-off |
| Size | about 50,000 placed cells | 101,998 cells at synthesis, 117,567 placed without fill | release sign-off |
| Utilization | 53% at RTL freeze | 53.0% at global placement, 4:1 die | `scripts/utilization.tcl`, release run |
| Routing | M1 to M7 signals, M8 and M9 power | **45 markers on M3** at via-stack pads, 2 LVS shorts; DRC deck clean on 108 of 540 windows | release sign-off |
| Electrical | Liberty's limits | **115 pins over 0.32 ns slew** at SS; clock slew 72.0 ps at TT against 60 ps on 20 pins | release sign-off |
| IR drop | at most 3% per rail | **14.4% on VDD**, 10.8% on VSS, both at the candidate-queue register file; at most 2.7% elsewhere | release sign-off |
| Power | reported | 96.4 mW on the workload at 909 ps | release sign-off |
| SLVT | at most 28% of cells | 7.2% | `scripts/slvt_share.tcl`, final database |
| Clock gating | at least 80% of flops gated | 99.7% (19,820 of 19,872) | `scripts/gated_flops.tcl`, final database |
| Skew | within 80 ps | **85.7 ps at SS**, 40.4 ps at FF | `scripts/clock_skew.tcl`, final database and SPEF |
| Scan | full scan, 16 chains | 16 of 16 chains of 1,242 flops shift in simulation of the final netlist | `scripts/scan_shift.py`, release run |
| Reset | no control output unknown after reset | none of 5 in Icarus, final netlist | `scripts/reset_x.py`, release run |

The release sign-off is `signoff run signoff/kudus_hrs.toml --record` on the final database and
GDS of the release run; its figures are in `runs/signoff.csv` and its record in
`runs/release.rst`.

Closed: the specification, interface and review table; the reference model and cases; the RTL
at full size; the testbench; mutants; the dense-rate goal; the constraints; the flow to GDS with
its hand-off views; the clock-tree structure; the own checks (written, each seen to fail on a bad
input); the whole sign-off run in both modes; the outline for RTL freeze.

Open, each with its cause in `signoff/pending` and the release record:

- Routing and LVS: 45 router markers on M3 between signal wires and the pads of the
  rail-to-M9 via stacks. The router's stubborn-tiles passes ran out of memory on the 47 GB
  machine, so the route stage stops after its sixth pass, and a second router session reworked
  every tile instead of the markers. The rail stacks now have one cut a level, so each pad covers
  one M3 track instead of ten; this has not been through a run yet.
- IR drop at the candidate-queue register file, 14.4% on VDD: the memory grid's M8 straps had cut
  its stacks to five of each net's nineteen M4 supply stripes. The grid now has no M8 straps, and
  a floorplan trial stacked 18 and 19; this has not been through a run yet.
- Setup at 14 clock-gate enables (-4.2 ps), hold at one input (-22.4 ps), data slew at 115 pins
  and clock slew at 20 register pins. Repair ran at global route on estimated parasitics with no
  margin; it now aims 10 ps past setup and 20% under the slew limit, not yet run. No repair round
  has run on the routed database yet.
- Register skew at SS, 85.7 ps against 80 ps (Clock tree structure record).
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
