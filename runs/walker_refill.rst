Walker refill
=============

Release 1.1 gives each walker cursor a second prefetched block and grants a refill to a cursor
with no block in hand first (Kudus-HRS specification, Term walker). This record covers the bench
of the change, its first synthesis, placement, clock tree and global route, and the faults that
the new case catches.

Bench
-----

``make bench`` at be8d6c2 (lock, design, bench, coverage and mutants):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 20 s
   PASS  mutants      2 of 2 items passed, 157 s
   figures: ... bench_walker_candidates_per_cycle_k1=1 bench_walker_candidates_per_cycle_k2=1
            bench_walker_candidates_per_cycle_k4=1 bench_walker_candidates_per_cycle_k8=0.5

=============================  ============  ============
Figure                         Release 1.0   be8d6c2
=============================  ============  ============
Walker, k = 1                  1.000         1.000
Walker, k = 2                  0.889         1.000
Walker, k = 4                  0.727         1.000
Walker, k = 8                  0.421         0.500
Dense cycles a document        16.072        16.073
Lines and branches covered     100%, 100%    100%, 100%
Mutants caught, all / control  29/30, 20/20  29/30, 20/20
=============================  ============  ============

The one surviving mutant is the one of release 1.0, a bit of the prune bound's saturation value.
The first version of the change kept the plain fixed-priority grant. Uncommitted, it measured
0.429 candidates a cycle at k = 8 in a bench run, which the cycle model (``model/walker_rate.py``)
predicts as 0.431. The model gives 4/k exactly with the empty-first grant, and so did the bench.

The refill case (``+test=stalls +case=refill``) held six resets in this run; it now holds seven,
the last two for the input buffer (Kudus-HRS runs, Resets of the input buffer). It holds 20
queries of 2 to 8 cursors on full, partial, ragged and offset block partitions, six queries
whose skips drop blocks of several cursors together, 24 queries around index loads behind
running queries, and 42 full queries each followed by seven short ones, so that result-side
stalls meet refills. The bench allows 12 runs, so these parts share one case. Two faults made by
hand in a scratch copy of the RTL at be8d6c2 fail it:

==========================================================  ==============================
Fault in the cursor                                          Run that fails
==========================================================  ==============================
A skip takes a block but keeps the slot pointer              ``+test=stalls +case=refill``
                                                             (a result beat of query 30)
The refill counts and pointers move during the stall         ``+test=stalls +case=refill``
                                                             (a result beat of query 76)
==========================================================  ==============================

Before the parts were merged, they ran as five cases, and more faults were tried on them: a
block change that takes the newer slot failed every run, and slot pointers that are not cleared
at reset or query start failed ``+test=reset`` and the reset case. A slot capture or a block load
that ignores the stall failed no run. While the stall holds, the memories repeat their last
read, so such a capture takes the same word; the design review lists this as a weakness.

First synthesis, placement, clock tree and global route
-------------------------------------------------------

The RTL of f9adeee (the same as at f86793e) through the flow of f86793e up to global route, with
8 threads, in a scratch build. Release 1.0's figures are from its whole run at f42fea2.

==============================================  =============  =============
Figure                                          Release 1.0    Release 1.1
==============================================  =============  =============
Synthesized cells                               102,007        105,394
Synthesized area (um2), sequential share        23,334, 24.8%  23,933, 25.7%
Utilization, the flow's report at placement     49.6%          52.1%
Clock-tree stage, setup WNS after repair (ps)   -42.9          -45.7
Clock-tree stage, hold buffers                  10,923         11,257
Global route overflow                           0              0
Global-route stage, setup after repair (ps)     +10.1          -7.8
Global-route stage, hold buffers                1,613          829
Setup WNS at SS on the global-route database    +8.75          -16.80
==============================================  =============  =============

The last row comes from one OpenSTA session on each ``5_1_grt.odb`` with global-route
parasitics. The new block's worst paths at SS all run from a stall register to the return
buffer's entries, and they are short of time mostly through skew: the launch clock arrives at
399 ps and the capture clock at 333 ps.

