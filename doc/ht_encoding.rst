==================================
RIZHAO-HTX HT encoding rules
==================================

.. sectnum::

The HT block coder of ITU-T T.814 | ISO/IEC 15444-15 leaves the encoder several free choices. RIZHAO-HTX fixes each of
them as stated here, so that the reference model (``model/htx/ht.py``) and the RTL (``ht_encoder``) give the same bytes
for every block. Every rule was checked by decoding the model's output with OpenJPEG against the Part 1 decode of the
same source (``tests/check_openjpeg``). Clause and table numbers below are those of ITU-T T.814.

Sample values
=============

The HT passes follow from the last Part 1 pass of the source, as the interface specification states. For a source that
stopped after a cleanup pass at plane *q*, the cleanup plane is *c* = *q* and one HT pass is sent. After a SigProp pass
at *q* it is *c* = *q* + 1 with two passes, and after a MagRef pass at *q* it is *c* = *q* + 1 with three passes. The
refinement passes code plane *c* − 1, and the HT zero bit-planes are *P'* = ``Mb`` − 1 − *c*.

Each sample with index *v* has the values listed below. Samples outside the block are insignificant with *E* = 0.

=============== ============================================================
Value           Definition
=============== ============================================================
*mu*            \|\ *v*\ \| >> *c*
*s*             1 when *v* < 0
*sigma*         1 when *mu* > 0
*E*             bit length of 2\ *mu* − 1 when *mu* > 0, otherwise 0
*v*\ :sub:`n`   2(*mu* − 1) + *s*, the MagSgn value
=============== ============================================================

Quads and contexts
==================

Line pairs start at rows 0, 2, 4 and so on, and quad *j* of a line pair covers columns 2\ *j* and 2\ *j* + 1. Inside
a quad, sample 0 is at (*x*\ :sub:`0`, *y*\ :sub:`0`), 1 below it, 2 to its right and 3 diagonally. The quad's
significance *rho* has bit *n* set for each significant sample *n*. Quads are coded in pairs (2\ *j*, 2\ *j* + 1). The
second quad of a pair exists only when 4\ *j* + 2 is less than the width, and a missing quad codes nothing.

The context of a quad in the initial line pair is 0 for the first quad of the line. For the others it is formed from
the quad to the left, as (*sigma*\ :sub:`0` or *sigma*\ :sub:`1`) + 2 *sigma*\ :sub:`2` + 4 *sigma*\ :sub:`3`. In a
non-initial line pair the context is formed from the cleanup significance of the row above and the column to the left:
bit 0 from (*x*\ :sub:`0` − 1, *y*\ :sub:`0` − 1) or (*x*\ :sub:`0`, *y*\ :sub:`0` − 1), bit 1 from
(*x*\ :sub:`0` − 1, *y*\ :sub:`0`) or (*x*\ :sub:`0` − 1, *y*\ :sub:`0` + 1), and bit 2 from
(*x*\ :sub:`0` + 1, *y*\ :sub:`0` − 1) or (*x*\ :sub:`0` + 2, *y*\ :sub:`0` − 1).

Exponent bound
==============

*kappa* is 1 in the initial line pair, and in a non-initial line pair when fewer than two samples of the quad are
significant. Otherwise *kappa* is the larger of 1 and *E*\ :sub:`above` − 1, where *E*\ :sub:`above` is the largest
exponent among the four samples of the row above from *x*\ :sub:`0` − 1 to *x*\ :sub:`0` + 2. The encoder takes the
smallest bound, *U*\ :sub:`q` = max(*E*\ :sub:`max`, *kappa*), with *u*\ :sub:`q` = *U*\ :sub:`q` − *kappa* and
*u_off* = 1 when *u*\ :sub:`q` > 0. With at most 12 coded planes *u*\ :sub:`q` stays at 12 or below, so the U-VLC
extension never occurs.

CxtVLC codeword
===============

Table 0 of Annex C serves the initial line pair and table 1 the others. No codeword is sent for a quad with context 0
and *rho* = 0, since its MEL event says so. For every other quad, let *A* be the set of significant samples whose
exponent equals *U*\ :sub:`q`. The candidate rows have the quad's context, *rho* and *u_off*, an *e*\ :sub:`k` inside
*rho*, and *e*\ :sub:`1` equal to *A* within *e*\ :sub:`k`. Of these the encoder takes the row with the least codeword
length minus the number of bits in *e*\ :sub:`k`, which is the quad's VLC and MagSgn bits less a constant. Ties go to
the shorter codeword, then to the larger *e*\ :sub:`k` read as a number. A candidate exists for every case, which the
model checks over all contexts, *rho*, *u_off* and *A*.

MEL events
==========

Each quad pair gives up to three MEL events, in this order. Quad 1 gives one when its context is 0 (1 when *rho* is not
0). Quad 2, if it exists, gives one in the same way. In the initial line pair, when both quads have *u_off* = 1, a
third event is 1 when both *u*\ :sub:`q` exceed 2. The MEL coder of clause 7.3.3 starts at state 0 with the exponent
table (0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 4, 5). A run that is still open at the end of the block is closed by one bit 1.

VLC stream
==========

For each quad pair the VLC stream receives the codeword of quad 1, the codeword of quad 2 and then the U-VLC fields.
Every field is written least significant bit first. The U-VLC code of Table 3 gives *u* = 1 the prefix 1, *u* = 2 the
prefix 01, *u* = 3 or 4 the prefix 001 and a 1-bit suffix *u* − 3, and *u* = 5 to 36 the prefix 000 and a 5-bit suffix
*u* − 5. The fields of a pair are ordered as follows.

