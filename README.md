# Kudus-HRS

Kudus-HRS is one slice of a hybrid sparse-dense retrieval scorer: it walks a query's posting
lists document-at-a-time, prunes documents that cannot reach the top 32, reads the int8
embedding of every survivor from its HBM pseudo-channel, and fuses lexical and dense scores into
a sorted top-32 list. Its results equal exhaustive scoring, bit for bit. It is one flat ASAP7
block at 1.1 GHz with nine SRAM macros, built with OpenROAD-flow-scripts and the project's own
hooks.

![Placed slice: macros dark, registers coloured by unit](runs/trial_place.png)

The design is **not signed off**. It is placed at the real clock; a trial clock tree misses skew
and hold, global routing does not converge under tile 0, and routing and the whole sign-off run
have not been done yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 909 ps at SS, 5% OCV, 30 ps setup uncertainty | placed WNS -41.9 ps, TNS -367 ps (ideal clock) | trial placement, fa7dc52 |
| Hold | at FF, 10 ps uncertainty | -66.5 ps after the trial tree and repair | trial clock tree, flow/cts_trial.mk on fa7dc52 |
| Dense rate | X x LANES / 256 <= 1.03 | 16.072 cycles a document at 16 lanes, ratio 1.0045 | bench workload, d82005d |
| Rank safety | results equal exhaustive scoring | 11 of 11 bench runs pass, every beat checked | bench, d82005d |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | bench and mutants, d82005d |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run --only coverage`, 1b824a6 |
| Size | about 50,000 placed cells | 97,689 cells at synthesis (16 lanes), above the plan | trial synthesis, d82005d |
| Utilization | 53% at RTL freeze | 55.0% placed, in a 427.6 x 106.9 um core | trial placement, fa7dc52 |
| Routing | M1 to M7 signals, M8 and M9 power | trial global route overflow 3,242; not routed | trial placement, fa7dc52 |
| SLVT | at most 28% of cells | 4.5% of placed cells | trial placement, fa7dc52 |
| Clock gating | at least 80% of flops gated | no own report yet; scratch synthesis of the two halves gave 99.5% and 99.9% | open |
| Skew | within 80 ps | 165 ps at SS in a trial tree | trial clock tree, flow/cts_trial.mk on fa7dc52 |
| IR drop | at most 3% per rail | 0.9% by hand estimate, not measured | open |
| Scan | full scan, 16 chains | every flop an SDFH, chains stitched, not simulated | trial placement, fa7dc52 |

Closed: the specification, interface and review table; the reference model and cases; the RTL
at full size; the testbench with its eleven runs; mutants; the dense-rate goal; the constraints
and the flow through placement with its checks; the placed timing within 5% of the period.

Open: the cell count is about twice the plan; the trial global route overflows under tile 0
(write-data buses crossing the dense region); the top K compare is the worst setup path; the
walker's rate is below its target when several cursors advance together (it does not limit the
dense rate); clock tree, routing, GDS, gate-level simulation and the full sign-off
run; the own scripts for skew, gated-flop share and scan shift simulation.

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
| `scripts/` | floorplan check and layout picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command installed on the build machine: it is the project's
sign-off, and only its SIGNOFF PASS counts. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, OpenROAD, Verilator 5, KLayout's Python module (`$PYTHON_EXE`) and Python
3.11.

## Commands

The test command, which CI runs from a clean checkout:

    make ci

It runs synthesis, floorplan and placement with the check stage, the placement report, the
floorplan check, `signoff run --early` on the placed database, and
`signoff run signoff/kudus_hrs.toml --only lock,design,bench,coverage,mutants,goals`. A run of `.ci/run` on a clean clone at
commit 3efb492 took 26 min 40 s on 8 threads, all checks passing; coverage, added
to the sign-off run since, takes about 25 s more. Other targets: `synth`, `floorplan`, `place`, `place-report`, `early`,
`check-floorplan`, `bench`, `picture`, and `cts-trial` (clock tree and global route, outside CI). `python3 model/make_cases.py` rewrites the cases and
`python3 model/test_model.py` checks the model.
