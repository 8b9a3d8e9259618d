Clock tree structure
====================

The trial clock tree (Trial clock tree and global route) left 165 ps of register skew and 17,096
hold buffers. Its structure was reworked on the placed database of the 4:1 outline at 53%
(log-depth top K compare, R channel at the tile 0 and 1 channel), in scratch sessions that ran
the split and the tree builder and then read every flop's clock arrival with placement
parasitics at SS. Each step followed from what the arrivals of the previous one showed. These
are scratch figures, not sign-off's.

Diagnosis
---------

With every gate split to at most 32 flops and the builder's own balancing, the builder reported::

   [INFO CTS-0011]  Clock net "clk" for macros has 868 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 52 sinks.
   [INFO CTS-0036]  inserted 95 delay buffers

The builder treats the 868 gates as macros, gives them a tree of their own and balances it
against the 52 free flops with delay buffers. The gates' clock pins arrived from 283 to 458 ps,
and under each gate the builder added two levels of buffers, which added 0 to 84 ps more. The
builder offsets the one against the other, but only coarsely.

We therefore built the tree to the gates only (``-clk_nets clk``), so that no gated branch is
balanced, and made every gated branch alike: few flops, close together, on a strong gate. The
slew at the flops' clock pins was watched, because an unbuffered branch of 16 flops on an ICGx3
reached 187 ps at SS.

Results
-------

Flop clock arrivals at SS, placement parasitics, before timing repair:

==================================================  =====  ===========  ===========  ==========
Structure                                           Gates  Spread (ps)  p1 to p99    Worst slew
==================================================  =====  ===========  ===========  ==========
Builder balancing, gates split to 32                868    107.3        85.4         not read
Same, macro clusters of 30 within 60 um             868    133.9        111.3        not read
Builder balancing, gates split to 16                1,618  99.8         73.5         not read
Same, ICGx3                                         1,618  96.1         73.1         75.6
Tree to gates only, 32 flops, ICGx4                 868    96.6         58.9         193.9
Tree to gates only, 16 flops, ICGx3                 1,618  86.4         56.4         186.7
Tree to gates only, 8 flops, ICGx3                  3,105  79.4         46.8         108.0
Tree to gates only, 8 flops within 15 um, ICGx3     4,566  73.8         50.4         75.6
Tree to gates only, 12 flops within 15 um, ICGx4    4,089  56.6         42.0         75.6
Tree to gates only, 16 flops within 20 um, ICGx5    3,100  75.2         49.4         75.6
==================================================  =====  ===========  ===========  ==========

The slew of 75.6 ps is the same in every run with short branches, so it does not lie on a gated
branch. The structure with at most 12 flops within 15 um on ICGx4 was taken.

Whole clock-tree stage with its hooks (memory buffers, chain regrouping, repair at both corners),
read afterwards with placement parasitics:

==========================  ==========================  ==========================
Figure                      Builder balancing, 32       Tree to gates, 12 in 15 um
==========================  ==========================  ==========================
Register skew, SS           146 ps (399 to 544)         76 ps (344 to 420)
Register skew, FF           84 ps                       51 ps
Memory clocks, SS           254 to 369 ps               306 to 355 ps
Links between branches      not regrouped               6,929 of 19,856
Setup after repair          -13.8 ps                    +0.2 ps
Hold after repair           -69.8 ps (RSZ-0064)         +10.0 ps
Hold buffers                8,287                       5,300
==========================  ==========================  ==========================

The first column's memory clocks were fed against the free flops' leaf, 100 ps earlier than the
gated flops, which left the read data of tile 2 short of hold at its capture registers. The
memory target now counts from the gates' outputs.

Not checked
-----------

These figures use placement parasitics. The register file's two clock pins each got a buffer. The
split raises the gates' enable fan-out about fivefold, and those enables are timed through the
gates' clock-gating checks. The figures of the routed block are in the release run's record.
