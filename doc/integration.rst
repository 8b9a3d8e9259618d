Kudus-HRS integration
=====================

The slice is one flat ASAP7 block of 440.64 x 110.16 um with nine SRAM macros along its north
edge. Its memory-controller pins are on the north edge, its network pins, clock and reset on the
south edge, and its scan pins on the west edge. It has one clock, one synchronous reset and two
supply nets, whose pins are the M9 straps. These notes give what the chip team needs to place,
power, clock and time the block at the top. The ports and their protocols are in the interface
note (Kudus-HRS interface), and the floorplan is in the physical design note (Kudus-HRS physical
design).

Measured figures name the run that gave them. Those of release 1.1's block (the ECO variant's
``6_final`` that ``make signoff`` at commit dddfa5f built from an empty build folder, beside the
specification's lock, with the supply stage of f404b67 run on it; its views are committed at
8e3b0b2, and the sign-off run on it at 8e3b0b2 is in Kudus-HRS runs, Walker repair) carry the
tag [SIGNOFF]. A few
older figures, of release 1.0's block from its second ECO run (``make signoff`` at commit
b96d01b), carry the tag [ECO-2]. Positions,
pitches and budgets come from the flow settings and constraints and carry no tag.

Hand-off views
--------------

``make views`` writes the views of the final block, the ECO variant's ``6_final``, into
``build/views`` and then reads each one back (see Checks on the views).

==============================  ======================================================================
File                            Contents
==============================  ======================================================================
``kudus_hrs.odb``               routed OpenROAD database
``kudus_hrs.gds``               GDS, top cell ``kudus_hrs``; the memories are empty cells (``fake*``)
``kudus_hrs.lef``               abstract: size, pins, obstructions
``kudus_hrs_slow.lib``          timing model at SS (0.63 V, 100 C)
``kudus_hrs_fast.lib``          timing model at FF (0.77 V, 0 C)
``kudus_hrs.v``                 final netlist, without fill and tap cells
``kudus_hrs_slow.spef``         parasitics for SS
``kudus_hrs_fast.spef``         parasitics for FF, the same file as for SS
``kudus_hrs_func.sdc``          constraints of mode ``func``, ``scan_en`` held at 0
``kudus_hrs_scan_shift.sdc``    constraints of mode ``scan_shift``, ``scan_en`` held at 1
==============================  ======================================================================

The kit has a single set of extraction rules, and the routed block has one extraction. The SS
and FF SPEF files are that extraction under two names (a hard link), and the check fails if they
differ. Corner differences in the block's timing come from the cells alone.

Each timing model is written in a session that has only its own corner loaded, because with both
loaded the FF model took the SS clock-to-output. The models are written from the final
constraints without their ``set_driving_cell`` lines, so no arc contains the BUFx4 that the
constraints put on every input. The top supplies its own drivers. Each arc from ``clk`` includes
the block's clock tree. The models have no supply pins and list ``VDD`` and ``VSS`` as ordinary
inputs without arcs. A top netlist read against them must leave those two pins unconnected or
tie them to its supply nets.

**Timing models.** ``write_timing_model`` leaves the constraints' derates out of every arc,
times the clock from an ideal edge at ``clk``, and writes one clock-to-output arc for early and
late paths. Its models were therefore optimistic against flat timing on every port, by up to
37.7 ps of hold at SS and 22.0 ps at FF at the inputs of the f86793e block (release 1.1's RTL
before the walker repair). ``flow/views_margin.sh`` corrects them
after the writer. It times each port of the writer's model and of the flat block (netlist and
SPEF) at each corner with the hand-off SDC of mode ``func``, the derates included and the clock
propagated, in the sessions that ``scripts/model_vs_flat.sh`` uses. For each port and each data
transition, the difference between model and flat slack is then added to the arc:

* at an input, to the setup and to the hold constraint, so both match flat timing;
* at an output, to the clock-to-output arc, divided by the derate that the top applies to it.

