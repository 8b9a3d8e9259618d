# Kudus-HRS

Kudus-HRS is one slice of a hybrid sparse-dense retrieval scorer. It walks a query's posting
lists document-at-a-time, prunes documents that cannot reach the top 32, reads the int8
embedding of every survivor from its HBM pseudo-channel, and fuses lexical and dense scores into
a sorted top-32 list whose results equal exhaustive scoring, bit for bit. It is one flat ASAP7
block of 440.64 x 110.16 um at 1.1 GHz with nine SRAM macros, built with
OpenROAD-flow-scripts and the project's own hooks.

![Routed slice, base flow of 840bcdd: macros dark, registers coloured by unit as the legend names them, other cells grey](runs/base_6_final_route.png)

The design is **not signed off**. The RTL and macro models are frozen at 443147a; the only later
RTL change (665e686) is simulation-only code that guards the assertions after a random start.
The outline at freeze, the 4:1 die of 440.64 x 110.16 um (48,541 um2), is a goal of the locked
limits and passes.

The closure run (Kudus-HRS runs, Closure run) moved every fix of the earlier ECO to the stage that
causes it: second M9 straps over the macros in the grid, long clock nets split and early ones
delayed in the clock-tree stage, hold aimed past the gap to extraction there. Its base flow,
routed clean and judged whole before any ECO, is within a few ps of sign-off. The ECO on it
(`make eco`) needed no strap or clock edit and 161 hold buffers, but its run had not ended when
these figures were written, so no sign-off of the ECO's block stands yet.

## Targets and results

Base flow of 840bcdd (build from an empty folder at 665e686, clock tree on from 840bcdd),
`signoff run signoff/kudus_hrs.toml -D layout=base/6_final` on its routed block, before any ECO.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 909 ps at SS, 5% OCV, 30 ps setup uncertainty | **-9.0 ps** at SS, 17 endpoints; +173.9 ps at TT | sign-off, slack |
| Hold | every corner, 10 ps uncertainty | +14.1 ps SS, +5.0 ps TT, **-4.2 ps FF** on 2 port inputs | sign-off, slack |
| Dense rate | X x LANES / 256 <= 1.03 | 16.072 cycles a document at 16 lanes, ratio 1.0045 | sign-off, goals |
| Rank safety | results equal exhaustive scoring | bench 14 of 14 on the RTL; gate simulation 22 of 22 on the synthesized and final netlists | sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off |
| Size | about 100,000 synthesized, 112,000 placed | 101,998 synthesized, 117,670 placed | sign-off |
| Outline | die at most 48,541 um2 | 48,541 um2; 52.9% at global placement, 58.4% routed | sign-off, goals; `scripts/utilization.tcl` |
| Routing | M1 to M7 signals, M8 and M9 power | clean; LVS clean; DRC clean | sign-off |
| Electrical | Liberty's limits | **3 pins over 0.32 ns** slew (0.3289 ns at FF, `scan_en` branch); clock slew 49.9 ps at TT against 60 | sign-off |
| IR drop | at most 3% per rail | 2.03% on VDD, 1.61% on VSS | sign-off, ir |
| Port skew | within 45.45 ps of the mean arrival | 29.8 ps | sign-off, clocks |
| Power | reported | 95.5 mW on the workload at 909 ps | sign-off, power |
| SLVT | at most 28% of cells | 6.8% | `scripts/slvt_share.tcl` |
| Clock gating | at least 80% of flops gated | 99.7% of 19,872 flops (`runs/clock_gating.txt`) | `scripts/gated_flops.tcl` |
| Skew | within 80 ps | 71.4 ps at SS, 49.0 ps at FF | `scripts/clock_skew.tcl` |

The own checks of scan shift, four-state reset and reset from random start ran on the second ECO
run's netlist and on the RTL respectively; see the run records.

## Closed and open

Closed: the specification, interface, review table and integration notes; the reference model,
cases, testbench and mutants (both control faults of block skipping now caught); the RTL at full
size, frozen; the constraints; the flow to GDS with its checks, hand-off views and ECO stage;
routing, LVS and DRC; IR drop, clock slew, skew and port skew from the base flow itself; the
outline goal.

Open, with causes in `runs/closure.rst` and `signoff/pending`:

- The ECO's block of the closure run is not yet signed off. The base flow leaves setup -9.0 ps
  (the stall broadcast into tile 3's memory, which is clocked 30 ps early by design), hold
  -4.2 ps on two `m_axi_rdata` inputs at FF, and three SE pins on the `scan_en` branch 1 to 9 ps
  over the slew limit. The ECO repaired all three before routing (setup +5.2 ps, hold +10.0 ps,
  no slew violation, on the old extraction) and was routing when this was written.
- `signoff/pending` still lists the second ECO run's two misses; it must be rewritten from the
  closure run's ECO sign-off.
- Detailed routing peaks at 44 GB of 47: the memory comes in the first fifth of the first pass
  and is never given back, the same with two allocator arenas, so it is the router's own data;
  what it holds is not yet found. The base flow stops the router after six passes for that
  reason; this run was clean after five, and the route stage now fails on any violation left.
- The hand-off views and their read-back check have run on a stand-in database only
  (`runs/views_check.rst`).
- The walker's rate is below its target when several cursors advance (0.889, 0.727 and 0.421
  candidates a cycle for 2, 4 and 8); it does not limit the dense rate.
- The final ABC pass maps with the platform's speed script and no delay target, so adders and
  compares become ripple chains wherever they are not the slice's longest path.
- The memories' views are typical only, so their timing, power and drop are estimates.

## Commands

The test command, which CI runs from a clean checkout:

    make ci

It runs synthesis, floorplan and placement; beside them,
`signoff run --only lock,design,bench,coverage,mutants`; and then, side by side on the placed
database, the check stage in both modes, the placement report, the floorplan check,
`signoff run --early` and `signoff run --only bench,placement,goals -D layout=base/3_place`. A
run of `.ci/run` on a clean clone of 258f01c, with an ECO run holding eight of the 15 cores,
passed in 13 min 56 s (22 min 2 s at 659e4d0, when the checks on the placed database ran one
after another).

| Target | Does |
|---|---|
| `cts`, `route`, `finish` | clock tree, routing (fails on any violation left), fill, final report and GDS of the base flow |
| `eco` | `flow/eco.tcl` on the routed block, then its final report and GDS, the flow's `eco` variant; fails on any setup, hold or slew violation left |
| `views` | hand-off views of the ECO's block in `build/views`, each read back by `scripts/check_views.sh` |
| `signoff` | every stage from a clean checkout to the ECO's GDS, the views, the whole `signoff run` with `--record`, `scripts/own_checks.sh`, and `runs/clock_gating.txt` from the final block |
| `own-checks` | utilization, skew at SS and FF, gated-flop share, SLVT share, scan shift, four-state reset and reset from random start |
| `routed-picture`, `picture`, `congestion` | layout pictures with a legend, and the global route's congestion picture |

Each part of the flow carries a stamp of its inputs' content, so a changed input clears the
results that depend on it. `python3 model/make_cases.py` rewrites the cases and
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
| `runs/` | run table, records, layout pictures and report excerpts |
