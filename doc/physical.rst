Kudus-HRS physical design
=========================

The slice is hardened flat in ASAP7 with OpenROAD-flow-scripts, from the flow settings in
``flow/config.mk``, the hooks beside them and the constraints in ``constraints/``. The block is a
4:1 rectangle whose long edges face the memory controller (north) and the network endpoint
(south). Data flows west to east, and all nine memories stand in one row along the north edge, so
that the logic between them and the south edge is one band of rows.

Size and outline
----------------

The RTL and macro models are frozen at 443147a, and the outline below, the 4:1 die of 440.64 x
110.16 um (48,541 um2), stands in the specification's limits as a goal. A later RTL change needs a
reason from a report, a review or a failing test; the one so far, 665e686, guards the assertions
after a random start and is not synthesized.

The outline is fixed for RTL freeze at 53% utilization, counted as standard cells (scan flops,
taps and port buffers included), plus the macros, over the core, as read after global placement.
At the freezing RTL that area is 25,093 um2 (15,323 um2 of cells and 9,770 um2 of macros, Kudus-HRS
runs, Release run), so the core needs 25,093 / 0.53 = 47,345 um2.

The die is a 4:1 rectangle and the core keeps a 1.08 um margin on every side, so with a die height
H the core is (4H - 2.16) x (H - 2.16). That area equals 47,345 um2 at H = 110.15 um. Rounded to
whole rows (0.27 um) and sites (0.054 um):

=======================  ===================  ==============
Item                     Size (um)            Area (um2)
=======================  ===================  ==============
Die                      440.64 x 110.16      48,541
Core                     438.48 x 108.0       47,356
Rows and sites           400 rows of 8,120
=======================  ===================  ==============

The freezing RTL then fills 53.0% of the core at global placement (``scripts/utilization.tcl``).
Before this outline the core was 427.572 x 106.92 um, 55.0% full, and a trial route of the placed
design overflowed 3,242 times under tile 0.

Swapping every flop for its scan twin adds 0.073 um2 a flop, and the clock tree, its split gates
and hold repair add about 8 points more after global placement.

The channels' soft blockages count as filled area in global placement, which leaves the rows
about 57% full before any repair. The placement density is therefore set 20% of the way from that
load to full (``PLACE_DENSITY_LB_ADDON``), about 0.63, instead of a fixed figure.

Floorplan
---------

Every macro is flush with the north core edge, so no short row is left above it, and its pins
(all on M4 at one edge) face a channel. R0 puts the pins on the west edge, MY on the east edge.

===================  =====================  ===========  ==================================
Region               Macros                 Orientation  Pin edge faces
===================  =====================  ===========  ==================================
West, x 1 to 75      two posting buffers,   MY           a 16 um channel to the east
                     block-maxima table
Middle, x 92 to 101  candidate queue        R0           the block-maxima channel
East, x 213 to 440   tiles 0 and 1          MY, R0       one shared 20 um channel
                     query memory           R0           its own 20 um channel
                     tiles 2 and 3          MY, R0       one shared 20 um channel
===================  =====================  ===========  ==================================

The query memory abuts tile 2 with their plain edges, and tile 3 is flush with the east core
edge. Ingress sits near the ``s_axis`` pins, the walker and scorer under the posting buffers, the
gather engine under the ``m_axi_ar*`` pins, and lanes, fusion, top K and egress in the band south
of the tiles, with egress near the ``m_axis`` pins.

Each channel carries a soft placement blockage from the macros' south edge to the core edge, so
global placement leaves it to the pin escapes and their hold buffers, while repair and
legalization may still use it. Rows keep 2 um from every macro.

Channel width. A tile has 521 signal pins on its 46.8 um edge, 0.09 um apart. A 20 um channel holds
416 M5 and 312 M7 tracks, 674 once the supply stacks are taken out. The two read buses of a tile
pair (512 bits) leave it southwards and the R data (133 bits) enters from the north, so 20 um is the
least that carries both. The west macros and the candidate queue have 75 to 208 pins each, and
channels of at least 16 um leave them the same margin.

Pins
----