At an output the flat block's early and late arrivals lie further apart than the 5% derates on
one arc can place them, by 16.4 to 25.0 ps of slack at SS and 8.5 to 12.7 ps at FF on the f86793e
block, so a single
arc cannot match both checks.
The arc is set to match hold, because a hold miss at the top does not go away with a slower clock,
and setup at the outputs is left optimistic. The figures below are from ``scripts/model_vs_flat.sh``
on the views that ``make signoff`` at f86793e built from the block before the walker repair and
that were committed at 91f02ae, run once with the corrected models and once with the writer's own
(``kudus_hrs_*_raw.lib`` of the same run, on which the check fails with 1,876 port checks beyond
its bars at FF); model minus flat slack, worst rise or fall edge:

=====  =====  ============================  =============================  ===========================
Check  Ports  Writer's model, SS / FF (ps)  Corrected model, SS / FF (ps)  Worst port before, after
=====  =====  ============================  =============================  ===========================
hold   in     +37.7 / +22.0                 0.00 / 0.00                    ``m_axi_rdata[134]``
setup  in     +30.3 / +20.1                 0.00 / 0.00                    ``m_axi_rvalid``
hold   out    +15.6 / +9.3                  0.00 / 0.00                    ``m_axis_tdata[53]``
setup  out    +11.5 / +8.8                  +25.0 / +12.7                  ``scan_out[13]``,
                                                                           ``m_axis_tvalid``
=====  =====  ============================  =============================  ===========================

At FF the worst output hold port of the writer's model was ``m_axis_tdata[48]``. Moving the
output arcs to match hold made setup at the outputs more optimistic than the writer left it,
because the whole gap between early and late now falls on setup. No corrected arc is pessimistic
by more than 0.01 ps at the hand-off conditions. Release 1.0's block (f42fea2) gave +33.0 / +18.1 ps
of input hold in the writer's model and +25.5 / +13.4 ps of output setup in the corrected one.

The corrected arcs are exact only at the hand-off SDC's drivers, loads and clock driver (a BUFx4
on every input and on ``clk``, 5 fF on every output), because the writer's constraints are scalars and its delay tables depend on the load alone.

A top that times with the models must keep 26 ps of setup margin at SS and 14 ps at FF on paths
that start at the block's outputs, or time those paths flat from ``kudus_hrs.v`` and its SPEF.
Hold and the inputs need no margin beyond the port budgets. Reading an early and a late model
(``read_liberty -min`` and ``-max``) would remove the output margin, but the views step does not
write them.

The SDC files stand alone. The tool writes each from the mode's constraint file with the clock
ideal, which gives every port delay as a plain number, and nothing is sourced. The drivers, loads,
uncertainties and derates are those of sign-off. The files do not propagate the clock. Above the
clock they state the clock insertion delay at SS and FF, measured on the routed block by the views
step. With a propagated clock, that corner's mean must be added to each input delay and
subtracted from each output delay, since the registers beyond the ports see the edge the mean
after ``clk``; that gives the budgets that sign-off timed (see Port budgets). Sign-off counts them
from one reference register's derated arrival, so on six sampled ports of the cff11cb block its
setup slack differed by up to 42.3 ps from the plain numbers moved by the mean, and its hold
slack by up to 3.7 ps; this block's ports were not sampled so.

Pins
----

The placer puts the pins of each group anywhere in its region, so their exact places are in the
LEF. Pins on the north and south edges are on M5 and M7, pins on the west edge on M4 and M6. The
regions follow from the macro places.

==================  ====  =====  ==========================================  ======
Ports               Bits  Edge   Region (um)                                 Layers
==================  ====  =====  ==========================================  ======
``m_axi_r*``        266   north  x 211.6 to 301.6, around the channel of     M5, M7
                                 tiles 0 and 1 (x 256.6)
``m_axi_ar*``       52    north  x 100.8 to 213.3, between the candidate     M5, M7
                                 queue and tile 0
