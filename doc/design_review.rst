Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan and the requirements added
four cases (S1 to S4). Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lanes read a tile row at the edge where the stall is sampled. The frozen stage keeps
       its old word while a waiting return beat is written to the bank, so the word on the macro
       output is another one when the stall lifts, and one partial sum is wrong. The same holds
       for every macro read.
     - high
     - Superseded by S2: capture registers freeze with the stage after them, and the last read
       before the freeze is repeated in the last stalled cycle.
     - ``test=stalls`` and ``test=workload`` check every score bit for bit under random result
       stalls.
   * - R2
     - A query with 32 results is followed 1 to 16 cycles later by a query with one or no
       candidate. No stall condition holds, so the second query overwrites unsent results. With
       a registered ``m_axis_tready`` two more beats arrive after the refused one against room
       for one.
     - high
     - An end marker that meets an occupied result buffer stalls the slice; the result buffer
       readout is controlled by room in the output queue (S3).
     - ``test=stalls``: a full query followed by empty and one-candidate queries under long
       ``m_axis_tready`` low stretches.
   * - R3
     - With a whole document in one bank, the lanes hold a bank for 8 cycles and about 23% of
       bursts collide with a lane read under random return order. A small return buffer then
       costs up to two thirds of the dense rate.
     - high
     - Beat i of slot s goes to bank (s + i) mod 4, row 2s + (i div 4), so a colliding beat waits
       one cycle; ``m_axi_rready`` falls two entries before the return buffer is full.
     - ``test=inorder`` (fixed latency, in order) and ``test=workload`` (random, out of order)
       both meet the dense-rate goal.
   * - R4
     - The lanes read the single-port query memory every cycle, so ingress cannot write a new
       query without pausing the array or waiting for the ring to drain.
     - medium
     - Each lane keeps its bytes of the active query in local registers, loaded while the
       query's first document is scored; the query memory is read 8 cycles a query.
     - ``test=phases`` sends query packets at every phase of a document; ``test=workload``
       meets the dense-rate goal with queries arriving while the array is busy.
   * - R5
     - Eight terms whose lists share their documents advance all eight cursors on every
       candidate, which needs two blocks a cycle against one read a cycle.
     - medium
     - None to the memories, which the requirements fix. The specification states the walker
       rate as one candidate a cycle while at most four cursors advance together, and 4/k for k.
     - ``test=walker`` with eight identical lists checks the results and prints the rate
       (``walker_candidates_per_cycle_k1`` to ``_k8``): 1.000, 0.889, 0.727 and 0.421
       candidates a cycle for 1, 2, 4 and 8 cursors, below the target for two or more cursors.
       Each cursor had one prefetched block and a refill arrives 3 cycles after its grant, one
       grant a cycle. Each cursor now has a second block and the grant of rows W1 and W8, and
       ``test=walker +case=walker_rates`` gives the target for every k from 1 to 8.
   * - R6
     - ``m_axi_arready`` seen one cycle late leaves a request on the bus after its handshake, so
       a second read with the same ID is accepted. A freeze while valid and ready are high
       repeats a beat likewise.
     - high
     - An incoming ready enables its own port register in the same cycle; outgoing readies are
       registered and fall two entries before full; port registers are never frozen.
     - ``test=protocol`` toggles ``m_axi_arready`` and ``m_axis_tready`` at random every cycle
       under the bench's AXI and AXI-Stream assertions.
   * - R7
     - Reset in mid-traffic with the top 32 full: the list's clock gate is closed, so the list
       keeps its entries and the next query is pruned by a stale threshold. At power-up the
       enables start unknown.
     - high
     - Reset forces every clock-gate enable on (inside the clock-gate wrapper); the stall
       registers reset to 0; the minimum reset length is 4 cycles.
     - ``test=reset``: reset with the top 32 full and a stall held, then a beat in the first
       cycle after reset; the four-state simulation after reset.
   * - R8
     - Five 33.25 um macros in 195 um leave three 9.6 um channels, too small for the R register,
       return buffer, write select and hold buffers and for 1,024 macro pins on each wall.
     - medium
     - Tile channels of about 20 um, the dense region widened, and the whole R channel at the
       mouth of the tile 0 and 1 channel, where the return buffer and write select then sit,
       with the pins spread over 90 um on M5 and M7.
     - The trial placement (Kudus-HRS runs, Trial placement at 909 ps) overflowed 3,242 times
       under tile 0 with the R data split over two channels in a 55% core. The release run's
       global route, at the 53% outline with the R channel at one mouth, has no overflow. The
       closure run's global route, with 11,036 hold buffers from the clock-tree stage, has none
       either, though 0.58% of its GCells carry more guides than tracks on some layer, mostly
       M2; its detailed route ended clean after five passes, and so did the ECO's full route on
       the same guides. In the signed-off block, which ``make signoff`` at 97d6385, a0e9037 and
       f42fea2 built from empty folders, 0.63% of the global route's GCells carry more guides than tracks on some
       layer (``runs/closure_congestion.png``), and both the base flow's and the ECO's detailed
       routes ended clean after seven passes (Kudus-HRS runs, Closure run, Second whole run
       from an empty build folder, Whole run at a0e9037, Whole run at f42fea2).
   * - R9
     - Straps reaching the macros' M4 supply stripes would sit on M5 to M7, which carry the
       signal buses across the macros.
     - medium
     - Straps on M9 only; rails and macro stripes reach them by via stacks with legal cut
       pitches, one cut a level under the rails.
     - The floorplan check's layer list; sign-off's routing top layer, grid and IR checks. The
       release run had M8 straps over the macros and failed IR at the register file (14.4%),
       whose stacks they had cut to five of each net; its routing left 45 markers at the wide
       rail stacks' M3 pads. Both are changed for the next run (Kudus-HRS runs, Release run).
       The second release run routed clean and dropped 4.0% on VDD at the register file, whose
       one VDD strap crossed it at its edge; the ECO's second strap there brought VDD to 2.0% and
       VSS to 2.8% (Kudus-HRS runs, ECO runs). The grid now adds such straps itself, six at the
       floorplan, and the base flow's routed block dropped 2.03% on VDD and 1.61% on VSS, both
       at the register file, with routing clean. The signed-off block, which ``make signoff`` at
       97d6385, a0e9037 and f42fea2 built, drops the same after its ECO: 2.03% on VDD and 1.61% on VSS, at the register
       file and its read-clock buffer (Kudus-HRS runs, Closure run).
   * - S1
     - A block with a wide range and a small maximum is skipped because the summed bounds are
       low, while another cursor's block ends earlier and its next block has a large maximum. A
       document in both lists then loses the skipped impact or is lost. A late skip decision can
       also apply to a cursor that has moved to another block or query.
     - high
     - Only cursors whose current block ends at the smallest last ID among the active cursors'
       current blocks may drop it; decisions carry the walker's block epoch and are discarded if
       it moved.
     - ``test=walker`` with the blocks of the failing case and tight block maxima, where a
       maximum 8 lower would lose a winning document.
   * - S2
     - Reads issued in consecutive cycles: when the stall freezes the stage after a capture
       register, the capture register still loads the next word and the word it held is lost.
     - high
     - Capture registers freeze with the stage after them. In the last stalled cycle the last
       read before the freeze is repeated, with writes to that macro held back, so the word is
       on the macro output when the stages restart.
     - ``test=stalls`` and ``test=workload``, every score checked.
   * - S3
     - A short query behind a full result buffer requests the stall until the buffer is empty,
       but the stall also froze the buffer's readout, so it never empties. The freeze also
       arrived one cycle after the end marker had copied its list.
     - high
     - The result buffer readout runs during the stall, controlled only by room in the output
       queue; the request is raised while a marker is within two stages of top K.
     - ``test=stalls``: a full query followed by one-document queries with ``m_axis_tready``
       held low.
   * - S4
     - A configuration packet changes the embedding base while 40 candidates of an earlier query
       still wait to be gathered, so they are read from the new table with no error reported.
     - high
     - Each query slot keeps a copy of the base in effect when the query's header arrived, and
       the gather engine forms the address from the candidate's slot.
     - ``test=index``: a base change while an earlier query's candidates are still queued.