==================  =========  ==================================================  ===========
Ports               Edge       Place                                               Layers
==================  =========  ==================================================  ===========
``m_axi_r*``        north      within 45 um of the tile 0 and 1 channel            M5, M7
``m_axi_ar*``       north      between the candidate queue and tile 0              M5, M7
``s_axis_*``        south      west half                                           M5, M7
``clk``, ``rst_n``  south      middle, within 3 um                                 M5, M7
``m_axis_*``        south      60% to 95% of the width                             M5, M7
``scan_*``          west       below the posting buffers                           M4, M6
==================  =========  ==================================================  ===========

The 264 R pins stand 0.34 um apart over tiles 0 and 1, every seventh M5 track. The return path
sits at the mouth of that channel, so the write data of tiles 0 and 1 runs straight up it and only
the write data of tiles 2 and 3 crosses eastwards. With the low and high halves of the data at
the two tile channels, the placer had moved the return path into the free band west of tile 0,
and all four 256-bit write buses crossed under tile 0. The placer orders the pins inside each
region.

Power grid
----------

VDD and VSS run as M1 and M2 rails along the rows and as M9 straps across them. The M9 straps are
the block's supply pins. M3 to M7 carry no straps and are left to the signal buses.

* M9 straps are 0.4 um wide, VDD and VSS alternating every 5.4 um (10.8 um pitch for each net).
* Rails reach M9 by via stacks where they cross a strap of their net.
* Each macro's M4 supply stripes reach M9 the same way, where an M9 strap of their net passes
  over them.
* M8 carries no straps. Over rows they would run along the rails and cut the stacks of the rails
  beneath them. The release run had M8 straps over the macros, which cut the register file's
  stacks to five of each net's nineteen stripes (Kudus-HRS runs, Release run). Without them a
  floorplan trial of the same database stacked 18 VDD and 19 VSS stripes.

Strap pitch. A row segment gets power only where both nets' M9 straps cross it. The shortest
segments lie in the 16 um channels, 12 um long once the 2 um keep-outs are taken off, and hold two
neighbouring straps wherever they fall if the pitch plus a strap width is under 12 um: we take
10.8 um (40 rows). The two macros that are only 8.36 um wide are moved east, by less than one
pitch, until a VDD and a VSS strap both pass over them; every wider macro always has both.

Via stacks. pdngen's generated arrays put V6 cuts 34 nm apart, where the deck wants 45 nm. One
cut pitch serves all cut layers of a stack, so we give every connection a 0.114 um pitch, which
also meets V8 (40 nm cuts, 57 nm apart). The rail stacks have one cut a level. Arrays four cuts
wide under the 0.4 um straps covered ten M3 tracks at each of the 12,320 crossings, and the
release run's router left 45 signal wires shorted to or too close to those pads (Kudus-HRS runs,
Release run).

IR drop estimate. Sign-off feeds each net at its M9 pins, so the drop lies in the rails, the
stacks and the macro stripes. We estimate 0.10 W in the cells at the typical corner (0.7 V,
switching activity 0.1, before the clock tree) and 3 mW in each SRAM.

* Cell current density: 0.10 W / 0.7 V over 36,000 um2 of rows, 4.0 uA/um2.
* Rails: M1 (70 ohm/um) beside M2 (46 ohm/um) give 28 ohm/um. A rail feeds a 0.27 um strip and
  is fed every 10.8 um, so it drops J h r L^2 / 8 = 0.44 mV.
* Stacks: one cut a level gives about 81 ohm (V2 to V8), carrying 12 uA, 0.97 mV.
* The 8.36 um register file is crossed by one strap of each net: 18 stripes of M4 in parallel
  through their stacks (1.2 ohm) and 4 um of stripe to each side, 6.5 mV in all.

Rows thrice as dense as the mean reach 4.2 mV, and the register file 6.5 mV, 0.9% of the supply
against the specification's 3%. The release run's sign-off measured 14.4% at the register file,
because its grid holds five stacks of each net where this estimate counts eighteen (Kudus-HRS
runs, Release run); the rows and the other macros stayed under 3%. The second release run
measured 4.0% (28 mV) there with 18 stacks: the estimate took the strap to be central, where it
crossed 0.3 um from the macro's right edge, so the current ran the stripes' whole length. A
second VDD strap over its left edge, added then by the ECO, brought it to 2.0% on VDD and 2.8% on
VSS (Kudus-HRS runs, ECO runs). The grid now has such straps from the floorplan on, and the
base flow's routed block of 840bcdd dropped 2.03% on VDD and 1.61% on VSS, each worst at the
register file (Kudus-HRS runs, Closure run).

