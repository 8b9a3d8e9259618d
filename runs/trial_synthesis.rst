Trial synthesis and the lane count
==================================

The first synthesis of the whole slice ran with the flow's settings in ``flow/config.mk``
(Yosys through the slang front end, SS corner, LVT then SLVT, empty adder map, ``-noabc``).
Macros are black boxes and are not counted.

=============  ========  ============  ======  ===========  =====
LANES          Cells     Area (um2)    Flops   Clock gates  SLVT
=============  ========  ============  ======  ===========  =====
32             107,715   14,519        20,294  199          9.0%
16             97,689    13,423        19,872  210          9.5%
=============  ========  ============  ======  ===========  =====

Lines from ``synth_stat.txt`` of the 16-lane run::

   107715 2.41E+04 cells        (32 lanes, macros included in the area)
    97689  2.3E+04 cells        (16 lanes)
    20294  5917.73   DFFHQNx1_ASAP7_75t_L   (32 lanes)

Both counts are about twice the planned 50,000 cells. The lane count moves the total by only
about 10%, because the registers dominate: about 20,000 flops, against a plan that assumed far
fewer. The largest groups are the eight cursors with their current and prefetched blocks, the
eight query slots, the top K list with its result buffer, the gather ring and the lane-local
query registers. ``-noabc`` also maps to small cells, which raises the count more than the area.

We set ``LANES = 16``, the value nearer to 50,000 placed cells that the requirements accept. The
dense rate then is one document every 16 cycles (68.75 M documents a second), and the bench's
goal scales with it (``X x LANES / 256 <= 1.03``). The count stays above the plan; it is within
the specification's size limit (1.5 x 100,000 cells at synthesis). Bringing it nearer to the plan
needs fewer registers (for example a shallower prefetch or a narrower result buffer), which is
open.