Walker refill review
--------------------

The walker's refill was changed for release 1.1 (two block slots a cursor, Kudus-HRS
specification, Term walker). The change was reviewed before its RTL in the same way, by working
k cursors changing block together, skips with two blocks held, the stall in each refill cycle, a
query start and a reset in mid-refill and an index load behind a running query through a cycle
model of the written rules. Rows W1 to W7 are the faults that a failing case could show, and
rows W8 and W9 two that the ports showed later. The
covering runs are in ``design.json`` and pass at the release 1.1 RTL (Kudus-HRS runs, Walker
refill).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Eight identical lists of full blocks under the fixed-priority grant. After a shared block
       change the low cursors win the grants for their second blocks while the walk waits for
       the high ones, and the memories fall idle once every cursor holds two. The walk gives
       12 candidates in 28 cycles (0.43 against 0.5), and 0.60, 0.55 and 0.48 for k = 5 to 7.
     - high
     - A cursor with no current block is granted first, then a cursor with no block in hand,
       then the lowest-numbered asking cursor (see W8). The cycle model
       (``model/walker_rate.py``) then gives 4/k exactly, and the derivation in the
       specification covers the grant order.
     - ``test=walker +case=walker_rates``: 1.000 for k = 1 to 4, then 0.800, 0.667, 0.571 and
       0.500, judged as goals for every k.
   * - W2
     - The changed text no longer said that the walk waits while an active cursor has no
       current block. Read as "a cursor is active while it holds a block", the walk emits the
       first cursor's documents with partial match masks and emits them again later.
     - medium
     - The specification defines an active cursor (from the query start to its last posting,
       never for a term with no blocks) and states that no candidate leaves while an active
       cursor lacks a current block. The RTL already held the walk (``all_ready``).
     - ``test=stalls +case=refill``: k = 2, 3, 4, 5 and 8 on full, partial, ragged and offset
       block partitions, with a term of no blocks, every result checked.
   * - W3
     - A skip decided while a cursor waits for its block, counting that cursor as a zero bound,
       drops a block whose document also lies in the waiting cursor's next block, and the score
       is wrong.
     - high
     - The bounds are summed only in a cycle in which every active cursor has a current block.
       The RTL already took its snapshot only then; the specification now says so.
     - ``test=stalls +case=refill``: groups in which all cursors, or two or more, drop their
       blocks together, most skips with two blocks in hand, every result checked.
   * - W4
     - "Loads a block" could be read as a refill capture. Counted so, the epoch moves on every
       cycle at k >= 4 and no skip survives; counted only on captures, a decision is applied to
       a block that has just replaced the one it was taken on.
     - medium
     - The epoch moves when a cursor replaces its current block or a query starts, never on a
       capture into a slot.
     - ``test=walker`` (its skip window and S1 case) and ``test=stalls +case=refill``.
   * - W5
     - The text did not say whether refills go on while the walker waits on its own (a full
       candidate queue). A capture held by that wait would lose the memory word.
     - medium
     - Only the global stall freezes the grant and the capture; the walker's own waits stop only
       the advance.
     - ``test=stalls +case=refill``: 336 queries made so that the stall starts with refills in
       flight and on captures; ``test=workload`` fills the candidate queue.
   * - W6
     - "Blocks left" counted as blocks not yet taken lets a 2-block list ask for a third block,
       which belongs to the next list.
     - low
     - The list position counts blocks not yet granted and moves at each grant.
     - ``test=stalls +case=refill``: ragged lists of 1 and 2 blocks beside others, and lists
       reloaded behind a running query.
   * - W7
     - The derivation said that asking in the change's own cycle fails for k >= 4; it fails for
       k >= 3.
     - low
     - Corrected.
     - none needed
   * - W8
     - A walk that resumes after a wait on the full candidate queue, every cursor with its
       current block and two prefetched blocks. The cursors run short at different times, and
       under the grant of W1 a cursor that still walks its current block ranks with the one the
       walk waits for: 0.55 candidates a cycle at k = 7, and 0.60 at k = 6 in the cycle model.
     - medium
     - Asking cursors with no current block are granted first (``head_valid``, a register).
       The cycle model gives 4/k from an empty start and after 400 random holds for each k.
     - Walker testbench ``test=resume`` (k = 1 to 8, fails below target) and ``test=walker
       +case=walker_rates``, both 0.545 to 0.551 at k = 7 under the grant of W1. Walker
       testbench ``test=phases`` (three more resume states), 0.604 at k = 6 and 0.543 and 0.545
       at k = 7 under the grant of W1.
   * - W9
     - One term whose blocks after the winners cannot win, walked freely. The skip decision
       took 7 cycles from its snapshot and a full block is current for 4, so the epoch check
       discarded every decision and no block was skipped.
     - medium
     - The decision takes two cycles, comparing ``b' x S`` with a limit formed from ``T`` and
       ``B`` in place of the fused bound, so a full block that cannot win is left after 3
       cycles.
     - Walker testbench ``test=skip``, one cursor and two on one list, against a twin that
       cannot skip: 3.00 cycles a block against 4.00, and 4.00 against 4.00 before.