Second straps over the macros. A macro that only one strap of a net crosses draws that net's
current along its 0.096 um M4 stripes from that strap alone. The register file's one VDD strap
stood 0.3 um from its right edge, and the second release run measured 4.0% there (Kudus-HRS runs,
Second release run). ``flow/macro_straps.tcl``, run after pdngen (``POST_PDN_TCL``), gives such a
macro a copy of the strap and of its stacks, as far from the first as it can go inside the macro
without coming within a micron of a strap of the other net: at the far edge where that is free,
otherwise the nearest free place inward, never nearer the first strap than half their distance.
The copy is a supply pin like every other strap, and its shapes keep their originals' types.
At the floorplan of 840bcdd it added six: VDD and
VSS over the register file and the maxima buffer, and VSS over each posting buffer. The maxima
buffer had no second strap before, since the copy at its far edge crowded the other net.

Clocking
--------

One clock, ``clk``, enters at the middle of the south edge, between the network pins. The RTL
gates its register groups with 210 clock gates, SE on ``scan_en``, and 52 flops are not gated.
Flops and clock buffers are LVT. Up to placement the clock is ideal. The tree is built by
``flow/cts.tcl``, which is both hooks of the clock-tree stage.

Before the tree:

* The memories' clock pins leave ``clk``, because the tree builder would give them a tree of
  their own, clocked well apart from the registers.
* Each gate is split by location until every part drives at most 12 flops within 15 um
  (half-perimeter). Each part is an ICGx4 placed at the centre of its flops, with the gate's own
  enable and SE. The top K list alone had 1,516 flops on one gate.

The tree builder then runs on ``clk`` only (``-clk_nets clk``), with BUFx12 and sink
clustering. Its sinks are the gates and the 52 free flops, and each gated branch is one short
net from the gate to its flops. Clock wires are estimated on M5 (``set_wire_rc -clock``).

After the tree:

* Each memory clock pin gets a BUFx4 beside it, fed from the nearest leaf net, and is aimed
  10 ps ahead of the registers' mean late arrival at SS, within 10 ps. A memory that comes later
  is fed from higher up the tree, and one that comes earlier gets BUFx2 stages ahead of its
  buffer. The skew limit covers the memory pins, which lie about 50 um from the tree's nets.
  Hung on a leaf's parent net at least 30 ps ahead of that leaf's flops, as at first, they came
  34 to 66 ps ahead of the flop mean after the tree stage and set the skew.
* Inside each scan chain the flops are taken branch by branch, in the order in which the chain
  first reaches each branch, with both ends kept. Neighbours on one branch need no hold buffer.
* The constraints are read again with ``::clock_tree_built`` set, so that port delays count
  from the registers' mean clock arrival.
* Long leaf nets are split (``flow/clock_edits.tcl``). A leaf net whose register pins see more
  than 60 ps, or reach more than 45 um from its driver, is cut into 20 um squares, each group
  behind a BUFx12 at its centre. Each group buffer is fed from a tree net within 30 um whose
  driver's arrival plus 25 ps comes nearest to the registers' mean arrival, since groups fed from
  the long net itself came 27 ps late (Kudus-HRS runs, ECO runs). The tree builder leaves such
  nets on the register tree's own branch: at 840bcdd one drove flops up to 74 um away with a
  143.6 ps edge, and three nets were split.
* Early leaf nets are delayed. The skew check takes each flop's arrival midway between early and
  late at the slow corner, and only the late one is at hand here, 1.068 times the midway spread
  on the second release run. A leaf net of flops whose earliest flop is more than 70 ps (midway)
  ahead of the latest sink, macro clock pins included, gets a BUFx2 between its driver and its
  flops, if every flop there has 30 ps of setup slack to spare. A memory clock pin that early
  gets up to three BUFx2 right before it, if the memory's outputs have as much to spare. The target is 10 ps inside the 80 ps limit, for the routed clock
  wires that the placement estimate does not see. At 840bcdd four nets were delayed, and the
  flops' late arrivals spanned 336.8 to 411.1 ps. The routed block's skew was 71.4 ps at SS.
