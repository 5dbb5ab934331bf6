==================================
RIZHAO-HTX specification
==================================

.. sectnum::

Design
======

RIZHAO-HTX rewrites JPEG 2000 Part 1 code-blocks as Part 15 (HTJ2K) code-blocks with identical quantization
indices, without a wavelet round trip. Four instances sit in the cinema archive conversion chip between the
codestream DMA and the output packer. The block is implemented flat as one level, ``rizhao_htx``, in ASAP7 with RVT and
LVT cells only. SLVT libraries are never read.

Code-blocks arrive on a 64-bit AXI4-Stream in the ``fabric_clk`` domain, cross into the ``core_clk`` domain through an
asynchronous FIFO, and are assigned to one of four decode lanes. Each lane runs the MQ decoder and the bit-plane
decoder over its block and leaves the decoded indices in its coefficient buffer. The shared HT encoder reads finished
blocks from the coefficient buffers and encodes them. It streams the MagSgn bytes straight to the output assembler and
parks the MEL, VLC and refinement bytes in the byte buffer slot that the block arrived in. The assembler splices them
into one record per block and sends it through a second asynchronous FIFO onto the output stream. The ports, packets,
records and resets are specified in the interface specification.

.. code-block:: text

     s_axis -> axis_rx -> async_fifo -> ingest -+-> decode_lane 0..3 -> ht_encoder -> assembler -> async_fifo -> axis_tx -> m_axis
                                                |   (byte buffer,        |  MagSgn ------^   ^
                                                |    coef buffer)        +-> slot regions ---+
                                                +-> pass_table
                                                +-> bypass records ----------------------------^

Units and cell budget
=====================

Each unit is one module or a small group of modules, one module per file. The following table gives each unit's
planned standard-cell count, the estimate that the plan started from, and the count measured at synthesis of the frozen
RTL (run R19), without fill, decap and tap cells. The lane count ``NUM_LANES`` is 4, since the nine SRAMs of the
required size exist only with four lanes.

================== ================================ =========== =========== ==============================================
Unit               Module                           Planned     Measured    Contents
================== ================================ =========== =========== ==============================================
Stream receive     ``axis_rx``                      600         593         port registers, packet framing tracker
Input FIFO         ``async_fifo``                   1,600       1,406       8 entries of 65 bits, Gray pointers
Ingest             ``ingest``                       2,500       4,618       parser, subband table, checks, slot requests,
                                                                            writers
Pass table         ``pass_table``                   600         220         arbiter around the 128x64 SRAM
Control            ``htx_ctrl``                     1,000       394         slot states, lane start queues, encoder queue
Reset control      ``reset_ctrl``                   \-          41          reset synchronizers
Decode lane (x4)   ``decode_lane``                  7,000 each  25,349 avg. ``mq_decoder``, ``bitplane_decoder``, maps,
                                                                            buffers
HT encoder         ``ht_encoder``                   14,000      22,474      quad scanner, stripe buffers, contexts, MEL,
                                                                            VLC, U-VLC, MagSgn packer, refinement coder,
                                                                            slot writer
Assembler          ``assembler``                    2,200       4,506       record builder, splicer, bypass record queue
Output FIFO        ``async_fifo``                   1,600       1,425       8 entries of 66 bits, Gray pointers
Stream transmit    ``axis_tx``                      500         309         port registers, record framing tracker,
                                                                            abort beat
Total                                               52,600      137,384
================== ================================ =========== =========== ==============================================

Synchronizers (``cdc_sync``), reset synchronizers (``reset_sync`` in ``reset_ctrl``), clock gates (``clock_gate``) and
the SRAMs (``sram_256x64``, ``sram_128x64``) sit behind wrappers. The counts measured at synthesis and at placement are
recorded in ``runs/`` for each run, unit by unit.

The block misses the required size of about 50,000 standard cells as placed, and the miss is listed in the sign-off
pending list (``cell_count``). The lanes (about 25,300 cells each) and the encoder (22,474) hold far more state than
the plan allowed for. A lane keeps its two maps, the boundary rows of every stripe and a queue of
column jobs in flops, and the encoder's stripe buffers, map copy and refinement stores come to about 2,600 flops. ASAP7
has no flop with an enable, so every held bit that is written through a multiplexer costs about three cells, which
the per-word clock gates reduce but do not remove. Placement adds port, repair and scan-enable buffers, and the trees
add clock and hold buffers, so the routed block holds about 160,000 cells (run R18: 144,451 placed, 159,774 after
global routing). No function is removed and nothing is added to reach a size. The sign-off size bar, 1.5 times the
locked 100,000 cells, holds the synthesized netlist.

