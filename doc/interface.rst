=====================================
RIZHAO-HTX interface specification
=====================================

.. sectnum::

RIZHAO-HTX takes JPEG 2000 Part 1 code-blocks on a 64-bit AXI4-Stream input and returns each one as a Part 15
(HTJ2K) code-block with identical quantization indices on a 64-bit AXI4-Stream output. This document specifies what
is seen at the ports: the packet and record formats, the status codes, the effect of each reset, and the outcome
wherever requests can meet on one resource. The units behind the ports are described in the specification.

Ports
=====

Every port is listed below. The stream ports are timed on ``fabric_clk``. The scan ports are used in the ``shift``
mode only.

=================== ===== ============ ==========================================================
Port                Dir   Clock        Function
=================== ===== ============ ==========================================================
``core_clk``        in                 core clock, 900 MHz
``fabric_clk``      in                 stream clock, 600 MHz, asynchronous to ``core_clk``
``core_rst_n``      in    async        core reset, active low
``fabric_rst_n``    in    async        fabric reset, active low
``s_axis_tdata``    in    fabric_clk   input beat, 64 bits
``s_axis_tvalid``   in    fabric_clk   input beat valid
``s_axis_tlast``    in    fabric_clk   last beat of an input packet
``s_axis_tready``   out   fabric_clk   input beat accepted
``m_axis_tdata``    out   fabric_clk   output beat, 64 bits
``m_axis_tvalid``   out   fabric_clk   output beat valid
``m_axis_tlast``    out   fabric_clk   last beat of an output record
``m_axis_tuser``    out   fabric_clk   abort: the record was cut by a core reset
``m_axis_tready``   in    fabric_clk   output beat accepted
``scan_en``         in                 scan shift enable, 0 in the ``func`` mode
``test_mode``       in                 test mode, 0 in the ``func`` mode
``scan_in[15:0]``   in                 scan chain inputs; chain 15 is on ``fabric_clk``
``scan_out[15:0]``  out                scan chain outputs
=================== ===== ============ ==========================================================

Both streams follow the AXI4-Stream protocol. A transfer takes place on a rising edge of ``fabric_clk`` at which
``tvalid`` and ``tready`` are both 1. Once ``m_axis_tvalid`` is 1, the beat (``tdata``, ``tlast``, ``tuser``) stays
unchanged until it is accepted. Byte *i* of a beat is ``tdata[8i+7:8i]``.

Input packets
=============

Each input packet ends with ``s_axis_tlast``. Byte 0 of its first beat gives the packet type. Type ``0x01`` is a
configuration packet and type ``0x02`` is a code-block packet. A packet of any other type is dropped up to its last
beat and gives no record.

Configuration packet
--------------------

A configuration packet loads entries of the subband table. The table has 64 entries, each holding the number of
magnitude bit-planes ``Mb`` of a subband and its orientation. Every entry is invalid after either reset.

===== ========= ==============================================================
Beat  Bits      Field
===== ========= ==============================================================
0     [7:0]     packet type, ``0x01``
0     [13:8]    first entry index *E*, 0 to 63
0     [22:16]   entry count *N*, 1 to 64
1..   byte *j*  entry *E+j*, in beat 1 + *j*/8, byte *j* mod 8
===== ========= ==============================================================

Each entry byte holds ``Mb`` in bits [4:0] and the orientation in bits [6:5] (0 LL, 1 HL, 2 LH, 3 HH). Bit 7 is 0.
Writing an entry makes it valid. Entries are written as their beats arrive, and an index past 63 is ignored. Beats
after the *N*-th entry are ignored, and a packet that ends early leaves the rest of the table unchanged. A
configuration packet gives no record.

A code-block uses the entry of its subband as it stands when the first beat of its packet is parsed, so a
configuration packet that follows a code-block packet never changes that block's result.

Code-block packet
-----------------

A code-block packet carries one Part 1 code-block. Its fields are given in the following table. Bits that the table
does not name are 0 and are ignored.

================ ========= ==========================================================================
Beat             Bits      Field
================ ========= ==========================================================================
0                [7:0]     packet type, ``0x02``
0                [13:8]    subband index
0                [31:16]   tag, returned in the record
0                [36:32]   block width minus 1 (width 1 to 32)
0                [44:40]   block height minus 1 (height 1 to 32)
0                [53:48]   code-block style: bit 0 BYPASS, 1 RESET, 2 TERMALL, 3 VCAUSAL, 4 PTERM, 5 SEGMARK
0                [60:56]   zero bit-planes *P*
1                [7:0]     pass count *n*
2 .. 1+⌈n/4⌉     16 each   pass length *L(i)* of pass *i* in beat 2 + *i*/4, bits [16(i mod 4)+15 : 16(i mod 4)]
then ⌈T/8⌉ beats byte *k*  coded byte *k*, in byte *k* mod 8 of the (*k*/8)-th data beat
================ ========= ==========================================================================

