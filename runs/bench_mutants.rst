Bench and mutants
=================

``signoff run signoff/kudus_hrs.toml --only lock,design,bench,mutants`` on the RTL.

First run (commit 8c3c093, 32 lanes): lock, design and bench passed, mutants failed::

   FAIL  mutants      1 of 2 items passed, 167 s
         fail all: 73.333 % (at least 85), 22 of 30 caught

The survivors were mostly faults that only remove pruning or slow the slice (a prune bound bit,
the gather's bound, slots full at the ring's wrap, the front's stall register), which the bench
could not see because results stay correct, and two walker faults (one compare-matrix term and a
block-maximum bit) that its cases did not reach.

The model now gives each case a read limit, the most reads a correct slice may make, derived
from the ring and queue depths; the bench fails above it. New cases: tight block-skip maxima
(a maximum 8 lower loses a winning document), 8-term queries in which every pair of cursors leads
and ties, four documents whose lexical term is just above 2^33 in the scorer's product, nine
queries held behind a blocked result stream, and a memory mode that returns runs of beats for one
bank.

Second run (commit d82005d, 16 lanes)::

   PASS  mutants   all 28 of 30 caught, control 18 of 20 caught

Survivors that the ports cannot show:

* a return-buffer fill-count bit, which only moves when ``m_axi_rready`` falls and loses no beat;
* the negative saturation constant of the walker's lexical term, which no input can select;
* two control faults that switch block skipping off or apply it late, since the scorer then
  prunes the same candidates and only the walker's speed changes.

The bench takes about 2 s of simulation for its eleven runs. The sustained workload gives
``FIGURE dense_cycles_per_document 16.072`` at 16 lanes (goal ratio 1.0045).

Walk windows and the block-skip check
-------------------------------------

The two block-skip survivors change no result, only the walker's time, so the bench now times
walks at the ports. A measured query starts on an empty slice: the input waits before it until
every earlier result has arrived and no read is outstanding, and from the first such pause the
memory model answers at a fixed latency. An index load of eight blocks follows the query. Its
header waits in the input buffer until the query has left the walker, so its last beat is taken
a fixed time after the walk ends. The window runs from the query's last beat to that beat.

The walker case now ends with a skipping query and its twin. Both hold the same 32 winners
ahead of 32 groups of seven blocks that end together, 22 documents a group, all pruned by the
scorer once the threshold is valid. In the twin, one posting past the losers keeps U(S) above the
threshold, so no block can be skipped. The case generator counts the candidates that each walk
must emit under the skip rule, with every decision landing 12 candidates after the last block
change and the threshold valid from candidate 136 on (32 winners, 32 ring slots, 64 queue entries
and 8 in the stages between). The bench requires the skipping query's window to be shorter than
the twin's by half a cycle for every candidate that the skips remove (138 cycles here)::

   walker: window 8 from beat 1390 to beat 1399, 1231 cycles
   walker: window 9 from beat 1418 to beat 1427, 853 cycles
   walker: window 9 is 378 cycles shorter than its twin without block skips, at least 138 required

Both survivors of the second run now fail ``test=walker`` with the same line, which is the
check failing on a bad input::

   BENCH FAIL cycle 27392: window 9 is 1231 cycles, 0 fewer than the 1231 of its twin without block skips (window 8), not the 138 fewer that its skippable blocks give

The same windows give the walker's rate (Kudus-HRS specification, Term walker) and the workload
run now also counts the cycles in which a stall was possible (Kudus-HRS runs, Sustained
workload). The walker case grew from 14,530 to 27,551 cycles.

Third run
---------

``signoff run signoff/kudus_hrs.toml --only bench,coverage,mutants --out build/bench_final``
on commit e69eae1 with the changes to the testbench, the memory model, the case generator, the
model's tests and the cases not yet committed. The RTL, ``design.json`` and the sign-off
configuration are those of e69eae1::

   PASS  bench        14 of 14 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 126 s
   figures: bench_dense_lanes=16 bench_dense_cycles_per_document=16.072 bench_dense_unstalled_cycles_per_document=16.072 bench_walker_candidates_per_cycle_k1=1 bench_walker_candidates_per_cycle_k2=0.889 bench_walker_candidates_per_cycle_k4=0.727 bench_walker_candidates_per_cycle_k8=0.421

The same command at 1a1f355, before the change, drew the same 51 mutants:

==========  ============================  ============================
Draw        1a1f355, bench as committed   e69eae1 with the new bench
==========  ============================  ============================
all         29 of 30, 1 set aside         29 of 30, 1 set aside
control     18 of 20                      20 of 20
==========  ============================  ============================

Lines and branches stay at 100% (868 lines, 217 branches). The eleven runs take 2.2 s of
simulation.

Every mutant of the third run, from its ``mutants/mutants.csv``:

.. list-table::
   :header-rows: 1
   :widths: 6 8 16 24 46

   * - Mutant
     - Draw
     - Verdict
     - Place
     - Change
   * - 0
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_gather.sv:262``
     - ``'alloc_position == 5'(position)' stuck at 1 in 'alloc && alloc_position == 5'(position)'``
   * - 1
     - all
     - caught, ``test=stalls``
     - ``kudus_hrs_return.sv:122``
     - ``u_return.fill[1] stuck at 0``
   * - 2
     - all
     - caught, ``test=protocol``
     - ``kudus_hrs_top_k.sv:188``
     - ``u_top_k.result_query_id[6] stuck at 0``
   * - 3
     - all
     - caught, ``test=fusion``
     - ``kudus_hrs_cursor.sv:66``
     - ``'~stall' stuck at 0``
   * - 4
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_dot.sv:85``
     - ``u_dot.next_head[5] inverted in 'next_head != issue_pointer'``
   * - 5
     - all
     - caught, ``test=fusion``
     - ``kudus_hrs_prune_bound.sv:90``
     - ``u_lexical_scorer.u_bound.product[33] inverted``
   * - 6
     - all
     - caught, ``test=walker``
     - ``kudus_hrs_greater.sv:28``
     - ``'g_level[level-1].same[2*group+1] & g_level[level-1].above[2*group]' inverted in 'assign above[group] = g_level[level-1].above[2*group+1] |'``
   * - 7
     - all
     - caught, ``test=fusion``
     - ``kudus_hrs_lexical_scorer.sv:176``
     - ``'threshold_slot != bound_slot' inverted``
   * - 8
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_candidate_queue.sv:105``
     - ``u_candidate_queue.candidate_valid stuck at 1 in 'candidate_valid & ~candidate_ready'``
   * - 9
     - all
     - caught, ``test=walker``
     - ``kudus_hrs_walker.sv:186``
     - ``bit 5 of 'head_before[c] & head_valid' stuck at 0 in '~|(head_before[c] & head_valid)'``
   * - 10
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_booth.sv:39``
     - ``bit 4 of 'two ? WIDTH'(multiplicand) << 1 : '0' inverted``
   * - 11
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_fusion.sv:64``
     - ``u_fusion.stage_position[1] stuck at 1``
   * - 12
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_egress.sv:96``
     - ``u_egress.queue_valid inverted``
   * - 13
     - all
     - caught, ``test=protocol``
     - ``kudus_hrs_ingress.sv:491``
     - ``'~status_ready' inverted in 'ends_bad | ~status_ready'``
   * - 14
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_sram_64x256.sv:11``
     - ``u_tiles.g_tile[3].u_tile.write_data[135] inverted at pin wd_in of u_tiles.g_tile[3].u_tile.u_macro``
   * - 15
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_clock_gate.sv:11``
     - ``u_walker.g_cursor[0].u_cursor.u_block_gate.scan_en stuck at 1 at pin SE of u_gather.g_ring[20].u_entry_gate.u_icg``
   * - 16
     - all
     - survived
     - ``kudus_hrs_pkg.sv:60``
     - ``bit 2 of the value after 'return 24'sh800000;' stuck at 1``
   * - 17
     - all
     - caught, ``test=workload``
     - ``kudus_hrs_block_skip.sv:54``
     - ``'bound_valid & threshold_valid' stuck at 1``
   * - 18
     - all
     - caught, ``test=index``
     - ``kudus_hrs_query_slots.sv:58``
     - ``'allocate_pointer[2:0] == release_pointer[2:0]' stuck at 1 in 'assign slots_full = (allocate_pointer[2:0] == release_pointer[2:0]) &'``
   * - 19
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_tiles.sv:61``
     - ``u_dot.query_read inverted in '~query_read'``
   * - 20
     - all
     - caught, ``test=stalls``
     - ``kudus_hrs_stall.sv:25``
     - ``u_stall.stall_now[0] stuck at 0 in 'if (reset[region]) begin'``
   * - 21
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_front.sv:155``
     - ``posting_read stuck at 0``
   * - 22
     - all
     - caught, ``test=walker``
     - ``kudus_hrs_sram_256x32.sv:11``
     - ``u_ingress.index_write_maxima[25] stuck at 0 at pin wd_in of u_maxima.u_macro``
   * - 23
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_reset.sv:14``
     - ``u_egress.port_reset stuck at 1``
   * - 24
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_regfile_64x64.sv:12``
     - ``u_candidate_queue.u_regfile.read_address[2] inverted at pin raddr_in of u_candidate_queue.u_regfile.u_macro``
   * - 25
     - all
     - set aside
     - ``kudus_hrs_sram_256x64.sv:11``
     - ``u_posting_low.enable stuck at 1 at pin ce_in of u_posting_low.u_macro``
   * - 26
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_top_k.sv:157``
     - ``u_top_k.beaten[11] stuck at 0 as the condition of 'if (beaten[entry]) begin'``
   * - 27
     - all
     - caught, ``test=fusion``
     - ``kudus_hrs_cursor.sv:154``
     - ``'~fill' stuck at 1``
   * - 28
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_gather.sv:268``
     - ``u_gather.g_ring[14].doc[10] stuck at 0``
   * - 29
     - all
     - caught, ``test=phases``
     - ``kudus_hrs_top_k.sv:112``
     - ``u_top_k.key_greater[25] inverted in '~list_valid[entry] | key_greater[entry]'``
   * - 30
     - all
     - caught, ``test=fusion``
     - ``kudus_hrs_gather.sv:80``
     - ``u_gather.stage1_bound[22] stuck at 1``
   * - 90
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_dot.sv:79``
     - ``'run & ~run_marker' stuck at 0``
   * - 91
     - control
     - caught, ``test=walker``
     - ``kudus_hrs_prune_bound.sv:39``
     - ``u_walker.g_cursor[0].u_cursor.u_control_gate.reset stuck at 1 as the condition of 'if (reset) begin'``
   * - 92
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_dot.sv:161``
     - ``'new_read && bank_select[bank]' inverted``
   * - 93
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_candidate_queue.sv:162``
     - ``u_candidate_queue.credit_available stuck at 1``
   * - 94
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_query_slots.sv:73``
     - ``u_ingress.header_write inverted in 'header_write & (allocate_slot == 3'(q))'``
   * - 95
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_egress.sv:96``
     - ``u_egress.queue_valid stuck at 1``
   * - 96
     - control
     - caught, ``test=stalls``
     - ``kudus_hrs_egress.sv:47``
     - ``'room & ~result_full' stuck at 1 in 'room & ~result_full & status_valid'``
   * - 97
     - control
     - caught, ``test=fusion``
     - ``kudus_hrs_lexical_scorer.sv:181``
     - ``'~keep' stuck at 0 in 'prune_valid & ~keep'``
   * - 98
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_ingress.sv:224``
     - ``'~beat[0]' inverted in '(kind == KIND_QUERY) & (beat >= 9'd4) & ~beat[0]'``
   * - 99
     - control
     - caught, ``test=walker``
     - ``kudus_hrs_walker.sv:209``
     - ``'running & any_active' inverted in 'running & any_active & all_ready'``
   * - 100
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_dot.sv:82``
     - ``'beat_emit & last_step' stuck at 1 in 'marker_emit | (beat_emit & last_step)'``
   * - 101
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_ingress.sv:335``
     - ``'head_kind == KIND_QUERY' inverted``
   * - 102
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_egress.sv:45``
     - ``u_egress.trailer stuck at 1``
   * - 103
     - control
     - caught, ``test=index``
     - ``kudus_hrs_egress.sv:118``
     - ``bit 0 of a constant inverted in 'write_pointer <= '0;'``
   * - 104
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_gather.sv:376``
     - ``u_egress.port_reset inverted in 'port_reset || reset'``
   * - 105
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_ingress.sv:321``
     - ``'head_kind == KIND_CONFIG' inverted``
   * - 106
     - control
     - caught, ``test=workload``
     - ``kudus_hrs_return.sv:119``
     - ``u_return.beat_write stuck at 0``
   * - 107
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_dot.sv:106``
     - ``u_dot.run_marker inverted in 'if (~run | advance) begin'``
   * - 108
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_return.sv:120``
     - ``'~beat_write' stuck at 0``
   * - 109
     - control
     - caught, ``test=phases``
     - ``kudus_hrs_lexical_scorer.sv:52``
     - ``u_lexical_scorer.score_valid stuck at 1``

What is left:

* Mutant 16 survives. It sets a bit of the negative saturation constant of the block skip's
  lexical term. That term is formed only for ``b >= 0`` from a summed bound that is never
  negative, so no input selects the constant, and the proof did not finish within its time.
* Mutant 25 is set aside by the sign-off rules, because a posting buffer's enable held on
  changes only the macro's pins while it is idle.

Weaknesses of the new check:

* It covers one arrangement, seven cursors whose blocks end together. A fault that applies skips
  late but still saves 138 cycles of the present 378 passes.
* The windows rely on the input buffer being shorter than the eight-block load. A slice whose
  index header did not wait would make every window the same length, which fails the rate
  windows and the skip check, so it cannot pass unseen.
* The stall count at the ports is an upper bound. It is exact in the workload, where it is 0,
  and far above the true count in cases of short queries.
