Sustained workload
==================

``test=workload`` keeps the dense array busy with long queries. The case holds 7 queries over
unions of one to three of 8 posting lists (110 to 130 postings each, document IDs below 3,000),
1,442 documents in all, with random embeddings and coefficients (b < 0 in about one query in
five). Every query has a loose dense bound, so nothing is pruned and every document is read. The
memory model returns bursts after 4 to 32 cycles, out of order and with interleaved beats, and
holds ``m_axi_arready`` high. The testbench drives ``m_axis_tready`` low in a random quarter of
the cycles. The run is repeated with ``+seed=2``, which changes the memory's and the result
stream's random sequences but not the case.

The figures come from ``signoff run signoff/kudus_hrs.toml --only bench,coverage,mutants`` at
commit e69eae1 with the testbench, model and case changes described in Kudus-HRS runs, Bench and
mutants (third run), which were not yet committed. They are counted over the rate window, from
the first R beat to the first cycle in which the last query's trailer is offered.

=========================================  =================  ===========
Figure                                     ``test=workload``  ``+seed=2``
=========================================  =================  ===========
Rate window (cycles)                       23,176             23,157
Cycles with ``m_axis_tready`` low          5,838 (25.2%)      5,731 (24.7%)
Cycles in which a stall was possible       0                  0
Bursts completed                           1,442              1,442
``dense_cycles_per_document``              16.072             16.059
``dense_unstalled_cycles_per_document``    16.072             16.059
Goal ratio (``X x LANES / 256``)           1.0045             1.0037
=========================================  =================  ===========

Stall
-----

The global stall is internal, and the testbench sees only the ports, so it counts the cycles in
which either stall request could have been raised. The return request needs the return buffer
at its high-water mark, where ``m_axi_rready`` has already fallen. The result request needs an
end marker in top K while the result buffer still holds the previous result. The marker can be
there only once every read of its query is complete, which the bench knows from the model's
read count of each query (exact here, because nothing is pruned), and the buffer holds a result
only until its trailer has been taken. A cycle counts as possibly stalled when either sign shows
within 4 cycles of it.

In both runs no cycle qualifies, so the stall was never asserted. ``m_axi_rready`` never fell,
and each query takes about 3,000 cycles while a result leaves in about 45, so no query ends
while the result ahead of it is still in the buffer. The stalls that ``m_axis_tready`` causes
in ``test=stalls`` come from short queries behind a held result stream, which this case does
not have.

Dense rate in unstalled cycles
------------------------------

``FIGURE dense_unstalled_cycles_per_document`` is printed beside
``dense_cycles_per_document``. It divides the window less the possibly stalled cycles by the
bursts completed. With no such cycle the two are equal, and the array scored a document every
16.07 cycles against its 16 at 16 lanes. The difference is the latency at both ends of the
window and the bubbles where a document's beats were not all in the tiles. Where the ports show a possible
stall the count is an upper bound, and the figure is then a lower bound of the true one.

Results
-------

No result was lost or repeated. The testbench compares every beat taken on ``m_axis`` in order
with the model's expected beats, including document ID, score, query ID, rank, the trailer's
count and flags, and ``tlast``. A repeated beat would be compared with the one after it and
fail, an extra beat after the last expected one fails, and the run passes only when all 231
result beats (7 results of 32 entries and a trailer) have arrived and the slice has then been
quiet for 256 cycles. The bench also fails if ``m_axis_tdata`` changes or ``m_axis_tvalid``
falls while ``m_axis_tready`` is low.

Activity for power
------------------

The bench writes no VCD or SAIF, because the sign-off rules do not let a bench write files. The
power check of the sign-off simulates the workload itself on the final netlist and takes the
activity of that simulation, at the signed-off 909 ps period. The configuration has no
``[power]`` section, so the check takes its default, a run named after the workload; two runs
match (``test=workload`` and ``test=workload,seed=2``), and which one it read is in the power
check's report.

On the signed-off block (built by ``make signoff`` at 97d6385, signed off with the views of
1974c2d) the power check annotated 100% of 412,398 pins from that simulation and gave 95.74 mW at
TT over the 21.6 us workload: 20.11 mW in the clock network, 5.93 mW in the registers, 11.60 mW
in the other logic and 58.11 mW in the nine memories. The cff11cb block had given 95.49 mW
(100% of 411,548 pins). The memories' share includes the 3 mW that the specification's limits set for each
(27 mW), since their typical Liberty views carry little power, so it is an estimate.