Data flow and pipeline
======================

Ingest
------

A configuration packet loads the subband table, whose entries hold the subband's bit-plane count ``Mb`` and its
orientation. A code-block packet is parsed one beat per cycle. Once the pass lengths are summed, the ingest checks the
header, asks the controller for a slot and writes the pass lengths and a header word into the block's pass table
context. Each data beat is then written into one byte buffer entry of the allocated slot. A block of up to 1,024
coded bytes takes one slot, and a block of 1,025 to 2,048 bytes takes both slots of an idle lane.

A block with zero passes takes no lane. The ingest queues an empty record for it directly to the assembler, so that
no lane or encoder state of an earlier block can reach it. Rejected blocks use the same queue, and their beats are
dropped.

Decode lane
-----------

The MQ decoder follows the decoding procedure of ITU-T T.800 Annex C, with 19 contexts and the 47-state probability
table. The context states (a 6-bit index and the MPS) are held in registers, laid out as in the probability-estimation
stage of *An FPGA-Based Fast Two-Symbol Processing Architecture for JPEG 2000 Arithmetic Coding*, section 3.1. The
state table is extended there by a renormalized Qe and a leading-zero count for each state. Renormalization is done in
one step from a leading-zero count of the new interval, so that up to 15 shifts and two byte inputs happen in a single
decision. A byte prefetch of at least three bytes keeps the decision loop from waiting on the byte buffer. Past the end of a
codeword segment the decoder is fed 0xFF bytes, as Annex C specifies.

The decision loop is two register stages, and one symbol is decoded every two cycles. Stage 1 reads the context state,
looks up Qe and its shift count, compares A and C with Qe, and shifts the code by the shift count for the lower
sub-interval, with the next two input bytes already placed below C. Stage 2 looks up the renormalized Qe and the next
state, forms the decision, picks the lower or upper result for A, C and CT (the upper one shifts by at most two
places), writes the state and selects the next context. The bit-plane decoder computes the next context for both
values of the pending decision, and stage 2 picks one. Both stages are single-cycle paths, so no multicycle exception
is needed.

The bit-plane decoder runs the cleanup, significance propagation and magnitude refinement passes in Part 1 order, with
the RESET, TERMALL, VCAUSAL, PTERM and SEGMARK style switches. It works on one stripe column at a time and keeps a
window of the neighbouring columns and of the boundary rows of the adjacent stripes. While the MQ decoder works on the
current sample, the next coded sample is found ahead.

Each lane keeps two 256-bit maps in registers, one bit per stripe column. The significance map marks a column that
holds a significant sample, and the full map marks a column whose samples are all significant. A SigProp pass visits
only columns that are not full and whose own or neighbouring significance bits are set. A MagRef pass visits only
columns whose significance bit is set. A cleanup pass skips full columns. A full column is still read as context when a
neighbour is visited. Without the maps every pass would read all 256 entries through the single port, sparse passes
would be limited by the port, and dense lower planes would spend two visits of every column on passes that decode
nothing.

The coefficient buffer holds one stripe column per entry, at address {stripe, column}. Each entry holds four 16-bit
words, one per row, with the sign, 12 magnitude bits and three state flags of the lane. The first cleanup pass of a
block writes every entry without reading it, which clears the buffer for the new block. It may start while the encoder
is still reading the previous block, as long as it writes only entries that the encoder has already read. The encoder
has priority at the port.

HT encoder
----------

The encoder serves one block at a time and takes finished blocks in completion order. It reads the coefficient buffer
of that lane once, one entry per cycle, and skips entries that the lane's significance map marks empty, coding their
samples as insignificant. It forms quads, their significance, exponents and contexts, and codes the cleanup pass with
MEL, CxtVLC and U-VLC codes and the MagSgn stream. An entry holds both line pairs of its stripe column, so the encoder
keeps the lower line pair of the current stripe and the upper line pair of the next one in stripe buffers. Reading
stripe *s* + 1 then overlaps the coding of line pair 2\ *s* + 1, and a dense 32x32 cleanup encode takes 296 cycles:
256 quads, 16 cycles for the first line pair, which needs two entries per quad at one read per cycle, and 24 cycles of
set-up, read latency, pipeline, flush and termination. Blocks with SigProp and MagRef passes take about 15 cycles
more, since the last stripe's refinement bits follow its last read.

