Release run
===========

The first run of ``make signoff`` from a clean checkout, started at commit c9af895 (the log-depth
comparators, the 4:1 outline at 53%, the split clock gates) with 8 threads. It was stopped three
times and restarted each time from the stage that had changed, in the same checkout, with the
content stamps of the ``Makefile`` showing that no earlier stage's inputs had changed: global
routing at d1aba74, detailed routing at d0dab81, and fill, final report, GDS, views and sign-off at
bc46aaf. The whole ``signoff run`` then ran in both modes on the GDS. The block is not signed
off: six checks fail, and each failure is a row of ``signoff/pending``.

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
Detailed route           96 min     six workers, stopped after pass 6 with 46 violations,
                                    peak 40.4 GB
Fill, final report, GDS  6 min      148,307 filler cells, 117,567 other instances
Views                    2 min      LEF, one Liberty a corner (``flow/views.tcl``)
``signoff run``          21 min     22 checks pass, 6 fail, 5 not applicable
Own checks               1 min      skew at SS open, the rest pass
=======================  =========  =================================================================

The slack figures at global route are the flow's repair tables with route parasitics and both
corners loaded. Everything after detailed routing is judged on the final database.

Detailed routing
----------------

The first attempt, with eight workers, was killed for memory (signal 9 at 49 GB on the 47 GB
machine) three and a half minutes into pass 7, the router's first stubborn-tiles pass. It had
reached 46 violations after pass 5. The second attempt ran six workers and stopped the router
after its sixth pass (``DETAILED_ROUTE_END_ITERATION``):

::

   [INFO DRT-0199]   Number of violations = 39354.    (pass 0, 24 min)
   [INFO DRT-0199]   Number of violations = 6537.     (pass 1, 27 min)
   [INFO DRT-0199]   Number of violations = 5517.     (pass 2, 21 min)
   [INFO DRT-0199]   Number of violations = 268.      (pass 3)
   [INFO DRT-0199]   Number of violations = 63.       (pass 4)
   [INFO DRT-0199]   Number of violations = 46.       (passes 5 and 6)
   Elapsed time: 1:35:53 ... Peak memory: 40446084KB.

Six workers took longer a pass than eight (21 against 15 minutes in pass 2), not the same time as
an earlier reading of pass 0 suggested. Of the 46, 45 lie on M3 between a signal wire and the M3
pad of a rail-to-M9 via stack (VDD or VSS), and one is a recheck marker on M2.

A second router session on the routed database, ahead of filler placement with four workers, was
tried as a repair. It did not work on the violations alone: pass 0 reworked every tile (19.6
minutes, 36.5 GB, 137 violations after it), and pass 1 did the same. It was stopped in pass 1
and taken out of the flow (commit bc46aaf). A repair of these markers needs their nets' wires
removed and routed again in an incremental session, or a grid whose stack pads leave the M3
tracks free.

Sign-off
--------

``signoff run signoff/kudus_hrs.toml --record`` on the final database and GDS (build/signoff-full),
both modes, every corner. The first run, at bc46aaf, ended SIGNOFF FAIL. With each miss listed in
``signoff/pending`` (f487130), ``make signoff`` ran again on the same database, ended SIGNOFF OPEN
with the same figures, and exited 0. ``runs/release_signoff.txt`` holds its verdict lines:

=============  ======  ==========================================================================
Check          Result  Figure
=============  ======  ==========================================================================
routing        FAIL    45 markers on M3 (33 spacing, 11 shorts, 1 end-of-line keep-out), all
                       at via-stack pads
lvs            FAIL    2 shorts: VDD and VSS each joined to three signal nets by those shorts
slack          FAIL    setup -4.2 ps at SS (14 of 45,628 endpoints, 20.9 ps in all); hold
                       -22.4 ps SS, -13.8 TT, -15.2 FF on one input
clocks         FAIL    clock slew 72.0 ps at TT against 60 on 20 register clock pins
electrical     FAIL    115 pins over Liberty's 0.32 ns slew at SS, 65 at TT, 88 at FF
ir             FAIL    14.4% on VDD and 10.8% on VSS at the candidate-queue register file
drc            PASS    deck clean on 108 of 540 windows; 72,420 markers in 16 rules that stock
                       blocks break too are not judged
gatesim        PASS    11 bench runs on each netlist, from three random starts and all ones
equiv, rtl     PASS    final netlist equal to the synthesized one and to the RTL, scan_en at 0
power          PASS    96.4 mW on the workload at 909 ps
others         PASS    placement, grid, macros, structure, crossings, corners, parasitics, sdc,
                       constrained, exceptions, bench, coverage, mutants, design, size, goals,
                       lock
