Reset from random register values
=================================

The slice's reset passes through two registers before it reaches the units: the port register
samples ``rst_n``, and the replicated reset stage gives each of the four regions its own copy
(Kudus-HRS specification, Clocking, reset, test and clock gating). Every RTL assertion is
written ``disable iff (reset)`` with its region's copy. In Verilator with
``--x-initial unique`` and ``+verilator+rand+reset+2`` those two registers start at random
values like every other one, so at the first rising edge each copy of the reset is a random bit,
and at the second edge all four copies hold the inverse of the random port register. Until
``rst_n`` has passed both registers, an assertion whose copy happens to be 0 is therefore
checked on state that nothing has cleared, and it fails.

Cause
-----

The trace that the new testbench prints for the first edges shows this. Seed 3 of the minimum
scenario, RTL at 1a1f355 (the reset stage is printed from region 3 down to region 0, and region 3
holds fusion to egress)::

   minimum: edge 1 rst_n 0 port register 1 reset stage 0011 stall 0111
   [0] %Error: kudus_hrs_fusion.sv:74: Assertion failed in kudus_hrs_reset_random_tb.dut.u_back.u_fusion
   minimum: edge 2 rst_n 0 port register 0 reset stage 0000 stall 1100
   [1000] %Error: kudus_hrs_fusion.sv:74: Assertion failed in kudus_hrs_reset_random_tb.dut.u_back.u_fusion
   minimum: edge 3 rst_n 0 port register 0 reset stage 1111 stall 1111

Over 150 runs (seeds 1 to 50, three scenarios) every failure was at the first or second edge
(Verilator prints the first edge, at 0.455 ns, as time 0), and none came later. The bench's own
checks passed in every one of those runs. The assertions were wrong to check so early, and the
logic was not at fault. In silicon the reset stage also powers up at random, so the fix belongs
in the assertions' guard. Forcing the stage to start in reset in simulation would hide the very
state that this test is meant to exercise.

Fix
---

Each module with assertions (dot, front, fusion, gather, return, top K) gets a block inside
```ifndef SYNTHESIS``. It holds two registers with an initial value of 0. ``clocked`` is set at
the first edge. ``reset_done`` is set at the first edge after that at which the region's reset
is high. Every assertion is then guarded by ``disable iff (reset || !reset_done)``. From the
second edge on, all four copies of the reset are equal, and a reset cycle opens every clock gate
in the low phase before its edge. A reset seen at any edge after the first has therefore cleared
every region, not only its own. The assertions themselves move inside the same
```ifndef SYNTHESIS`` block, since they name the new registers.

Only code that synthesis never reads changes, because the flow reads the RTL with
``read_slang -D SYNTHESIS --ignore-assertions``. A generic Yosys synthesis of the RTL before and
after the change (``synth -flatten -noabc``) gave byte-identical netlists. The "after" figures
below come from a scratch copy of 1a1f355 with the change applied; the change is in ``rtl/`` from
665e686, where ``python3 scripts/reset_random.py`` passed 30 of 30 runs again.

Test
----

``tb/kudus_hrs_reset_random_tb.sv`` drives the slice with the project's stream source and AXI
memory models, and plays ``tests/cases/reset``. ``rst_n`` is low from time 0 for the
specification's minimum of 4 cycles, which ``scripts/reset_random.py`` reads from the
specification. The last reset of every scenario is followed by the case's beats from its last
reset point, whose results are checked beat for beat against the reference model's.

=============  ==================================================================================
Scenario       Sequence
=============  ==================================================================================
minimum        The 4-cycle reset, then 100 idle cycles, then the checked beats.
traffic        The 4-cycle reset, then three more 4-cycle resets in mid-traffic. The first lands
               0 to 63 cycles after the first result beat appears, with ``m_axis_tready`` held
               low from then on and reads still outstanding. The second lands on a random one of
               the first 256 R beats of a query. The third lands 0 to 15 cycles after the last
               beat of a partial index load. The checked beats follow.
first_cycle    The 4-cycle reset, with the first checked beat offered in the cycle in which
               ``rst_n`` is first sampled high. This is one cycle earlier than AXI allows a host.
=============  ==================================================================================

Besides the results, the testbench fails a run on the interface's reset rules. The handshake
outputs must be low after the third edge of a reset, ``s_axis_tready`` must rise within 8 cycles,
and no valid or ``m_axi_rready`` may rise before it. Nothing may leave the slice before an input
beat is taken after a reset. The AXI hold rules and the read IDs are checked as well. The runner
builds the testbench with ``--assert``, so every assertion is enabled. It fails on any assertion
failure, any ``BENCH FAIL``, a missing ``BENCH PASS``, a non-zero exit or a time-out, and it
exits with 2 if it cannot run (for example without ``verilator`` on the path). The whole check,
a build and 30 runs on 4 threads, takes about 15 s.

Results
-------

All runs used Verilator 5.046 unless noted.