``s_axis_*``        131   south  x 0 to 216.3                                M5, M7
``clk``, ``rst_n``  2     south  x 217.3 to 223.3, the middle of the edge    M5, M7
``m_axis_*``        67    south  x 264.4 to 418.6                            M5, M7
``scan_*``          33    west   y 2.0 to 63.1, below the posting buffers    M4, M6
==================  ====  =====  ==========================================  ======

The 551 pins are on the die edge, and the block has no pins on the east edge.

Supply and routing over the block
---------------------------------

Signals use M2 to M7. VDD and VSS run as M1 and M2 rails along the rows and reach M9 by via
stacks. The M9 straps are the supply pins:

* 0.4 um wide, running north to south over the core height;
* VDD from x = 2.88 um and VSS from x = 8.28 um, each every 10.8 um, 41 VDD and 40 VSS straps;
* one more strap of a net over each macro that only one strap of that net crosses, six in all:
  VDD and VSS over the register file and over the maxima buffer, VSS over each posting buffer
  (Kudus-HRS physical design, Power grid).

M8 holds no wires, only the landing pads of the via stacks under the M9 straps. The abstract
covers M1 to M9 with one obstruction over the whole block, so as delivered the top routes nothing
over it. Top wiring on M8 between the straps would need a finer abstract, which the views step
does not write and which has not been checked.

Sign-off fed each net at every one of its M9 pins, so the drop figures below hold only if the
top's grid reaches every strap. A grid that reaches only some of the straps leaves the block's
rails to carry current between them and will drop more than measured.

Clock
-----

``clk`` enters at the middle of the south edge and drives a tree of LVT BUFx12 buffers, the
218 clock gates of the RTL split by location into ICGx4 parts, and the registers and memories.
The insertion delay is the mean arrival at the register clock pins, each register's arrival
taken midway between early and late.

=======  =================  ==================  ===================================
Corner   From the pin (ps)  With driver (ps)    Run
=======  =================  ==================  ===================================
SS       328.2              349.5               [SIGNOFF], views step and sign-off
TT                          262.0               [SIGNOFF], sign-off
FF       203.3              212.0               [SIGNOFF], views step and sign-off
=======  =================  ==================  ===================================

The views step measures from an ideal edge at the pin, and its figures, which the hand-off SDC
files quote with the registers' range (302.0 to 372.1 ps at SS, 186.8 to 230.6 ps at FF), are
the ones that match the timing models. Sign-off's figures include the BUFx4 driver that the
constraints put on ``clk``. The memories are clocked ahead of the registers, by 4 to 71 ps at SS
in release 1.0's block [ECO-2]; release 1.1's block was not measured for this.

The top must balance its own tree against the block's insertion delay, because the port budgets
count from it. The timing models carry that delay in their arcs, so timing the top with them
places the block's registers right, and timing it with the SDC files alone does not. The output
setup margin of the models still applies (see Hand-off views).

Port budgets
------------

Every port delay counts from the registers' mean clock arrival. An input must arrive at most the
budget after that edge, and every output leaves the budget of the period to the logic beyond it.
Minimum delays are 0 in both directions, so an input must not change before the edge. The
constraints drive each input by a BUFx4 and load each output by 5 fF. Setup and hold uncertainty
are 30 ps and 10 ps, and derates are 5% on cells and nets and 10% on the memories.

================================================  ===========  ===========  ============  ==========
Ports                                             Mode         Period (ps)  Input (ps)    Output (ps)
================================================  ===========  ===========  ============  ==========
``m_axi_*``                                       func         909          320           320
``s_axis_*``, ``m_axis_*``, ``rst_n``             func         909          410           410
``scan_en``, ``scan_in``, ``scan_out``            func         909          410           410
all ports                                         scan_shift   10,000       3,000         3,000
================================================  ===========  ===========  ============  ==========