Where the source stopped after a SigProp or a MagRef pass, the encoder adds an HT SigProp pass and, for MagRef, an HT
MagRef pass for the last, partial bit-plane, with the cleanup pass at the plane above it. The refinement bits are formed
in the same scan as the cleanup pass, so the lane is released after one read of its buffer. The encoder's free choices
are fixed in the HT encoding rules (``doc/ht_encoding.rst``), so that the reference model and the RTL agree byte for
byte.

MagSgn bytes go forward to the assembler as they are formed, so the HT size of a block never has to fit a slot. HT
size has no bound in terms of the source's MQ size. A block of equal large indices codes to a few bytes in MQ and to
over 1,400 bytes of MagSgn. The block's slot holds the other four streams, as section 8 derives.

Assembler
---------

The assembler sends one record per block, in completion order. A record is a header beat with the tag and status,
then the cleanup segment (MagSgn, MEL, VLC) and the refinement segment (SigProp, MagRef) packed eight bytes to a beat,
then a trailer beat with the HT pass count, the HT zero bit-planes and both segment lengths, with tlast. The lengths go
last because MagSgn is sent before its length is known. Empty and error records from the ingest are sent between
encoder records. A slot is freed when its regions have entered the output FIFO.

Memories and arbiters
=====================

Every SRAM is a kit fakeram behind a wrapper. The 256x64 macro is 16.72 um wide and 42.0 um tall, and the 128x64 macro
is 16.72 um by 21.6 um. All signal pins are on the left edge, on M4. The kit ships no simulation model of the 128x64
macro, so the project has its own (``tb/models/fakeram7_128x64.sv``), which is a model and not part of the RTL. The nine
instances are listed below.

================================================= ==================== ==========================================
Instance                                          Macro                Use
================================================= ==================== ==========================================
``g_lane[k].u_lane.u_byte_buffer.u_byte_ram``     ``fakeram_256x64``   two 1 KB slots of coded bytes, then the
                                                                       slot regions
``g_lane[k].u_lane.u_coef_buffer.u_coef_ram``     ``fakeram_256x64``   one 32x32 block, one stripe column per
                                                                       entry
``u_pass_table.u_ram``                            ``fakeram7_128x64``  eight block contexts of 16 words
================================================= ==================== ==========================================

Each SRAM is single-port and sits behind a fixed-priority arbiter. The winning request is registered and drives the
macro in the next cycle, and the read data is valid in the cycle after that. A read therefore returns two cycles after
its grant. The worst-case wait of each requester is given in the following table.

=============== ======================= ==========================================================================
SRAM            Requester (priority)    Worst-case wait
=============== ======================= ==========================================================================
byte buffer     1 encoder write         none
byte buffer     2 MQ decoder read       one cycle per encoder write in the same cycle; the encoder writes at most
                                        one entry per cycle for at most four cycles in a row, so 4 cycles, which the
                                        16-byte prefetch (8 decisions, 16 cycles) covers
byte buffer     3 ingest write          behind one MQ read in every 8 cycles and the encoder writes; the ingest
                                        arrives at most 2 beats in 3 cycles, so the input FIFO absorbs the wait
byte buffer     4 assembler read        the rest; at least one cycle in three is free of the ingest, and the MQ and
                                        encoder demand is below one cycle in four, so the wait is bounded
coef buffer     1 encoder read          none
coef buffer     2 lane                  up to 256 cycles, while the encoder reads this lane's previous block; this
                                        is the encoder wait of the throughput budget
pass table      1 ingest write          none
pass table      2..5 lane 0..3 read     at most 10 ingest writes of one block plus three higher lanes, 13 cycles,
                                        hidden by reading the next pass length word one pass ahead
=============== ======================= ==========================================================================

Clocks, resets and modes
========================

The block has two clocks, two resets and two modes. The clocks are listed below.

=============== ============= ============================ =============================================
Clock           Frequency     Setup / hold uncertainty     Sinks
=============== ============= ============================ =============================================
``core_clk``    900 MHz       35 ps / 10 ps                ingest, lanes, 9 SRAMs, encoder, assembler,
                                                           control, FIFO core sides
