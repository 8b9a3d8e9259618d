Walker repair
=============

Two faults of the term walker cost walk time at the ports while every result stayed exact. A
walk that resumed after a wait on the candidate queue, with every cursor holding its current
block and two prefetched blocks, missed ``4/k`` at ``k = 7`` (and at ``k = 6`` in the cycle
model), and a block skip never took effect while the walker ran freely. Both are repaired in
the RTL, measured here at placement and global route, and then laid out once by a whole
``make signoff`` (Whole run at dddfa5f).

Refill grant
------------

The grant had two levels, cursors with no prefetched block first and then the rest, each to its
lowest-numbered cursor. After a resume the cursors run short of blocks at different times, and
a cursor that still walks its current block, or already has a refill in flight, ranked with the
cursor that the walk waits for. In the cycle model (k = 6) cursors 0 and 1 were granted twice
each while cursor 5 waited, and the memories then stood idle for two cycles in every twenty.

The grant now has a first level for asking cursors with no current block (``head_valid`` low, a
register, so the grant stays off the compare matrix). ``model/walker_rate.py`` gives the rate
from an empty start and the lowest rate over 400 walks resumed after random holds on the advance:

======  ======  ==================  ====================  ===================
k       Target  Empty first, start  Empty first, resumed  Waiting first, both
======  ======  ==================  ====================  ===================
1 to 4  1.000   1.000               1.000                 1.000
5       0.800   0.800               0.800                 0.800
6       0.667   0.667               0.595                 0.667
7       0.571   0.571               0.541                 0.571
8       0.500   0.500               0.496                 0.500
======  ======  ==================  ====================  ===================

Block skip
----------

A decision went through the sum register, the bound-sum register, the four stages of the fused
bound and the decision register, and applied 7 cycles after its snapshot. It is kept only while
the block epoch has not moved, and a full block walked at one candidate a cycle is current for
4 cycles, so every decision of a free walk was discarded. A probe of the skip signal showed
skips only while the full candidate queue held the walker.

``rnd(b x S)`` stays below 2^20, so ``U(S) <= T`` holds exactly when ``T`` is the largest score
or ``b' x S < ((T - B + 1) << 14) - 2^13`` with ``b' = max(b, 0)``. The limit needs only ``T``
and ``B``, so the product is compared without rounding or saturation. The decision now takes two
cycles: ``S`` and the mask in the snapshot's cycle, then the Booth product against the limit.
``model/test_model.py`` checks the limit against ``U(S) <= T`` on 200,000 draws at the edges, and
fails with the half-unit bias off by one and without the largest-score case.

The first two forms missed timing at placement (ideal clock, SS). The third keeps its
carry-save levels and a Kogge-Stone carry tree, and reads the decision's sign from a kept compare
tree, as ``kudus_hrs_greater`` does.

=========================================  ===========  ===========  ===========
Placement, ``flow/report_place.tcl``       02d439c      6f48edc      82336ac
=========================================  ===========  ===========  ===========
Decision register, setup slack (ps)        -33.2        -75.8        +16.4
Bound-sum register, setup slack (ps)       +1.4         +1.9         +156.2
Setup WNS, whole block (ps)                -33.2        -75.8        -17.4
Setup TNS (ps)                             -35.5        -152.4       -40.1
Synthesized cells                          104,777      not read     104,196
Utilization at global placement            54.13%       not read     53.90%
=========================================  ===========  ===========  ===========

The worst path of 02d439c ran from the ``b`` register through three buffers to the Booth coders,
and of 6f48edc through about 580 ps of AO and OR cells after the third XOR level, where the final
mapping had folded the 41-bit sign into a ripple chain:

.. code-block:: text

   u_front.u_walker.u_block_skip.bound_sum[3]$_DFF_P_/QN   76.7
   _160114_/Y (XOR2x1_ASAP7_75t_SL)                        260.1
   ...
   _160984_/Y (OA31x2_ASAP7_75t_SL)                        914.7
   u_front.u_walker.u_block_skip.decision_valid/D  918.4   slack -75.8