The registers on port paths stay within 45.45 ps (5% of the period) of the mean arrival, and
measured 30.7 ps at SS [SIGNOFF], 14.8 ps inside the bar. The block's worst hold slack at FF is
+8.5 ps, on ``s_axis_tdata[38]`` into its port register [SIGNOFF], which leaves the top little
hold margin to spend at the ports.

Every output comes from a register except the constants ``m_axi_arlen``, ``m_axi_arsize``,
``m_axi_arburst`` and ``m_axi_araddr[7:0]``, and ``m_axis_tdata[23:22]`` are always 0. Every
input except ``clk`` lands in a register, and ``m_axi_rlast`` is not read.

Reset
-----

``rst_n`` is synchronous and active low, and is also the ARESETn of both AXI interfaces, so the
top must reset the memory controller and the network endpoint with the same signal. It is timed
as an ordinary input with the 410 ps budget. The top must therefore drive it from a register
clocked by ``clk`` (a reset synchronizer on the top's side), on both edges of the pulse. Nothing
in the block is asynchronous.

``rst_n`` must be held low for at least 4 cycles. The handshake outputs (``s_axis_tready``,
``m_axis_tvalid``, ``m_axi_arvalid``, ``m_axi_rready``) fall by the second rising edge after
``rst_n`` is first sampled low. The internal reset starts two cycles after ``rst_n`` is sampled
low and ends two cycles after it is sampled high, and ``s_axis_tready`` rises within 8 cycles
after ``rst_n`` is sampled high. The memories keep their contents through reset (Kudus-HRS
interface, Reset).

Scan
----

Every register is a scan flop on one of 16 chains, from ``scan_in[c]`` to ``scan_out[c]``. The
memories are not scanned.

=========================  ==========================================  ==========================
Item                       Value                                       Run
=========================  ==========================================  ==========================
Chains                     16, of 1,300 or 1,301 flops                 [SIGNOFF], own checks
Flops                      20,806                                      [SIGNOFF]
Shift in simulation        16 of 16 chains shift, final netlist        [SIGNOFF], own checks
``scan_en`` in ``func``    held at 0
``scan_en`` in shift       held at 1, clock at 10 ns
=========================  ==========================================  ==========================

The chains invert at each flop (the scan flops have only QN) and at each inverter on the way.
The bit seen at ``scan_out[c]`` is the bit shifted in, inverted once for every flop and inverter
of its chain. The shift simulation of the own checks counts both for each chain. ``scan_en``
drives the SE pins of the clock gates directly and those of the flops through a tree of
inverters. Its load is the pin capacitance in the timing models.

Neither mode times a change of ``scan_en``, since each mode holds it. The top must therefore
change it only with the clock stopped, or far enough ahead of the next edge for its tree to
settle. Sign-off gives no figure for that time. Capture at 909 ps with ``scan_en`` at 0 is timed
as mode ``func``.

Power and IR drop
-----------------

=================================  ==============================================  ===========
Figure                             Value                                           Run
=================================  ==============================================  ===========
Power on the workload              95.04 mW at TT, bench workload, 909 ps          [SIGNOFF]
IR drop, VDD                       2.03% of the supply, 68% of the 3% budget       [SIGNOFF]
IR drop, VSS                       1.62% of the supply, 54% of the 3% budget       [SIGNOFF]
=================================  ==============================================  ===========

Power is counted with the sign-off workload (the bench's traffic on the final netlist, clocked
at 909 ps) and extracted parasitics, with 3 mW added for each of the nine memories, as the
specification's limits set. The drop is the block's own, from its M9 pins inward. If the 3%
budget is to hold from the chip's bumps to the block's cells, the top's grid may add at most
0.97 points on VDD and 1.04 points on VSS at the block. VDD drops most at the register file,
and VSS at a clock leaf buffer in the middle of the block (210.6, 61.0 um). The current of the memories, and so the
drop near them, rests on the 3 mW estimate.

Memory views
------------

The four memory types (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_64x256``,
``fakeregfile_64x64``) have Liberty views at the typical corner only (0.7 V). The SS and FF
timing of the block, its hold repair at the memory pins and its models use those typical views at
both corners, with 10% derates in place of the missing corners. Power and drop take each
memory at 3 mW. Every figure that depends on a memory's delay or current (the setup and hold of
memory paths, power and IR drop) is therefore an estimate, and will move once real memory views
are available.