The style bits are those of the code-block style field of the COD marker segment. *L(i)* is the number of coded bytes
that pass *i* adds to the codeword, and *T* is the sum of all *L(i)*. With TERMALL each pass is one codeword segment
of *L(i)* bytes. Without it the passes form a single segment, and only *T* matters. Each segment is decoded as
ITU-T T.800 Annex C specifies, with 0xFF bytes read past its end, so a truncated segment gives what any Part 1
decoder gives for it. The unused bytes of the last data
beat are 0. The packet ends on its last data beat, on its last length beat when *T* is 0, or on beat 1 when *n* is 0.

The coded bit-planes number *K* = ``Mb`` − *P*. Pass 0 is the cleanup pass of plane *K* − 1. Pass *j* > 0 codes plane
*K* − 1 − ⌈*j*/3⌉ and is a significance propagation (SigProp) pass when *j* mod 3 is 1, a magnitude refinement
(MagRef) pass when it is 2 and a cleanup pass when it is 0.

Checks and status codes
-----------------------

Each code-block packet gets one record, whose status is given in the following table. Each check is made as soon as
the beat that it needs has arrived, in the order of the table, and the first that fails sets the status.

======= ======================================================================= ================ ============
Status  Condition                                                               Record           Checked at
======= ======================================================================= ================ ============
0x01    the subband entry is not valid                                          error record     beat 0
0x02    BYPASS is set                                                           error record     beat 0
0x03    *K* > 12, or *P* > ``Mb``                                               error record     beat 0
0x04    *n* > 0, and *K* = 0 or *n* > 3\ *K* − 2                                error record     beat 1
0x05    *T* > 2048                                                              error record     last length
0x06    the packet does not have 2 + ⌈*n*/4⌉ + ⌈*T*/8⌉ beats                     error record     tlast
0x00    *n* = 0                                                                 empty record
0x00    the block was transcoded                                                data record
0x10    a SEGMARK symbol was not 1010; the block was transcoded all the same     data record
======= ======================================================================= ================ ============

A packet that ends before the beat that a check needs gets status 0x06, unless an earlier check has already failed.
A rejected packet's remaining beats are dropped up to its last beat. A packet that runs long is rejected when the
first beat past its expected end arrives, and the rest of it is dropped up to its last beat.

Output records
==============

Each code-block packet gives exactly one record, unless a reset discards it (section 4). A record never interleaves
with another. The beats of a record are listed below.

================= ======= ===============================================================================
Beat              Bits    Field
================= ======= ===============================================================================
header            [15:0]  tag
header            [23:16] status
data (0 or more)  bytes   cleanup segment then refinement segment, 8 bytes a beat
trailer           [15:0]  *Lcup*, cleanup segment length in bytes
trailer           [31:16] *Lref*, refinement segment length in bytes
trailer           [39:32] HT pass count, 0 to 3
trailer           [47:40] HT zero bit-planes *P'*
trailer           [63:48] tag
================= ======= ===============================================================================

``m_axis_tlast`` is 1 on the trailer beat only, and ``m_axis_tuser`` is 0 on every beat of a record. Bits that the
table does not name are 0. The cleanup segment holds the MagSgn bytes, then the MEL bytes, then the VLC bytes. The
refinement segment holds the SigProp bytes, then the MagRef bytes. The two segments are packed with no gap, and the
last data beat is padded with 0. Error and empty records have no data beats, and their trailer is 0 apart from the
tag.

The HT passes follow from the last Part 1 pass of the input, as the following table shows. The HT passes use the
VCAUSAL setting of the input block.

============================ ============================================== ======= =================
Last input pass              HT passes                                      Count   *P'*
============================ ============================================== ======= =================
cleanup at plane *q*         cleanup at *q*                                 1       ``Mb`` − 1 − *q*
SigProp at plane *q*         cleanup at *q* + 1, SigProp at *q*             2       ``Mb`` − 2 − *q*
MagRef at plane *q*          cleanup at *q* + 1, SigProp and MagRef at *q*  3       ``Mb`` − 2 − *q*
============================ ============================================== ======= =================

A record decodes, by any Part 15 decoder given *Lcup*, *Lref*, the pass count and *P'*, to the quantization indices
that a Part 1 decoder gives for the input block, sample for sample.

Record order
------------

Records leave in completion order, and order across blocks is free. A record may therefore overtake records of
blocks that arrived earlier. Error and empty records are sent between the records of transcoded blocks, in the order in
which their packets arrived relative to each other.

Clocks and resets
=================

Either reset input discards every block in flight, clears the subband table and resets the datapath of both clock
domains. Each reset is asserted asynchronously and released synchronously in each domain. Both reset inputs must be
asserted at power-up, since the port registers and framing trackers of both streams are reset by ``fabric_rst_n``
only. The clocks need not run while the resets are asserted. When they start after the release, the ports open within
15 ``fabric_clk`` edges of the first edge at which both clocks run. Function holds at any ratio of the two clock
frequencies with each clock at or below its nominal frequency, and the latencies given in this section hold at the
nominal frequencies. The effect of each reset alone is given in the following table.