* Timing is repaired at both corners (``SKIP_CTS_REPAIR_TIMING`` keeps the stage's own repair
  from running first), at 10 ps margins for setup and hold. Every clock buffer is dont_touch from
  here on, because repair's VT swap moved 24 of the tree's BUFx12 to SLVT, the root among them,
  and widened the register spread at SS from 59.8 to 84.4 ps.

Hold is repaired after the tree at a 15 ps aim (``CTS_HOLD_SLACK_MARGIN``), on placement
estimates, and at global route at the flow's 10 ps. The second release run repaired both to
10 ps and read -10.8 ps at SS and -14.9 ps at FF once routed and extracted, and its ECO needed 432
hold buffers. A 30 ps aim at global route found 24,963 endpoints and mended about three a second,
and a 25 ps aim after the tree stopped at the buffer limit (22,000, RSZ-0060). At 15 ps the tree
stage inserted 11,036 buffers, global route 1,140 more, and the routed block read -4.2 ps at FF on
two port inputs, whose ECO then needed 161 (Kudus-HRS runs, Closure run).

Synthesis and scan
------------------

Synthesis reads the SystemVerilog with read_slang and maps at the slow corner. The choices follow
what was seen with ASAP7 designs of this size:

* LVT first, then SLVT, so that flops and clock buffers are LVT. No RVT.
* No adder map, and ``-noabc`` so that ABC maps the whole design once with its speed script.
  ABC's area script was not used: it mapped for delay in a like design and gave 57% more area
  with 36% SLVT, against a 28% limit, for a clock faster than ours.
* DFFHQx4 and every other flop without a scan twin are barred, so synthesis maps all flops to
  DFFHQN. After the floorplan each is rebuilt as the SDFH of the same drive with the same name,
  SE on ``scan_en``. SDFH has only QN, like DFFHQN, so the function is unchanged.
* The flow's last step puts a BUFx2 on each of 400 alias nets (``insbuf``) and numbers them in an
  order that differed from run to run, so that each synthesis wrote another netlist and
  placement built another block. ``flow/synth.tcl`` runs the flow's script and then names each
  such buffer after the net it drives (``<net>_passthru``); the stage fails if one is left with
  its number. Five syntheses of 97d6385 wrote one netlist (Kudus-HRS runs, Closure run,
  Repeatable synthesis). Three whole runs of ``make signoff`` from empty folders (97d6385,
  a0e9037 and f42fea2, the last with the router under jemalloc) built the same routed and final
  databases, byte for byte. Only the global route's
  database differs from run to run, in the order of one internal id list, and the router
  gave the same result from each (Closure run, Whole runs at a0e9037 and f42fea2).

After global placement without pins, the scan flops are cut into 16 bands of equal count from
south to north. Chain *c* runs east through the lower half of band *c* and back west through its
upper half, from ``scan_in[c]`` to ``scan_out[c]``, so both ends lie near the scan pins. The
chains invert at each flop. The first order is written to the flow's ``scan_chains.rpt``, and
the clock-tree stage regroups each chain by clock branch.

``scan_en`` drives 20,000 SE pins. The same step gives it a tree of inverters: one for each band,
driven from the port, and one for every 64 flops along the chain. The clock gates' SE pins stay on
the port. Inverters are used because timing-driven placement first removes every buffer, and
left as one net, scan_en held repair for over half an hour.

Constraints
-----------

``kudus_hrs_func.sdc`` times 909 ps with ``scan_en`` held at 0, and ``kudus_hrs_scan_shift.sdc``
times 10 ns with ``scan_en`` held at 1. Both have 30 ps of setup and 10 ps of hold uncertainty,
5% derates on cells and nets, 10% on the macros, whose views are typical only, BUFx4 drivers and
5 fF loads. Port delays count from the mean clock arrival at the registers.

The flow reads the functional file with ``scan_en`` left free (``SCAN_ENABLE_FREE``), so that
placement and repair see the shift paths too. Sign-off's modes hold it. In that flow view only,
setup from ``scan_en`` is a false path: the port holds in functional mode and changes only in
shift mode, whose period is 11 times longer, so no functional-period setup path starts there.
Without it repair chased 20,000 clock-gate and SE endpoints. Hold from ``scan_en`` stays timed.