At 82336ac the worst placed paths are in the dot-product array (``u_back.u_dot.group[0][17]``,
-17.4 ps), which placement of release 1.1's RTL also showed, against -30.1 ps and -116.6 ps of
TNS for the f86793e placement. The decision path without its fused-bound pipeline also takes
the utilization back into its band: the synthesized area is 23,772.5 um2 against 23,933 um2
for release 1.1's RTL, and 53.90% of the core at global placement against 54.36%.

Bench
-----

``make bench`` at 9ed8d7b passes lock, design, bench (15 of 15), coverage (100% of lines and
branches) and mutants (28 of 30 over all modules and 20 of 20 in control logic). One survivor
was new, a carry bit of the bound sum's carry-save rows (``level2[26]``), which raised ``S`` by
128 where the skip runs had ``S`` far below ``T``. The walker testbench's skip run now also walks
blocks whose summed bound equals ``T`` (``_near_`` figures), and ``make bench`` at 59a0151 catches
it there: 29 of 30 and 20 of 20. With that bit inverted by hand the near walks take 4.00 cycles a
block and the run fails. The survivor left is release 1.0's bit of the prune bound's saturation
value. A fault that lowers ``S`` is not caught (Kudus-HRS design review, weaknesses).

================================  ======  ======  ======  ======  ======  ======  ======  ======
k                                 1       2       3       4       5       6       7       8
================================  ======  ======  ======  ======  ======  ======  ======  ======
``test=walker``, walker_rates     1.000   1.000   1.000   1.000   0.800   0.667   0.571   0.500
Walker bench, ``test=rate``       1.000   1.000   1.000   1.000   0.800   0.667   0.571   0.500
Walker bench, ``test=resume``     1.000   1.000   1.000   1.000   0.800   0.667   0.571   0.500
walker_rates, 8c48861 walker      1.000   1.000   1.000   1.000   0.800   0.667   0.545   0.500
``test=resume``, 8c48861 walker   1.000   1.000   1.000   1.000   0.800   0.667   0.551   0.500
================================  ======  ======  ======  ======  ======  ======  ======  ======

The first three rows are from ``make bench`` at 9ed8d7b. The last two are the same cases and
testbench (as at 7ca7cd0 and 08ab969) with ``rtl/kudus_hrs_walker.sv`` and
``rtl/kudus_hrs_block_skip.sv`` of 8c48861 in place, run by hand with ``signoff run --only
lock,design,bench,goals`` and ``--only coverage``, and not committed. The walker bench's
``test=rate`` passes there at every ``k``.

With the walker and block-skip RTL of 8c48861 the ``walker_rates`` window at ``k = 7`` takes 440
cycles for its 240 extra candidates against 420, and the walker bench's resume run measures
0.551 and fails. Neither run catches the old grant at ``k = 6``, where the credit of the candidate
queue comes back a few entries at a time and puts the walk on its good phase. Release 1.0 gave
1.000, 0.889, 0.727 and 0.421 for ``k`` = 1, 2, 4 and 8 (``make signoff`` at f42fea2).

The walker bench's skip run measures 3.00 cycles a skipped block against 4.00 for its twin, with
one cursor and with two on the same list. At 8c48861 both are 4.00 and the run fails.

Resume states
-------------

The walker bench's ``test=phases`` run repeats the resume walks behind one, two and three losing
documents of impact 1 placed ahead of the winners. The threshold is first valid at the losers'
score and reaches the winners' score only once the last winners are scored, 16 cycles each, so
the walk is released in steps and runs free from another posting and refill state. At ``k = 6``
with three leading losers the threshold is valid at 6 from cycle 600 and at 610 from cycle 648,
against 610 from cycle 600 with none.

================================  ======  ======  ======  ======  ======  ======  ======  ======
k                                 1       2       3       4       5       6       7       8
================================  ======  ======  ======  ======  ======  ======  ======  ======
Phases 1 to 3, present walker     1.000   1.000   1.000   1.000   0.800   0.667   0.571   0.500
Phase 1, 8c48861 walker           1.000   1.000   1.000   1.000   0.800   0.667   0.545   0.500
Phase 2, 8c48861 walker           1.000   1.000   1.000   1.000   0.800   0.667   0.571   0.500
Phase 3, 8c48861 walker           1.000   1.000   1.000   1.000   0.800   0.604   0.543   0.500
================================  ======  ======  ======  ======  ======  ======  ======  ======

