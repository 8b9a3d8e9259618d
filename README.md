# Kudus-HRS

Kudus-HRS is one slice of a hybrid sparse-dense retrieval scorer: it walks a query's posting
lists document-at-a-time, prunes documents that cannot reach the top 32, reads the int8
embedding of every survivor from its HBM pseudo-channel, and fuses lexical and dense scores into
a sorted top-32 list. Its results equal exhaustive scoring, bit for bit. It is one flat ASAP7
block at 1.1 GHz with nine SRAM macros, built with OpenROAD-flow-scripts and the project's own
hooks.

![Slice after global routing: macros dark, registers coloured by unit](runs/release_route.png)

The design is **not signed off**. The release run (`make signoff` from a clean checkout, commit
c9af895) has reached global routing with no overflow and with setup and hold met at route
parasitics. Its detailed routing came down to 46 violations and was then killed for memory, so
the GDS and the whole sign-off run have not run yet. The own gate-level checks passed on the
global-route netlist. The outline for RTL freeze is proposed: a 4:1 die of 440.64 x 110.16 um
(48,541 um2), 53.0% full at global placement, and the RTL is ready to freeze at it.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 909 ps at SS, 5% OCV, 30 ps setup uncertainty | WNS +0.02 ps after repair at global route | release run, c9af895 |
| Hold | at FF, 10 ps uncertainty | +10.0 ps after repair at global route | release run, c9af895 |
| Dense rate | X x LANES / 256 <= 1.03 | 16.072 cycles a document at 16 lanes, ratio 1.0045 | bench, 67545a6 |
| Rank safety | results equal exhaustive scoring | 11 of 11 bench runs pass, every beat checked | bench, 67545a6 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | bench and mutants, 67545a6 |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run --only coverage`, 67545a6 |
| Size | about 50,000 placed cells | 102,007 cells at synthesis (16 lanes), above the plan | release run, c9af895 |
| Utilization | 53% at RTL freeze | 53.0% at global placement, 4:1 die | `scripts/utilization.tcl`, release run |
| Routing | M1 to M7 signals, M8 and M9 power | no global-route overflow; 46 detailed-route violations, not finished | release run, 7576d2f |
| SLVT | at most 28% of cells | 7.0% | `scripts/slvt_share.tcl`, release clock tree |
| Clock gating | at least 80% of flops gated | 99.7% (19,820 of 19,872) | `scripts/gated_flops.tcl`, release clock tree |
| Skew | within 80 ps | **88.1 ps at SS**, 44.2 ps at FF (placement parasitics) | `scripts/clock_skew.tcl`, release clock tree |
| IR drop | at most 3% per rail | 0.9% by hand estimate, not measured | open |
| Scan | full scan, 16 chains | 16 of 16 chains of 1,242 flops shift in simulation of the global-route netlist | `scripts/scan_shift.py`, release run |
| Reset | no control output unknown after reset | none of 5 in Icarus, global-route netlist | `scripts/reset_x.py`, release run |

Closed: the specification, interface and review table; the reference model and cases; the RTL
at full size; the testbench; mutants; the dense-rate goal; the constraints; the flow through
global routing with its checks; the clock-tree structure; the own checks (written, each seen to
fail on a bad input); the outline for RTL freeze.

Open, each with its cause in the run records:

- Detailed routing, GDS, the whole sign-off run in both modes, and the own checks on the final
  netlist: the router ran out of memory in its first stubborn-tiles iteration, and it now runs
  with six workers (Release run).
- Register skew at SS, 88.1 ps against 80 ps, listed in `signoff/pending` (Clock tree structure).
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
`.ci/run` on a clean clone at commit 7576d2f took 19 min 39 s on 8 threads, all checks passing,
beside a detailed-routing run on the same machine.

Outside CI:

| Target | Does |
|---|---|
| `cts`, `route`, `finish` | clock tree, routing, fill, final report and GDS |
| `signoff` | every stage from a clean checkout to GDS, the whole `signoff run` (`build/signoff-full`, figures in `runs/signoff.csv`) and `scripts/own_checks.sh` |
| `own-checks` | utilization, skew at SS and FF, gated-flop share, SLVT share, scan shift and four-state reset simulation of the final netlist |
| `views` | LEF and one Liberty a corner, with the GDS, netlist, SPEF and SDC, in `build/views` |
| `picture` | the placed layout picture |

Each part of the flow carries a stamp of its inputs' content, so a changed input clears the
results that depend on it. `python3 model/make_cases.py` rewrites the cases and
`python3 model/test_model.py` checks the model.

The own checks stand where the sign-off command does not judge a target. They are not sign-off:
only SIGNOFF PASS from `signoff` signs the block off.