``fabric_clk``  600 MHz       50 ps / 10 ps                ``axis_rx``, ``axis_tx``, FIFO fabric sides
=============== ============= ============================ =============================================

The clocks are asynchronous. Every crossing goes through the two FIFOs (Gray pointers through two-stage
``cdc_sync``, with the FIFO words held stable while their pointer crosses) or through a single-bit synchronizer in
``reset_ctrl``. The constraints bound each crossing with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, and use no clock groups.

Reset sequence
--------------

Either reset input resets the datapath of both domains and both FIFOs. ``reset_ctrl`` makes the following resets, in
this order of effect. The sequence lets a core-only reset close the ports from fabric registers before any FIFO pointer
moves, so that the DMA and ``axis_rx`` never disagree about a transfer and ``axis_tx`` never loads a stale entry.

===================== =========== ===========================================================================
Reset                 Domain      Source and scope
===================== =========== ===========================================================================
``fabric_port_rst``   fabric      ``fabric_rst_n`` alone, asynchronous assertion. Port registers and framing
                                  trackers of ``axis_rx`` and ``axis_tx``; gates ``s_axis_tready`` and
                                  ``m_axis_tvalid`` at once.
``core_rst``          core        ``core_rst_n`` and ``fabric_rst_n`` through a reset synchronizer.
``core_request``      core        set by ``core_rst`` and held until ``core_fifo_rst`` answers, so that a core
                                  reset shorter than a fabric cycle is still seen by the fabric domain. A
                                  ``core_fifo_rst`` still standing from an earlier reset also answers it.
``fabric_dp_rst``     fabric      ``fabric_port_rst``, or the synchronized ``core_rst`` or ``core_request``.
                                  Closes both ports, clears the beats held in ``axis_rx``, resets the fabric
                                  sides of both FIFOs.
``core_fifo_rst``     core        ``fabric_dp_rst`` synchronized into the core domain. Resets the core sides of both
                                  FIFOs, only after the fabric side is closed.
``core_dp_rst``       core        ``core_rst``, ``core_request`` or ``core_fifo_rst``. Every other core flop.
``ports_open``        fabric      not ``fabric_dp_rst`` and the synchronized inverse of ``core_dp_rst``. The read
                                  side of the output FIFO is also held in reset until the ports open.
===================== =========== ===========================================================================

A core-only reset closes the ports within the window given in the RIZHAO-HTX interface specification (section Clocks
and resets), and beats accepted in that window belong to the discarded traffic. The ports open again only once both
domains are out of reset, so no port accepts a transfer while the logic behind it is in reset.

Clock gates are forced open while their domain is in reset, so that every gated flop sees the synchronous reset, and
their test enable is driven by ``scan_en``. Each lane gates its decoder core, and the encoder gates its core while
idle. The buffers and arbiters of a lane stay on the free-running clock, since other units reach them while the lane
is idle.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and
each chain shifts on its own clock. With ``test_mode`` at 1 the reset synchronizers pass their reset input straight
through, so that the tester controls every reset.

Timing budget
=============

At SS, 0.63 V and 100 C, a 1,111 ps core cycle leaves about 960 ps for logic after 35 ps of uncertainty, about 60 ps
of LVT clock-to-output and setup, and the 5% derate. That is about 40 LVT gate levels without wires. The first placement of the full netlist lost
about a third of the cycle to wires and buffers inside the lanes (run R04), so every path is held to about 700 ps of
logic before placement. The SRAM clock-to-output of
218 ps takes a 10% derate for a typical-only view, so an SRAM read leaves about 700 ps for logic before its capture
flop, and the SRAM setup time of 50 ps is taken from the cycle of every path into a macro. Every macro input is driven
from a register in its arbiter for that reason.

The decision loop spends two such cycles on one symbol. Stage 1 holds the state read, the table lookup, the
comparisons of A and C with Qe and the shift of C by up to 15 places. Stage 2 holds a second table lookup, the choice
between the sub-intervals and the next-context selection. A carry from a stuffed byte is held beside C and added in
the next stage 1, so no adder follows the shift. The encoder's MagSgn packer is a
two-stage shifter, with each quad's bit offset formed one cycle ahead.

