Kudus-HRS interface
===================

The slice has one clock, one synchronous reset, a 128-bit AXI4-Stream input for queries and
configuration, a 64-bit AXI4-Stream output for results, a 256-bit AXI4 read master towards its
HBM pseudo-channel, and 16 scan chains. This note gives everything that can be seen at those
ports. The internal units and their timing are in the specification (Kudus-HRS specification).

Bit fields are written ``[msb:lsb]`` and are little-endian within a beat. Signed fields are
two's complement. "Q10.14" is a signed 24-bit value with 14 fraction bits, and "Q2.14" is a
signed 16-bit value with 14 fraction bits.

Ports
-----

=====================  =====  =====  ==========================================================
Port                   Dir    Bits   Function
=====================  =====  =====  ==========================================================
``clk``                in     1      core clock, 1.1 GHz (909 ps) in ``func``, 100 MHz in ``scan_shift``
``rst_n``              in     1      synchronous reset, active low; also ARESETn of both AXI interfaces
``s_axis_tvalid``      in     1      input stream valid
``s_axis_tready``      out    1      input stream ready
``s_axis_tdata``       in     128    input stream data
``s_axis_tlast``       in     1      last beat of a packet
``m_axis_tvalid``      out    1      result stream valid
``m_axis_tready``      in     1      result stream ready
``m_axis_tdata``       out    64     result stream data
``m_axis_tlast``       out    1      last beat of a result, trailer or status packet
``m_axi_arvalid``      out    1      read address valid
``m_axi_arready``      in     1      read address ready
``m_axi_araddr``       out    32     byte address, base + 256 x document ID
``m_axi_arid``         out    5      gather slot, 0 to 31
``m_axi_arlen``        out    8      always 7 (eight beats)
``m_axi_arsize``       out    3      always 5 (32 bytes a beat)
``m_axi_arburst``      out    2      always 1 (INCR)
``m_axi_rvalid``       in     1      read data valid
``m_axi_rready``       out    1      read data ready
``m_axi_rdata``        in     256    read data
``m_axi_rid``          in     5      read ID
``m_axi_rresp``        in     2      read response, 0 is OKAY
``m_axi_rlast``        in     1      last beat of a burst
``scan_en``            in     1      scan enable, 0 in ``func``
``scan_in``            in     16     scan chain inputs
``scan_out``           out    16     scan chain outputs
=====================  =====  =====  ==========================================================

Every output comes straight from a register, except the constants ``m_axi_arlen``,
``m_axi_arsize`` and ``m_axi_arburst`` and the tied-off ``scan_out`` of the RTL. Every input
except ``clk`` lands in a register, and ``m_axi_rlast`` is not used.
The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched during
layout.

Handshakes follow AXI4 and AXI4-Stream: a transfer happens on a rising edge where valid and
ready are both high. The slice never drops valid or changes data while its valid is high and the
ready is low. ``m_axis_tready`` and ``m_axi_arready`` may toggle in any cycle. ``s_axis_tready``
and ``m_axi_rready`` are registered and may fall while valid is low or high.

Reset
-----

``rst_n`` must be held low for at least 4 cycles. While ``rst_n`` is low, and until the slice is
ready after it rises, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axi_arvalid`` and
``m_axi_rready`` are low. They fall no later than the second rising edge after ``rst_n`` is
first sampled low. ``s_axis_tready`` rises within 8 cycles after ``rst_n`` is sampled high.

Reset discards every query in flight (their results are not sent), every packet in progress on
the input, every beat waiting on the output, and every outstanding read. Because ``rst_n`` is
the ARESETn of both AXI interfaces, the memory controller and the network endpoint drop their
side of those transfers too. The posting buffers and block-maxima table are memories and keep
their contents through reset, except that an index load cut by reset leaves its blocks
partly written. The embedding base address returns to 0 and the query ID counter is not used
(query IDs come from the host).

Input packets
-------------

The first beat of every packet is its header, whose ``tdata[3:0]`` gives the packet type.

