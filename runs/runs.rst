Runs
====

One row for each run that decided something. Slack is in ps at SS (setup) and FF (hold), with
30 ps setup and 10 ps hold uncertainty and 5% derates (10% on the SRAMs). Placed timing uses an
ideal clock and placement parasitics. Overflow is the global router's total overflow in a trial
global route of the placed database. Area is the standard-cell area after the stage. Commits
name the RTL and flow the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - trial synthesis, 32 lanes
     - before 8c3c093
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 107,715
     - 14,519
   * - trial synthesis, 16 lanes
     - d82005d
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 97,689
     - 13,423
   * - trial placement, 16 lanes
     - fa7dc52
     - detailed placement
     - -41.9
     - -367.1
     - -11.2 (before the tree)
     - 3,242
     - not routed
     - see record
     - 25,162 (55.0%, macros included)
   * - bench and mutants, first
     - 8c3c093
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22 of 30, 16 of 20 caught
     - n/a
   * - bench and mutants, stronger cases
     - d82005d
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30, 18 of 20 caught
     - n/a
   * - trial clock tree and global route
     - fa7dc52 placement, flow/cts_trial.mk
     - global route, stopped
     - -78.1 (after the tree)
     - -4,661
     - -66.5
     - 7,260 (trial route)
     - not routed
     - see record
     - 27,241 (60%)

   * - placement at the 4:1 outline, top K compare alone
     - working copy after c82fe98 (not committed as such)
     - detailed placement
     - +2.1
     - 0.0
     - -7.9 (before the tree)
     - 0 (trial route)
     - not routed
     - 100,501
     - 25,211 (53%)
   * - clock tree structure, on that placement
     - f5a6234 hooks
     - clock tree
     - +0.2 (placement parasitics)
     - n/a
     - +10.0
     - n/a
     - not routed
     - see record
     - +1.4% hold buffers
   * - bench and mutants, walker and return-buffer cases
     - 67545a6
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30, 18 of 20 caught
     - n/a
   * - release run, global route
     - c9af895, global route from d1aba74
     - global route
     - +0.02 (route parasitics)
     - n/a
     - +10.0
     - 0
     - see release record
     - see release record
     - see release record
   * - release run, detailed route
     - c9af895, detailed route from d1aba74
     - detailed route, killed at 49 GB
     - n/a
     - n/a
     - n/a
     - 0
     - 46 (iteration 6)
     - see release record
     - see release record
   * - release run, detailed route, second
     - c9af895, detailed route from d0dab81
     - detailed route, stopped after pass 6
     - n/a
     - n/a
     - n/a
     - 0
     - 46 (45 on M3 at via-stack pads)
     - see release record
     - see release record
   * - release run, route repair session
     - 1e98c34
     - detailed route on the routed database, stopped in pass 1
     - n/a
     - n/a
     - n/a
     - 0
     - 137 (after pass 0)
     - n/a
     - n/a
   * - release run, whole sign-off
     - c9af895 flow, sign-off at bc46aaf and f487130
     - GDS, ``signoff run`` in both modes, OPEN
     - -4.2 (signoff parasitics)
     - -20.9
     - -15.2 (-22.4 at SS)
     - 0
     - 45 routing markers, deck clean on 108 windows
     - 117,567 without fill
     - 17,363
   * - second release run, whole sign-off
     - 4c56bad, route from 44b768c
     - GDS, ``signoff run`` in both modes
     - +2.3 (signoff parasitics)
     - 0
     - -14.9 (-10.8 at SS)
     - 0
     - 0
     - see second release record
     - 17,245

   * - first ECO run, whole sign-off
     - d205807 on the second release database
     - ECO, GDS, ``signoff run`` in both modes
     - -65.4 (signoff parasitics)
     - -1,721
     - +1.3 (+15.8 at SS)
     - 0 (incremental)
     - 0
     - 111,694 placed
     - 17,294
   * - second ECO run, whole sign-off
     - b96d01b on the second release database
     - ECO, GDS, ``signoff run`` in both modes
     - -5.3 (signoff parasitics), 1 endpoint
     - -5.3
     - +6.7 (+16.6 at SS)
     - 0 (incremental)
     - 0
     - 111,702 placed
     - 17,295
   * - closure run, clock-tree stage at a 25 ps hold aim
     - 665e686
     - clock tree, stopped by RSZ-0060
     - n/a
     - n/a
     - -27.4 (placement estimate, 22,000 buffers)
     - n/a
     - n/a
     - n/a
     - n/a
   * - closure run, base flow's whole sign-off
     - 840bcdd (clock tree on)
     - GDS, ``signoff run`` in both modes
     - -9.0 (signoff parasitics), 17 endpoints
     - -76
     - -4.2 (+14.1 at SS), 2 endpoints
     - 0
     - 0
     - 117,670 placed
     - 17,715
   * - closure run, ECO routed incrementally, attempts on DRT-1231
     - 258f01c
     - ECO round 1, stopped in detailed route pass 2 (three pins without access point)
     - +14.3 before routing (estimate for changed nets)
     - n/a
     - +10.0 before routing
     - 0
     - 938 after pass 1
     - 169 added (161 hold, 8 split)
     - n/a
   * - closure run, ECO with full route, whole sign-off
     - cff11cb
     - ECO's GDS, views, ``signoff run --record`` in both modes, own checks: SIGNOFF PASS
     - +1.7 (signoff parasitics)
     - 0
     - +5.5 (+17.8 at SS)
     - 0
     - 0
     - 117,839 placed
     - 17,727
   * - Release 1.0, ``signoff run --release`` on the signed-off block
     - 28fe204 (block of cff11cb; run from its working tree before the commit)
     - SIGNOFF PASS, 30 checks, record within 2% of ``signoff.csv``
     - +1.7
     - 0
     - +5.5
     - 0
     - 0
     - 117,839 placed
     - 17,727
   * - whole run from an empty build folder (``make signoff``)
     - 7890d78
     - ECO failed on 10 max-slew violations, one net; views, ``signoff run`` and own checks not run; another block than cff11cb's, since synthesis does not repeat
     - +4.1 (ECO's extraction)
     - 0
     - +5.3 (+15.9 at SS)
     - not read
     - 0 (router)
     - not read
     - not read
   * - repeatable synthesis, five syntheses from empty folders
     - 97d6385
     - synthesis (three), placement (``.ci/run`` and the whole run)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - one netlist in five runs; one placed database in two
     - n/a
   * - second whole run from an empty build folder (``make signoff``)
     - 97d6385
     - every stage, views, ``signoff run`` and own checks; SIGNOFF FAIL on ``rebuilt`` alone (views committed from another block), 27 passed, own checks all passed
     - +6.3
     - 0
     - +8.6 (+16.7 at SS)
     - 0
     - 0
     - 118,244 placed
     - 17,741
   * - sign-off of that block with its own views committed
     - 1974c2d (block of 97d6385)
     - ``signoff run --record``: SIGNOFF PASS, 28 passed
     - +6.3
     - 0
     - +8.6 (+16.7 at SS)
     - 0
     - 0
     - 118,244 placed
     - 17,741
   * - partial repeat from an empty build folder
     - ed121ae (flow inputs of 97d6385)
     - global route; synthesis, placement and clock tree the whole run's databases, global route's database 40 bytes different with the same log figures
     - +10.1 (global route repair)
     - n/a
     - +10.0 (global route repair)
     - 0
     - n/a
     - n/a
     - n/a
   * - whole ``make signoff`` from an empty build folder
     - a0e9037 (flow inputs of 97d6385)
     - ``signoff run --record``: SIGNOFF PASS, 28 passed, ``rebuilt`` 5 of 5; own checks all passed; routed block the same database as the 97d6385 run's; then ``--release``: SIGNOFF PASS, 29 passed
     - +6.3
     - 0
     - +8.6 (+16.7 at SS)
     - 0
     - 0
     - 118,244 placed
     - 17,741
   * - router heap profile (``scripts/router_heap_profile.sh``)
     - global-route database of the a0e9037 run
     - detailed route to 40% of pass 0 under jemalloc's sampled heap profile; 25.4 GB live before the first batch ended, 3.1 GB after
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - route stage under jemalloc, no pass limit
     - global-route database of the a0e9037 run, route rule of this record
     - detailed route, ended by itself after pass 6; ``5_2_route.odb`` the a0e9037 run's, byte for byte; router's peak 35.0 GB (47.2)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
   * - ECO under jemalloc beside that route
     - base block of the a0e9037 run
     - ECO, killed by the kernel's out-of-memory killer in pass 1 of its router
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - ECO under jemalloc, alone
     - base block of the a0e9037 run
     - ECO to GDS, then views; ``6_final.odb`` and the five views the a0e9037 run's, byte for byte; router's peak 39.3 GB (46.9)
     - +6.3
     - 0
     - +8.4 (+15.8 at SS)
     - 0
     - 0
     - n/a
     - n/a
   * - whole ``make signoff`` from an empty build folder, router under jemalloc
     - f42fea2
     - ``signoff run --record``: SIGNOFF PASS, 28 passed, ``rebuilt`` 5 of 5; own checks all passed; routed and final databases the a0e9037 run's, byte for byte; 3 h 46 min, maximum resident set 40.2 GB (48.3); then ``--release``: SIGNOFF PASS, 29 passed
     - +6.3
     - 0
     - +8.6 (+16.7 at SS)
     - 0
     - 0
     - 118,244 placed
     - 17,741
   * - release 1.1 bench (``make bench``)
     - be8d6c2
     - lock, design, bench (12 runs), coverage, mutants all pass; walker 1.000, 1.000, 1.000 and 0.500 candidates a cycle for k = 1, 2, 4 and 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.1 first flow to global route
     - f9adeee RTL, flow of f86793e
     - global route; setup after the stage's repair -7.8 ps, OpenSTA on ``5_1_grt.odb`` -16.8 ps (stall register to return buffer, 66 ps of skew)
     - -16.8
     - n/a
     - +6.4
     - 0
     - n/a
     - 120,840 placed
     - n/a
   * - whole run at 7079a85, stopped
     - 7079a85 (RTL, flow and constraints of f86793e)
     - ECO round 1, stopped at this host's router speed; placement, clock tree, routed DEF and the ECO's round-0 extraction equal to the f86793e run's
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
   * - ECO round 0 at 14 router threads
     - 1a1b7a6 flow on the f86793e base block
     - ECO round 0 routed and extracted; extraction equal to the f86793e run's at 8 threads, route 49 min against 76 min at 8 threads on the same machine
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - utilization attempt 1, synthesis buffers removed
     - 7079a85 with REMOVE_ABC_BUFFERS = 1, 3 threads
     - placement; utilization 54.41% at global placement (53.16% after floorplan), a miss
     - -42.6
     - -815.6
     - -12.2
     - 0
     - n/a
     - 102,981 placed
     - n/a
   * - utilization attempt 2, xp cells but xp33 freed
     - 7079a85 with the xp cells off the dont-use list, 3 threads
     - placement; utilization 51.93% at global placement, below the band, SLVT 14.4%, a miss
     - -165.9
     - -1,606.0
     - -6.4
     - 0
     - n/a
     - 101,536 placed
     - n/a
   * - utilization reference, placed block of the f86793e whole run
     - f86793e (same placement at 7079a85)
     - placement report only; utilization 54.36% at global placement
     - -30.1
     - -116.6
     - -8.9
     - 0
     - n/a
     - 102,757 placed
     - n/a
   * - walker repair, first skip decision
     - 02d439c, 8 threads
     - placement report; decision register -33.2 ps, utilization 54.13% at global placement
     - -33.2
     - -35.5
     - n/a
     - n/a
     - n/a
     - 104,777 synthesized
     - n/a
   * - walker repair, carry-save bound sum
     - 6f48edc, 8 threads
     - placement report; decision register -75.8 ps, folded into ripple chains
     - -75.8
     - -152.4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - walker repair, kept trees
     - 82336ac, 8 threads
     - placement, clock tree and global route; utilization 53.90% at global placement; global-route database +3.4 ps at SS, +2.3 ps hold at FF; skew over every sink 110.4 ps at SS
     - -17.4 placed, -26.9 after the tree
     - -40.1 placed
     - -10.0 placed, +2.3 global route
     - 0
     - not routed
     - 104,196 synthesized, 101,149 placed
     - n/a
   * - clock tree, macro clock pins hung on leaf parents
     - 8c48861, trial at 4 threads
     - clock tree, placement parasitics; skew over every sink 107.5 ps at SS (registers 84.4 ps), 60.8 ps at FF
     - -45.7
     - -3,623
     - -18.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - clock tree, macro clock pins aimed at the register mean, tree kept from repair
     - db56961 (``make cts``, and a trial at 4 threads with the same database)
     - clock tree, placement parasitics; skew over every sink 60.6 ps at SS, 37.6 ps at FF, equal to the registers'
     - -38.7
     - -1,401
     - -22.9
     - n/a
     - n/a
     - n/a
     - n/a
   * - walker repair, clock tree over every sink
     - placed block of 82336ac, clock-tree scripts of 7a1441f, 8 threads
     - clock tree and global route; setup +2.9 ps at SS and hold +9.2 ps at FF on the global-route database; skew over every sink 70.2 ps at SS, 42.3 ps at FF
     - -69.3 after the tree, +4.2 after global-route repair
     - n/a
     - +9.2 global route
     - 0
     - not routed
     - n/a
     - n/a
   * - whole run of the walker repair, ECO and sign-off
     - dddfa5f, 8 threads (ECO route 14); supply stage f404b67; sign-off run at 8e3b0b2
     - ``make signoff``, ``make eco-supply``, ``signoff run --record``; SIGNOFF PASS, 29 checks
     - +10.1 at SS after the ECO's one round (+0.9 on entry)
     - 0.0
     - +8.5 at FF
     - 0
     - 0 (router and deck)
     - 104,187 synthesized, 120,219 placed
     - 18,237 cells
   * - repeat of the whole run
     - 6f07e31, 8 threads (ECO route 14)
     - ``make signoff`` from an empty folder, stopped in the ECO's full route; placed and clock-tree databases equal to the dddfa5f run's, every count up to there the same
     - +0.9 at SS on the ECO's entry
     - n/a
     - -5.8 at FF on the ECO's entry
     - 0
     - 0 after the base route
     - 104,187 synthesized, 120,219 placed
     - n/a

Records: ``trial_synthesis.rst``, ``trial_place.rst``, ``trial_cts.rst``, ``bench_mutants.rst``,
``clock_tree_structure.rst``, ``release.rst``, ``release_second.rst``, ``eco.rst``,
``closure.rst`` (with ``closure_final_setup_ss.txt``, ``closure_final_hold_ff.txt`` and ``router_heap_profile.txt``), ``workload.rst``, ``reset_random.rst``, ``views_check.rst``, ``walker_refill.rst``, ``utilization.rst``, ``walker_repair.rst`` (with ``walker_repair_grt_skew_slow_before.txt``, ``walker_repair_grt_skew_slow_after.txt``, ``walker_repair_grt_skew_fast_after.txt``, ``walker_repair_skew_slow.txt``, ``walker_repair_skew_fast.txt`` and the picture ``walker_repair_route.png``), ``clock_skew_every_sink.rst``, ``input_buffer_reset.rst``.

Release history and CI (``history.rst``) gathers the whole runs behind Release 1.0, their build
times and every CI run.
