==========================================
R01 first synthesis of the full RTL
==========================================

The first synthesis of all units at full size ran on the working tree of 08:35, shortly before commit ``e04ebf5``
(the lane files then differed from that commit in ``bitplane_decoder``, ``column_scheduler``, ``decode_lane``,
``mq_byte_fetch`` and ``stripe_maps``). It used ``make synth`` with RVT and LVT at SS and ABC at 1,111 ps.

Cell counts
===========

The counts per unit from ``build/flow/synth/cells_by_unit.rpt`` are compared with the plan below.

===================== =========== ============
Unit                  Planned     Synthesized
===================== =========== ============
decode lane (each)    7,000       18,922 to 19,283
HT encoder            14,000      22,433
ingest                2,500       6,342
assembler             2,200       3,665
input FIFO            1,600       2,679
output FIFO           1,600       2,782
axis_rx               600         767
axis_tx               500         505
control               1,000       398
pass table            600         220
total                 52,600      116,249
===================== =========== ============

The cell area was 13,200 um\ :sup:`2` against the 7,800 um\ :sup:`2` of the plan. The lane holds about 3,950 flops
(its stripe maps and boundary rows alone about 1,700, its column job queue about 900), and ASAP7 has no flop with an
enable, so every held bit costs about three cells. The encoder holds 4,470 flops, 1,664 of them in its stripe
buffers.

Timing before placement
=======================

A timing run on the synthesized netlist with ideal clocks and no wires (OpenSTA, SS, the functional SDC) gave the
worst slack of each unit listed below.

============================================ ==========
Unit                                         Slack (ps)
============================================ ==========
lane, column scheduler and bit-plane decoder −700
lane, coefficient buffer arbiter inputs       −459
lane, MQ decoder code register                −246
HT encoder                                    +125
ingest                                        +201
assembler                                     +292
control                                       +355
FIFOs and stream ports                        +445 or more
============================================ ==========

Outcome
=======

Every unit but the lane meets the period with margin before placement. The lane's job queue, its pass-end search
and its MQ code update are too deep for one cycle and must be re-pipelined in the RTL. The outline was set again from
the synthesized area, to a core of 232.2 um by 185.76 um, which keeps 1.25 to 1 and gives about 52% utilization after
placement. The cell count is more than twice the required 50,000 and stays listed as open.