.. code-block:: text

   Startpoint: u_stall.stall_held[3]$_SDFF_PP0_
   Endpoint: u_back.u_return.g_entry[1].data[28]$_DFF_P_
                               399.0593  399.0593   clock network delay (propagated)
       57   60.8178   69.4975   87.9273 1033.4323 v place9468/Y (BUFx10_ASAP7_75t_L)
        5    4.6332   31.0481  105.3753 1138.8075 v place9467/Y (BUFx2_ASAP7_75t_L)
                               333.2525 1242.2526   clock network delay (propagated)
                                        -16.7966   slack (VIOLATED)

The route and the ECO, whose rounds repair setup to a 10 ps margin and delay early clock leaves,
follow in the whole run.

Whole run at f86793e
--------------------

``make signoff`` at f86793e, from an empty build folder in a clone beside the specification's
lock, 8 threads, the router under jemalloc, started at 18:50 UTC. Synthesis, placement, the clock
tree and global route gave the scratch build's databases again (clock-tree database sha1
cdfd6d61b8d6…). Stage ends: synthesis 18:52, placement 19:00, clock tree 19:13, global route
19:34, detailed route 20:36 (0 violations), base GDS 20:40.

The ECO began on the base block with setup at SS 7.0 ps worse than release 1.0's (the ECO's own
timing on the base route's extraction):

====================================  ==================  ==================
ECO step                              Release 1.0 (SS)    f86793e (SS)
====================================  ==================  ==================
On entry, setup / hold at FF          +2.8 / -8.5         -4.7 / -8.3
Leaf nets delayed for skew            17                  41
Round 0, after setup repair           +10.1 (estimate)    +11.4 (estimate)
After round 0, extracted              +6.3                -2.3
Round 1, after setup repair           not needed          +10.9 (estimate)
After round 1, extracted              not needed          +8.8, hold FF +2.5
Round 2, after setup repair           not needed          +11.2 (estimate)
Final, extracted: setup / hold at FF  +6.3 / +8.4         +6.7 / +9.0
====================================  ==================  ==================

After round 1 setup and hold were met at both corners on the extraction, and the ECO went on to a
third and last round for 12 data pins over the slew limit on that extraction.

In round 0 the routed nets took 13.7 ps from the estimate, against 3.8 ps in release 1.0. The
extraction after round 0 (OpenSTA on ``6_0_eco_round_0.odb`` and its SPEF) has five endpoints
below zero, all clock-gate enables of the query slots' ``low`` registers, from the ingress
``head`` register. The gates are clocked 88 ps ahead of the launch register, and the last net, a
BUFx24 driving 13 gate enables, has a 101 ps edge at the far pin:

.. code-block:: text

   Startpoint: u_front.u_ingress.head[104]$_DFF_P_
   Endpoint: u_front.u_query_slots.g_slot[0].u_low_gate.u_icg_5
                                339.5857  339.5857   clock network delay (propagated)
       13   28.3414   17.7593   31.7604 1055.2949 ^ rebuffer26611/Y (BUFx24_ASAP7_75t_L)
                     101.1387   32.8224 1088.1174 ^ u_front.u_query_slots.g_slot[0].u_low_gate.u_icg_5/ENA (ICGx4_ASAP7_75t_L)
                                251.3400 1160.3401   clock network delay (propagated)
                                          -2.3372   slack (VIOLATED)

The ECO ended at 23:57 with no setup, hold or slew violation left (FLW-0968): setup +6.7 ps at
SS and hold +9.0 ps at FF on its last extraction, against +6.3 ps and +8.4 ps for release 1.0's
ECO, so neither margin shrank. It took three rounds and 3 h 17 min, against one round for
release 1.0, because each full route took 9 to 14 ps from the setup estimate.