==========================================  =========  ==========  =======  ===========
RTL and input                               Seeds      Runs pass   Exit     Fired
==========================================  =========  ==========  =======  ===========
1a1f355, reset of 4 cycles                  1 to 10    9 of 30     1        39
1a1f355, reset of 4 cycles                  1 to 50    36 of 150   1        186
patched, reset of 4 cycles                  1 to 10    30 of 30    0        0
patched, reset of 4 cycles                  1 to 50    150 of 150  0        0
1a1f355, Verilator 5.032                    1 to 10    6 of 30     1        n/a
patched, Verilator 5.032                    1 to 10    30 of 30    0        0
patched, reset of 1 cycle                   1 to 10    10 of 30    1        0
patched, reset of 2 or 3 cycles             1 to 10    30 of 30    0        0
patched, every assertion made false         1 to 3     0 of 9      1        1000 each
==========================================  =========  ==========  =======  ===========

Before the fix, four of the seven assertions failed in the 30 runs: ``threshold_latency`` in
front (12), fusion's (12), top K's threshold check (12) and top K's result-buffer check (3). The
dot, gather and return assertions held on the random states drawn. A random start decides a
seed's outcome, so seed 5 passes in all three scenarios and seed 1 fails in all three.

The 1-cycle reset is a bad input that the test catches without any assertion. The handshake
outputs fall at the second edge after ``rst_n`` is first sampled low, so after a single low
edge the values from before the reset are still on the ports when ``rst_n`` is sampled high::

   BENCH FAIL cycle 1946: m_axis_tvalid with 00000389fd0004ba before any input after reset
   BENCH FAIL cycle 1946: m_axi_arvalid with 00afe900 before any input after reset

With 2 and 3 cycles every run passes, so the slice itself has some margin below the 4-cycle
minimum. The rest of that minimum covers the memory controller and the network endpoint.

To show that the guard opens, a further copy had every assertion's property replaced by
``1'b0``. All seven failed first at edge 7, which is the first edge at which the internal reset
is sampled low after a 4-cycle ``rst_n``::

   minimum: edge 7 rst_n 1 port register 1 reset stage 0000 stall 0000
   [6000] %Error: kudus_hrs_front.sv:71: Assertion failed in kudus_hrs_reset_random_tb.dut.u_front.threshold_latency

The mid-traffic resets landed as intended in every run with seeds 1 to 50. At the first cut a
result beat was waiting on ``m_axis`` with 1 to 4 reads outstanding, and at the second cut 6 to
29 reads were outstanding.

The patched RTL gives the same netlist. A generic Yosys synthesis of both trees
(``read_slang -D SYNTHESIS --ignore-assertions``, macros and the clock gate as black boxes,
``synth -flatten -noabc``) gave identical ``stat`` output (90,556 cells, 19,872 flops, 210 clock
gates). The two ``write_verilog -noattr`` netlists are byte for byte the same. The flow's own
synthesis (ABC, at the slow corner) of 665e686 gave the same 101,998 cells as that of e69eae1, but
916 lines of the two netlists differ once the source attributes are set aside: synthesis named a
few merged nets from other, equal compare levels of the top K list. Those two netlists were not
proved equal here; sign-off proves the final netlist equal to the synthesised one. On the patched
copy, ``signoff run signoff/kudus_hrs.toml --only design,bench`` and ``--only coverage,mutants``
passed with the figures of the release: 14 of 14 design items, 14 of 14 bench items, 904 of 904
lines and 229 of 229 branches, 29 of 30 and 18 of 20 mutants caught.

Commands
--------

From the top of the tree, at 1a1f355 with the new testbench and runner::

   python3 scripts/reset_random.py                       # 3 scenarios, seeds 1 to 10
   python3 scripts/reset_random.py --seeds 1-50
   python3 scripts/reset_random.py --reset-cycles 1
   yosys -p "read_slang -D SYNTHESIS --ignore-assertions --compat=vcs --top kudus_hrs RTL models/*.v \
       scripts/sequential_cells.v --blackboxed-module MACRO ... --blackboxed-module ICGx1_ASAP7_75t_L; \
       synth -top kudus_hrs -flatten -noabc; stat; write_verilog -noattr OUT.v"

The runner is listed in ``scripts/own_checks.sh`` as ``reset_random``. It fails on the RTL at
1a1f355 and passes once the assertion guard is in.

Not checked
-----------

* Only ``tests/cases/reset`` is played, and only Verilator is used. Icarus Verilog rejects the
  RTL testbenches both before and after the change, because of the memory model's unpacked
  struct and the concurrent assertions.
* The clock gate is the project's own latch model in ``scripts/sequential_cells.v``, not a kit
  model. The Verilator seeds draw different start values in 5.032 and 5.046, so a seed is
  reproducible only with the same version.
* The guard keeps every assertion off in a run that never resets the slice.
* No cut lands while an input beat is being transferred, because the source stops at each
  cut's point first.
* In the first_cycle scenario the early beat waits for ``s_axis_tready``, which rose 4 cycles
  after ``rst_n`` in every run. The scenario therefore tests a host that offers a beat from the
  first cycle, and no transfer can happen in that cycle itself.
