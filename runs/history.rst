Release history and CI
======================

Kudus-HRS is signed off as Release 1.0 at f42fea2, on the block that ``make signoff`` builds
from an empty build folder. For that release the RTL and macro models were frozen at 443147a.
The only later RTL change (665e686) is simulation-only code that guards the assertions after a
random start. The outline at freeze, the 4:1 die of 440.64 x 110.16 um (48,541 um2), is a goal
of the locked limits and passes. Release 1.1, with the term walker at its specified rate, is
described below.

Release 1.0
-----------

``make signoff`` at f42fea2 ran in a fresh clone from an empty build folder. It rebuilt every
stage to the ECO's GDS and the views and ended SIGNOFF PASS by itself, in 3 h 46 min with exit
status 0 (``runs/whole_signoff_f42fea2.txt``, Closure run, Whole run at f42fea2)::

   PASS  rebuilt      5 of 5 items passed, 0 s
   SIGNOFF PASS kudus_hrs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:46:30
   Maximum resident set size (kbytes): 40164636
   Exit status: 0

Sign-off passed 28 checks and found six not applicable. ``rebuilt`` found the five committed
views equal to the rebuilt ones, and every own check passed. The own checks
(``scripts/own_checks.sh``) stand where sign-off does not judge a target and are not sign-off.
``signoff run signoff/kudus_hrs.toml --release`` on that block then ended SIGNOFF PASS with 29
checks, the record of figures 22 of 22 included (``runs/whole_release_f42fea2.txt``).
``signoff lock`` passes, and sign-off has nothing pending. The commits after f42fea2 up to
3e7c7ac change documents and records only.

The routed and final databases of the f42fea2 run are byte for byte those of the earlier whole
runs at a0e9037 and 97d6385, so all three stand for the same block:

========  ==============================  =============  ===========  ==================
Commit    ``signoff run --record``        ``--release``  Time         Max. resident set
========  ==============================  =============  ===========  ==================
97d6385   FAIL on ``rebuilt`` alone, 27   PASS, 29       3 h 39 min   47.7 GB
          passed; PASS, 28 at 1974c2d
a0e9037   PASS, 28                        PASS, 29       4 h 49 min   48.3 GB
f42fea2   PASS, 28                        PASS, 29       3 h 46 min   40.2 GB
========  ==============================  =============  ===========  ==================

The 97d6385 run failed only because the committed views came from another block. With its own
views committed at 1974c2d the same block passed, and ``--release`` on it passed too
(``runs/release_1_0_signoff.txt``). The a0e9037 run is recorded in
``runs/whole_signoff_a0e9037.txt`` and ``runs/whole_release_a0e9037.txt``.

Release 1.1
-----------

``make signoff`` at dddfa5f ran in a fresh clone from an empty build folder, 8 threads, from
20:33 to 03:25 UTC, own checks included (all passed) (Kudus-HRS runs, Walker repair, Whole run at dddfa5f).
Its sign-off run failed ``rebuilt``, as it had to, and ``grid`` and ``ir`` on 2,602 supply pins
of the kept clock buffers, which ``global_connect`` skips while they are dont_touch. The supply
stage (``make eco-supply``, f404b67) connected them in the same build folder, and the views that
the run built were committed at 8e3b0b2. ``signoff run signoff/kudus_hrs.toml --record`` at
8e3b0b2 on that block then ended:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  ir           2 of 2 items passed, 1803 s
   SIGNOFF PASS kudus_hrs: 29 passed; not applicable: frozen, antenna, levels, faults, record

(``runs/whole_signoff_dddfa5f.txt``). Release 1.1 is signed off on that block.

No ``--release`` run and no whole ``make signoff`` from an empty folder at 8e3b0b2 or later has
ended. The supply stage ran on the dddfa5f run's block. A repeat of ``make signoff`` at 6f07e31
from an empty folder matched the dddfa5f run through the ECO's first routing pass (equal placed
and clock-tree databases, equal hold-buffer and violation counts, the same ECO entry and repair)
and was stopped there (Kudus-HRS runs, Walker repair, Repeat at 6f07e31). That it rebuilds the
same final block is reasoned from the stamps and from that match, and was not run to the end.

Build time
----------

Each part of the flow carries a stamp of its inputs' content, so a changed input clears the
results that depend on it. Every whole run used eight threads from an empty build folder:

- At 97d6385 ``make signoff`` took 3 h 39 min. The base flow's GDS took 2 h 6 min, the ECO
  1 h 11 min (one round with a full detailed route, then its final report and GDS), and the
  views, the sign-off run and the own checks 22 min.
- At a0e9037 it took 4 h 49 min on a slower machine, with the same results.
- At f42fea2, with the router under jemalloc, it took 3 h 46 min, with the base flow's GDS at
  1 h 54 min and the ECO's GDS at 3 h 14 min. The results were the same.

What is closed
--------------

- The specification, interface, review table and integration notes.
- The reference model, cases, testbench and mutants.
- The RTL at full size, frozen at 443147a.
- The constraints, and the flow to GDS with its checks.
- The grid, clock tree and hold repair, each at its own stage (Closure run).
- A repeatable build. Five syntheses of 97d6385 gave one netlist, and the whole runs at
  97d6385, a0e9037 and f42fea2 gave the same routed and final databases.