Weaknesses that no test here shows:

* A fault that lowers the walker's bound sum ``S`` makes it skip blocks that it should walk. The
  results stay exact wherever the skipped documents would have lost anyway, and the rate runs
  check only a lower bound (with one carry bit of ``S`` inverted by hand the walker testbench's
  resume run gave 1.333 at ``k = 3`` and passed). Only a skipped winner shows it.

* The cycle model gives the grant of W1 0.496 at k = 8 as the lowest of its resumed walks, but
  that walk takes 6 cycles more than 4/k allows over 400, 2,000 or 10,000 candidates alike, so
  its long-run rate is 0.500. No resume state that the walker testbench reaches (zero to eight
  leading losers) makes that grant miss at k = 8, and its miss at k = 6 is seen in one resume
  state only (three leading losers).
* For k = 5 to 8 the rate is exactly at its target in every run, with no margin. The walk runs
  in a pattern two blocks long (8 candidates every 2k cycles), so the drain after a walk's last
  read takes 6 or 7 cycles by the parity of its length. A pair of walks whose lengths differ by
  an odd number of blocks therefore reads one cycle off (0.797, 0.665, 0.570 and 0.499 for 60
  and 123 blocks behind one leading loser, and a cycle better with three). Traces of those walks
  showed a read on every cycle of the steady walk, and the offset stayed one cycle for every
  odd difference from 1 to 83 blocks. Every run uses an even difference (12, 50, 60 and 100
  blocks). Longer walks do not fit in the posting memories.

* A prefetched-slot capture or a block load that ignored the stall is not seen at the ports,
  because during a stall the memories repeat their last read and no index write can reach a
  block that a query holds. Both faults, made by hand in a scratch copy of the RTL, passed every
  bench run.
* ``test=stalls +case=refill`` checks results only after its last reset, so its first six
  resets (one on a held stall, four in walks and one after beats through the input buffer) are
  checked for port behaviour and recovery only. Its last two resets land with the input buffer
  two places on and with three beats held in it, which is what shows a reset that leaves the
  buffer's places, count or head flag alone (Kudus-HRS runs, Resets of the input buffer).
