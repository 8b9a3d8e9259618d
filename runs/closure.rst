Closure run
===========

The second release run reached sign-off only through an ECO that also carried a power-grid fix,
clock-tree fixes and 432 hold buffers (Kudus-HRS runs, ECO runs). This run moves each class of
fix to the stage that causes it and leaves the ECO the last few. It was built from an empty
``build/flow`` at 665e686 (the reset assertions' guard, simulation only) with ``make finish``;
the clock-tree stage ran twice, see below, and the run continued at 840bcdd, whose changes touch
only that stage. Eight threads throughout.

Grid
----

``flow/macro_straps.tcl`` now runs after pdngen (``POST_PDN_TCL``). The floorplan log::

   [INFO FLW-0944] u_front.u_candidate_queue.u_regfile.u_macro: VDD strap added at x 92.546 um with 90 vias, 7.53 um from the first (farthest point was 7.83 um from a strap)
   [INFO FLW-0944] u_front.u_candidate_queue.u_regfile.u_macro: VSS strap added at x 98.632 um with 95 vias, 3.95 um from the first (farthest point was 5.93 um from a strap)
   [INFO FLW-0944] u_front.u_maxima.u_macro: VDD strap added at x 71.680 um with 275 vias, 4.00 um from the first (farthest point was 7.00 um from a strap)
   [INFO FLW-0944] u_front.u_maxima.u_macro: VSS strap added at x 69.104 um with 275 vias, 3.98 um from the first (farthest point was 6.76 um from a strap)
   [INFO FLW-0944] u_front.u_posting_high.u_macro: VSS strap added at x 17.300 um with 275 vias, 9.02 um from the first (farthest point was 9.32 um from a strap)
   [INFO FLW-0944] u_front.u_posting_low.u_macro: VSS strap added at x 50.020 um with 275 vias, 9.34 um from the first (farthest point was 9.64 um from a strap)
   [INFO FLW-0945] 6 macro straps added

The maxima buffer, which the ECO could not serve (a copy at its far edge crowded the other net),
now has a second strap of each net, placed inward from the far edge where the other net leaves a
micron free. The first attempt copied the stack pads as straps (``STRIPE``), and the floorplan
check of CI read them as M5 and M6 straps; the copies now keep their originals' types
(``DRCFILL`` pads, ``STRIPE`` vias).

Clock tree
----------

``flow/cts.tcl`` now splits long leaf nets and delays early ones (``flow/clock_edits.tcl``)
before repair::

   [INFO FLW-0963] tree as built: flops clocked 336.0 to 407.3 ps, mean 371.9 ps (slow, late)
   [INFO FLW-0946] clknet_leaf_331_clk: clock slew 39.9 ps, flops up to 53.1 um from its driver, split into 3 groups
   [INFO FLW-0946] clknet_2_2__leaf_clk_regs: clock slew 143.6 ps, flops up to 74.2 um from its driver, split into 5 groups
   [INFO FLW-0946] clknet_2_3__leaf_clk_regs: clock slew 85.4 ps, flops up to 49.7 um from its driver, split into 5 groups
   [INFO FLW-0950] 4 leaf nets delayed, 0 kept for setup
   [INFO FLW-0964] tree after the edits: flops clocked 336.8 to 411.1 ps, mean 371.9 ps (slow, late)

``clknet_2_2__leaf_clk_regs`` is the net that missed the clock slew limit in the second release
run (134.9 ps at TT there), and the estimate sees it too. The late spread after the edits is
74.3 ps, about 69.6 ps midway, inside the 70 ps aim.

Hold was first aimed at 30 ps in the repair after global route. That repair found 24,963
endpoints under the aim and mended about three a second, so the run was stopped after 1,092
buffers and the aim moved to the clock-tree stage, where repair runs on placement estimates
about seven times faster. At 25 ps it found 23,021 endpoints and stopped the stage at the buffer
limit::

   [INFO RSZ-0032] Inserted 22000 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

At 15 ps (840bcdd) it found 10,995 endpoints and inserted 11,036 buffers (+3.0% area), against
5,421 at 10 ps. It left the network input registers (``u_front.u_ingress.port_data``) at -27 ps
with two buffers on each path. The reason is the port budget at FF: the input delay counts from
a reference register that is near the mean at SS but arrives at 216.5 ps at FF, while
``port_data[104]`` is clocked at 282.4 ps through a leaf buffer with 66 ps of mostly wire delay,
which does not scale with the corner. Setup at the stage's end was -103 ps, on the enable of the
return path's clock gates, which the gate split gives 71 loads and a 514 ps edge until repair at
global route buffers it, as in earlier runs.

Global route
------------

Repair at global route, the flow's 10 ps margins::

   [INFO RSZ-0094] Found 1052 endpoints with setup violations.     (worst -72.2 ps)
   [INFO RSZ-0046] Found 734 endpoints with hold violations.       (worst -28.5 ps)
   [INFO RSZ-0032] Inserted 1140 hold buffers.                     (worst +10.0 ps)

Setup ended at -10.2 ps (12 endpoints under the margin), on the enable of
``u_front.u_ingress.u_request_gate``. The route's wire is 1,103,719 um, and the congestion map
of the global route (``make congestion``, ``runs/closure_congestion.png`` and
``runs/closure_congestion.txt``) has 0.58% of the GCells with more guides than tracks on some
layer, mostly M2, while the global router itself reports no overflow.

.. image:: closure_congestion.png

Detailed route
--------------

The router, eight threads, passes 0 to 4: 37,794, 4,646, 3,337, 61 and 0 violations, in 65 min
(74 min with the stage's set-up and writing). The route stage now fails on any violation left;
it left none, inside the six-pass stop. Memory, from the router's own lines and a sampler of the
process every 30 s::

   [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 3777.82 (MB), peak = 3777.02 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:01:33, memory = 15202.64 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:03:09, memory = 25297.92 (MB).
   ...
   [INFO DRT-0267] cpu time = 07:47:33, elapsed time = 01:05:24, memory = 34088.37 (MB), peak = 44242.87 (MB)

Pin access, track assignment and the guides take 3.8 GB. The rest comes in the first fifth of
pass 0, before any violation is stored, and is never given back: 25 GB at 20%, 36 GB at the end of
pass 0, and a peak of 44.2 GB at the end of pass 4, on a 47 GB machine. The ECO tested whether the
allocator's per-thread arenas hold it (see ECO below): they do not. The six-pass stop stays, with the
reason that the first release run's router was killed at 49 GB in its seventh pass.

Base flow's sign-off
--------------------

``signoff run signoff/kudus_hrs.toml -D layout=base/6_final --out build/signoff-base`` judged the
base flow's routed block before any ECO (``runs/closure_base_signoff.txt``): SIGNOFF FAIL, 26
checks passed, slack failed, electrical open under its pending row; record failed because
``runs/signoff.csv`` holds the second ECO run's figures.

==================  ==========================  ==========================
Check               Second release run          Base flow, this run
==================  ==========================  ==========================
setup at SS         +2.3 ps                     **-9.0 ps**, 17 endpoints, -76 ps in all
hold                -10.8 ps SS, -14.9 FF       +14.1 ps SS, **-4.2 ps FF**, 2 endpoints
clock slew (TT)     134.9 ps, 12 pins           49.9 ps, passes
data slew           2 pins SS, 7 FF             **3 pins**, worst 0.3289 ns at FF
port skew           42.1 ps                     29.8 ps
IR drop, VDD        4.0%                        2.03%, passes
IR drop, VSS        passes                      1.61%, passes
routing, LVS, DRC   clean                       clean
skew (own)          84.4 ps SS, 52.2 FF         71.4 ps SS, 49.0 ps FF, passes
gated flops (own)   99.7%                       99.7%
SLVT share (own)    n/a                         6.8%
power               95.65 mW                    95.47 mW
cell area           17,245 um2                  17,715 um2 (58.4% of the core)
wire                895,233 um                  901,638 um
==================  ==========================  ==========================

The grid now meets 3% on both rails without the ECO. The worst VDD point is inside the register
file (14.2 mV at 96.6, 95.0 um), the worst VSS point at its read-clock buffer (11.3 mV): the
8.36 um macro, 18 stripes a net, is still where each rail drops most, now from two straps of each
net. VSS fell from 2.8% in the second ECO run to 1.6%, since the register file and the maxima
buffer gained a second VSS strap. The skew and clock-slew targets are met by the clock-tree stage,
and hold is within 4.2 ps of closing at FF, against 14.9 ps before.

What is left for the ECO:

* Setup, -9.0 ps: ``u_stall.stall_held[3]``, clocked at 350.4 ps through the split net's group
  buffer ``cts_clknet_2_2__leaf_clk_regs_group_3``, drives the stall broadcast through 13 stages
  to ``wd_in[82]`` of tile 3's memory, whose clock buffer sits 30 ps ahead of the registers by
  design (Kudus-HRS physical design, Clocking) and arrives at 273.7 ps.
* Hold at FF, -4.2 ps on 2 endpoints: ``m_axi_rdata[81]`` into ``u_back.u_return.port_data[81]``,
  a port input whose register is clocked after the mean arrival that its budget counts from.
* Slew: the SE pins of two return-path clock-gate parts, 0.3215 to 0.3289 ns on the ``scan_en``
  branch, over Liberty's 0.32 ns.

The ECO's own figures on entry agreed: setup -9.0 ps at SS, hold -4.2 ps at FF, 3 slew
violations. It made no strap or clock edit, split one net for slew, inserted 161 hold buffers on
139 endpoints (432 on 426 in the second ECO run) and repaired setup to +5.2 ps before routing.

ECO
---

``make eco`` on the base flow's routed block, with the ECO script of 840bcdd and later (barred-cell
list applied, repair rounds on fresh extractions, delay chains for what repair leaves), four
router threads and two allocator arenas::

   [INFO FLW-0940] ECO on entry, slow: worst setup -9.0 ps, worst hold 13.5 ps
   [INFO FLW-0940] ECO on entry, fast: worst setup 232.7 ps, worst hold -4.2 ps
   [INFO FLW-0945] 0 macro straps added
   [INFO FLW-0950] 0 leaf nets delayed, 0 kept for setup
   [INFO FLW-0947] 0 clock nets split
   [INFO FLW-0957] net25955: loads over the slew limit, split into 8 groups
   [INFO RSZ-0032] Inserted 161 hold buffers.
   [INFO FLW-0970] round 1: 0 hold endpoints mended with delay chains, 0 left
   [INFO FLW-0940] ECO round 1, after setup repair, slow: worst setup 5.2 ps, worst hold 16.8 ps
   [INFO FLW-0940] ECO round 1, after setup repair, fast: worst setup 232.7 ps, worst hold 10.0 ps
   [INFO FLW-0952] round 1: 174 new or changed cells to legalise
   [INFO FLW-0953] round 1: 332 nets to route again

Its entry figures equal sign-off's. The grid and the clock tree left it nothing to do, and its
hold repair needed 161 buffers where the second ECO run needed 432, none of them barred cells.
The figures after repair are on the base block's extraction with the changed nets timed without
wire; the round's own extraction after routing is the measure, and a second round follows if it
still shows a violation.

The ECO's router ended pin access after about 45 minutes (its base-flow counterpart took about
6, with eight threads against four and without CI beside it) and started pass 0 at 6.5 GB. With
two allocator arenas its memory rose just as in the base flow, to 22.0 GB at 10% of pass 0 and
26.9 GB a few minutes later::

       Completing 10% with 0 violations.
       elapsed time = 00:03:36, memory = 21975.44 (MB).

So the arenas are not the cause: the growth is the router's own data in its first pass, before any
violation is stored. What it holds was not found; the six-pass stop and its reason stand, and the
setting was taken out again. That session ended with this router in pass 0.

The test was repeated on the base flow's global-route database that the signed-off block came
from (built from the clock tree on at 840bcdd) with eight threads,
the same ``detailed_route`` and ``MALLOC_ARENA_MAX=2``, under a 16 GB address-space limit, beside
the clean checkout's own global route and detailed route, and stopped at 10% of pass 0. Against
the route log of that database, without the setting:

=====================================  ===================  ===================
Point                                  two arenas           default
=====================================  ===================  ===================
pin access, elapsed                    41 min 48 s          6 min 24 s
start of pass 0                        2,362 MB             3,778 MB
10% of pass 0                          14,229 MB (6:15)     15,203 MB (1:33)
=====================================  ===================  ===================

The arenas hold 1.4 GB before routing and about 1 GB at 10% of pass 0, so the second finding
stands: the growth is live data of the router. The limit slows pin access six times over; that,
and not the thread count, made the ECO's pin access above take 45 minutes.

A third test, on the global-route database of the block that ``make signoff`` at 97d6385 built
(``/var/cache`` build of that run, eight threads), ran the same ``detailed_route`` without the
flow's ``-output_maze`` and with the jemalloc allocator preloaded in place of glibc's, and was
stopped at 20% of pass 0. Against that database's route log (glibc, with ``-output_maze``):

=====================================  ===================  ===================
Point                                  jemalloc, no maze    flow's route log
=====================================  ===================  ===================
end of pin access                      791 MB               1,743 MB
start of pass 0                        1,986 MB             3,556 MB
10% of pass 0                          13,658 MB (1:11)     15,223 MB (1:49)
20% of pass 0                          23,233 MB (2:33)     25,323 MB (3:46)
=====================================  ===================  ===================

Another allocator takes 1.5 to 2 GB off, and the maze output none of the growth: some 21 GB in
the first fifth of pass 0 is data that the router keeps. A heap profile (heaptrack) of the same
run was started to name the allocating calls, but under the profiler pin access alone ran past
20 minutes, and it was stopped before routing began to leave the machine's memory to a whole
run. A second attempt, after the whole run at a0e9037, started the router without the profiler
and attached heaptrack at the start of pass 0; the injection crashed the router (signal 11 in
the profiler's unwinder set-up, ``Trace::setup``), so no profile was taken. What the router keeps
was named later by jemalloc's own heap profile (Router memory, below).

ECO, incremental route in attempts
----------------------------------

The next ECO runs (7c7c2f8, 258f01c) repaired setup to a 10 ps aim (+14.3 ps before routing, 9
cells resized, pins swapped on 5) with the same 161 hold buffers and the same net split, 176 cells
in all, and routed the 335 touched nets with eight router threads. Pin access took 6 min 53 s
(53 min of CPU). The 45 minutes above came from the arena limit (see the repeat above).

The first of them (7c7c2f8) stopped in pass 0 of the detailed route::

   [ERROR DRT-1231] Pin u_front.u_query_slots.slot_const\[321\]$_DFF_P_/SE does not have access point

The flop had not moved and its scan-enable net (``net14082``) had not been touched: the router had
ripped the net up near a violation and then found no access point for the pin, which the base
route had reached. Pin access on the routed block counts every wire already there. The second run
(258f01c) took the wire off each net that the router named and ran it again, up to three times in
one session::

   [INFO FLW-0974] ECO round 1, attempt 1: u_front.u_query_slots.slot_const\[321\]$_DFF_P_/SE has no access point; net net14082 loses its wire
   [INFO FLW-0974] ECO round 1, attempt 2: u_front.u_query_slots.slot_const\[553\]$_DFF_P_/SE has no access point; net scan_enable_13_4 loses its wire
   [INFO FLW-0974] ECO round 1, attempt 3: u_back.u_top_k.list_doc\[486\]$_DFFE_PP_/SI has no access point; net net21512 loses its wire
   [ERROR FLW-0976] ECO round 1: detailed route failed in 3 attempts

Each attempt ripped up more nets and found another scan pin without access (the third in pass 2,
after 1,791 and 938 violations in passes 0 and 1). The router kept its data between attempts and
started the second at 30.7 GB, peaking at 42.9 GB. While the first run's router held 40 GB, a CI
run beside it lost a placement check to the kernel's out-of-memory killer (exit 137); the CI run
was repeated alone and passed, and a 24 GB swap file was added to the build machine for the rest
of the session (it was removed at the session's end; it read 0 bytes in use at every look during the later routes).

The ECO now takes every signal wire off after the round's edits and routes the whole block again
on the kept guides (``ECO_ROUTE_MODE``, default ``full``), so that pin access runs as in the base
flow, where every pin had an access point.

ECO, full route
---------------

The ECO of 4a72d21 made the same edits (161 hold buffers, one net split, setup to +14.3 ps before
routing), took every signal wire off and routed the block again on its kept guides, eight
threads::

   [INFO FLW-0977] round 1: every signal wire taken off (119295 nets) for a full detailed route on the guides
   [INFO DRT-0199]   Number of violations = 38341.
   [INFO DRT-0199]   Number of violations = 4509.
   [INFO DRT-0199]   Number of violations = 3133.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:32:40, elapsed time = 01:02:53, memory = 37297.36 (MB), peak = 42915.15 (MB)
   [INFO FLW-0940] ECO after round 1, extracted, slow: worst setup 1.7 ps, worst hold 17.8 ps
   [INFO FLW-0940] ECO after round 1, extracted, fast: worst setup 232.6 ps, worst hold 6.2 ps
   [INFO FLW-0968] ECO left no setup, hold or slew violation

Pin access found an access point for every pin, as in the base flow, and the router was clean
after five passes, as there. Setup at SS lost 12.6 ps between the repair's estimate and the
extraction, against the 10 ps aim.

Its whole sign-off (``make signoff``) passed slack, electrical, clocks, IR and every other timing
and function check, but failed DRC and LVS::

   FAIL  lvs          6 of 7 items passed, 438 s
           fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          2 of 8 items passed, 759 s
           fail rule/V1.M2.EN.2: 31158 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 2714 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The markers lay all over the sampled windows, at V1 and V2 stacked on one M2 pad no larger than
the cut. The router had drawn an M2 patch there. Its database after routing
(``6_0_eco_round_1.odb``) held 196,943 patches (``RECT`` in its DEF), as the base flow's does; the
final database held 6. A session that read the routed database, ran ``extract_parasitics`` and
wrote a DEF also held 6: extraction orders the wires of the database that it runs on and drops the
patches. The earlier ECO runs extracted nothing in their own session. The ECO now extracts each
round's saved database in a session of its own (``flow/extract_spef.tcl``) and keeps its own
wires as the router left them.

Whole sign-off
--------------

``make eco`` at cff11cb (extraction in its own session) gave the same route, pass by pass, and the
same figures; its final database kept the router's 196,943 patches. ``make signoff`` then wrote
the views, which equalled the committed ones, ran ``signoff run signoff/kudus_hrs.toml --record``
in both modes and the own checks::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  slack        36 of 36 items passed, 407 s
   PASS  drc          3 of 3 items passed, 757 s
   PASS  routing      6 of 6 items passed, 968 s
   SIGNOFF PASS kudus_hrs: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS clock_skew_slow 68.5ps
   PASS clock_skew_fast 51.9ps
   PASS scan_shift 16/16

==================  ============================  ==========================
Check               Base flow, this run           Signed-off block (ECO)
==================  ============================  ==========================
setup at SS         **-9.0 ps**, 17 endpoints     +1.7 ps
hold                +14.1 ps SS, **-4.2 ps FF**   +17.8 ps SS, +5.5 ps FF
clock slew (TT)     49.9 ps                       49.3 ps
data slew           **3 pins**, 0.3289 ns FF      0 pins, worst 0.3011 ns SS
port skew           29.8 ps                       29.8 ps
IR drop             2.03% VDD, 1.61% VSS          2.03% VDD, 1.61% VSS
routing, LVS, DRC   clean                         clean
skew (own)          71.4 ps SS, 49.0 ps FF        68.5 ps SS, 51.9 ps FF
power               95.47 mW                      95.49 mW
cells               117,670                       117,839
cell area           17,715 um2                    17,727 um2
wire                901,638 um                    902,130 um
==================  ============================  ==========================

The worst setup path at SS runs from ``u_stall.stall_held[3]`` through the stall broadcast to the
enable of a return-path clock gate (``runs/closure_final_setup_ss.txt``). The worst hold path at
FF is ``m_axi_rdata[211]`` into its port register, through one of the ECO's hold buffers
(``runs/closure_final_hold_ff.txt``). The layout picture is ``runs/eco_6_final_route.png``; the
ECO kept the base flow's global routes, whose congestion picture is
``runs/closure_congestion.png``.

Not checked here: this block was not built by one ``make signoff`` from an empty build folder
(see the introduction, and the next section for the attempt). Its timing models were compared with
flat timing later, at 3192390 (Kudus-HRS runs, Views read-back).

Whole run from an empty build folder
------------------------------------

``make signoff`` at 7890d78 in a fresh clone, with no ``build/`` folder, an empty HOME and
``TMPDIR=/tmp``, eight threads, under ``/usr/bin/time -v``; started 10:59:53 UTC, with
``.ci/run`` of the same commit beside its global route (passed, 629.6 s).

===============  ============  ==============================================================
Stage            Ended (UTC)   Figures (this run; the run above in brackets)
===============  ============  ==============================================================
synthesis        11:01:55      102,007 cells with the macros
placement        11:08:53      104,482 instances
clock tree       11:20:31      tree as built 356.3 to 428.7 ps (336.0 to 407.3), 4 nets split,
                               69 leaf nets delayed (4), 10,934 hold buffers at 15 ps (11,036)
global route     11:41:47      729 setup endpoints (1,052), 1,144 hold buffers (1,140),
                               1,104,271 um of guides (1,103,719)
detailed route   12:47:21      passes 0 to 6: 24,687, 3,212, 2,066, 45, 10, 10, 0 violations,
                               58 min 31 s, peak 42.6 GB (five passes, 65 min, 44.2 GB)
ECO on entry     12:53         setup -0.2 ps SS (-9.0), hold -7.6 ps SS (+14.1) and -6.1 ps FF
                               (-4.2), 79 slew violations (3)
===============  ============  ==============================================================

The base flow did not build the block of the run above: every figure recorded for that run, from
the clock tree on, differs. The ECO met a block whose registers were clocked 314.3 to 414.5 ps at
SS (late), a spread of 100 ps, so its clock edits delayed 453 leaf nets where the run above needed
none. The ECO then took three repair rounds, each with a full detailed route::

   [INFO FLW-0950] 453 leaf nets delayed, 0 kept for setup
   [INFO FLW-0940] ECO after round 0, extracted, slow: worst setup 0.8 ps, worst hold -6.5 ps
   [INFO FLW-0940] ECO after round 0, extracted, fast: worst setup 254.5 ps, worst hold -5.1 ps
   [INFO FLW-0941] ECO after round 0, extracted: 54 max-slew violations
   [INFO RSZ-0032] Inserted 374 hold buffers.
   [INFO FLW-0940] ECO after round 1, extracted, slow: worst setup 4.2 ps, worst hold 13.4 ps
   [INFO FLW-0940] ECO after round 1, extracted, fast: worst setup 255.6 ps, worst hold 8.7 ps
   [INFO FLW-0941] ECO after round 1, extracted: 3 max-slew violations
   [INFO RSZ-0032] Inserted 29 hold buffers.
   [INFO FLW-0940] ECO round 2, after setup repair, slow: worst setup 12.0 ps, worst hold 13.4 ps
   [INFO FLW-0940] ECO after round 2, extracted, slow: worst setup 4.1 ps, worst hold 15.9 ps
   [INFO FLW-0940] ECO after round 2, extracted, fast: worst setup 252.9 ps, worst hold 5.3 ps
   [INFO FLW-0941] ECO after round 2, extracted: 10 max-slew violations
   [WARNING FLW-0967] ECO left: 10 max-slew violations

Setup and hold closed at SS and FF by the ECO's own timing; the ten slew misses, 0.24 to 2.85 ps
over Liberty's 320 ps, are all loads of one net, ``net13019``, 110 loads of a ``BUFx10`` that
placement repair inserted. Two nets with neighbouring numbers (``net13023``, ``net13025``) were
over the limit after earlier rounds and were split; ``net13019`` was not among the violators after
round 1, and the ECO splits only nets already over the limit and stops after its last round. The
ECO's three full routes took about an hour each (the stage ran from 12:53 to about 16:10), and its
router's own peak line read 47.7 GB, above the machine's 47 GB of memory; a 24 GB swap file was on
for this run. ``make eco`` therefore failed, as the stage is written to, and the views, the sign-off
run and the own checks did not run: this whole run did not end SIGNOFF PASS, and the block it
built is not signed off. The whole run ended after 5 h 22 min 7 s with ``make`` stopped on the
ECO stage (exit status 2), a largest resident set of 48,819,932 KB by ``/usr/bin/time -v``::

   ECO left violations:
   10 max-slew violations
   make: *** [Makefile:139: eco] Error 1

To try next, beside repeatable synthesis: split nets within a margin of
the slew limit, not only over it, or bound the fanout of placement repair's buffers, so that the
last route cannot push a net over.

Why the block differs: synthesis does not repeat. The canonical RTLIL that the first Yosys step
writes was the same in every run, but each of eight syntheses of 7890d78 (the whole run, a
placement run and six synthesis-only runs in scratch folders) wrote a different netlist. Each has
the same 102,007 cells; in every pair compared (five pairs) they differ only in which of 150 to 170
pass-through buffers, the ``BUFx2`` cells that Yosys's ``insbuf`` puts on alias nets of the top-k
list's compare trees (``u_back.u_top_k.g_compare[*].u_compare``), gets which number, so that the
buffers are written in a different order. Two of the runs had address-space randomisation off
(``setarch -R``) and two ran Yosys with ``YOSYS_MAX_THREADS=1``; neither repeated. Placement itself
repeats: floorplan and placement run again on the whole run's netlist gave the whole run's
location for all 104,482 instances, while the placement of another synthesis moved 99,395 of them.
So every build from an empty folder makes another block, and the Makefile's stamps, which follow
the inputs' content, cannot tell them apart. The cause inside Yosys is not found; to try next are a
netlist whose pass-through buffers are put in an order that follows their net names, or no
``insbuf`` and the aliases read by OpenROAD, each shown to repeat in several syntheses before a
whole run.

Repeatable synthesis
--------------------

At 97d6385 the project's synthesis script (``flow/synth.tcl``, the flow's ``SYNTH_SCRIPT``) runs
the flow's own script, then renames each pass-through buffer that ``insbuf`` inserted after the net
it drives (``rename -wire -suffix _passthru``) and writes the netlist again. Yosys's Verilog writer
sorts cells by name, so the buffers, whose numbers came in another order in each run, now sort the
same way. The report ``synth_passthru.txt`` counts them before and after: 400 before, 0 left. A
buffer that drives a net without a name of its own would keep its number, and the stage fails on
it (``select -assert-none``); ``scripts/synth_passthru_faults.sh``, run by ``make ci``, shows the
check pass on two named buffers and fail on one that drives a private net.

Runs of 97d6385, each from an empty build folder:

==============================================  ==================================================
Run                                             ``1_2_yosys.v`` (md5) and placement
==============================================  ==================================================
three synthesis-only runs side by side          ``bfe16b359acb426655a07e6f59d12f5f`` in all three;
                                                ``1_synth.odb`` the same file in all three
``.ci/run`` on a clean clone (passed, 778 s)    ``bfe16b...``; ``3_5_place_dp`` odb sha1
                                                ``f486c66cd6e4...``
whole ``make signoff`` (next section)           ``bfe16b...``; ``3_5_place_dp`` odb sha1
                                                ``f486c66cd6e4...``
two synthesis-only runs of the commit before    two different netlists (226 lines differ), as in
                                                the eight runs of 7890d78 above
==============================================  ==================================================

Five syntheses of one commit gave one netlist, and the two placements from empty folders gave one
database, where before each synthesis gave another. The netlist has 101,998 standard cells and the
nine macros, the same count as before.

Second whole run from an empty build folder
-------------------------------------------

``make signoff`` at 97d6385 in a fresh clone, with no ``build/`` folder, an empty HOME and
``TMPDIR=/tmp``, eight threads, under ``/usr/bin/time -v``, a 24 GB swap file on; started
17:05:24 UTC, with ``.ci/run`` of the same commit beside its synthesis and placement (passed,
778 s). Besides repeatable synthesis, 97d6385 changed the ECO in two ways (``flow/eco.tcl``):
a data net is split when a load comes within 12 ps of Liberty's 320 ps slew limit, not only over
it, and round 0 repairs slew, hold and setup together with the clock edits, so that the ECO's
first full route serves both.

===============  ============  ==============================================================
Stage            Ended (UTC)   Figures (this run; the run at 7890d78 in brackets)
===============  ============  ==============================================================
synthesis        17:07:38      102,007 cells with the macros, netlist ``bfe16b...``
placement        17:16:30      ``3_5_place_dp`` the same database as ``.ci/run``'s
clock tree       17:31:02      tree as built 362.0 to 444.5 ps (356.3 to 428.7), 6 nets split
                               (4), 63 leaf nets delayed (69), 10,923 hold buffers (10,934)
global route     17:58:42      1,120 setup endpoints repaired to +10.1 ps (729), 1,613 hold
                               buffers (1,144), 1,116,897 um of guides (1,104,271)
detailed route   19:07:11      passes 0 to 6: 37,735, 4,811, 3,057, 79, 6, 6, 0 violations,
                               68 min 28 s, router's peak line 44.9 GB (58 min 31 s, 42.6 GB)
ECO on entry     19:12         setup +2.8 ps SS (-0.2), hold +0.9 ps SS (-7.6) and -8.5 ps
                               FF (-6.1), 98 slew violations (79)
ECO              20:18:42      one round: 17 leaf nets delayed (453), 3 nets split, 95 hold
                               buffers, 131 cells changed; full route 0 violations after 7
                               passes; router's peak line 46.6 GB
views, check     20:24:50      every view read back, model against flat timing passed
sign-off         20:41:07      SIGNOFF FAIL, 27 passed, failed: ``rebuilt`` alone
own checks       20:44:44      all passed
===============  ============  ==============================================================

The ECO met its aims in one round, judged on its own extraction::

   [INFO FLW-0950] 17 leaf nets delayed, 0 kept for setup
   [INFO FLW-0958] round 0: 109 pins within 12 ps of the slew limit or over it, 3 data nets split
   [INFO RSZ-0032] Inserted 95 hold buffers.
   [INFO FLW-0940] ECO round 0, after setup repair, slow: worst setup 10.1 ps, worst hold 15.8 ps
   [INFO FLW-0940] ECO after round 0, extracted, slow: worst setup 6.3 ps, worst hold 15.8 ps
   [INFO FLW-0940] ECO after round 0, extracted, fast: worst setup 249.8 ps, worst hold 8.4 ps
   [INFO FLW-0941] ECO after round 0, extracted: 0 max-slew violations
   [INFO FLW-0968] ECO left no setup, hold or slew violation

The whole run took 3 h 39 min 20 s (5 h 22 min at 7890d78), a largest resident set of
47,686,500 KB by ``/usr/bin/time -v``. Sign-off failed on one check only::

   FAIL  rebuilt      0 of 5 items passed, 0 s
           fail views/kudus_hrs.lef: differs from build/views/kudus_hrs.lef
   SIGNOFF FAIL kudus_hrs (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The committed views were those of the cff11cb block, and this run built another block, so each of
the five differs; every other check passed, and so did every own check (utilization 52.9%, skew
79.1 ps at SS and 54.3 ps at FF, gated flops 99.7%, SLVT 6.8%, scan 16 of 16, reset 5 of 5 and
30 of 30). The views that this run wrote were then committed (next section), and ``signoff run``
was run again on the same block.

Sign-off of the rebuilt block with its own views
------------------------------------------------

The five views that the 97d6385 run wrote were committed at 1974c2d, together with the gated-flop
report and the record of figures that the run wrote. In the same clone, on the same block, with
those views in place, ``signoff run signoff/kudus_hrs.toml --out build/signoff-full2 --record``
then ended::

   PASS  rebuilt      5 of 5 items passed, 0 s
   SIGNOFF PASS kudus_hrs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

and ``signoff run signoff/kudus_hrs.toml --release`` on a clean checkout of 1974c2d in that clone
ended ``SIGNOFF PASS kudus_hrs: 29 passed`` (``runs/release_1_0_signoff.txt``). The clone has no
lock folder beside it, so ``lock`` was not applicable there; ``signoff lock`` in the project's
checkout ended LOCK PASS.

===============================  ===========================  ===============================
Check                            Block of cff11cb             Block of 97d6385
===============================  ===========================  ===============================
setup, SS                        +1.7 ps                      +6.3 ps
setup, TT                        +174.6 ps                    +196.2 ps
hold, SS / TT / FF               +17.8 / +15.3 / +5.5 ps      +16.7 / +14.9 / +8.6 ps
worst data slew, SS              0.3011 ns                    0.2942 ns
clock slew, TT                   49.3 ps                      27.2 ps
port skew, SS                    29.8 ps                      30.5 ps
skew, SS / FF (own check)        68.5 / 51.9 ps               79.1 / 54.3 ps
insertion delay, SS / FF         298.6 / 189.7 ps             333.6 / 206.8 ps
IR drop, VDD / VSS               2.03% / 1.61%                2.03% / 1.61%
power, TT, workload              95.49 mW                     95.74 mW
placed cells                     117,839                      118,244
cell area                        17,727 um2                   17,741 um2
wire                             902,130 um                   915,274 um
ECO                              161 hold buffers             95 hold buffers, one round
===============================  ===========================  ===============================

The worst setup path at SS runs from a walker cursor's ``pending`` register through the block-skip
logic to the enable of that cursor's block clock gate (``runs/closure_final_setup_ss.txt``); the
worst hold path at FF is ``m_axi_rdata[113]`` into its port register
(``runs/closure_final_hold_ff.txt``). The layout picture is ``runs/eco_6_final_route.png``, and
the congestion picture of this run's global route ``runs/closure_congestion.png`` (0 overflow;
0.63% of GCells carry more guides than tracks on some layer, 0.55% on M2).

Skew at SS, 79.1 ps against the 80 ps bar, is the smallest margin of the block. The tree as built
clocked the flops from 362.0 to 444.5 ps at SS; the clock-tree stage then delayed 63 leaf nets and
the ECO 17 more. Not done: a second ``make signoff`` from an empty folder at 1974c2d, which would
show whether the whole flow repeats, and so end SIGNOFF PASS in one run.

A partial repeat at ed121ae (same flow inputs), from an empty build folder in another clone, ran
to the global route. Synthesis (``1_synth`` odb sha1 ``d4a75d3bda57...``), placement
(``3_5_place_dp``, ``f486c66cd6e4...``) and the clock tree (``4_1_cts``, ``732e94a32976...``) gave
the whole run's databases. The global route's database did not: ``5_1_grt`` was
``6dfdc7dd237c...`` against ``4365981d6348...``, 123,593,713 bytes against 123,593,753, the first
difference at byte 60,440,860, while its log, with the repair's every line (1,120 setup endpoints
to +10.1 ps, 1,613 hold buffers, 1,116,897 um of guides), was the same line for line apart from
times and memory.

The two ``5_1_grt`` databases were then read back in OpenROAD and compared object by object:
the DEF written from each (placement, pins, special and signal nets, 41,599,450 bytes) and the
Verilog are equal byte for byte; so are ``route.guide`` (md5 ``5d3ac4c5...``), each net's
guides as stored in the database with their layers and boxes, each pin's preferred access
points (point, layer, master pin), the block's 18,090 access points, the block's properties,
and the GCell grid's capacity and usage on every routing layer. The bytes that differ lie in one
region, from byte 60,440,859 to 62,537,116 of the smaller file (the rest of the files are equal
once aligned); it holds 4-byte object ids (values near 652,000, the range of the block's
instance-pin ids), in another order and 40 bytes longer in the repeat. So what the router reads
(netlist, placement, guides, access points, grid) was the same in both; the order of some
internal id list was not. What that list is, and whether the router's result depends on it, is
not shown by this comparison. The whole run at a0e9037 (below) answers the second question: its
router wrote the same ``5_2_route`` database byte for byte from a third, again different,
``5_1_grt`` file.

Whole run at a0e9037: one ``make signoff`` to SIGNOFF PASS
-----------------------------------------------------------

``make signoff`` at a0e9037 (the flow's inputs of 97d6385, with the views of the signed-off block
committed) in a fresh clone with no ``build/`` folder, eight threads, under ``/usr/bin/time -v``,
a 24 GB swap file on; started 22:50:52 UTC. The machine ran slower than in the 97d6385 run (the
base route took 9 h 44 min of CPU in 1 h 24 min, against 7 h 3 min in 1 h 1 min for the same
passes), so the stages took longer, with the same results.

===============  ============  ==============================================================
Stage            Ended (UTC)   Result against the 97d6385 run
===============  ============  ==============================================================
synthesis        22:52:58      ``1_synth`` the same
placement        23:01:06      ``3_5_place_dp`` the same (sha1 ``f486c66cd6e4...``)
clock tree       23:14:21      ``4_1_cts`` the same (sha1 ``732e94a32976...``)
global route     23:41:05      same log figures; ``5_1_grt`` a third different file (sha1
                               ``840af3bd21a1...``)
detailed route   01:13:46      passes 0 to 6: 37,735, 4,811, 3,057, 79, 6, 6, 0 violations, the
                               same; ``5_2_route.odb`` the same file (md5 ``5ac24f0478b6...``);
                               1 h 32 min 47 s, router's peak line 47.2 GB (44.9)
ECO              03:07:51      every ECO line the same (17 leaf nets delayed, 3 nets split,
                               95 hold buffers, setup +6.3 ps SS, hold +8.4 ps FF after
                               extraction); ``6_final.odb`` the same file (md5
                               ``560cdd10975a...``); router's peak line 46.9 GB (46.6)
views, check     03:10:48      the five committed views equal byte for byte; every view read
                               back
sign-off         03:33         **SIGNOFF PASS**, 28 checks passed, ``rebuilt`` 5 of 5
own checks       03:37         all passed
===============  ============  ==============================================================

The run ended with exit status 0 after 4 h 48 min 59 s, with a maximum resident set of 48.3 GB
(``runs/whole_signoff_a0e9037.txt``). ``runs/signoff.csv`` and ``runs/clock_gating.txt`` came out
equal to the committed files, and ``git status`` of the clone was clean after the run. The SPEF
and GDS files of the base flow differ from the 97d6385 run only in their date stamps.

``signoff run signoff/kudus_hrs.toml --release`` in the same clone on this block then ended
SIGNOFF PASS with 29 checks, the record of figures 22 of 22 within 2%
(``runs/whole_release_a0e9037.txt``).

This is the closing item of the sign-off: one ``make signoff`` from a clean checkout rebuilt every
stage and the views and ended SIGNOFF PASS, with every own script passing and ``signoff/pending``
empty. The global route's database still differs from run to run in the order of one id list,
and the router's result does not depend on it in this run. The router's memory stays the block's
main build risk: its peak line rose to 47.2 GB on the 47 GB machine (the same passes, another
thread interleaving), and the run leaned on the swap file (128,049 major page faults).

Router memory: what the router keeps, and the allocator
--------------------------------------------------------

A heap profile of the router, taken with ``scripts/router_heap_profile.sh`` on the global-route
database of the a0e9037 run: the flow's ``detailed_route`` with eight threads under jemalloc's
sampled heap profile (one sample per MB allocated on average, a dump after every 8 GB
allocated), the router's resident memory sampled every 10 s, stopped at 40% of pass 0. Each dump
was read with ``scripts/heap_profile.py``, which names frames from the binary's dynamic symbol
table (``runs/router_heap_profile.txt``). The profile's estimate of the live heap stayed within
a few per cent of the resident memory at every sample:

=====================================  ===============  ===============
Point (seconds from router start)      live heap        resident
=====================================  ===============  ===============
pin access ended (284 s)               710 MB           798 MB
first tiles routed (341 s)             4,739 MB         4,710 MB
(436 s)                                14,939 MB        14,514 MB
last dump before the drop (547 s)      25,363 MB        24,493 MB
first dump after it (557 s)            3,106 MB         4,607 MB
(652 s)                                15,057 MB        15,191 MB
(701 s, 40% of the tiles)              19,622 MB        19,924 MB
=====================================  ===============  ===============

The live heap rises steadily through the first quarter of the pass's tiles and falls from 25.4
to 3.1 GB within ten seconds, at the point where the router first counts violations (0 at 10%
and 20%, 7,258 at 30%); then it rises again through the next quarter. The flow's route logs show
the count changing four times a pass (near 30, 60, 80 and 100%). So the router routes its tiles
in four batches a pass, and every worker of a batch keeps its data until the whole batch has
ended. Just before the drop, 16.2 GB (64%) of the live heap was the workers' rule-check data
(``FlexGCWorker``: each tile's pin polygons, their edges and corners, maximal rectangles and
region query) and 4.0 GB (16%) their grid graphs; the design, guides and access points held
under 1.5 GB. The profile names frames from exported symbols only, so a frame can carry the name
of an exported neighbour (``endAddMarkers`` shows the same bytes as ``FlexDRWorker::main``); the
two leading shares come from the innermost named frames and do not depend on it.

With glibc's allocator the freed heap is not given back to the system, and the batches that
follow, in other tiles and passes, grow it further: the router's line stood at 36.6 GB at the end
of pass 0 and peaked at 47.2 GB in pass 4 of the a0e9037 run. The earlier tests (two arenas,
jemalloc to 20% of pass 0) stopped inside the first batch, before anything was freed, which is
why both saw the same growth as the flow.

The route stage now runs the router under jemalloc (``LD_PRELOAD``, Debian package
``libjemalloc2``), which gives freed pages back within seconds, and the six-pass stop is taken
out: the router ends by itself on the first pass with no violation, and the stage still fails on
any violation left. ``make route`` with that rule ran in a copy of the a0e9037 run's build folder,
from its global-route database, eight threads, with an ECO run beside it for its first hour:

==========  ==========  =====================  =====================  ====================
Pass        Violations  elapsed, glibc / jem.  end of pass, glibc     end of pass, jemalloc
==========  ==========  =====================  =====================  ====================
pin access  n/a         6:56 / 4:52            1,743 MB               1,577 MB
0           37,735      25:38 / 23:17          36,639 MB              3,050 MB
1           4,811       25:52 / 29:32          39,344 MB              3,829 MB
2           3,057       17:21 / 15:37          37,684 MB              3,477 MB
3           79          6:06 / 6:27            37,293 MB              5,873 MB
4           6           7:30 / 6:35            37,269 MB              2,688 MB
5           6           0:00 / 0:00            37,271 MB              2,690 MB
6           0           1:12 / 1:00            37,211 MB              5,751 MB
==========  ==========  =====================  =====================  ====================

The violation counts of every pass are the a0e9037 run's, the router ended by itself after pass
6, and ``5_2_route.odb``, ``5_3_fillcell.odb`` and ``5_route.sdc`` are the same files byte for
byte (md5 ``5ac24f0478b6...``, ``35c39b1af843...``, ``ba5502ca4d11...``). The router's peak line
fell from 47.2 to 35.0 GB (pass 1) and the stage's maximum resident set was 35.9 GB (``time
-v``); the router took 1 h 22 min 32 s against 1 h 31 min 20 s. A route stage that leaves
violations after many passes now runs on (the flow's default limit is 64 passes); memory no longer
sets a pass limit. With ``JEMALLOC`` pointed at a missing file the stage stopped before routing
(``route: ... is missing (package libjemalloc2)``, exit 2).

The ECO run beside it, under jemalloc as well, was stopped by the kernel's out-of-memory killer
in pass 1 of its router (23.9 GB resident) while the route's router was near its 35 GB peak; two
routers of this block do not fit side by side on the 47 GB machine with 24 GB of swap.

The ECO was then run alone under jemalloc (``make eco`` with the ECO session preloaded, in a copy
of the a0e9037 run's build folder, from its base block), eight threads:

==========  ==========  =====================  =====================  ====================
Pass        Violations  elapsed, glibc / jem.  end of pass, glibc     end of pass, jemalloc
==========  ==========  =====================  =====================  ====================
0           37,930      26:26 / 19:36          38,327 MB              8,136 MB
1           4,784       27:32 / 21:10          40,710 MB              8,392 MB
2           2,919       16:46 / 11:50          39,934 MB              8,333 MB
3           66          5:20 / 5:03            39,729 MB              11,332 MB
4           2           7:01 / 5:34            37,053 MB              6,673 MB
5           2           0:48 / 0:49            37,054 MB              6,430 MB
6           0           1:06 / 0:47            37,055 MB              10,564 MB
==========  ==========  =====================  =====================  ====================

Every repair and flow line of the ECO's log (``FLW-``, ``RSZ-``) is the a0e9037 run's, ending
with setup +6.3 ps at SS and hold +8.4 ps at FF after extraction and no violation left. The
round's database, ``6_1_fill.odb``, ``6_final.odb`` (md5 ``560cdd10975a...``), the final netlist
and DEF are the same files byte for byte; the SPEF differs only in its date line and the GDS
only in its library and structure dates (every other GDS record equal). ``6_final.sdc`` holds the
same lines, but the four timing-derate lines of ``fakeram_256x64`` stand in another order: the
ECO session writes them in the order of its own objects in memory. Sign-off does not read that
file (it reads ``constraints/``), and ``make views`` on this block wrote the five committed views
byte for byte and passed its read-back and its model-against-flat comparison. The router's peak
line fell from 46.9 to 39.3 GB (the ECO session holds 4.5 to 6 GB of its own), the stage's
maximum resident set was 40.3 GB (``time -v``), and the router took 1 h 4 min 53 s against
1 h 25 min 6 s.

With the same routed and final databases from the a0e9037 run's inputs, the whole run at
a0e9037 stands for this flow's results; no new whole ``make signoff`` has run with the allocator
change.
