Release run
===========

The first run of ``make signoff`` from a clean checkout, at commit c9af895 (the log-depth
comparators, the 4:1 outline at 53%, the split clock gates), with 8 threads. Global routing was
restarted at d1aba74 after a legalization failure, and detailed routing at 7576d2f after the
router was killed for memory. The run has not reached the GDS, so the whole sign-off has not
run yet.

Stages
------

=======================  =========  =================================================================
Stage                    Time       Result
=======================  =========  =================================================================
Synthesis                2 min      102,007 cells, 23,334 um2 with the macros
Floorplan                1 min      die 440.64 x 110.16 um, core 438.48 x 108.0 um
Global placement         8 min      53.0% utilization (``scripts/utilization.tcl``)
Placement, checks        5 min      check stage clean in both modes
Clock tree               12 min     5,973 hold buffers, register skew 88.1 ps SS, 44.2 ps FF
Global route             17 min     no overflow, 26.6% of the resources, 1,147 mm of wire;
                                    setup +0.02 ps, hold +10.0 ps after repair (569 hold buffers)
Detailed route           78 min     46 violations after 7 iterations, then killed (see below)
=======================  =========  =================================================================

Skew, gated share and SLVT share are the project's own checks on the clock-tree database with
placement parasitics: gated flops 99.7%, SLVT 7.0% of cells. The slack figures are the flow's
repair tables at global route, with route parasitics, both corners loaded.

First stop: legalization after repair at global route
-----------------------------------------------------

::

   [INFO DPL-0035]  hold21606
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 121 DPL-0036

One hold buffer at a channel mouth found no site within the legalizer's default reach (500 sites,
100 rows), after 5,973 hold buffers from the clock-tree stage had filled the mouths. The same had
happened once in a clock-tree trial, where the hook's own call with a reach of 2,000 sites and 200
rows then passed. The hook before global route now gives the flow's call that reach. The second
attempt legalized every cell and met setup and hold at global route.

Second stop: detailed routing out of memory
-------------------------------------------

::

   [INFO DRT-0199]   Number of violations = 39354.    (iteration 0, 22 min)
   [INFO DRT-0199]   Number of violations = 6537.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 5517.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 268.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 46.       (iterations 5 and 6)
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
       Completing 30% with 46 violations.
       elapsed time = 00:03:39, memory = 42755.17 (MB).
   Command terminated by signal 9
   Elapsed time: 1:18:12[h:]min:sec. ... Peak memory: 49007276KB.

The first iterations peaked at 40.5 GB with eight workers. The stubborn-tiles iteration works on
larger regions and grew past the machine's 47 GB. Most violations of iteration 0 were M2 and M3
end-of-line keep-outs and shorts, and they fell as usual, so routing itself converges. The route
stage now runs six workers (``Makefile``), and detailed routing was started again on the same
global route.

Own checks before the final netlist
-----------------------------------

The gate-level own checks ran on the netlist of the global-route database, which holds every
scan flop, the regrouped chains and all repair buffers, but not the fill of the final netlist:

* ``scripts/scan_shift.py`` (Verilator): 16 of 16 chains of 1,242 flops shift correctly, with no
  inverter between flops, 19,872 flops on chains.
* ``scripts/reset_x.py`` (Icarus): after a 4-cycle reset none of the five valid, ready and last
  outputs is X or Z in 40 cycles.

``runs/clock_gating.txt`` and ``runs/clock_skew_slow.txt`` are excerpts of the gated-flop and skew
reports. The split made 4,323 gates with flops, 4.6 flops each on average: the lanes' query
registers are spread along the band, so the 15 um span cuts their gates into pieces of two to
eight flops. That costs area and enable fan-out that fewer, larger parts would not.

Sign-off groups run so far
--------------------------

``signoff run --early`` on the global-route database (ideal clocks, no parasitics) passed lock,
placement (taps of all 112,483 cells), sdc, constrained (91,480 timed endpoints) and exceptions.
``signoff run --only size`` passed with 102,007 synthesized cells against 150,000. CI's
``--only lock,design,bench,coverage,mutants,goals`` passed at 7576d2f.

Not run
-------

Fill, the final report, GDS, the hand-off views, the whole ``signoff run``, and the own checks on
the final netlist and database. The skew figure rests on placement parasitics.