The stream ports have 830 ps of input delay and 670 ps of output delay out of a 1,666 ps fabric cycle, counted from
the mean clock arrival over all ``fabric_clk`` registers. That leaves 836 ps for an input path and 996 ps for an output
path, and every stream port has a register directly behind it. The south pins (resets and scan) are budgeted in the
constraints, each with its reason.

Throughput
==========

Each lane decodes one MQ symbol every two cycles, so four lanes give two symbols per cycle at peak. The required
figure is at least 450 symbols per lane per 1,000 core cycles, which is 90% of the decision loop's peak.

The workload run of the testbench reports ``FIGURE mq_symbols_per_kcycle`` and ``FIGURE lanes``. Records are
numbered in the order in which they are received. The steady-state window opens when record 8 has been received and
closes when record *N* − 8 has been received, where *N* is the number of blocks of the workload. The figure is 1,000
times the MQ symbols of the records received inside the window over the core cycles of the window. Every lane holds a
block at both ends of the window, so the work in flight at the start and at the end balances, and the fill and drain
of the lanes stay outside it. Both ends are counted in ``core_clk`` cycles at the ``fabric_clk`` edge of the
record's last beat.

Loss budget
-----------

The allowed 10% is shared out as follows. Each loss is measured on the lane unit bench and in the workload run.

==================================== ========== ================================================================
Loss                                 Budget     Cause
==================================== ========== ================================================================
block change                         2%         header and length reads, map clear, MQ initialization, about
                                                40 cycles per block of 2,000 cycles or more
pass and segment change              3%         pipeline refill and TERMALL re-initialization, a few cycles per
                                                pass
column visits without decisions      2%         port cycles of visited columns that decode nothing, bounded by
                                                the two maps
encoder wait                         2%         the new block's first cleanup pass waiting behind the encoder's
                                                read pointer
byte buffer waits                    1%         MQ reads behind encoder writes, covered by the prefetch
Total                                10%
==================================== ========== ================================================================

The losses measured on the lane unit bench over the blocks of the workload (commit ``524df4c``) are given in the
following table. The lane decodes at exactly two cycles per decision between losses. Stripe changes take most of the
loss, about 2 cycles each in cleanup and MagRef passes and about 5 in SigProp passes. In a SigProp pass the column
walker enters the next stripe while the decoder is still in the stripe above, and visits a column only once its
candidate bit can no longer change, so that the chain stops only for the columns next to the decoder's. Stripe
changes take 6.7% against a budget of 2% for column visits, so the lane reaches 458.7 symbols per 1,000 cycles on
its own and 455.5 in the workload run, where the encoder wait and the byte buffer waits come on top. The stripe-change
row is the difference between the measured totals before and after the walker change (1,309,753 and 1,290,013
cycles), since the other losses did not change.

============================= ============ ======= ================
Loss                          Cycles       Share   Cycles per event
============================= ============ ======= ================
decoding, 2 cycles a decision 1,183,500    91.7%
stripe changes (20,772)       86,200       6.7%    4.1
pass changes (3,125)          7,900        0.6%    2.5
segment starts (1,131)        6,800        0.5%    6.0
block start and end (183)     1,800        0.1%    9.8
empty MagRef columns, waits   3,000        0.2%
============================= ============ ======= ================

The encoder is the limit for blocks of under about 500 symbols, since four lanes then finish blocks faster than
256-cycle encodes. The workload mix keeps such blocks rare, as cinema content does at archive rates.

Workload
--------

The workload stands for code-blocks of 2K and 4K cinema frames at archive rates, in which the low and middle bands
are dense and carry most of the symbols. Its block mix is given below. The throughput claim holds for this mix only.

================================== ======= ==================================================================
Block kind                         Share   Content
================================== ======= ==================================================================
dense                              40%     LL, HL and LH blocks of 32x32, 8 to 12 coded planes, all passes
sparse high band                   25%     HH and high HL/LH blocks, few significant samples, 2 to 5 planes
partial edge                       15%     blocks of 1 to 31 samples in width or height at frame edges
mid-plane truncated                15%     dense or sparse blocks that stop after a SigProp or MagRef pass,
                                           with and without VCAUSAL
empty                              5%      zero coding passes
================================== ======= ==================================================================

The style switches are spread across the mix, with TERMALL and RESET on a third of the blocks and VCAUSAL, PTERM and
SEGMARK on a quarter each. The exact set is generated by ``model/gen_cases.py`` with a fixed seed.

Slot regions
============