The views followed and read back (VIEWS PASS), and the sign-off run of the block ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   FAIL  rebuilt      0 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL kudus_hrs (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed as it had to, because the views committed at f86793e were those of release
1.0's block. The views that this run built are committed at 91f02ae. The lock was judged
(3 of 3). The goals passed, the walker's among them. Figures: setup +6.7 ps at SS, hold +9.0 ps
at FF, power 95.75 mW, 105,380 synthesized cells, cell area 18,429 um2.

Own checks: skew 79.5 ps at SS and 38.3 ps at FF (bar 80), gated flops 99.8%, SLVT 6.6%, scan
16 of 16, reset 5 of 5 and 30 of 30 all passed. Utilization failed: 54.4% of the core at global
placement against 53% +-1%, because the second prefetched block adds 1,216 flops to release
1.0's outline. It is listed in ``tb/pending``. The model-against-flat check was still running
when the run was stopped. ``scripts/model_vs_flat.sh`` was run afterwards on a copy of
this run's views and passed (MODEL VS FLAT PASS, 4 min 13 s): every port within 0.05 ps of flat
timing but output setup, optimistic by up to 24.98 ps at SS and 12.71 ps at FF
(``m_axis_tvalid``), inside the 26 and 14 ps that the top keeps (Kudus-HRS integration, Hand-off
views). The same check on the writer's uncorrected models of this run failed, with 1,876 port
checks beyond its bars at FF.

The layout picture of this block, ``runs/release_1_1_route.png``, was drawn from this run's
``eco/6_final.odb`` by the commands of ``make routed-picture`` (``scripts/layout_boxes.tcl``,
then ``scripts/layout_picture.py`` at 1,600 pixels), written under the new name.

Whole run at 7079a85, stopped in the ECO
----------------------------------------

``make signoff`` at 7079a85, whose RTL, flow and constraints are those of f86793e and whose views
are those that the f86793e run built (committed at 91f02ae), from an empty build folder in a
clone beside the specification's lock, 8 threads, the router under jemalloc, started at 00:51 UTC.
It was to rebuild the committed views and end SIGNOFF PASS. Utilization trials to placement and
a CI run shared the machine during its first 90 minutes, so its stages ended later than the
f86793e run's: clock tree 01:30, global route 02:05, detailed route 03:30 (0 violations), base GDS
03:37.

Synthesis, placement and the clock tree gave the f86793e run's databases byte for byte (placed
database sha1 736de653b705…, clock tree cdfd6d61b8d6…). The global-route and routed databases
differ from that run's in id order (917 bytes of the routed database), while their DEF, netlist
and SPEF (but for its date line) are the same. The ECO then logged the same steps and figures as
the f86793e run's, line for line, and its round-0 extraction (``6_0_eco_round_0.spef``) equals
that run's but for the date line.

The run was stopped at 05:07, early in ECO round 1. The ECO's router needed 2 h 57 min of CPU for
its first optimisation pass of round 0, against 2 h 6 min in the f86793e run for the same work,
on an otherwise idle machine, and the three rounds would have ended about 08:00, with the views,
sign-off and own checks after that, about three hours later than planned. No sign-off figure came from this
run.

ECO router threads
------------------

The ECO's three full detailed routes are most of a whole run's time. Round 0 of the ECO was run
again on the f86793e run's base block (a copy of its ``6_final`` odb, SDC and SPEF as the ECO's
input) with the router at 14 threads (``ECO_ROUTE_THREADS=14``, ``ECO_REPAIR_ROUNDS=0``), on the
same machine as the 7079a85 run and with nothing beside it. It logged the same repair steps, and
its extraction ``6_0_eco_round_0.spef`` equals the f86793e run's (8 threads) but for the date
line. Elapsed times of the detailed route of round 0:

=================================  =============  =============  =============
Router step                        f86793e run,   7079a85 run,   this run,
                                   8 threads      8 threads      14 threads
=================================  =============  =============  =============
Pin access                         4 min 19 s     6 min 34 s     3 min 35 s
Optimisation passes 0 and 1        33 min 19 s    46 min 20 s    27 min 50 s
Whole detailed route               56 min 0 s     75 min 55 s    49 min 8 s
Peak memory                        39.9 GB        39.9 GB        41.4 GB
=================================  =============  =============  =============

The later passes work on few tiles and gain little from threads. ``flow/eco.tcl`` now gives the
router 14 threads. Rounds 1 and 2 were not compared at 14 threads; the whole run that follows
shows whether the block and its views come out the same.

