# Kudus-HRS

Kudus-HRS is one slice of a hybrid sparse-dense retrieval scorer. It walks a query's posting lists
document-at-a-time, prunes documents that cannot reach the top 32, reads the int8 embedding of
every survivor from its HBM pseudo-channel, and fuses lexical and dense scores into a sorted
top-32 list that equals exhaustive scoring bit for bit. It is one flat ASAP7 block of
440.64 x 110.16 um at 1.1 GHz with nine SRAM macros.

![Release 1.1's block, which make signoff at dddfa5f built, with the supply stage of f404b67: macros dark, registers coloured by unit as the legend names them, other cells grey](runs/walker_repair_route.png)

Release 1.0's signed-off block, which make signoff at 97d6385, a0e9037 and f42fea2 built, is pictured in runs/eco_6_final_route.png; the block that make signoff at f86793e built, with the walker before its repair, in runs/release_1_1_route.png.

Releases:
- Release 1.0: signed off at commit f42fea2 (make signoff from an empty build folder, SIGNOFF PASS; runs/whole_signoff_f42fea2.txt). To rebuild it: git checkout f42fea2 && make signoff.
- Release 1.1: signed off on the block that `make signoff` at dddfa5f built from an empty build folder, with the supply stage of f404b67 (`make eco-supply`) run on it and its views committed at 8e3b0b2: `signoff run signoff/kudus_hrs.toml --record` at 8e3b0b2 ended SIGNOFF PASS, 29 checks passed (runs/whole_signoff_dddfa5f.txt; Kudus-HRS runs, Walker repair, Whole run at dddfa5f). The dddfa5f run's own sign-off run had failed `rebuilt` (views of the earlier block), `grid` and `ir` (supply pins of the kept clock buffers), which the supply stage and the committed views mend. No whole `make signoff` from an empty folder and no `--release` run have been made at 8e3b0b2 or later. The term walker holds two prefetched blocks a cursor, grants a refill first to a cursor with no current block, and decides a block skip in two cycles. It meets its rate for every k from 1 to 8 on the bench and in sign-off's goals (1.000 up to four cursors, then 0.800, 0.667, 0.571 and 0.500), also after a wait on a full candidate queue, and a skipped block takes 3 cycles against 4 to walk (Kudus-HRS runs, Walker repair). The clock tree aims every memory clock pin 10 ps ahead of the register mean, so that skew over every clock sink is 72.0 ps at SS on the routed block.

## Targets and results

Release 1.0's figures are from `make signoff` at f42fea2 from an empty build folder, which ended SIGNOFF PASS (Closure run, Whole run at f42fea2). Release 1.1's figures are from `make signoff` at dddfa5f from an empty build folder, with the supply stage of f404b67 run on its block and the views committed at 8e3b0b2, and from the sign-off run on that block at 8e3b0b2 (Walker repair, Whole run at dddfa5f); the own checks' figures are from the dddfa5f run.

| Target | Specification | Release 1.0, f42fea2 | Release 1.1, dddfa5f run | Source |
|---|---|---|---|---|
| Clock | 909 ps at SS, 5% OCV, 30 ps setup uncertainty | +6.3 ps at SS, +196.2 ps at TT; +6.51 ns in `scan_shift` | +10.1 ps at SS (fusion product to its rounding register), +182.1 ps at TT; +6.56 ns in `scan_shift` | sign-off, slack |
| Hold | every corner, 10 ps uncertainty | +16.7 ps SS, +14.9 ps TT, +8.6 ps FF | +19.4 ps SS, +15.9 ps TT, +8.5 ps FF (`s_axis_tdata[38]` into its port register) | sign-off, slack |
| Walker rate | 1 candidate a cycle up to 4 cursors, 4/k for k cursors beyond | 1.000, 0.889, 0.727, 0.421 for 1, 2, 4 and 8 (below target) | 1.000 for 1 to 4, then 0.800, 0.667, 0.571, 0.500, also after a hold, from four resume states | sign-off, goals; walker testbench |
| Block skip | skips blocks that cannot beat the threshold | not measured | 3.00 cycles a skipped full block against 4.00 to walk it | walker testbench |
| Dense rate | X x LANES / 256 <= 1.03 | 16.072 cycles a document at 16 lanes, ratio 1.0045 | 16.073 cycles a document, ratio 1.0046 | sign-off, goals |
| Rank safety | results equal exhaustive scoring | bench 14 of 14; gate simulation 22 of 22 | bench 15 of 15 (walker testbench among them); gate simulation 24 of 24 on the synthesized and final netlists | sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30 (28 by the design's own bench), 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off |
| Size | about 100,000 synthesized, 112,000 placed | 101,998 synthesized, 118,244 placed | 104,187 synthesized, 120,219 placed | sign-off |
| Outline | die at most 48,541 um2, 53% utilization | 48,541 um2; 52.9% at global placement, 58.4% routed | 48,541 um2; 53.90% at global placement; cells and macros 59.5% of the core routed | sign-off, goals; `scripts/utilization.tcl`, also in CI |
| Routing | M1 to M7 signals, M8 and M9 power | clean; LVS and DRC clean | clean (0 opens, shorts or rule violations); LVS and DRC clean | sign-off |
| Electrical | Liberty's limits | 0 pins over; worst slew 0.2942 ns at SS | 0 pins over; worst slew 0.2995 ns against 0.32 ns, at SS | sign-off |
| IR drop | at most 3% per rail | 2.03% on VDD, 1.61% on VSS | 2.03% on VDD, 1.62% on VSS | sign-off, ir |
| Clock slew | at most 60 ps at TT | 27.2 ps | 31.2 ps | sign-off, clocks |
| Port skew | within 45.45 ps of the mean arrival | 30.5 ps at SS | 30.7 ps at SS | sign-off, clocks |
| Power | reported | 95.74 mW on the workload at 909 ps, TT | 95.04 mW | sign-off, power |
| Skew | within 80 ps over every clock sink | registers 79.1 ps at SS, 54.3 ps at FF; every sink 113.9 ps at SS (memory clock pins from 266.1 ps, flops 302.5 to 380.0 ps) | every sink 72.0 ps at SS (registers 70.1), 44.9 ps at FF (registers 43.8) | `scripts/clock_skew.tcl` |
| SLVT | at most 28% of cells | 6.8% | 7.4% | `scripts/slvt_share.tcl` |
| Clock gating | at least 80% of flops gated | 99.7% of 19,872 flops | 99.8% of 20,806 flops (`runs/clock_gating.txt`) | `scripts/gated_flops.tcl` |
| Scan | 16 chains shift | 16 of 16 on the final netlist | 16 of 16 on the final netlist | `scripts/scan_shift.py` |
| Reset | four-state and random start | 5 of 5, 30 of 30 | 5 of 5 four-state runs, 30 of 30 from a random start | `scripts/reset_x.py`, `scripts/reset_random.py` |
| Hand-off models | no optimism against flat timing | output setup 25.5 ps SS, 13.4 ps FF | exact but for output setup: 21.95 ps SS, 11.49 ps FF (`scan_out[4]`), inside the top's 26 and 14 ps | `scripts/model_vs_flat.sh` |

## Closed and open

Closed (more in [Release history and CI](runs/history.rst), What is closed):
- Specification, reference model, testbench, RTL (frozen at 443147a), constraints, and the flow to GDS with a repeatable build.
- Release 1.1's block signed off (SIGNOFF PASS at 8e3b0b2 on the block of the dddfa5f run), with the repaired walker and the clock tree over every sink; every own check passed.
- Release 1.0's ECO in one round (95 hold buffers, 3 nets split, 17 leaf nets delayed), its hand-off views and sign-off; release 1.1's ECO in one round (201 hold buffers, 1 net split, 1 leaf net delayed), with setup +10.1 ps at SS and hold +8.5 ps at FF on its extraction.
- The walker's rate at its target for every k from 1 to 8, also after a wait on a full candidate queue, with two prefetched blocks a cursor and a grant that serves the cursors with no current block first, and block skips that take effect in a free walk (Kudus-HRS specification, Term walker; Kudus-HRS runs, Walker repair), reviewed case by case (Kudus-HRS design review, W1 to W9).
- Utilization back inside 53% +-1 at global placement (53.90% at 82336ac and in the dddfa5f run), held in CI by `make check-utilization`.
- Skew over every clock sink, memory clock pins included: 72.0 ps at SS and 44.9 ps at FF on the routed, extracted block of the dddfa5f run (registers 70.1 and 43.8 ps), with the clock tree of 7a1441f, which aims every memory 10 ps ahead of the register mean and keeps the tree's buffers from repair; release 1.0's signed-off block read 113.9 ps over every sink (Kudus-HRS runs, Clock skew over every sink).
- Hand-off timing models corrected to flat timing at both corners and checked port by port.
- Resets of the input buffer: a reset that left the buffer's read place, write place, count or head flag alone passed every bench run, since beats pass through its queue three at a time on a steady input. The refill case now ends with a reset after two beats have passed through the queue and one with three beats held in the buffer, and fails with any of the four (Kudus-HRS runs, Resets of the input buffer).
- The router's memory, with the f42fea2 run under jemalloc at 40.2 GB resident against 48.3 GB at a0e9037.

Open:
- Release 1.1's sign-off comes from two steps in one build folder (`make signoff` at dddfa5f, then `make eco-supply` and `signoff run` at 8e3b0b2), not from one `make signoff` from an empty folder, and no `signoff run --release` was made (it compares with the record, which the `--record` run had to write first). A whole `make signoff` takes about seven hours on this machine. A repeat at 6f07e31 matched the dddfa5f run through the ECO's first routing pass and was stopped there (Kudus-HRS runs, Walker repair, Repeat at 6f07e31).
- A skipped full block takes 3 cycles, because the skip decision takes two cycles after its snapshot. A decision in one cycle, which the refill limit of one block every second cycle would allow, needs the product b x w x block maximum of every cursor's blocks ahead of time; it was not built.
- The walker's tests catch the earlier grant at k = 7 (0.543 to 0.551) and at k = 6 in one resume state of the walker testbench (`test=phases`, 0.604); at k = 8 its long-run rate is 0.500, in the cycle model too. For k = 5 to 8 the rates are exactly at target with no margin, and a pair of walks whose lengths differ by an odd number of blocks reads one cycle off, because a walk's drain after its last read depends on the parity of its length (Kudus-HRS design review, weaknesses). A fault that lowers the bound sum S skips blocks that should be walked and shows only where a winner is skipped (Kudus-HRS design review).
- Margins of release 1.1's block are small: setup +10.1 ps at SS and hold +8.5 ps at FF (Kudus-HRS integration keeps 26 and 14 ps at the outputs for the timing models).
- The ECO routes the whole block again each round, because incremental routing stopped on pins without access points; the f86793e block took three rounds, each full route losing 9 to 14 ps of setup against its estimate, and the dddfa5f block one round, which lost 0.9 ps. The router now runs at 14 threads (49 min a round against 76 at 8 on this machine) and peaks near 41 GB of the 47 GB machine, so two routers of this block cannot run side by side.
- The clock buffers that the tree keeps dont_touch are skipped by `global_connect`, so their supply pins are connected by a stage of their own after the ECO (`make eco-supply`); the ECO's own `global_connect` still leaves them open, and the supply stage fails if it cannot connect them.
- The global-route and routed databases differ between runs in id order, while their DEF, netlist and extraction are the same.
- The final ABC pass maps with the platform's speed script and no delay target, so adders and compares off the longest path are ripple chains; the walker's skip decision keeps its carry-save and carry trees with kept signals for that reason.
- The memories' views are typical only, so their timing, power and drop are estimates.
- `write_timing_model` writes one clock-to-output arc, so setup at an output stays optimistic (21.95 ps at SS, 11.49 ps at FF in release 1.1's views; Kudus-HRS integration, Hand-off views); a top keeps 26 ps and 14 ps.
- The refill case changed after release 1.1 was signed off. Gate simulation with it passed on the synthesized netlist (12 of 12 runs, from three random starts and all ones); on release 1.1's final netlist it has not been run, since that needs the routed block, which takes a whole run (Kudus-HRS runs, Resets of the input buffer).
- Two walker weaknesses are not observable at the ports: a slot capture or a block load that ignores the stall takes the same word, since the memories repeat their last read; and the refill case checks results only after its last reset (Kudus-HRS design review).

## Commands

The test command, which CI runs from a clean checkout:

    make ci

| Target | Does |
|---|---|
| `cts`, `route`, `finish` | clock tree, routing (the router under jemalloc; fails on any violation left), fill, final report and GDS of the base flow |
| `eco` | `flow/eco.tcl` on the routed block (repair, full detailed route on the kept guides, extraction in a session of its own), then its final report and GDS, the flow's `eco` variant; fails on any setup, hold or slew violation left |
| `eco-supply` | `flow/eco_supply.tcl` on the ECO's `6_final.odb`: connects the supply pins of the kept clock buffers, which `global_connect` skips while they are dont_touch, and fails if a supply pin is left on no net |
| `views` | hand-off views of the ECO's block in `build/views`, the timing models' arcs moved to flat timing by `flow/views_margin.sh`, each view read back by `scripts/check_views.sh`; the LEF, Liberty and SDC files are also committed under `views/` and compared by sign-off |
| `signoff` | every stage from a clean checkout to the ECO's GDS, the supply stage, the views, the whole `signoff run` with `--record`, `scripts/own_checks.sh`, and `runs/clock_gating.txt` from the final block |
| `check-utilization` | utilization at global placement against 53% +-1, in CI; a miss listed in `tb/pending` with its figure is open up to that figure |
| `own-checks` | utilization, skew at SS and FF, gated-flop share, SLVT share, scan shift, four-state reset, reset from random start, and the timing models against flat timing (`scripts/model_vs_flat.sh`) |
| `routed-picture`, `picture`, `congestion` | layout pictures with a legend, and the global route's congestion picture |

`python3 model/make_cases.py` rewrites the cases and `python3 model/test_model.py` checks the model.

## Tools

The project needs the `signoff` command installed on the build machine. It is our sign-off, and
only its SIGNOFF PASS counts. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout's Python module
(`$PYTHON_EXE`), Python 3.11 and jemalloc (package `libjemalloc2`), which the route stage preloads.
