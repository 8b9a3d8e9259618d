Trial placement at 909 ps
=========================

The full slice (16 lanes, nine macros) was taken through floorplan, global placement, resizing
and detailed placement with ``make place place-report`` at commit fa7dc52, 8 threads. Every flop
is an SDFH scan flop (swapped after the floorplan), the 210 clock gates are ICGx1 cells from the
RTL, and 16 chains are stitched by location after the first global placement. The die is
429.732 x 109.08 um with a 427.572 x 106.92 um core.

.. image:: trial_place.png

The picture (``make picture``) shows the macros dark, registers coloured by unit and other cells
grey. The walker (red) sits under the posting buffers in the west, the query slots (cyan) and
ingress (blue) in the middle of the north band, the gather engine (purple) in the middle, top K
(salmon) along the south edge in the middle, and the lanes (green) south of tiles 2 and 3.

Results
-------

========================================  ===============================
Figure                                    Value
========================================  ===============================
Setup WNS, SS                             -41.9 ps
Setup TNS, SS                             -367.1 ps
Hold WNS, FF, before the clock tree       -11.2 ps (candidate queue ``wdata_in``)
Utilization (cells, taps and macros)      55.0% (25,162 um2)
SLVT share of placed cells                4.5%
Trial global route overflow               3,242 (M2 1,409, M4 781, M6 752)
``signoff run --early``                   PARTIAL, no failure
Stage times                               synthesis 2.5 min, global placement 9.5 min,
                                          whole CI run 29 min
========================================  ===============================

The worst path (``trial_place_worst_setup.txt``) runs from a fusion score register into the
top K compare: 22 cells of a ripple compare chain, all cell delay::

   Startpoint: u_back.u_fusion.score_doc[0]$_DFF_P_
   Endpoint: u_back.u_top_k.beaten[8]$_DFF_P_
       890.6   data arrival time
       848.8   data required time
       -41.9   slack (VIOLATED)

Every failing endpoint is a ``u_top_k.beaten`` bit, so setup is within the 5% of the period that
this stage allows (45 ps). The other path groups meet: into the macros +43.0 ps (stall fan-out to
the candidate queue's read enable), inputs +188.3 ps, outputs +220.7 ps, from the macros +551 ps.

Congestion
----------

The trial global route (``trial_place_congestion.txt``) leaves 3,242 overflows, almost all
horizontal, 97% of them between x 200 and 250 um, under tile 0 and the south end of its channel::

   M2              908545        408411           44.95%             6 /  0 / 1409
   M4              997426        457040           45.82%             5 /  0 / 781
   M6              861123        302379           35.11%             5 /  1 / 752
   Total          5851696       1876347           32.07%            16 / 15 / 3242

The nets there are the four 256-bit tile write-data buses (``tile_write_data``), the top K list
and the gather ring. The return path's registers (pink in the picture) are placed in the middle of
the north band rather than at the tile channels' mouths, so each write bus crosses the west half
of the dense region. The fix is in the RTL and floorplan, not in settings: one shared write bus
with the bank select at each tile, and the return path held to the channel mouths. Detailed
routing was not started, because the overflow is not zero.

Not checked
-----------

The clock tree, routing, parasitic extraction, IR drop and the decks were not run. The hold
figure is before the tree and repair. The scan chains are stitched but not simulated.
