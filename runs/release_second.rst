Second release run
==================

``make signoff`` from a clean checkout at 4c56bad, with the changes that the first release run
called for: no M8 straps over the macros, one cut a level in the rail stacks, repair margins of
10 ps for setup and 20% for slew. The route stage was restarted at 44b768c, before it began, to
give the router eight workers. Every stage ran once, with no stop.

=======================  =========  =================================================================
Stage                    Time       Result
=======================  =========  =================================================================
Synthesis to placement   17 min     52.9% utilization at global placement
Clock tree               14 min     5,434 hold buffers
Global route             19 min     no overflow, 24.4% of the resources, 1,093 mm of wire;
                                    setup +10.0 ps, hold +10.0 ps after repair (419 hold buffers)
Detailed route           59 min     eight workers, peak 41.6 GB; 36,787, 4,480, 2,699, 33 and
                                    0 violations after passes 0 to 4
Fill to views            7 min      146,658 filler cells
``signoff run``          16 min     SIGNOFF FAIL on three stale pending rows, see below
Own checks               1 min      skew at SS open (84.4 ps), the rest pass
=======================  =========  =================================================================

Against the first release run
-----------------------------

================  ==========================  ==========================
Check             First release run           Second release run
================  ==========================  ==========================
routing           45 markers on M3            clean
lvs               2 shorts                    clean
setup             -4.2 ps, 14 endpoints       +2.3 ps
hold              -22.4 ps SS, -15.2 FF       -10.8 ps SS, -14.9 FF
data slew         115 pins at SS              2 pins at SS, 7 at FF
clock slew        72.0 ps, 20 pins            134.9 ps, 12 pins
IR drop, VDD      14.4%                       4.0%
IR drop, VSS      10.8%                       passes
skew at SS        85.7 ps                     84.4 ps
power             96.4 mW                     95.7 mW
================  ==========================  ==========================

The single-cut rail stacks left the router nothing at the stack pads, and it ended clean after
its fifth pass, inside the six-pass stop. Without M8 straps the register file's drop fell from
101 mV to 28 mV. It is still over 3%, because the macro's one VDD strap crosses it 0.5 um from
its right edge and the current runs the length of its 0.096 um stripes.

The run read the first run's pending rows, so routing, lvs and slack failed only on rows under
which nothing failed any more (``runs/release_second_signoff.txt``). The rows now list the second
run's misses. ``signoff run --only slack,electrical,clocks,ir,lvs,routing`` with the new rows on
the same database passed lvs and routing, found slack, electrical, clocks and ir open, flagged no
stale row, and ended SIGNOFF PARTIAL.

Still open
----------

* Hold at 2 to 9 memory read-data inputs, worst m_axi_rdata[119] into u_back.u_return, whose
  registers are clocked after the mean arrival that the port budget refers to.
* Clock slew at 12 register pins, worst u_back.u_return.count[2]; the branch is not yet traced.
* Data slew at 2 to 7 gate clones made by setup repair.
* IR drop on VDD at the register file, 4.0%.
* Register skew at SS, 84.4 ps against 80 ps.
