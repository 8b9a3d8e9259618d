Resets of the input buffer
==========================

The input buffer of the ingress (``rtl/kudus_hrs_ingress.sv``, Beat buffer) holds the parser's
head beat in a register and up to three beats behind it in a queue with a read place, a write
place and a count. Each of the four lines that clear these at reset was removed by hand, one at a
time, in a scratch copy of the RTL at 1c44767, and ``signoff run signoff/kudus_hrs.toml --only
bench`` passed every time (15 of 15). None of the four is in the RTL; the RTL is that of 1c44767.

Why the bench did not see them
------------------------------

``s_axis_tready`` is a register that counts the queue, the head, the port register and the beat
that ready lets in this cycle, and falls when they reach four. When the parser stops on a steady
input, the queue therefore takes exactly three beats before ready falls, and it empties again
before ready rises. Beats pass through the queue three at a time, so its read and write places
come back to the first entry after every stop. Another number of beats passes only where the
input stops while the parser does: at a reset point or at the end of the input.

Prints of the queue's places, count and head flag at every reset, added to a scratch copy of the
ingress and not committed, showed them all at zero at the three resets of ``test=reset`` and the
six of ``test=stalls +case=refill`` at 1c44767. A reset that left any of them alone changed
nothing, and the testbench reaches the slice through its ports only.

The test
--------

The reset case and the main testbench are part of the specification's locked bench, so the
test is in the refill case, which ``model/make_cases.py`` writes and the bench runs as
``+test=stalls +case=refill`` (it checks results after its last reset only). Its resets now end
with two more (``refill_reset`` in ``model/make_cases.py``):

* After the fifth reset, two one-beat packets of unknown type and two configuration packets.
  The second bad packet waits a cycle for the first one's status, so the two configuration beats
  behind it pass through the queue. They are the last beats before the reset point, so the queue
  then stands empty two places on, and the sixth reset lands after the testbench's 64-cycle wait,
  with no read outstanding.
* The last walk, of four cursors, has an index load of two blocks behind it. The load's header
  waits in the head register for the walk, and both block beats wait in the queue, when the
  seventh reset lands on the walk's first read.

After the last reset, the refill case's other parts run as before: 386 queries, their 3,203
result beats unchanged, and many stops of the parser that pass beats through the queue.

The same scratch prints, with the new case, at bench seeds 1 to 6 (``+seed``), which move the
result stream's ready and the memory's answers:

=============  ============  =============  =====  ==========
Reset          Read place    Write place    Count  Head beat
=============  ============  =============  =====  ==========
6th            2             2              0      none
7th (last)     0             2              2      index header
=============  ============  =============  =====  ==========

A reset that keeps the read place leaves it two entries off after the sixth reset, and one that
keeps the write place, two entries off after the seventh; one that keeps the count or the head
flag parses beats of the cut index load after the seventh.

Results
-------

``signoff run signoff/kudus_hrs.toml --only bench`` in the scratch copy, with the new refill case
and each fault in turn (first failing line shortened):

==================================  ===========  =================================================
Line removed at reset               1c44767      New refill case
==================================  ===========  =================================================
``queue_write <= '0;``              15 of 15     fails ``test=stalls,case=refill``: cycle 4498,
                                                 extra status beat ``800b000000000101``
``queue_read <= '0;``               15 of 15     fails ``test=stalls,case=refill``: cycle 4548,
                                                 extra status beat ``800d000000000401``
``queue_count <= '0;``              15 of 15     fails ``test=stalls,case=refill``: cycle 4498,
                                                 extra status beat ``802300000000020f``
``head_valid <= 1'b0;``             15 of 15     fails ``test=stalls,case=refill``: cycle 4498,
                                                 extra status beat ``8000000000000102``
none                                15 of 15     15 of 15
==================================  ===========  =================================================

With the read place kept, the bench built from the same scratch copy also failed the refill run
at bench seeds 2 to 7.

``make bench`` (``signoff run signoff/kudus_hrs.toml --only lock,design,bench,coverage,mutants``)
on the RTL of 1c44767 with the new refill case: lock, design, bench 15 of 15, coverage 100% of
lines and branches, mutants 29 of 30 (the survivor is still mutant 14, a saturation bit of the
prune bound) and 20 of 20. ``python3 model/test_model.py`` passes.

Gate simulation
---------------

``signoff run signoff/kudus_hrs.toml --only gatesim`` after ``make synth`` at 1c44767's RTL and
flow, with the new refill case: every one of the twelve runs passed on the synthesized netlist
from three random starts and from all ones, ``test=stalls,case=refill`` among them. The check
ended in error on the final netlist, which needs the ECO's routed block
(``build/flow/results/asap7/kudus_hrs/eco/6_final.odb``), not built in this folder::

   ERROR gatesim      12 of 13 items passed, 104 s
           error final/build: files.odb: there is no file build/flow/results/asap7/kudus_hrs/eco/6_final.odb

The final netlist of release 1.1 passed gate simulation with the refill case as it was before
(Kudus-HRS runs, Walker repair, Whole run at dddfa5f); with the new case it has not been run.