- The ECO, which closed in one round with 95 hold buffers, three nets split for slew and 17 leaf
  nets delayed.
- The hand-off views, read back and compared by sign-off.
- The sign-off, with one ``make signoff`` from an empty folder ending SIGNOFF PASS, and the own
  checks.
- The router's memory (Closure run, Router memory).

A heap profile of the a0e9037 run's router (``runs/router_heap_profile.txt``) showed that it
keeps every worker of a batch, a quarter of the tiles, with its rule-check data and grid graph
until the batch ends (25.4 GB live). The glibc allocator does not give the freed heap back, and
that took the a0e9037 run's routers to 47.2 and 46.9 GB on the 47 GB machine. The route and ECO
stages now preload jemalloc for the router, and the route stage fails without it. The route
stage also has no pass limit any more. The whole run at f42fea2 built the same routed and final
databases with router peaks of 35.6 GB (route) and 38.5 GB (ECO) and a maximum resident set of
40.2 GB, against 48.3 GB at a0e9037.

What is open
------------

Figures are from the f42fea2 run unless another run is named.

- The margins of this block are small. Skew at SS is 79.1 ps against the 80 ps bar, and setup at
  SS is met by 6.3 ps.
- The ECO's router still peaks near 40 GB on the 47 GB build machine, so two routers of this
  block cannot run side by side. An ECO beside a route stage under jemalloc was killed by the
  kernel's out-of-memory killer (Closure run, Router memory).
- The global route's database differs from run to run in the order of one internal id list. Its
  netlist, placement, guides, access points and GCell usage are the same, and the router gave
  the same database from it in all three whole runs.
- Routed incrementally, the ECO's router stopped on pins without access points (closure run at
  258f01c), so the ECO routes the whole block again, about an hour a round.
- The walker's rate is below its target when several cursors advance. It gives 0.889, 0.727 and
  0.421 candidates a cycle for 2, 4 and 8 cursors (``runs/signoff.csv``). It does not limit the
  dense rate. Release 1.1 addresses it.
- The final ABC pass maps with the platform's speed script and no delay target, so adders and
  compares become ripple chains wherever they are not the slice's longest path.
- The memories' views are typical only, so their timing, power and drop are estimates.
- The block's timing models carry no timing derate, because ``write_timing_model`` leaves it out.
  Against flat timing they are optimistic on every port, by up to 33.0 ps of hold at SS and
  17.8 ps at FF (``scripts/model_vs_flat.sh`` in the views step of the 97d6385 run, Views
  read-back, Views of the block built by ``make signoff`` at 97d6385). A top should time the
  block's ports flat or keep that margin.

Continuous integration
----------------------

CI runs ``.ci/run`` on a clean checkout, which runs ``make ci`` with an empty HOME and
``TMPDIR=/tmp``. ``make ci`` runs synthesis, floorplan and placement, and beside them
``signoff run --only lock,design,bench,coverage,mutants``. Then, side by side on the placed
database, it runs the check stage in both modes, the placement report, the floorplan check,
``signoff run --early`` and ``signoff run --only bench,placement,goals -D layout=base/3_place``.
Up to 659e4d0 the checks on the placed database ran one after another.

Every run below was on a clean clone of the commit named. The machine has 15 cores.

========  ============  =======  ==========================================================
Commit    Time          Result   Conditions
========  ============  =======  ==========================================================
33ee11b   19 min 53 s   pass     checks on the placed database one after another
659e4d0   22 min 2 s    pass     checks one after another, an ECO run holding four cores
258f01c   13 min 56 s   pass     an ECO run holding eight cores
cff11cb   15 min 54 s   pass     the ECO's final report and the views step
f992065   14 min 41 s   pass     idle
7890d78   10 min 30 s   pass     a global route
97d6385   12 min 58 s   pass     the synthesis and placement of a whole run
32e030b   12 min 34 s   pass     a views fault run
82864b0   n/a           fail     a release run and a router run
50fac07   13 min 55 s   pass     idle
4a9bcbc   19 min 3 s    pass     an ECO run
7285163   12 min 24 s   pass     idle
0c77302   18 min 45 s   pass     idle
e7867c6   22 min 32 s   pass     a whole run's detailed route; CI held to 8 of the 15 cores
bd5ea2d   16 min 23 s   pass     idle
4b1aaa2   30 min 21 s   pass     a clock-tree and global-route stage at 8 threads; bench with the walker testbench
39dab64   26 min 10 s   pass     idle
6f07e31   42 min 12 s   pass     the synthesis, placement and clock tree of a whole run; CI held to 7 of the 15 cores
b5efc3e   35 min 50 s   pass     a whole run's detailed route; CI held to 7 of the 15 cores; walker bench with test=phases
1fe7e9a   13 min 13 s   pass     idle, CI held to 14 of the 15 cores; refill case with the input-buffer resets
========  ============  =======  ==========================================================

The run at 82864b0 failed its mutants check because the sign-off command could not start its own
bench script::

   prlimit: failed to execute .../test=phases.sh: Text file busy

The run at 50fac07, with the same bench and mutants, passed on an idle machine.