====  ==============  =================================
Type  Packet          Beats
====  ==============  =================================
1     query           19
2     index load      1 + number of blocks (2 to 257)
3     configuration   1
====  ==============  =================================

Query (type 1)
~~~~~~~~~~~~~~

=======  ============  ==================================================================
Beat     Bits          Field
=======  ============  ==================================================================
0        [3:0]         type, 1
0        [7:4]         term count, 0 to 8
0        [15:8]        query ID, returned in every beat of the query's result
0        [39:16]       dense bound, Q10.14: an upper bound on the calibrated dense score
0        [55:40]       a0, Q2.14
0        [71:56]       a1, Q2.14
0        [87:72]       a2, Q2.14
0        [103:88]      b, Q2.14
0        [127:104]     reserved, ignored
1, 2     [32t+31:32t]  term descriptor 4 x (beat - 1) + t, for t = 0 to 3
3 to 18  [8e+7:8e]     embedding element 16 x (beat - 3) + e, int8, for e = 0 to 15
=======  ============  ==================================================================

A term descriptor holds:

=======  ==========================================================
Bits     Field
=======  ==========================================================
[7:0]    first block of the term's posting list
[15:8]   block count of the list, 0 to 255 (0 is an empty list)
[23:16]  weight, unsigned 8-bit
[31:24]  reserved, ignored
=======  ==========================================================

Descriptors at or above the term count are ignored. ``tlast`` is set on beat 18 only. A query
takes effect when its last beat is accepted, and queries are scored and answered in the order in
which they arrive.

Index load (type 2)
~~~~~~~~~~~~~~~~~~~

========  ===============  =================================================================
Beat      Bits             Field
========  ===============  =================================================================
0         [3:0]            type, 2
0         [15:8]           first block to write
0         [23:16]          block count minus one (1 to 256 blocks)
0         [127:24]         reserved, ignored
1 to n    [30p+21:30p]     document ID of posting p, for p = 0 to 3
1 to n    [30p+29:30p+22]  impact of posting p, unsigned 8-bit
1 to n    [121:120]        posting count minus one (1 to 4 postings)
1 to n    [127:122]        reserved, ignored
========  ===============  =================================================================

Beat k writes block (first + k - 1). ``tlast`` is set on the last block beat only. The slice
derives each block's maximum (its last document ID and largest impact over the valid postings)
as it writes the block. Postings at or above the posting count are ignored, as are header bits
[7:4].

A posting list is the blocks first to first + count - 1 of a term descriptor. The host must
keep document IDs strictly increasing within a list, across its blocks. The slice does not check
this. A list that breaks it gives results that are not specified, but every query is still
answered with a trailer.

Configuration (type 3)
~~~~~~~~~~~~~~~~~~~~~~

=======  ===========  ===========================================================
Beat     Bits         Field
=======  ===========  ===========================================================
0        [3:0]        type, 3
0        [31:4]       reserved, ignored
0        [63:32]      embedding base address; bits [39:32] are ignored (read as 0)
0        [127:64]     reserved, ignored
=======  ===========  ===========================================================

``tlast`` is set on the only beat.

Malformed packets
~~~~~~~~~~~~~~~~~

A packet is malformed when:

* its type is not 1, 2 or 3 (unknown type);
* a query's term count is above 8, or the blocks of an index load or of a query term's list
  would run past block 255 (field error);
* ``tlast`` is set before the packet's last beat, or is clear on it (length error).

A malformed packet is dropped up to and including its ``tlast`` beat and answered by one status
beat on the result stream. The status beat sets every error bit that applies, except that a
packet of unknown type is dropped without a length check. A malformed query never takes effect,
and a configuration with a length error leaves the base unchanged. An index load with a length
error keeps the blocks of the beats before the one where the error shows. That beat (the one
with an early ``tlast``, or the last block beat without ``tlast``) and every beat after it are
not written.

Result stream
-------------

Every beat of the result stream is 64 bits, and ``tdata[63:62]`` gives its kind.

Result entry (kind 0)
~~~~~~~~~~~~~~~~~~~~~

