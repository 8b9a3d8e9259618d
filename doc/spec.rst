Kudus-HRS specification
=======================

Kudus-HRS is one scoring slice of a search query accelerator that carries 64 slices, one for each
HBM3E pseudo-channel. The slice holds a working set of posting lists on chip, walks them
document-at-a-time for one query at a time, reads the int8 embedding of each candidate that can
still reach the top 32 from its pseudo-channel, and fuses the lexical and dense scores into a
sorted top-32 list. Its results equal exhaustive scoring of every document in the union of the
query's lists, bit for bit.

It is hardened as one flat block in ASAP7 at 1.1 GHz (909 ps), timed at SS (0.63 V, 100 C) with
5% OCV and at FF for hold. The ports, packets and results are in Kudus-HRS interface. The
limits that sign-off holds it to are the specification's, in ``signoff/kudus_hrs.limits.toml``.

Scoring
-------

For a query with terms ``t`` (weight ``w_t``, posting list ``P_t``) the candidate set is the
union of the lists. For each document ``d`` in it:

* the lexical score is ``L = sum of w_t x impact_t(d)`` over the terms whose list holds ``d``,
  an unsigned 19-bit integer, read as Q5.14;
* the dense score ``x`` is the dot product of the query's and the document's 256 int8
  elements, a signed 24-bit integer, read as Q10.14;
* the fused score ``s`` follows from the steps below.

Every step works on integers that carry 14 fraction bits. ``rnd(p)`` takes an exact product
with 28 fraction bits to 14, to nearest with ties away from zero:
``rnd(p) = sign(p) x floor((|p| + 2^13) / 2^14)``. ``sat(v)`` clamps ``v`` to the signed 24-bit
range, -2^23 to 2^23 - 1. The coefficients are sign-extended Q2.14.

=====  ====================================  =====================================
Step   Operation                             Note
=====  ====================================  =====================================
1      ``m1 = sat(rnd(a2 x x))``             Horner, first product
2      ``h1 = sat(m1 + a1)``                 Horner, first sum
3      ``m0 = sat(rnd(h1 x x))``             Horner, second product
4      ``c  = sat(m0 + a0)``                 calibrated dense score
5      ``l  = sat(rnd(b x L))``              lexical term
6      ``s  = sat(c + l)``                   fused score
=====  ====================================  =====================================

This is Horner's rule for ``a2 x^2 + a1 x + a0`` in the order of the linearizer in Low vs High
Level Programming for FPGA (Examples, Example 1), with a rounding and saturation after each
multiply and add as its fixed-point stages have. Each step is monotone in its inputs. With
int8 embeddings and 8-bit weights and impacts (``|x| <= 2^22``, ``L < 2^19``), steps 1 and 5
never saturate, and step 2 only when almost every element of both vectors is -128, so steps 3,
4 and 6 are where saturation is seen.

The top 32 of a query are the 32 documents with the highest ``s``, and between equal scores
the lower document ID ranks first. A document whose read failed is left out (Kudus-HRS
interface, Read master). If ``c`` of any scored document is above the query's dense bound, the
trailer's bound-exceeded bit is set, because pruning is then no longer rank-safe for that
query.

Pruning
-------

The fused upper bound of a lexical bound ``Lb`` is ``U(Lb) = sat(B + sat(rnd(b x Lb)))`` for
``b >= 0`` and ``U(Lb) = B`` for ``b < 0``, where ``B`` is the query's dense bound. It is at least
``s`` of every document whose lexical score is at most ``Lb`` and whose ``c`` is at most ``B``.

The threshold of a query is the score of its 32nd entry, valid only once the list holds 32
entries. A document may be pruned only by its own query's valid threshold ``T`` and only when
``U <= T``. Such a document cannot enter: the list is full, and every entry in it has a lower
document ID, because the walker emits each query's documents in increasing ID order, so an equal
score loses the tie. The threshold of a query never falls, so a compare against an older
threshold only prunes less.

Pruning happens in three places:

* the walker skips a block when the summed block bounds cannot win (Term walker);
* the lexical scorer drops a candidate when ``U(L) <= T``;
* the gather engine compares ``U(L)`` again, against the newer threshold, before it reads.

A top-K insert reaches the compares of the walker, the scorer and the gather engine within 4
cycles (RTL assertion in the top-K unit).

Units and data flow
-------------------

The data flow runs west to east: ingress, query slots, term walker, lexical scorer, candidate
queue, gather engine, return path and tiles, dot-product array, fusion, top K and result
buffer, egress.

Ingress and query slots
~~~~~~~~~~~~~~~~~~~~~~~

Ingress parses one packet at a time. A query takes one of 8 query slots in a ring. Its term
descriptors, dense bound, coefficients, query ID and the embedding base address in effect at its
header are kept in the slot's flops, and its embedding goes to the query memory as two beats a
row (slot ``q``, rows ``8q`` to ``8q + 7``). The query becomes visible to the walker when its
last beat is accepted. A slot is freed when the query's end marker reaches top K and its result
has been copied to the result buffer. Configuration writes the base register at once, and each
query uses its own copy, so a new base never applies to an earlier query's reads.

An index load waits until every earlier query has left the walker, then writes one block a
cycle: postings 0 and 1 to word ``b`` of posting buffer 0, postings 2 and 3 to word ``b`` of
posting buffer 1, and ``{count - 1, max impact, last ID}`` to entry ``b`` of the block-maxima
table.

Term walker
~~~~~~~~~~~

The walker runs one query at a time with 8 cursors, one for each term. Each cursor holds its
current block (4 postings and its block maximum) and up to two prefetched blocks in flops, each
read from both posting buffers and the block-maxima table at one address in one cycle. Each
cycle the smallest current document ID over the active cursors is found with a pairwise compare
matrix (28 comparators and a one-hot select), every cursor on that document advances, and one
candidate leaves with its match mask.

Rate. The memories give one block (up to 4 postings) a cycle. The walker's target is one
candidate a cycle while at most four cursors advance together on full blocks, and ``4/k`` a
cycle when ``k`` cursors do. It also waits when the candidate queue is full and while the stall
holds. A cursor takes at most one block every second cycle, because it holds at most two blocks
in hand or in flight and a refill can be taken 3 cycles after its grant. A term whose blocks
hold one posting therefore gives at most 0.5 candidates a cycle.

Refill. Each cursor has two block slots, used in turn: a refill is written to the slot after
the one written last, and a block change takes the older prefetched block. A cursor asks for a
refill while its prefetched blocks and its refills in flight number fewer than two, as held in
its registers at the start of the cycle, and while its list has blocks not yet granted. The
refill timing is:

* grant order: one grant a cycle, to the lowest-numbered asking cursor that has no current
  block; when every asking cursor has one, to the lowest-numbered asking cursor that has no
  block in hand; and otherwise to the lowest-numbered asking cursor;
* refill latency: a refill granted in cycle ``g`` puts its address on the memories in ``g + 1``;
  the block is captured from the memory outputs at the end of ``g + 2`` and can be taken from
  ``g + 3``;
* blocks in hand: at most two prefetched blocks and refills in flight together, a cursor.

A refill lands in a slot that is free: with two blocks in hand no refill is in flight, and with
one the refill's slot is the other one. A block change and a refill capture in the same cycle
therefore never meet in one slot. The grant, the refill capture, the block change and the advance
are all frozen by the stall. The walker's own waits (a full candidate queue, or a cursor waiting
for a block) stop only the advance, so refills go on during them.

A cursor is active from the query start until it has advanced past the last posting of its
last block, and a term with no blocks is never active. No candidate leaves in a cycle in which
an active cursor has no current block. Such a cursor takes its older prefetched block as soon as
there is one.

Derivation. With ``k`` cursors on full blocks at the target, the cursors change block together
every ``P = max(4, k)`` cycles. After a change in cycle ``T`` the ``k`` cursors ask in ``T + 1``
and are granted in ``T + 1`` to ``T + k``; as ``k <= P``, the grants keep pace with the changes.
The last of those blocks can be taken from ``T + k + 3``.