A slot is 1,024 bytes (128 entries). After decoding, the encoder writes the four held streams into two regions of the
block's slot. The cleanup region holds MEL forward from its first byte and VLC backward from its last byte. The
refinement region holds SigProp forward and MagRef backward in the same way. The assembler reads each stream forward
from its first byte in codeword order.

The region sizes follow from the joint worst case of the streams for a 32x32 block with 12 coded planes, stuffing
included. MEL and VLC together take at most 568 bytes and SigProp and MagRef together at most 275 bytes, as the HT
encoding rules derive. The cleanup region is therefore 80 entries (640 bytes) and the refinement region 48 entries
(384 bytes). The largest joint size that a search of the reference model found in one block is 637 bytes.

Floorplan
=========

The outline follows from the expected placed area at 52% utilization. Utilization is the area of standard cells with
taps, buffers and the clock tree, without fill, plus the macro area, over the core area. The expected placed area is
52,600 cells at about 0.148 um\ :sup:`2` each, or 7,800 um\ :sup:`2`, and the macros take 8 × 16.72 × 42.0 +
16.72 × 21.6 = 5,979 um\ :sup:`2`. At 52% the core area is (7,800 + 5,979) / 0.52 = 26,500 um\ :sup:`2`, which at 1.25
to 1 gives a core of about 182 um by 146 um. The outline is set again from the first placement.

The eight lane SRAMs sit flush with the north and south core edges, lanes 0 and 1 on the north and lanes 2 and 3 on the
south. Each lane has its byte buffer at its outer end and its coefficient buffer at its inner end, so that the four
coefficient buffers stand near the centre line, within about 60 um of the encoder. A channel of about 12 um is left
between the two coefficient buffers of each row, so that the south pins and the core clock enter the central band
without crossing a macro. Each macro faces its pins toward its own lane's logic (R0 or MY), and each lane's logic lies
between its two macros. The central band, about 62 um tall, holds the ingest and input FIFO at the west edge, the pass
table west of centre, the encoder at the centre and the assembler and output FIFO at the east edge.

.. code-block:: text

    north  | BB0 > lane 0 < CB0 | CB1 > lane 1 < BB1 |
           | ingest   pass table   HT encoder   assembler |
    south  | BB2 > lane 2 < CB2 | CB3 > lane 3 < BB3 |
             west: s_axis, fabric_clk        east: m_axis
             south edge, channel between CB2 and CB3: core_clk, resets, scan

The west and east stream pins lie in the central band on M4, and the south pins on M5. Channels between macros get
soft placement blockages, and each lane's logic gets a placement region next to its macros. Signals use M1 to M7. The
grid has followpin rails on M1 and M2, straps on M5 and M6 that also reach the SRAM power pins on M4, and the main mesh
on M8 and M9. Each SRAM counts as 3 mW over its footprint, since its model carries no power. Static IR drop must stay
within 3% per rail at the workload's power.

Clock tree
==========

The core tree is rooted at the south edge and the fabric tree at the west edge, with a trunk along the central band to
the east port registers. Insertion delay must stay within 350 ps and skew within 80 ps on each clock, at every corner.
Tree buffers are LVT, the SRAM clock pins are moved onto the register tree after the tree is built, and clock nets are
routed with a non-default rule on M5 and above.

Insertion budget
----------------

The insertion budget is worked out at SS (0.63 V, 100 C) by ``scripts/clock_budget.py`` from the kit's LVT Liberty
tables and the per-layer wire resistance and capacitance of the kit's flow. Each stage counts the rising delay of its
cell, interpolated over input slew and load, and the Elmore delay of its wire to the next stage, both with a 5% late
derate. Trunk wires on M6 and M7 take the layer resistance and capacitance as given: the non-default rule doubles
their spacing but keeps the kit's width, since the rule deck forbids an M6 or M7 wire whose width is an even multiple
of the minimum (M6.W.3, M7.W.3), which the doubled clock wires broke in run R23. Local wires take
the mean of M2 and M3. A leaf is a ``BUFx8`` driving 20 ``SDFHx1`` clock pins along 40 um of wire. All cells named
below are the LVT cells (``_ASAP7_75t_L``).