Checks on the views
-------------------

``make views`` ends with ``scripts/check_views.sh``, which reads each view back once in a fresh
session and fails on any read warning or error or on any mismatch:

* the netlist links against the kit's SS cells and the memories, and the SPEF annotates it
  (OpenSTA);
* each SDC reads against the netlist in OpenSTA, sources no other file, states the insertion
  delay at SS and FF, holds ``scan_en`` at its mode's value and defines ``clk`` alone;
* each timing model has exactly the netlist's ports (and the two supplies), and the FF model's
  clock-to-output is shorter than the SS model's, at both ends of its range;
* the LEF has the database's size, its ports and supply pins are the netlist's and the
  database's, and every pin shape matches the database's (OpenROAD);
* the GDS has one top cell, ``kudus_hrs``, inside the die (KLayout).

Among the own checks, ``scripts/model_vs_flat.sh`` times each port at SS and FF once with the
timing model and once flat, with the same SDC, and compares the setup and hold slack of each port
for the data rising and falling. The run fails where a port is timed in one view only and where a
difference passes one of these bars:

* Optimism (model slack above flat) of more than 0.05 ps, half the last digit of the report, so
  only rounding passes. Setup at an output may instead reach the margin above, 26 ps at SS and
  14 ps at FF, release 1.0's measured 25.5 ps and 13.4 ps rounded up; release 1.1's block
  measures 21.95 ps and 11.49 ps, at ``scan_out[4]`` [SIGNOFF], own checks.
* Pessimism of more than the corner's smallest flat slack of that check over all ports. A top can
  absorb pessimism as long as the model still meets every port budget that the block meets, and
  that slack is what the block has to spare against the budgets. On release 1.1's block it is
  139.3 ps (setup) and 22.6 ps (hold) at SS, and 252.5 ps and 14.3 ps at FF [SIGNOFF], own checks.

The flat hold slack here, +14.3 ps at FF, is higher than sign-off's +8.5 ps because the port
delays count from the mean arrival, not from a reference register's derated arrival (see
above).

``scripts/check_views_faults.sh`` breaks one view at a time in a copy of the folder and requires
the check to fail on it. Its record is in Kudus-HRS runs, Views read-back.

Open items
----------

Release 1.1's block, with the same ports as before the walker repair, ended SIGNOFF PASS at
8e3b0b2 [SIGNOFF], and its views are committed at 8e3b0b2. At the top these remain:

* The memory views are typical only (see Memory views).
* Sign-off compares the committed LEF, Liberty and SDC files with those that the run built, and
  the read-back check passed on release 1.1's block (``make views`` in the dddfa5f run).
* The timing models remain optimistic in setup at the outputs, by up to 21.95 ps at SS and
  11.49 ps at FF on release 1.1's block (25.5 and 13.4 ps on release 1.0's), because
  ``write_timing_model`` writes one clock-to-output arc for early and late paths. The top keeps
  26 ps and 14 ps of setup margin there (see Hand-off views). The models were compared port by
  port in mode ``func`` only, at the hand-off drivers and loads.
* The abstract blocks every layer over the block. No top-level routing over it has been
  planned or checked.
* Release 1.1's block fills 53.90% of the core at global placement, inside the outline's
  53% +-1% [SIGNOFF].
* The outline and each port's edge are release 1.0's, but the pin placer follows the placement,
  so the pins' positions and layers along their edges moved: a top laid out on release 1.0's LEF
  must take release 1.1's.