* With one block in hand, as in release 1.0, that block is needed at the next change,
  ``T + P``, which holds only for ``k = 1``. Asking in the change's own cycle would gain one
  cycle but put the grant behind the compare matrix, the path that set release 1.0's worst
  setup slack (a cursor's refill state through the advance to a block clock-gate enable), and
  still fails for ``k >= 3`` (``T + k + 2 > T + P``).
* With two blocks in hand, the block granted after the change in ``T`` is needed at the change
  in ``T + 2P``, the other block in hand serving ``T + P``. ``T + k + 3 <= T + 2P`` holds for
  every ``k`` up to 8 (``k = 8``: 11 against 16; ``k = 4``: 7 against 8). For ``k >= 4`` the
  memories are then read every cycle, which is the target.

The grant order matters once ``k > 4``, where the memories have no spare cycle. With the
lowest-numbered cursor always first, a cursor that has just taken its block asks again for its
second block and wins over a higher-numbered cursor that the walk is waiting for. The memories
then fall idle once every cursor has two blocks in hand or in flight, and a cycle model of the
walk gives 0.60, 0.55, 0.48 and 0.43 candidates a cycle for ``k`` = 5 to 8. Serving first the
cursors with no block in hand is enough from an empty start, but not after a wait on the
candidate queue, when every cursor resumes with two blocks in hand. The cursors then run short
at different times, and a cursor that still walks its current block ranks with the one that the
walk waits for, which gives 0.60 at ``k = 6`` and 0.54 at ``k = 7``. The cursors with no current
block, which are the ones the walk waits for, are therefore served first, and the model gives
``4/k`` exactly (0.80, 0.67, 0.57 and 0.50) from an empty start and as the lowest rate of 400
walks resumed after random holds on the advance, for each ``k``. Every asking cursor is still
granted, because each other cursor can pass it over at most twice before it has two blocks in
hand or in flight and stops asking, and the walk cannot move on without a cursor that waits.
The cycle model is ``model/walker_rate.py``. With one block in hand it gives release 1.0's
measured rates (1.000, 0.889, 0.727 and 0.421) exactly.

The second slot costs 152 flops a cursor (four 30-bit postings, the 2-bit count, the 8-bit
maximum and the 22-bit last ID), 1,216 in all, with two pointer bits and two count bits a
cursor. The block change selects between the two slots in front of the current-block flops,
from registers only, so the compare path keeps its depth, and the memory outputs still go
straight into capture flops. A pool of spare blocks shared by the cursors would hold fewer
flops, but it needs a cursor tag an entry and a select in front of every cursor's capture flops,
on the memory outputs; it was not built.

The testbench measures the rate at the ports. Its walker run (``test=walker +case=walker_rates``)
prints ``FIGURE walker_candidates_per_cycle_kN`` for every ``k`` from 1 to 8. Each figure comes
from two queries on the same lists of full blocks, the second with more blocks (400 more
candidates for ``k`` up to 4, 240 for ``k`` from 5 to 8). For ``k`` up to 4 every term reads the
same list, and a spacer term whose one block lies past the list wins last. For larger ``k``,
``k - 1`` terms read one list and the last term reads a list of the same documents whose blocks
peak at another posting. Each candidate therefore advances all ``k`` cursors. No block in these
queries can be skipped, because every block after the winners' has a summed bound above their
scores.

The input waits before each measured query until every earlier result has arrived and no read is
outstanding, so each walk starts on an empty slice. From the first measured query on, the
testbench's memory returns every burst in order, 16 cycles after its address, so the two walks
of a pair differ only where their lists differ. The threshold is valid only once the 32 winners
have been scored, and until then every candidate is queued. Each walk is therefore held by the
full candidate queue while its first candidates are read, and resumes with two prefetched blocks
on every cursor. After that every candidate past the winners is pruned by the scorer, and the
walker is no longer held by the dense array. The hold lies in the part that both walks share,
and each walk ends when the index load behind its query is taken. The rate is the extra
candidates over the extra cycles, so start-up and the hold are not counted. It is the rate of a
walk resumed after a wait on the candidate queue.

=========================  =====  =====  =====  =====  =====  =====  =====  =====
Cursors advancing (k)      1      2      3      4      5      6      7      8
Candidates a cycle         1.000  1.000  1.000  1.000  0.800  0.667  0.571  0.500
Target                     1      1      1      1      0.8    0.667  0.571  0.5
=========================  =====  =====  =====  =====  =====  =====  =====  =====

The figures are from ``make bench`` at commit 9ed8d7b. Sign-off's goals hold every ``k`` to its
target, with bounds of 0.666 and 0.571 at ``k`` = 6 and 7, the target cut to the three decimals
that the figure is printed with.

The walker testbench (``kudus_hrs_walker_tb``, an extra bench of sign-off) checks the same rates
in two more ways and fails a run below a target. Its ``test=rate`` walks end before the
candidate queue fills, so they start empty and are never held (``FIGURE walker_rate_kN``). Its
``test=resume`` walks are held by the full queue until every cursor has its current block and two
prefetched blocks (``FIGURE walker_resumed_rate_kN``). Its ``test=phases`` walks are those of
``test=resume`` behind one, two and three losing documents (impact 1) placed ahead of the
winners (``FIGURE walker_phaseN_rate_kK``). The threshold is then first valid at the losers'
score, which prunes only the later postings of impact 1, and reaches the winners' score once the
last winners have been scored, so the walk is released in steps and runs free from another
posting and refill state. Every run gives the first row of the table. Its
``test=skip`` run times a one-term walk whose blocks after the winners can all be skipped
against a twin whose blocks cannot, with one cursor and with two on the same list, and fails
unless a skipped block takes fewer cycles than a walked one. It does so once with the skippable
blocks' summed bound far below ``T`` and once with it equal to ``T``, where any rise of ``S``
stops the skips. It measures 3.00 cycles a skipped
block against 4.00 in every walk (``FIGURE walker_skip_cycles_per_block``,
``walker_walk_cycles_per_block``, their ``_two_``, ``_near_`` and ``_near_two_`` forms, ``make
bench`` at 59a0151).

The dense array needs one candidate every ``256 / LANES`` cycles (16 at 16 lanes), so the walker
does not limit the dense rate. It sets the time of queries whose candidates are mostly pruned.

Block skip. Each cursor's block bound ``w x block maximum`` is formed when the block is
loaded. The walker sums the bounds of the active cursors' current blocks (``S``) and finds the
smallest last document ID over those blocks (``Lmin``). If the query's threshold is valid and
``U(S) <= T``, every cursor whose current block ends at ``Lmin`` drops the rest of that block.
No document up to ``Lmin`` can win, because each of its postings lies in a current block, so its
lexical score is at most ``S``. Cursors whose blocks end later keep their postings, and the
documents among them up to ``Lmin`` are pruned by the scorer, which reads the same or a newer
threshold. The sums are taken only in a cycle in which every active cursor has a current
block, so a cursor that waits for its block never counts as a zero bound.

The decision takes two cycles. ``S``, the mask of the cursors at ``Lmin``, ``b`` and ``B`` are
registered in the cycle of the snapshot. In the next cycle ``U(S) <= T`` is decided as
``b' x S < ((T - B + 1) x 2^14) - 2^13`` with ``b' = max(b, 0)``, or ``T`` at the largest score,
which is the same test without the rounding and saturation (``rnd(b x S)`` stays below 2^20),
and the decision is registered. A skip therefore applies in the second cycle after its
snapshot. A block that cannot win is left after 3 cycles at one candidate a cycle, against 4 to
walk a full block, and a block of 3 postings or fewer is walked to its end. The test reads the
front's registered copy of the threshold, so a top-K insert reaches it within 4 cycles.

The decision carries the walker's block epoch, a count that moves whenever any cursor replaces
its current block (at a block change, a skip or a first block) or a query starts. A refill
captured into a slot does not move it. A decision whose epoch has moved is discarded.

Lexical scorer and candidate queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scorer sums ``w x impact`` over the matched cursors into the 19-bit ``L`` and drops the
candidate if ``U(L) <= T``. Survivors, and one end marker a query, go into the candidate queue
(the 64 x 64 register file): document ID, ``L``, query slot and end marker. The walker stops
when the queue's free entries do not exceed the candidates in flight to it.

Gather engine, return path and tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gather engine pops the queue, compares ``U(L)`` with the newer threshold, takes the next
position of a ring of 32 gather slots and issues one read with ``arid`` equal to the slot. An end
marker takes a ring position without a read. A slot is reused only after its document has been
scored. Beat ``i`` of slot ``s`` is written to tile bank ``(s + i) mod 4``, row
``2s + (i div 4)``, counted by a per-slot beat counter. A beat whose bank is being read by the
lanes in that cycle waits in the return buffer and is written in a later cycle.
``m_axi_rready`` falls two entries before the return buffer is full. The return path and the
tile writes are not frozen by the stall.

Dot-product array
~~~~~~~~~~~~~~~~~

Documents are scored in ring order. The array starts a document when all 8 of its beats are in
the tiles, and otherwise inserts a bubble. Each cycle ``LANES`` int8 lanes multiply one slice of
a tile row by the same slice of the query row, an adder tree reduces them and an accumulator
gives the 24-bit dot product after ``256 / LANES`` cycles. Each lane keeps its bytes of the
active query's embedding in its own registers (2,048 bits in all), loaded from the query memory
while the query's first document is scored, so the query memory is read only 8 cycles a query.

Fusion, top K and egress
~~~~~~~~~~~~~~~~~~~~~~~~

Fusion evaluates the six steps of Scoring with one pipelined multiplier used in turn for the
three products. Top K keeps 32 entries sorted by score and then by lower document ID, and
inserts with 32 parallel compares. At an end marker the list, the query ID and the status bits
are copied into the result buffer and the list is cleared, so the next query starts at once. The
result buffer is read into the output queue in front of ``m_axis`` whenever the queue has room,
also while the stall holds.

Stall
-----

The global stall is the OR of two requests:

* result side: an end marker is in top K's score or insert stage while the result buffer still
  holds a result, or the marker is in the score stage while the marker ahead of it copies its
  list (the copy itself is used, because a frozen marker ahead copies nothing and a request made
  from it alone would hold the stall for ever);
* return side: the return buffer has reached its high-water mark (one entry below full). Because
  ``m_axi_rready`` already falls two entries before full, this request is a backstop. Traffic
  reaches it only when a stall repeats the lanes' read of one bank during a run of returned
  beats for that bank (test=stalls, last phase).

The request is registered, and the registered stall freezes every pipeline stage through its
clock gates in the next cycle, with no skid buffer between stages. The stall register is
replicated, one copy a region, each driving only its own clock-gate enables. Port registers,
the return path, the tile writes, the result-buffer readout and the output queue are never
frozen.

Memory reads and the stall. A macro's read data is on its output for one cycle, and any access
changes it. A capture register after each macro freezes with the stage after it, so the word
that was on the macro's output in the first stalled cycle is lost. In the last stalled cycle the
slice therefore repeats the last read issued before the freeze, and holds back any write to that
macro in that cycle, so the same word is on the output when the pipeline restarts. The stall
lasts at least two cycles for this reason. Reads to a macro never meet writes to the same word
while a stall holds, because a tile row is written only before its document is scored and a
query row only before its query starts.

Clocking, reset, test and clock gating
--------------------------------------

There is one clock, ``clk``. Mode ``func`` runs it at 909 ps with ``scan_en`` at 0, and
``scan_shift`` at 10 ns with ``scan_en`` at 1. Nothing is asynchronous.

Reset is synchronous and active low. ``rst_n`` lands in a port register, whose output clears
the port handshake registers at the next edge, and then passes through a replicated reset stage
to every other register. The internal reset therefore starts two cycles after ``rst_n`` is first
sampled low and ends two cycles after it is first sampled high. Reset forces every clock-gate
enable on, so a register behind a closed gate is reset too, and the stall registers reset to 0.

The minimum reset length is 4 cycles. One cycle of internal reset clears every register, since
the gates open in the same cycle. The other three cover the port register and the reset stage,
so that the port handshakes are closed before the internal reset starts and the memory
controller and network endpoint, which reset with the slice, see ``rst_n`` low for as long.

Every flop is a scan flop on one of 16 chains, stitched by placement; the SRAMs are not scanned.
Register groups sit behind the clock-gate wrapper (ICGx1 with SE on ``scan_en``) with enables
from valid and stall, so that at least 80% of flops are gated.

Memories
--------

==========================  ===================  =====  ==================================================
Role                        Macro                Count  Organisation
==========================  ===================  =====  ==================================================
posting buffers             fakeram_256x64       2      word b: two postings of block b, 30 bits each
block maxima                fakeram7_256x32      1      entry b: last ID [21:0], max impact [29:22],
                                                        posting count - 1 [31:30]
embedding tiles             fakeram7_64x256      4      beat i of slot s in bank (s + i) mod 4,
                                                        row 2s + (i div 4)
query embeddings            fakeram7_64x256      1      slot q in rows 8q to 8q + 7
candidate queue             fakeregfile_64x64    1      document ID, L, query slot, end marker
==========================  ===================  =====  ==================================================

Each macro sits behind a wrapper module. The project has its own behavioural models of the
macros, because the kit ships an empty stub for fakeram7_64x256 and a model with other ports for
the register file. The SRAM views are typical only, so sign-off derates them by 10%, and their
218 ps clock-to-output (240 ps derated) is counted in every budget.

Size and lane count
-------------------

The planned size is about 100,000 cells at synthesis and 112,000 placed, at ``LANES = 16``.
Registers dominate: about 20,000 flops hold the cursors' current and prefetched blocks, the
eight query slots, the top K list and its result buffer, the gather ring and the lanes' query
bytes. The first synthesis of the full slice gave 107,715 cells at 32 lanes and 97,689 at 16
(Kudus-HRS runs, Trial synthesis and the lane count), so the lane count moves the total by only
about 10%. We set ``LANES = 16``. One document is then scored every 16 cycles, 68.75 M documents
a second, and the R channel is used half the time.

The slice gave 102,007 cells at RTL freeze (23,334 um2 with the macros), and 101,998 at
synthesis and 111,702 placed in the second ECO run (Kudus-HRS runs, run table). These are the
counts of the logic as specified. Nothing is padded or cut to meet the plan.

Clock tree
----------

The clock enters at the middle of the south edge, where ``clk`` and ``rst_n`` are placed. The
clock gates are split to sit among their flops, the tree is built to the gates and the free
flops, and each SRAM clock pin has its own buffer, fed so that the memory is clocked about
10 ps before the registers' mean arrival. The skew over every clock sink, the registers and the
macro clock pins, must stay within 80 ps at every corner. The physical design note below gives
the steps.

.. include:: physical.rst
   :start-line: 2

Throughput figures
------------------

The sustained-workload run of the testbench prints ``FIGURE dense_lanes N`` (the ``LANES``
parameter) and ``FIGURE dense_cycles_per_document X``. ``X`` is counted at the ports: the
number of cycles from the first R beat of the run to the first cycle in which the last query's
trailer is offered on ``m_axis``, inclusive, divided by the number of bursts completed on R.
Every document must be scored before its query's trailer leaves, and every cycle of the window
counts, stalled or not, so ``X`` is never better than the array's rate in unstalled cycles. The
specification's goal is ``X x LANES / 256 <= 1.03``. It holds for the testbench's memory,
which returns each burst 4 to 32 cycles after its address, in any order and with the beats of
different bursts interleaved. The 32 reads in flight cover ``32 x 256 / LANES`` cycles of
scoring, so a memory slower than about that (256 cycles at 32 lanes) lowers the rate.