==================================== ==================================== ====================================
Event                                ``fabric_rst_n`` alone               ``core_rst_n`` alone
==================================== ==================================== ====================================
``s_axis_tready``                    0 at once                            0 after the 5th ``fabric_clk`` edge
``m_axis_tvalid``                    0 at once                            presented beat held until accepted
open input packet                    forgotten                            rest dropped up to its tlast
open output record                   forgotten                            closed by one abort beat
blocks in flight                     discarded                            discarded
subband table                        cleared                              cleared
ports open again                     after both domains leave reset       after both domains leave reset
==================================== ==================================== ====================================

A ``fabric_rst_n`` assertion resets the stream partners as well, so both ports close at once, and whatever the
partners present while ``fabric_rst_n`` is low is ignored. A ``core_rst_n``
assertion is passed to the fabric domain through a synchronizer, and the ports are closed from ``fabric_clk``
registers, so that the DMA and the block never disagree about a transfer. An input beat can be accepted, and a new
output beat other than the abort beat be loaded, at ``fabric_clk`` edges 1 to 5 after ``core_rst_n`` falls, and at
none after. Beats that are accepted in that closing window belong to the discarded traffic. Records of the traffic
before the reset, the error record of a packet that the reset cuts included, can still be presented up to the fifth
edge. After the ports close, no input beat is accepted and no new beat other than the abort beat is presented until
both domains are out of reset. The beat presented after the fifth edge is held until it is accepted. If its record is
open, the abort beat follows as soon as that beat is accepted, or inside the closing window when no beat is held. The
ports then open again without any further action, and a beat presented in the first cycle after a reset ends is
accepted as soon as ``s_axis_tready`` rises.

The abort beat has ``tdata`` 0, ``m_axis_tlast`` 1 and ``m_axis_tuser`` 1. It is sent only when a core reset cuts a
record whose header has already been presented. A record that is cut in this way is incomplete and must be dropped
by the receiver. A beat that was presented before the reset is neither changed nor withdrawn.

After either reset, the subband table must be loaded again before code-block packets are sent. A packet whose first
beat is accepted after the ports reopen is parsed as a new packet, so a code-block packet that the DMA kept presenting
through a core reset gets an error record (status 0x01) unless the configuration was reloaded first. The rest of a
packet that was open when the ports closed is dropped up to its last beat, as the table above says.

Reopening latency
-----------------

The ports open again at a latency that the reset sequence of the specification fixes. It is counted in
``fabric_clk`` edges from the rise of the later reset input, and the first edge after that rise is edge 1. With the
clocks at their nominal frequencies, ``s_axis_tready`` is 0 at edges 1 to 9 and is 1 at edge 15 at the latest, so a
beat presented in the first cycle after the release is accepted at an edge from 10 to 15. The upper bound holds for
a release of either reset input alone and of both together, and the lower bound for a reset asserted while the ports
are open. After a reset asserted while the ports are still closed from an earlier one, a beat can be accepted from
edge 7, and ``s_axis_tready`` can fall once before it stays 1. After a ``core_rst_n`` pulse shorter than five fabric
cycles, the bound of edges 1 to 9 applies from the fifth edge after the assertion.

The release passes through the stages of the following table, one after the other.

================================================= ================ ============
Stage                                             Clock            Edges
================================================= ================ ============
core reset synchronizer, then ``core_request``    ``core_clk``     3
request synchronizer, then ``fabric_dp_rst``      ``fabric_clk``   3
FIFO reset synchronizer, then ``core_dp_rst``     ``core_clk``     3
busy synchronizer, then ``ports_open``            ``fabric_clk``   3
``s_axis_tready`` register, then the transfer     ``fabric_clk``   2
================================================= ================ ============

The fabric stages take 8 edges. Three ``core_clk`` edges span at least two core periods (2.22 ns), which is longer
than one fabric period (1.67 ns), so each core stage lets at least one ``fabric_clk`` edge pass before the next fabric
stage starts. The earliest transfer is therefore at edge 10. The phase between the clocks adds at most two edges, and
each of the four synchronizers can add one edge of its own clock when its first flop resolves late, which puts the
latest transfer at edge 15.

Shared resources
================

Requests meet on five resources. Where two requests arrive in the same cycle, the outcome is fixed as follows. None of
the outcomes is seen at the ports apart from the record order.

================================ ===================================================================================
Resource                         Outcome
================================ ===================================================================================
lane byte buffer (one per lane)  fixed priority: encoder write, MQ decoder read, ingest write, assembler read
lane coefficient buffer          fixed priority: encoder read, then the lane
pass table                       fixed priority: ingest write, then lane 0, 1, 2, 3 reads
lane allocation                  round-robin over the lanes with a free slot; a block of 1,025 to 2,048 bytes
                                 waits for a lane with both slots free
output record queue              encoder records and bypass (error and empty) records alternate only at record
                                 boundaries; the first one ready is sent, an encoder record wins a tie
================================ ===================================================================================

The worst-case waits at each arbiter are derived in the specification.

Scan
====

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. The block has 16 scan
chains. Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``fabric_clk``. Each chain starts at its
``scan_in`` bit and ends at its ``scan_out`` bit. The chains invert the shifted data an even or odd number of times, as
listed in the specification. With ``test_mode`` at 1 both reset inputs act directly, without their synchronizers.