=========  ==============================================================
Bits       Field
=========  ==============================================================
[21:0]     document ID
[23:22]    0
[47:24]    fused score, Q10.14
[55:48]    query ID
[61:56]    rank, 0 (best) to 31
[63:62]    0
=========  ==============================================================

Trailer (kind 1)
~~~~~~~~~~~~~~~~

=========  ==============================================================
Bits       Field
=========  ==============================================================
[5:0]      number of entries sent, 0 to 32
[7:6]      0
[8]        read error: a document read of this query returned an error
[9]        bound exceeded: a calibrated dense score was above the dense bound
[47:10]    0
[55:48]    query ID
[61:56]    0
[63:62]    1
=========  ==============================================================

Status (kind 2)
~~~~~~~~~~~~~~~

=========  ==============================================================
Bits       Field
=========  ==============================================================
[3:0]      type field of the malformed packet's header
[7:4]      0
[8]        length error
[9]        unknown type
[10]       field error
[47:11]    0
[55:48]    header bits [15:8] of the malformed packet
[61:56]    0
[63:62]    2
=========  ==============================================================

A query's result is its entries in rank order followed by one trailer, with ``tlast`` on the
trailer only. The entries are the top 32 of the exhaustive scoring (Kudus-HRS specification,
Scoring), sorted by fused score, highest first, and between equal scores by lower document ID.
A query with fewer than 32 scored documents sends all of them. A status packet is one beat with
``tlast``.

Results leave in query order. A status packet is sent between two packets, never inside a
result, and its place relative to the results of queries that arrived before or after the
malformed packet is free. Status packets keep the order of their malformed packets.

Read master
-----------

Each surviving candidate document ``d`` is read once: one burst of 8 beats of 32 bytes at
``base + 256 x d`` (modulo 2^32), where ``base`` is the embedding base address in effect when
the query's header was accepted. Byte ``i`` of the 256 is embedding element ``i`` (int8), so
beat ``k`` holds elements ``32k`` to ``32k + 31``, element ``32k + e`` at ``rdata[8e+7:8e]``.

``arid`` is the gather slot, and no slot has two reads outstanding. Reads take the gather slots
in ring order (0 to 31, then 0 again), one for each read and one, without a read, at the end of
each query. A document that pruning removes takes none. There are at most 32 reads
outstanding. The memory may return bursts in any order and interleave beats of different IDs,
but the beats of one burst arrive in order. ``rlast`` is not used to count beats. A beat with
``rresp`` other than 0 marks the document as failed: it is not entered into the top 32, and the
query's trailer has its read-error bit set. A failed document does not count towards the
bound-exceeded bit. A document that pruning removes is never read.

Where requests meet
-------------------

==========================================  =====================================================
Case                                        Outcome
==========================================  =====================================================
Index load behind running queries           Its header and the few beats behind it enter the
                                            input buffer, then ``s_axis_tready`` falls until
                                            every earlier query has left the term walker.
                                            Earlier queries read the old blocks, later ones the
                                            new.
Configuration behind running queries        Accepted at once. Each query keeps the base that was
                                            in effect when its header was accepted.
All 8 query slots taken                     The next query's header waits (``s_axis_tready``
                                            low) until the oldest query's result has been copied
                                            to the result buffer.
A slot reused                               A slot is reused only after its previous query has
                                            finished scoring, so the queries never share state.
Query embedding written while the lanes     The new query writes only its own slot's rows of the
read another query                          query memory.
A read returns an error                     The document is dropped and the trailer flags it.
                                            Other documents of the query are unaffected.
A malformed packet                          Dropped to its ``tlast`` and answered by one status
                                            beat. Packets around it are unaffected.
Reset in mid-traffic                        Everything in flight is discarded (see Reset).
Result stream held (``m_axis_tready`` low)  Results wait in the result buffer. A query that ends
                                            while the buffer still holds the previous result
                                            holds the slice until the buffer is empty. No result
                                            is lost or repeated.
Two queries with the same query ID          Allowed; they are answered in arrival order.
==========================================  =====================================================
