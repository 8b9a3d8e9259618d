Utilization in the frozen outline
=================================

The outline was sized for 53% utilization at RTL freeze (Kudus-HRS Statement of Work, Targets, Outline), and
the own check ``scripts/utilization.tcl`` holds the global-placement database to 53% within one
point: standard cells (taps included) and macros over the core of 438.48 x 108.0 um
(47,355.8 um2). Release 1.0's RTL filled 53.0% at freeze (Kudus-HRS physical design) and 52.9% in
the f42fea2 whole run. Release 1.1's second prefetched block a cursor
(1,216 flops and a 152-bit read multiplexer a cursor, +598 um2 synthesized; Walker refill) raises
it to 54.36% in the same outline, 0.36 points over the band. To come inside it, about 170 um2 of
standard-cell area at global placement must go.

This record holds three attempts, each on a different cause of area. All three missed, and the
item stayed open in ``tb/pending`` with the best figure, 54.36% (whole runs at f86793e and
7079a85, which built the same placement, sha1 of ``3_5_place_dp.odb`` 736de653b7058f4f5320), until
the walker repair took the skip decision's own fused-bound pipeline out and the placement of
82336ac filled 53.90% (Kudus-HRS runs, Walker repair). The row has left ``tb/pending``.

Runs
----

Scratch clones of 7079a85 under /var/cache, each with one setting changed, run to the placed
database with 3 threads (the release flow uses 8), then ``flow/report_place.tcl`` (SS setup and
FF hold with an ideal clock and placement parasitics, cell counts, a trial global route) and
``scripts/utilization.tcl`` on ``3_3_place_gp.odb``. The reference row is the same report on the
placed database of the f86793e whole run, which 7079a85 rebuilt unchanged.

=============================  ============  ============  ============  ============
Figure                         Reference     Attempt 1     Attempt 2     Attempt 2b
=============================  ============  ============  ============  ============
Change                         none          ABC buffers   xp cells      all xp cells
                                             removed       but xp33
Utilization after floorplan    54.2%         53.16%        51.20%        50.32%
Utilization at global place    54.36%        54.41%        51.93%        not run
Placed cells                   102,757       102,981       101,536       not run
Setup WNS at SS, placed (ps)   -30.1         -42.6         -165.9        not run
Setup TNS at SS, placed (ps)   -116.6        -815.6        -1,606.0      not run
Hold WNS at FF, placed (ps)    -8.9          -12.2         -6.4          not run
SLVT share of cells            6.7%          6.7%          14.4%         not run
Trial global-route overflow    0             0             0             not run
=============================  ============  ============  ============  ============

Attempt 1: the synthesis buffers removed before placement
---------------------------------------------------------

The final ABC pass maps with the platform's speed script, which buffers high fanout on its own
estimate; about 7,300 BUFx2 cells stand in the synthesized netlist. ``REMOVE_ABC_BUFFERS = 1``
takes them out in the floorplan stage (``[INFO RSZ-0026] Removed 6882 buffers.``), so that the
resizer buffers by placement instead. The floorplan database came to 53.16%, but timing-driven
global placement keeps its resizer's buffers, and the global-placement database came back to
54.41%, above the reference. The placed block had 224 more cells and setup at SS 12.5 ps worse
(TNS seven times the reference), led by the same dot-product group registers. The buffers that
ABC placed were not surplus: placement needed them, or more, again. Missed.

Attempt 2: the platform's smaller drive strengths
-------------------------------------------------

The platform bars every ``*xp*`` cell, and the project's list keeps that. The xp cells are the
smallest drives (XNOR2xp5 0.131 um2 against XNOR2x2 0.160, NAND2xp5 0.058 against NAND2x1
0.087, HB1xp67 0.044 against BUFx2 0.073). With only ``*xp33*`` still barred, ABC used 4,742 um2
of xp cells (6,139 XNOR2xp5 and 6,449 HB1xp67 among them) and the synthesized area fell by 1,435 um2.
Utilization fell through the band to 51.93% at global placement, and the weak drives cost
135.8 ps of setup at placement (-165.9 ps, again at ``u_back.u_dot.group[0][18]``) and doubled
the SLVT share. With every xp cell freed (attempt 2b), the floorplan database was at 50.32%,
further below the band, and it was not placed. A subset of the xp cells chosen to land inside the
band would fit the figure, not the design, and would start from a setup deficit that the release
1.0 margin (+6.3 ps) cannot absorb. Missed.

Attempt 3: a second block on fewer cursors
------------------------------------------

Half the cost would go if only cursors 0 to 3 held a second block: 608 flops and their read
multiplexers, about 320 um2 at global placement, enough for about 53.7%. The walker's cycle model
(``python3 model/walker_rate.py``, whose second table counts the slots per cursor, with the
empty-first grant) gives, in candidates a cycle:

========  ========  ===============  =====================  =====================
Cursors   Target    Two on every     Two on cursors 0 to 3  Two on cursors 0 and 1
========  ========  ===============  =====================  =====================
1         1.000     1.000            1.000                  1.000
2         1.000     1.000            1.000                  1.000
4         1.000     1.000            1.000                  0.802
5         0.800     0.800            0.669                  0.708
8         0.500     0.500            0.473                  0.381
========  ========  ===============  =====================  =====================

At 8 cursors the rate falls below the specification's 0.5, so the structure fails the walker
target, which this release exists to meet (Kudus-HRS specification, Term walker). It was
rejected at the model and never written as RTL. Missed.

What limits it
--------------

The walker's target needs two prefetched blocks on every cursor, and the outline is frozen. The
rest of ``rtl/`` is frozen, so the area cannot be found elsewhere in the RTL, and the two synthesis
changes either return the area at placement or give away more setup than the block has. The own
check stays failing at 54.36%, listed in ``tb/pending``. Release 1.0's RTL, the freeze that the
requirement names, filled 53.0%.

The walker repair changed the skip decision's arithmetic (Kudus-HRS runs, Walker repair), which
removed four pipeline stages of sliced products, rounding and saturation, about 160 um2
synthesized. The placement of 82336ac fills 53.90% at global placement, inside the band.
