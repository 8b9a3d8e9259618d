ECO runs
========

``flow/eco.tcl`` (``make eco``) on the second release run's routed database, whose flow inputs
are those of the current main: the route stage of 44b768c, unchanged since. Each ECO run starts
from that database afresh. Sign-off is ``make signoff`` in the same checkout, which found every
earlier stage up to date, ran the ECO, the views, the whole ``signoff run`` and the own checks.

First ECO run (d205807)
-----------------------

Edits, as the ECO's log gives them:

* a second VDD strap over the register file (90 vias) and a second VSS strap over each posting
  buffer (275 vias each); none for the maxima buffer, where a copy would crowd the other net;
* 39 leaf nets behind a BUFx2, all walker, ingress and lexical-scorer registers clocked more than
  77 ps (midway) ahead of the latest;
* the register-tree net ``clknet_2_2_0_clk_regs`` (139.9 ps at its registers at SS) split into
  5 groups, each group buffer fed from that same net;
* ``repair_design`` at a 5% margin: 3 buffers on 8 nets; hold repair: 433 buffers on 427
  endpoints;
* 480 cells legalised, 947 nets routed again. The detailed router, four threads, peak 40.3 GB,
  took 40 min: 1,441, 242, 215, 43, 2, 2 and 0 violations after passes 0 to 6.

Sign-off (``signoff run``, whole, both modes): SIGNOFF FAIL, 24 checks passed.

==================  ==========================  ==========================
Check               Second release run          First ECO run
==================  ==========================  ==========================
hold                -10.8 ps SS, -14.9 FF       +15.8 ps SS, +1.3 ps FF
setup               +2.3 ps                     **-65.4 ps**, 49 endpoints, TNS -1,721 ps
clock slew          134.9 ps, 12 pins           54.0 ps, passes
port skew           42.1 ps                     **69.4 ps** at SS, 4 registers
data slew           2 pins SS, 7 FF             **7 pins SS**, worst 0.365 ns
IR drop             4.0% VDD                    2.0% VDD, 2.8% VSS, passes
routing, LVS, DRC   clean                       clean
skew at SS (own)    84.4 ps                     **103.7 ps**
power               95.65 mW                    95.73 mW
==================  ==========================  ==========================

The strap, the hold repair and the clock split did what they were for. Two edits misfired:

* The group buffers of the split net hung on the same long net from a level-2 buffer at
  (193, 34) um, so each buffer's input still ran up to 62 um of wire: the 12 registers, among
  them ``u_stall.stall_now[3]`` and ``stall_held[3]`` that launch the worst setup path and
  ``m_axi_rready`` and ``port_valid`` that count in port skew, came 27 ps later than before, at
  up to 406 ps (midway). That one net made the setup, port-skew and skew misses.
* ``repair_design`` judged the nets it changed without their wire: it put a BUFx5 in place of the
  INVx11 that drives the gate clones' net (26 pins over 80 um), and the clones' slew rose from
  0.327 to 0.365 ns once routed. A hold buffer also landed 72 um from its load (``input166/A``,
  0.322 ns). The scan_en branch to the walker's gates stayed at 0.3206 ns at FF, since
  ``repair_design`` judges one corner.

The second run (b96d01b) feeds each group buffer from a main-tree net near it whose arrival
suits the register mean, and splits every net that is over the slew limit at either corner by
location in place of ``repair_design``.

Second ECO run (b96d01b)
------------------------

The same supply straps and 39 delayed leaf nets. The split net's five group buffers were fed from
``clknet_leaf_947_clk`` (two), ``clknet_leaf_961_clk`` and ``clknet_leaf_932_clk`` (two), driven at
335 to 339 ps (slow, late) and 2 to 29 um away, against a register mean of 359.8 ps. The gate
clones' net ``_023888_`` went into 7 groups and the scan_en branch ``net20610`` into 5, each
behind a BUFx4. Hold repair: 432 buffers on 426 endpoints. 488 cells legalised, 955 nets routed
again. The detailed router, four threads, peak 40.6 GB, took 44 min: 1,452, 240, 220, 44, 2, 2 and
0 violations after passes 0 to 6. ``make signoff`` then ran the final report and GDS, the views,
the whole ``signoff run`` (15 min) and the own checks.

Sign-off: SIGNOFF FAIL, 24 checks passed; ir, clocks and the hold rows failed only on pending rows
under which nothing fails any more (``runs/eco_second_signoff.txt``). With the rows replaced by
the two misses below, ``signoff run --only slack,electrical,clocks,ir`` on the same database
passed ir and clocks, found slack and electrical open under the new rows, flagged no stale row,
and ended SIGNOFF PARTIAL.

==================  ==========================  ==========================
Check               Second release run          Second ECO run
==================  ==========================  ==========================
hold                -10.8 ps SS, -14.9 FF       +16.6 ps SS, +6.7 ps FF
setup               +2.3 ps                     **-5.3 ps**, 1 endpoint
clock slew          134.9 ps, 12 pins           54.0 ps, passes
port skew           42.1 ps                     37.1 ps
data slew           2 pins SS, 7 FF             **1 pin at SS**, 0.3222 ns
IR drop             4.0% VDD                    2.0% VDD, 2.8% VSS, passes
routing, LVS, DRC   clean                       clean
skew at SS (own)    84.4 ps                     77.6 ps, passes
skew at FF (own)    52.2 ps                     46.6 ps
power               95.65 mW                    95.72 mW
wire                895,233 um                  896,561 um
cell area           17,245 um2                  17,295 um2
==================  ==========================  ==========================

Worst setup path at SS (``signoff-full/timing/func/SS/setup.rpt``): ``u_stall.stall_now[3]``,
clocked at 375.1 ps through group buffer ``eco_clknet_2_2_0_clk_regs_2_buffer21132``, drives
``hold21173`` (HB4xp67, 84.6 ps), then 12 more stages to
``u_front.u_query_slots.allocate_pointer[3]``, clocked at 309.5 ps: -5.3 ps. The hold buffer came
from the ECO's own hold repair, which timed the new group net without its wire and so saw the
register launch earlier than it does.

The one slew miss is ``input166/A``, the port buffer of ``m_axi_rdata[130]``, driven by
``hold21143`` (HB4xp67), which hold repair left 72 um away; the same buffer was there in the
first ECO run.

Both come from the ECO timing its new nets without wire. Next: a second round in the same ECO
after detailed routing, with the block extracted again, to resize or remove those two hold
buffers (an HB4xp67 in SLVT has the same footprint and needs no new routing) and check the
endpoints they serve.

A weakness found on reading the result: the ECO session does not apply the flow's barred-cell list
(``DONT_USE_CELLS``), so all 432 hold buffers of the second ECO run are HB4xp67, a cell that the
flow bars with ``*xp*``; the base flow's netlist has none. Routing, LVS and DRC pass with them,
but the next ECO run should call ``set_dont_use`` with the flow's list.
