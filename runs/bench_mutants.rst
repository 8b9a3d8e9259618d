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