=============================================== ==========================================================
Case                                            Fields in stream order
=============================================== ==========================================================
one quad with *u_off* = 1                       its prefix, its suffix
both, non-initial line pair                     prefix 1, prefix 2, suffix 1, suffix 2
both, initial, third MEL event 1                the same with *u* − 2 for both quads
both, initial, event 0, *u*\ :sub:`1` > 2       prefix 1, one bit *u*\ :sub:`2` − 1, suffix 1
both, initial, event 0, *u*\ :sub:`1` ≤ 2       prefix 1, prefix 2, suffix 1, suffix 2
=============================================== ==========================================================

MagSgn stream
=============

For each quad pair the MagSgn stream receives quad 1's samples 0 to 3, then quad 2's. Each significant sample sends
*m*\ :sub:`n` = *U*\ :sub:`q` − *e*\ :sub:`k`\ [*n*] bits of *v*\ :sub:`n`, least significant bit first, so the sign
goes first. Where *e*\ :sub:`k`\ [*n*] is 1, the top bit is implied by *e*\ :sub:`1`\ [*n*] and not sent.

Packing, stuffing and termination
=================================

The three cleanup streams are packed as the following table shows. The VLC stream runs backward from the second-last
byte of the cleanup segment.

======== =============== ======================== ==================================================================
Stream   Direction       First bit of a byte      Stuffing
======== =============== ======================== ==================================================================
MagSgn   forward         bit 0                    after 0xFF the next byte holds 7 bits in bits 0 to 6
MEL      forward         bit 7                    after 0xFF the next byte holds 7 bits in bits 6 to 0
VLC      backward        bit 0                    a byte closes at 7 bits, bit 7 = 0, when the byte before it
                                                  (the next higher address) is above 0x8F and its bits 0 to 6 are 1
======== =============== ======================== ==================================================================

The first VLC byte starts with bits 0 to 3 set to 1, which hold the low nibble of *Scup* later, and takes VLC bits from
bit 4. For the stuffing test of the first byte, the byte before it counts as above 0x8F, and the test for the second
byte sees the first byte with the nibble at 0xF.

MagSgn is terminated by padding the last byte with 1 bits, and a final 0xFF is then dropped. MEL is padded with 0 bits,
and a 0x00 is appended when no bits are pending and the last complete byte is 0xFF. VLC is padded with 0 bits. MEL and
VLC bytes are never fused into one byte.

The cleanup segment holds the MagSgn bytes (*Pcup*), then the MEL bytes, then the VLC bytes in reverse order of
emission. *Scup* = *L*\ :sub:`mel` + *L*\ :sub:`vlc` + 1. The last byte of the segment is *Scup* >> 4, and bits 0 to 3
of the byte before it hold *Scup* & 0xF. *Lcup* = *Pcup* + *Scup*.

HT SigProp
==========

The SigProp pass codes plane *c* − 1. It scans stripes of four rows from the top, and within a stripe groups of four
columns from the left, each column top to bottom. A sample that is not significant after the cleanup pass is a member
when any of these neighbours is significant: any of its eight neighbours by cleanup significance (without the next
stripe's under VCAUSAL), or, by significance gained earlier in this pass, the sample above it in the stripe, the three
samples of the previous column within the stripe, and, for the top row of a stripe, the three samples above-left,
above and above-right of it in the stripe above.

For each group, every member sends one bit, bit *c* − 1 of \|\ *v*\ \|, in scan order, and a 1 makes the sample
significant at once. Then each sample of the group that became significant sends its sign (1 negative), in scan order.
The stream runs forward, bit 0 first, with 7-bit bytes after 0xFF. It is padded with 0 bits, and a 0x00 is appended
after a final 0xFF.

This membership equals the coding set of the Part 1 SigProp pass of the same plane, with and without VCAUSAL. Both
passes see the same cleanup significance and the same new significance of earlier neighbours, and both leave out the
next stripe under VCAUSAL. The model found the two sets equal in every one of 1,532 truncated blocks decoded by
OpenJPEG (run ``tests/check_openjpeg/run_check.py --every-point --rounds 4``), which settles the neighbourhood risk of
the plan.

HT MagRef
=========

The MagRef pass codes bit *c* − 1 of every sample that is significant after the cleanup pass, stripe by stripe and
column by column, top to bottom. The stream runs backward from the last byte of the refinement segment, bit 0 first,
with the VLC stuffing rule, no preset bits, and the byte before the first counting as above 0x8F. It is padded with 0
bits.

The refinement segment holds the SigProp bytes, then the MagRef bytes in reverse order of emission. When both streams
are empty in a block of two or three passes, the segment is one 0x00 byte, because a zero refinement length with more
than one pass is taken as malformed by OpenJPEG. *Lref* is the sum of both lengths, or 0 with one pass.

Worst-case stream sizes
=======================

The encoder keeps MEL and VLC in the cleanup region of the slot and SigProp and MagRef in the refinement region. The
worst case of each pair for a 32x32 block with 12 coded planes, stuffing included, is given below. The bounds follow
from the counts of quads, events and samples, and the search figures come from ``model/worst_case.py``.

================================ ============== ============== ====================================================
Streams                          Bound (bytes)  Found (bytes)  Argument
================================ ============== ============== ====================================================
MEL + VLC                        568            485            256 quads of at most 7 + 8 VLC bits, stuffed at most
                                                               every other byte (514), and 264 MEL events of at
                                                               most 1.5 bits on average (54)
SigProp + MagRef                 275            274            2 bits per insignificant sample, 1 per significant
                                                               sample, stuffed; largest with one significant sample
all four in one block            843            637            sum of the two bounds
================================ ============== ============== ====================================================

The cleanup region is therefore 80 entries (640 bytes) and the refinement region 48 entries (384 bytes) of the
128-entry slot, which leaves 72 and 109 bytes above the bounds.