The ``core_clk`` path runs from the south pin to the far north corners, about 130 um across and 206 um up. Its trunk
is a root buffer and three stages, each driving two stages of the next level, and the last driving four gates or leaf
buffers over 110 um of wire. On the gated path the first-level gate drives four second-level gates, and each of those
drives three leaves. The ``fabric_clk`` path runs about 260 um from the west pin to the east port registers, with its
east and west branches mirrored about the first trunk stage. The derated stage delays are given in the following
table, in ps. Each figure is rounded on its own, so a column can differ from its total by 0.1 ps.

================================ ============= ============= ==============
Stage                            ``core_clk``, ``core_clk``, ``fabric_clk``
                                 two gates     ungated
================================ ============= ============= ==============
Root, ``BUFx16f``                37.9          37.9          49.2
Trunk 1, ``BUFx16f``             43.2          43.2          54.5
Trunk 2, ``BUFx16f``             37.2          37.2          37.0
Trunk 3, ``BUFx16f``             46.5          46.5
First-level gate, ``ICGx8DC``    46.1
Second-level gate, ``ICGx4DC``   31.0
First leaf, ``BUFx8``                          42.8
Leaf to flops, ``BUFx8``         55.3          54.6          54.6
Insertion delay                  297.2         261.8         195.2
================================ ============= ============= ==============

Both clocks fit the target of 350 ps of insertion delay. The skew estimate is the deepest path of a clock less its
shallowest. On ``core_clk`` it is 35.4 ps between the gated path and the ungated path with two leaf levels. An ungated
path with a single leaf level comes to 224.6 ps, which would raise the skew to 72.6 ps, within the 80 ps target by
only 7 ps. On ``fabric_clk`` the estimate is 7.5 ps, between a full leaf of 20 flops and a leaf of 10. The budget
counts rising edges from an ideal clock port and the tree shape described above. It does not count hold buffers on
clock nets. The built trees are judged against the same targets on their extracted parasitics.

The budget holds only for a tree built to the following rules.

* The trunk is a root buffer and three stages of ``BUFx16f`` on M7 and M6 with the non-default rule. At the trunk
  loads ``BUFx16f`` is 2 to 3 ps faster than ``BUFx24``, which has the same input capacitance, and 5 to 6 ps faster
  than ``BUFx12``.
* Clock gates are LVT and sized for their load, ``ICGx8DC`` for a gate that drives other gates and ``ICGx4DC`` for a
  gate that drives a few leaves. The RVT ``ICGx1`` that the gate wrapper instantiates takes 83.5 ps at 10 fF and
  179.3 ps at 25 fF, so no gate keeps that cell.
* A first-level gate drives its second-level gates directly, with no buffer between them.
* Each gate stands at the centroid of its sinks.
* Ungated sinks are balanced against gated ones at leaf level, by an added leaf buffer, and not by chains of delay
  buffers.
* The SRAM clock pins are on a leaf near the trunk.

The flow builds the first of these trees with the tree builder (run R19's probes, run R20). Gates of at most 32 sinks
that drive no other gate are ``ICGx4``, whose clock pin loads the tree with 2.1 fF against 5.7 fF for the DC cells,
and the root is a ``BUFx24`` moved next to the clock pin, since the port's driver then charges no long wire. The
builder's own H-tree under each gate and its delay-buffer balancing remain, so that tree does not yet follow the
trunk, direct-drive and leaf-balancing rules above.

Test and scan
=============

Flops use synchronous resets, except in the reset synchronizers, so that every other flop can be a scan flop. Scan flops
(``SDFH*``) are swapped in by script, since the kit's scan flop has only QN, and chains are stitched by location. There
are 16 chains, 15 on ``core_clk`` and one on ``fabric_clk``, each within one domain, so no lockup latch is needed. The
first stages of synchronizers and the reset synchronizers stay plain flops, so that no chain ends or passes through a
synchronizer's first stage.

RTL freeze
==========

The RTL was frozen at commit ``2c9a6fa``. The files under ``rtl/`` and ``design.json`` as they stand there differ
from those of runs R08 to R11 (commit ``524df4c``) only by the unsigned byte numbers of the ingest's and the
assembler's 8-byte rotates, which the sign-off gate-level simulation called for. From the freeze on, a change to the
RTL needs a reason from a report, a review finding or a failing test. Its commit message states the reason, and the
README lists the change. The standard-cell count (139,852 synthesized in run R14 against about 50,000, within the
sign-off size bar of 150,000) is a known miss, recorded in the sign-off pending list, and a change made for it cites
that row.