Detailed routing
----------------

The detailed router runs with eight threads and ends by itself on the first pass with no
violation; the route stage fails on any violation left. The router routes a pass in four batches
of tiles, and each tile's worker keeps its rule-check data and grid graph until its whole batch
has ended: 25.4 GB live at the end of the first batch of pass 0. With glibc's allocator that heap
is not given back between batches, and the a0e9037 run's router peaked at 47.2 GB on a 47 GB
machine; the route stage therefore preloads jemalloc for the router, which gives it back, and the
same global route then gave the same routed database at a 35.0 GB peak. The ECO's session
preloads it too, and gave the same final database at 39.3 GB against 46.9 GB. The whole run at
f42fea2, from an empty build folder, built both again with router peaks of 35.6 and 38.5 GB
(Kudus-HRS runs, Closure run, Router memory and Whole run at f42fea2).

ECO on the routed block
-----------------------

``flow/eco.tcl`` (``make eco``) takes the routed block's last few violations, and its result, the
flow's ``eco`` variant, is the block that is signed off. It times the block with its extraction,
the same that sign-off reads, at both corners, and reads the constraints again on the built tree.
The ECO session applies the flow's barred-cell list (``DONT_USE_CELLS``), which ``load_design``
does not, so its repair uses no HB or other barred cell.

* Straps and clock. The grid and clock-tree stages make these edits; the ECO repeats them only
  where the routed block still shows a need: a macro under one strap of a net, a leaf net of
  flops more than 77 ps (midway) ahead of the latest, or register pins that see more than 70 ps.
* Repair rounds. Round 0 repairs in the same pass as the straps and clock edits, on the routed
  block's extraction with the new clock nets estimated, so that one full route serves both; up
  to two more rounds follow while a violation is left, each on a fresh extraction of the block
  as the round before left it. A round splits, by 20 um squares behind BUFx4s, each net with a
  pin over Liberty's slew limit at either corner, and each net with a pin within 12 ps of it
  whose loads fall into more than one square; it repairs hold at a 10 ps margin, and setup if
  it is under 10 ps. The changed cells are legalised, their nets routed again and the block
  extracted once more. In the 97d6385 run round 0 was enough (Kudus-HRS runs, Closure run). The
  second ECO run repaired hold on the old extraction with the new nets timed without wire (no
  placement estimate can be mixed in, EST-0104), and its own hold buffers then cost 5.3 ps of
  setup on one path and put one pin over the slew limit (Kudus-HRS runs, ECO runs).
* ``repair_design`` is not used: it judges a net that it changes without its wire, and it
  judges one corner.

Only new and changed cells move in legalisation; every other cell is locked. The nets of new,
changed or moved cells get new global routes incrementally. Then every signal wire is taken off
and the detailed router routes the whole block again on the kept guides, eight threads, at most
ten passes. Routed incrementally, with only the touched nets' wires taken off, the router stopped
three times with DRT-1231, each time at another scan pin of an unmoved flop whose net it had
ripped up: pin access on the routed block, which counts every wire already there, found no
access point for pins that the base route had reached (Kudus-HRS runs, Closure run).
``ECO_ROUTE_MODE=incremental`` keeps that mode, with up to three attempts, each taking the wire off
the net of the pin that the router named. Each round's routed database is saved and extracted in
a session of its own (``flow/extract_spef.tcl``), because ``extract_parasitics`` orders the wires
of the database that it runs on and drops the router's M2 patches, which cost the first routed
ECO block its DRC and LVS. Setup, hold or slew violations left on the last extraction are written
to ``6_0_eco_misses.txt``, and ``make eco`` fails on them. Fill, the final
report and the GDS follow as in the base flow.

Checks
------

``make place`` ends with a check stage that fails the flow on a constraint naming nothing, an
unconstrained endpoint (functional mode), an illegal placement or macro, or a supply pin or grid
that does not reach the M9 pins. ``make check-floorplan`` holds the placed database and the flow
settings to this note: channels and keep-outs, macro orientation and pin edges, pin sides,
routing and supply layers, and scan. ``make check-utilization`` holds utilization at global
placement to 53% +-1 (``scripts/utilization.tcl``). While ``tb/pending`` lists a miss with its
figure, a figure up to that one is open and a higher one fails. Both run in CI.
