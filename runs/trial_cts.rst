Trial clock tree and global route
=================================

The placed database of the trial placement (commit fa7dc52) was taken through the clock tree and
a global route with ``flow/cts_trial.mk`` (``make cts-trial``), 8 threads. The hooks in
``flow/cts.tcl`` set the clock wire RC to M5, take the ten memory clock pins off ``clk`` before
the tree and hang each on the nearest leaf net of the ungated tree after it, then read the SDC
again with ``::clock_tree_built`` set and repair timing (``SKIP_CTS_REPAIR_TIMING``). The tree
uses BUFx12 with sink clustering. The figures come from scratch report sessions on the
databases, one corner each, with placement parasitics; they were not produced by ``signoff``.

Results
-------

=============================================  ===============================================
Figure                                         Value
=============================================  ===============================================
Insertion delay (mean register arrival)        422 ps at SS, 256 ps at FF
Register skew                                  165 ps at SS (333 to 498 ps), 88 ps at FF
Setup after the tree, func, SS                 WNS -78.1 ps, TNS -4,661 ps (200 endpoints)
Hold after the tree, func, FF                  WNS -66.5 ps, TNS -21,618 ps (1,861 endpoints)
Hold buffers added                             17,096 (repair ended with RSZ-0064)
Utilization after the tree                     60% (27,241 um2)
Global route overflow                          8,641 after 5 iterations, 5,037 after 15; stopped
Trial global route on the tree's database      7,260 (M2 3,012, M4 1,907, M6 1,858)
=============================================  ===============================================

The flow's global-route stage was stopped after 21 minutes, at congestion iteration 16 of 30,
because it could not converge. 96 to 98% of the overflow lies between x 200 and 250 um, under
tile 0, as in the placement trial, and the hold buffers and tree made it worse.

Diagnosis
---------

* Skew. The tree builder put all 210 clock gates on one balanced tree and inserted 122 delay
  buffers, so the large return-path entry gates are clocked about 250 ps before their registers.
  The gates with a large fan-out must be split or placed at their registers.
* Memory clocks. The memory clock pins ended 47 to 112 um from their leaf buffers, arriving from
  278 ps (tile 0) to 463 ps (tile 3) at SS, with 162 ps of slew on one posting buffer, above
  sign-off's 60 ps limit. Each memory needs its own buffer next to its pin.
* Hold. Most hold misses are on the tiles' write data at FF and on scan inputs; the SRAMs' 50 ps
  hold was not given its own margin (``HOLD_SLACK_MARGIN`` is 10 ps).
* Congestion. Unchanged cause: the four tile write-data buses cross the dense region from the
  return path, which is placed away from the tile channels (Trial placement at 909 ps).

Each cause needs a change to the RTL, the floorplan or the tree hooks, not a setting. Detailed
routing was not started.