=============  ======  ==========================================================================

Frozen, antenna (the kit has no antenna rules), rebuilt, levels and faults are not applicable, and
record wrote runs/signoff.csv. The worst setup path is a clock-gate enable:

::

   Startpoint: u_stall.stall_held[3]$_SDFF_PP0_
   Endpoint: u_front.u_walker.g_cursor[1].u_cursor.u_head_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
       0.3838 ^ u_stall.stall_held[3]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
       1.0686 ^ _162110_/Y (INVx1_ASAP7_75t_L)          fanout 11, slew 0.239
       1.0896 ^ u_front.u_walker.g_cursor[1].u_cursor.u_head_gate.u_icg/ENA
       1.1764 ^ ...u_head_gate.u_icg/CLK (ICGx4_ASAP7_75t_L)
      -0.0610   library setup time
      -0.0042   slack (VIOLATED)

The gate is clocked 0.267 ns after the edge and the launching register 0.384 ns, so the enable
loses about 110 ps of the period to the gate's place near the root of its branch. The worst hold
path is one input:

::

   Startpoint: m_axi_rdata[123] (input port clocked by clk)
   Endpoint: u_back.u_return.port_data[123]$_DFF_P_
       0.3140   input external delay (the mean register arrival)
       0.3795 v input158/Y (BUFx2_ASAP7_75t_L)
       0.3975 ^ u_back.u_return.port_data[123]$_DFF_P_/CLK
      -0.0224   slack (VIOLATED)

Its register is clocked 83 ps after the mean arrival to which the port budget refers, and the
flow's hold repair had left it at +10 ps with its own parasitics.

The drop is the register file's own supply, not the grid's. The macro is 8.4 um wide, and one
M9 strap of each net crosses its nineteen 0.096 um M4 supply stripes, but the final database holds
only five M4-to-M9 stacks of each net on it (counted by cut layer from V4 to V8 inside the macro's
outline), so most stripes are fed along their length or not at all. Why pdngen left out the other
crossings is not yet found. The estimate in the physical design notes assumed a stack on every
stripe and gave 6.5 mV. The other macros drop at most 2.7% and no row cell reaches 3%. The
flow's own analysis at SS, with its default activity and no macro power, read 11.9% on VDD at a
different place, and is not the figure.

Own checks
----------

On the final database, netlist and SPEF (``scripts/own_checks.sh``):

=================  ==============  ====================================================
Check              Result          Figure
=================  ==============  ====================================================
utilization        pass            53.0% at global placement
clock_skew_slow    open (pending)  85.7 ps at SS against 80 ps
clock_skew_fast    pass            40.4 ps at FF
gated_flops        pass            99.7%
slvt_share         pass            7.2% of cells
scan_shift         pass            16 of 16 chains of 1,242 flops shift
reset_x            pass            none of 5 control outputs unknown after reset
=================  ==============  ====================================================

``runs/clock_gating.txt`` and ``runs/clock_skew_slow.txt`` are excerpts of the gated-flop and skew
reports of the clock-tree stage. The split made 4,323 gates with flops, 4.6 flops each on
average, which costs area and enable fan-out that fewer, larger parts would not.

Congestion
----------

``runs/release_congestion.png`` (``make congestion``) draws route-guide demand over track
capacity per GCell of the global-route database, the highest ratio over M2 to M7. 0.58% of the
GCells are over 100%, nearly all on M2, where every pin GCell gets a guide, so the figure
overstates M2 against the router's own count of no overflow. ``runs/release_congestion.txt`` has
the shares by layer.

Earlier stops
-------------

Global routing first stopped in legalization after repair (DPL-0036 on hold21606): one hold
buffer at a channel mouth found no site within the legalizer's default reach of 500 sites and
100 rows. The hook before global route now gives the flow's call a reach of 2,000 sites and 200
rows, and the second attempt legalized every cell.

What the next run changes
-------------------------

These changes follow from the misses above and are committed after the run, so the release run's
figures are those of the flow before them. The second release run (``runs/release_second.rst``)
took them through the whole flow: routing and LVS clean, setup met, VDD drop 4.0%.

* No M8 straps over the macros. A floorplan trial of the release database then stacked 18 VDD
  and 19 VSS stripes of the register file, where the release grid had five of each.
* One cut a level in the rail stacks, so that each stack's M3 pad covers one track, not ten.
* Repair aims 10 ps past setup and 20% under Liberty's slew limit (``SETUP_SLACK_MARGIN``,
  ``SLEW_MARGIN``).

The hold miss at ``m_axi_rdata[123]`` and the clock slew behind one gate are not addressed by
these and need a repair round on the routed database.