The present walker's row is from ``signoff run --only lock,design,bench,coverage,mutants`` at
1cfaefc, whose coverage and mutants checks run the walker bench (``BENCH PASS``; coverage 100%,
mutants 29 of 30 and 20 of 20, the same survivor as before). The 8c48861 rows are the walker
bench of 1cfaefc built with the sign-off command's own Verilator line and the two RTL files of
8c48861 in the file list, run by hand and not committed::

   BENCH FAIL walker_phase1_rate_k7 is 0.545 candidates a cycle, below the target of 0.571
   BENCH FAIL walker_phase3_rate_k6 is 0.604 candidates a cycle, below the target of 0.667
   BENCH FAIL walker_phase3_rate_k7 is 0.543 candidates a cycle, below the target of 0.571
   BENCH FAIL 0 failures, 3 figures off target

With that RTL, ``test=resume`` still fails only at ``k = 7`` and ``test=skip`` fails. No count of
leading losers from 0 to 8 made the old grant miss at ``k = 8``. The cycle model's lowest
resumed figure there (0.496) comes from where its window ends. Its worst walk takes 6 cycles
more than ``4/k`` allows over a window of 400, 2,000 or 10,000 candidates alike (0.496, 0.499 and
0.4999, ``rate()`` of ``model/walker_rate.py`` with a longer window, run by hand), so the old
grant's long-run rate at ``k = 8`` is 0.500. The present walker is exactly at ``4/k`` in every
state for ``k`` = 5 to 8.

A probe with walks of 60 and 123 blocks behind one leading loser read 0.797, 0.665, 0.570 and
0.499 for ``k`` = 5 to 8, each long window one cycle longer than ``k x 63`` past the short one.
Traces of that testbench, a scratch copy with a line per walk and per cycle, run by hand, showed
the two walks equal up to the short walk's end and a read on every cycle of the long walk's
steady part. The walk moves in a pattern two blocks long, two blocks at one candidate a cycle and
then a wait of ``2k - 8`` cycles for the last cursor's two refills, so the drain from the last
read to the last candidate is 6 cycles for a walk of even length and 7 for odd. Over long walks of
61 to 123 blocks against a short one of 60, and short walks of 40 to 100 against 123, the offset
was one cycle for every odd difference and none for every even one, at every ``k``. It is an
effect of the walk's end, and every run uses an even difference (12, 50, 60 and 100 blocks).
Walks longer than 123 blocks do not fit in the posting memories (2L + 1 blocks below the marker
loads).

Layout
------

The placed block of 82336ac went on through ``make cts`` and the flow's global route (8
threads) with the clock-tree scripts of release 1.1. Release 1.1's figures are from the same
stages at f9adeee (Walker refill, First synthesis, placement, clock tree and global route).

==============================================  =============  =============
Figure                                          Release 1.1    82336ac
==============================================  =============  =============
Synthesized cells                               105,394        104,196
Placed cells (taps and fill left out)           102,757        101,149
Flops                                           21,120         20,806
Clock-tree stage, setup WNS after repair (ps)   -45.7          -26.9
Clock-tree stage, endpoints left failing        579            62
Clock-tree stage, hold buffers                  11,257         11,610
Global route overflow                           0              0
Global-route stage, setup after repair (ps)     -7.8           +6.7
Global-route stage, hold buffers                829            945
Setup WNS at SS on the global-route database    -16.80         +3.4
Hold WNS at FF on the global-route database     not read       +2.3
==============================================  =============  =============

The last two rows come from one OpenSTA session on ``5_1_grt.odb`` with the stage's SDC and
global-route parasitics. The worst setup paths end in the fusion unit's rounding registers and
the dot-product array, none in the walker. With the same session's parasitics written out,
``scripts/clock_skew.tcl`` reads 110.4 ps over every clock sink at SS (registers 73.9 ps) and
71.6 ps at FF (registers 45.9 ps). The register file and the maxima memory are clocked 67 ps ahead
of the flop mean (``runs/walker_repair_grt_skew_slow_before.txt``), so this tree misses the skew
target over every sink, as release 1.0's did.

The clock tree that aims every memory clock pin 10 ps ahead of the register mean and keeps the
tree's buffers from repair (Kudus-HRS runs, Clock skew over every sink) was then run on the same
placed block, with the scripts of 7a1441f, through ``make cts`` and global route:

==============================================  =============  =============
Figure                                          Earlier tree   7a1441f tree
==============================================  =============  =============
Clock-tree stage, setup WNS after repair (ps)   -26.9          -69.3
Clock-tree stage, endpoints left failing        62             45
Clock-tree stage, hold buffers                  11,610         8,075
Global route overflow                           0              0
Global-route stage, setup after repair (ps)     +6.7           +4.2
Global-route stage, hold buffers                945            847
Setup WNS at SS on the global-route database    +3.4           +2.9
Hold WNS at FF on the global-route database     +2.3           +9.2
Skew over every sink, SS (registers)            110.4 (73.9)   70.2 (70.2)
Skew over every sink, FF (registers)            71.6 (45.9)    42.3 (42.3)
==============================================  =============  =============

The clock-tree stage's worst paths are the enables of the return port's split clock gates, fed
from ``m_axi_rvalid`` through one AO21 to 64 gates (295.7 ps on that net), which the global-route
stage's repair buffers. Every memory clock pin then lies within 16.1 ps of the flop mean
(``runs/walker_repair_grt_skew_slow_after.txt``, ``runs/walker_repair_grt_skew_fast_after.txt``).
``runs/walker_repair_grt.png`` pictures this global-route database (``make routed-picture
LAYOUT=base/5_1_grt``, macros dark, registers coloured by unit). A detailed route of it was started with the flow's router at 14
threads under jemalloc. Pass 0 took 26 min and left 38,533 violations, and pass 1 stood at 27,950
at its half after 12 min with 37.6 GB in use. It was stopped there, in pass 1, so that the changes
could land within the day's time. The whole run below routed the same database to the end.

Whole run at dddfa5f
--------------------

``make signoff`` at dddfa5f (the repaired RTL of 82336ac with the clock tree of 7a1441f), from
an empty build folder in a clone beside the specification's lock, 8 threads, the router under
jemalloc, started at 20:33 UTC. The placed and clock-tree databases equal those of the scratch
build above byte for byte (``3_place.odb`` sha1 8b7dd436bb08…, ``4_cts.odb`` 92bc211ab2d5…); the
global-route database differs only as the flow's always do, with the same 8,075 and 847 hold
buffers. Stage ends: synthesis 20:38, placement 21:07, clock tree 21:33, global route 22:10,
detailed route 00:20 (2 h 10 min at 8 threads, 38,533, 4,585, 3,031, 27 and 0 violations after
passes 0 to 4), base GDS 00:28.

The ECO took one round (00:28 to 02:03), with a full detailed route at 14 threads (39,170,
4,699, 3,125, 55 and 0 violations, peak 41.1 GB):

====================================  ==================  ==================
ECO step                              f86793e (SS)        dddfa5f (SS)
====================================  ==================  ==================
On entry, setup / hold at FF          -4.7 / -8.3         +0.9 / -5.8
Leaf nets delayed for skew            41                  1
Round 0, after setup repair           +11.4 (estimate)    +11.0 (estimate)
After round 0, extracted              -2.3                +10.1, hold FF +8.5
Final, extracted: setup / hold at FF  +6.7 / +9.0         +10.1 / +8.5
Rounds                                3                   1
====================================  ==================  ==================

On entry the base block had 12 pins over the slew limit. Round 0 split one data net into nine
load groups for slew, inserted 201 hold buffers and 2 setup buffers, and added no strap and
split no clock net; 1,301 clock buffers were kept from repair. After round 0 the extraction had no setup, hold or
slew violation (FLW-0968).

