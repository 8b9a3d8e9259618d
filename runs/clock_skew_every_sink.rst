Clock skew over every sink
==========================

The block has one clock, ``clk`` at 909 ps, with 21,120 flops behind 4,209 split clock gates and
ten macro clock pins: the nine SRAMs' ``clk`` and the register file's ``rclk`` and ``wclk``. The
Statement of Work limits the skew to 80 ps over every clock sink at SS and FF, macro clock pins
included. The own check read the flops only. On the signed-off block at SS the flops arrived from
302.5 to 380.0 ps and the macro clock pins from 266.1 ps (``u_front.u_posting_high.u_macro/clk``)
to 332.4 ps, so the spread over every sink was 113.9 ps.

We ran the clock-tree stage on the placed block of ``make place`` at 8c48861, before and after the
change, each trial in its own flow variant at 4 threads, and then ran ``make cts`` at 8 threads at
db56961. That run built the same ``4_1_cts.odb``, byte for byte, as the 4-thread trial of the
same scripts. Each database was read with its placement parasitics, written out by
``estimate_parasitics -placement -spef_file`` with the clock wires on M5 as in the stage, and the
skew figures are those of ``scripts/clock_skew.tcl`` on that SPEF (arrivals midway between early
and late). Nothing was routed.

Cause
-----

Two things set the spread, and both were seen on the baseline trial.

* Memory feed. Each memory's BUFx4 sat beside its pin and was hung on the parent of the nearest
  leaf net, or higher, until the memory came at least 30 ps ahead of that leaf's registers. The
  memory pins lie on the macros' north edge, about 50 um from the tree's nets, and a leaf's
  registers arrive about 30 ps after the leaf net (clock gate and gated net), so one tree level
  up put the memories 29 to 62 ps ahead of the flop mean before repair. The register file and the
  maxima memory came earliest, since their nearest leaf is itself 30 ps early::

     [INFO FLW-0933] u_front.u_candidate_queue.u_regfile.u_macro clocked at 316.5 ps from clknet_4_3_0_clk, registers of clknet_leaf_301_clk at 365.5 ps
     [INFO FLW-0933] u_front.u_maxima.u_macro clocked at 323.0 ps from clknet_4_3_0_clk, registers of clknet_leaf_301_clk at 366.2 ps

* Repair on the tree. Timing repair after the tree swapped 24 of the tree's 1,301 BUFx12 to
  SLVT, among them the root and the four buffers of the first level. The register spread at SS was
  59.8 ps on the database saved just before repair and 84.4 ps after it. The flops' mean fell from
  366.5 to 344.2 ps, but the branches under the swapped buffers came earlier than the rest.

Fix
---

* The memories are aimed at the registers' mean late arrival less 10 ps, within 10 ps
  (``flow/cts.tcl``). Each BUFx4 starts on the nearest leaf net, climbs to the parent net while it
  is late, and gets BUFx2 stages beside it, about 18 ps each, while it is early. All memories move
  one step a round from one estimate, and every arrival of a round is read before any memory
  moves, because a memory read after another one's move in the same round came out 40 ps earlier
  than it was. A BUFx2 placed beside the feed's driver, to keep the long wire off the tree net,
  added about 50 ps and was dropped.
* Every buffer that drives a clock net is dont_touch from the tree stage's repair on
  (``clock_keep_buffers`` in ``flow/clock_edits.tcl``), so global route's and the ECO's repairs
  leave the tree alone too. The ECO marks its own new clock buffers the same way, and the slew
  split clears the flag on a driver that it removes.
* The skew step of ``flow/clock_edits.tcl``, run by the tree stage and the ECO, counts the
  macro clock pins among the sinks. A macro pin that is early gets up to three BUFx2 ahead of its
  buffer if the macro's outputs have 30 ps of setup slack. On this block's tree the step had
  nothing to do, so that part was run only in a scratch session with a 30 ps target, where every
  memory reached the floor in one or two stages of about 18 ps.

The memory arrivals of the committed stage::

   [INFO FLW-0933] u_front.u_candidate_queue.u_regfile.u_macro_rclk clocked at 375.1 ps from clknet_7_30__leaf_clk through 0 delay stages, aimed at 376.9 ps
   [INFO FLW-0933] u_front.u_posting_low.u_macro_clk clocked at 384.6 ps from clknet_6_6_0_clk through 1 delay stages, aimed at 376.9 ps
   [INFO FLW-0979] 1312 clock buffers kept from repair

Results
-------

Skew in ps, midway between early and late, after the whole stage (repair included), with
placement parasitics. Setup is read at SS and hold at FF, in ps, in the flow's view (scan_en
free). The middle column is the memory feed alone, with repair still free to swap the tree.

=====================================  ===============  ===============  ===============
Figure                                 8c48861          memory feed      db56961
                                       (trial)          alone (trial)    (``make cts``)
=====================================  ===============  ===============  ===============
Skew over every sink, SS               107.5            75.5             60.6
Register skew, SS                      84.4             75.5             60.6
Skew over every sink, FF               60.8             40.2             37.6
Register skew, FF                      38.0             40.2             37.6
Macro pins from the flop mean, SS      -33.6 to -66.2   +4.0 to -14.6    0.0 to -15.9
Setup WNS / TNS, SS                    -45.7 / -3,623   -44.3 / -1,651   -38.7 / -1,401
Hold WNS / TNS, FF                     -18.8 / -551     -18.7 / -482     -22.9 / -575
Hold from registers, FF                -15.0 / -327     not read         -10.8 / -213
Hold from input ports, FF              -18.8 / -224     not read         -22.9 / -363
Hold buffers inserted                  11,257           11,886           11,913
Clock-tree step (``4_1_cts``)          27 min 31 s      16 min 3 s       16 min 9 s
=====================================  ===============  ===============  ===============

The baseline trial shared the machine with the placement checks and two scratch sessions, which
explains its longer run. ``make cts`` took 22 min 58 s in all, since it runs the placement checks
again first.

Worst slack of the paths into and out of the ten macros, in ps:

=====================================  ===============================  ===============================
Paths                                  8c48861                          db56961
=====================================  ===============================  ===============================
Into a macro, setup at SS              +4.0 (query memory)              +31.6 (query memory)
Into a macro, hold at FF               +12.5 (query memory)             -4.3 (register file)
Out of a macro, setup at SS            +513.6 (posting buffer, high)    +495.7 (posting buffer, high)
Out of a macro, hold at FF             +119.3 (register file)           +148.6 (tile 0)
=====================================  ===============================  ===============================

Both worst setup paths into a macro run from ``u_stall.stall_held[3]`` to the query memory, which
gained 27.6 ps. The memories now come later than before, so paths into them lost hold slack and
paths out of them lost setup slack, of which 495.7 ps is left. Into the register file, hold at FF
is -4.3 ps, which the stage's repair did not reach before it ended (RSZ-0064). The worst hold at
FF, before and after, is a scan input port into the first flop of a chain (``scan_in[11]``
before, ``scan_in[4]`` after), which the stage's repair never mends. Hold from the registers
improved, and so did setup.

The check
---------

``scripts/clock_skew.tcl`` now takes every clock pin of a macro (Liberty ``clock : true``) as a
sink, fails when the spread over every sink exceeds ``SKEW_LIMIT``, and prints the register-only
spread beside it. A macro clock pin that the clock does not reach fails like an unclocked flop.
Its report on the ``make cts`` database at SS begins::

                        Every sink  Registers
   Sinks                 21130      21120
   Earliest              333.2      333.2
   Latest                393.8      393.8
   Mean                  363.1      363.1
   Spread                 60.6       60.6

On that database at the project's limit, and at SS with ``SKEW_LIMIT=50`` (exit 1)::

   PASS clock_skew_slow 60.6ps over every sink (registers 60.6ps)
   PASS clock_skew_fast 37.6ps over every sink (registers 37.6ps)
   FAIL clock_skew_slow 60.6ps over every sink (registers 60.6ps)

The baseline database failed at the project's limit, with the register file's read clock as the
earliest sink::

   FAIL clock_skew_slow 107.5ps over every sink (registers 84.4ps)

Without a final block in the build folder, the check as ``scripts/own_checks.sh`` runs it stops
with ORD-0007 and exits 1, so it counts as a failure.

Global route
------------

The flow's global-route stage was started on the ``make cts`` database at db56961, at 8 threads,
after the figures above. It did not stop on the dont_touch clock buffers. Its repair with
global-route parasitics read::

   final |  1 | 533 | 73 | 14 | 42 | +0.0% | -37.718 | -1122.3 | -92.6 | 4 | u_back.u_dot.group\[0\]\[18\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 660 endpoints with hold violations.
     520 | 0 | 700 | 0 | +0.2% | 5.726 | 0.000 | u_front.u_candidate_queue.candidate[2]$_DFF_P_/SI

Hold had no violation left at either corner, the register file and the scan ports included, when
this record was written, with the stage still running. Setup was 37.7 ps short. No global route of
the baseline was run, so that figure has nothing to be compared with.

The repaired RTL
----------------

The same scripts on the placed block of 82336ac, the repaired walker, ran through ``make cts`` and
the whole global-route stage. Its setup repair ended at +4.2 ps, and the global-route database
read +2.9 ps of setup at SS and +9.2 ps of hold at FF, and 70.2 ps of skew over every sink at SS
and 42.3 ps at FF, every memory clock pin within 16.1 ps of the flop mean (Kudus-HRS runs, Walker
repair).

On the routed block
-------------------

The whole run of dddfa5f laid out the same placed block with these scripts, routed it and ran the
ECO, whose skew step delayed one leaf net and kept 1,301 clock buffers from repair (Kudus-HRS
runs, Walker repair, Whole run at dddfa5f). ``scripts/own_checks.sh`` on its final block and
extraction read 72.0 ps over every sink at SS (registers 70.1 ps), the earliest sink the posting
memory's clock pin at 321.4 ps against the latest flop at 393.4 ps, and 44.9 ps at FF (registers
43.8 ps); the memory clock pins lie from 28.1 ps ahead of the flop mean (the high posting memory, aimed at
10 ps ahead) to 9.6 ps after it at SS
(``runs/walker_repair_skew_slow.txt``, ``runs/walker_repair_skew_fast.txt``). The routed spread
is 1.8 ps over the global-route database's 70.2 ps.

The tree buffers' dont_touch has one cost found there: ``global_connect`` skips dont_touch cells
(ODB-0383), and 2,602 supply pins of the kept buffers were on no net until the supply stage
(``flow/eco_supply.tcl``) connected them.

Not checked
-----------

* The slew split's removal of a dont_touch driver did not run: the ECO split no clock net on
  the routed block.
* Hold at FF after the tree stage was 4.1 ps worse on the scan input port, and the register
  file's -4.3 ps was new. Global route's repair mended both; on the routed block sign-off's worst
  hold at FF is +8.5 ps, at ``s_axis_tdata[38]``, and the scan ports were not looked at apart.