Views followed and read back (VIEWS PASS). The sign-off run of ``make signoff`` failed
``rebuilt``, as it had to (the committed views were release 1.1's), and also ``grid`` and
``ir``:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 191 s
           fail pins: 2602 supply pins are on no net of their kind (global_connect ties cells
           that were added late): cts_clknet_leaf_863_clk_group_1_buffer14029/VDD, ...
   ERROR ir           0 of 1 items passed, 1293 s
           error run: the current of cts_clknet_leaf_863_clk_group_1_buffer14029, ... and 1298
           more cannot be counted, since their supply pins are on no supply net

The 2,602 pins are the VDD and VSS pins of exactly the 1,301 clock buffers that the clock-tree
stage now keeps dont_touch (``clock_keep_buffers``, 7a1441f): ``global_connect`` skips a
dont_touch cell (ODB-0383), so the group buffers that the clock edits add after the flow's last
supply connection kept no supply net. Placement, routing and the rails were not affected (LVS,
DRC and routing passed in the same run). ``flow/eco_supply.tcl`` (``make eco-supply``, bac7e79
and f404b67) clears dont_touch on each such cell, connects the supplies, sets dont_touch again
and rewrites the ECO's ``6_final.odb``; on this run's block it connected all 2,602 pins (0
left), and with the clearing taken out it failed with 2,602 left (exit 1). The views that this
run built are committed at 8e3b0b2.

``signoff run signoff/kudus_hrs.toml --record`` on the connected block at 8e3b0b2, in the same
build folder, then ended (``runs/whole_signoff_dddfa5f.txt``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  slack        36 of 36 items passed, 885 s
   PASS  ir           2 of 2 items passed, 1803 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS kudus_hrs: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: setup +10.1 ps at SS (``u_back.u_fusion.product[47]`` to ``rounded[0]``), +182.1 ps at
TT, hold +19.4 ps SS, +15.9 ps TT, +8.5 ps FF (``s_axis_tdata[38]``), port skew 30.7 ps at SS,
clock slew 31.2 ps at TT, worst data slew 0.2995 ns at SS, IR drop 2.03% on VDD and 1.62% on
VSS, power 95.04 mW at TT on the workload, 104,187 synthesized and 120,219 placed cells, cell
area 18,237 um2, wire 925,128 um, DRC and LVS clean; walker goals 1.000 for k = 1 to 4, then
0.800, 0.667, 0.571, 0.500. ``runs/signoff.csv`` holds the run's record.

Own checks of the dddfa5f run, all passed: utilization 53.90% at global placement, skew over
every sink 72.0 ps at SS and 44.9 ps at FF (registers 70.1 and 43.8 ps;
``runs/walker_repair_skew_slow.txt``, ``runs/walker_repair_skew_fast.txt``), gated flops 99.8%
(``runs/clock_gating.txt``), SLVT 7.4%, scan 16 of 16, reset 5 of 5 and 30 of 30, and the timing
models against flat timing (MODEL VS FLAT PASS; output setup optimistic by up to 21.95 ps at SS
and 11.49 ps at FF, at ``scan_out[4]``). ``runs/walker_repair_route.png`` pictures the final
block (the commands of ``make routed-picture`` on ``eco/6_final.odb``).

Repeat at 6f07e31
-----------------

``make signoff`` at 6f07e31, which runs the supply stage inside the flow, started from an empty
build folder in a fresh clone at 04:14 UTC, 8 threads, the router under jemalloc. Up to where it
was stopped it repeated the dddfa5f run step for step:

==========================================  ====================  ====================
Step                                        dddfa5f               6f07e31
==========================================  ====================  ====================
``3_place.odb``, sha1                       8b7dd436bb08…         8b7dd436bb08…
``4_cts.odb``, sha1                         92bc211ab2d5…         92bc211ab2d5…
Hold buffers, clock tree / global route     8,075 / 847           8,075 / 847
Detailed route, violations after passes     38,533 ... 27, 0      38,533 ... 27, 0
ECO on entry, setup SS / hold FF            +0.9 / -5.8 ps        +0.9 / -5.8 ps
ECO on entry, slew violations               12                    12
ECO round 0, hold buffers                   201                   201
ECO round 0, setup SS after repair          +11.0 ps (estimate)   +11.0 ps (estimate)
ECO full route, violations after pass 0     39,170                39,170
==========================================  ====================  ====================

Its detailed route took 2 h 17 min (06:05 to 08:22), beside a CI run and bench runs on the
other seven cores. The run was stopped at 10:02 UTC in the second pass of the ECO's full
route, so its supply stage, views and sign-off run were not reached, and no whole ``make
signoff`` from an empty folder has ended at 6f07e31 or later.

What is open
------------

* A fault that lowers ``S`` skips blocks that should be walked and shows only where a winner
  is skipped.
