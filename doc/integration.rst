==================================
RIZHAO-HTX integration notes
==================================

.. sectnum::

RIZHAO-HTX is a hardened block with two clock inputs, two reset inputs, two AXI4-Stream ports and sixteen scan
chains. The chip places four instances between the codestream DMA and the output packer. These notes give what the
chip level needs to place, connect, time and test the block.

Views
=====

The Makefile builds the hand-off views from a clean checkout. They are listed below with their targets.

=========================== ================================ ==============================================
View                        Target                           Notes
=========================== ================================ ==============================================
GDS                         ``make gds``                     streamed with the platform's layer map
LEF                         ``make lef``                     abstract of the routed block, pins on M4/M5
Liberty, one per corner     ``make liberty``                 written one corner per session (SS, TT, FF)
routed netlist              ``make netlist``                 Verilog, with scan flops and chains
SPEF, one per corner        ``make spef``                    from the final database
SDC, one per mode           ``make sdc``                     ``func`` and ``shift``
=========================== ================================ ==============================================

Clocks and port timing
======================

``core_clk`` runs at 900 MHz and ``fabric_clk`` at 600 MHz, asynchronous to each other. The chip must balance both
clocks to the block's pins on its own budget. Inside the block the insertion delay is at most 350 ps and the skew at
most 80 ps on each clock, at every corner.

The stream ports are timed on ``fabric_clk``. The block expects the DMA's outputs to arrive at most 830 ps after the
mean clock arrival at the port registers, and gives the packer its outputs at most 670 ps before the next edge, that
is, 996 ps after it. Each stream port is driven by or drives a register directly, through at most one buffer. Port
loads of 5 fF and drivers of the strength of ``BUFx4_ASAP7_75t_R`` are assumed.

The reset inputs are asynchronous. Each may be asserted at any time and must stay low for at least two cycles of the
slower clock. The block synchronizes their release in each domain.

Pins
====

The input stream and ``fabric_clk`` sit on the west edge in the central band, on M4. The output stream sits on the east
edge in the central band, on M4. ``core_clk``, both resets, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
sit on the south edge, on M5, in the channel between the two southern coefficient buffers. Signals use M1 to M7. M8
and M9 carry the power mesh, which the chip grid joins from above.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. The static IR drop within the block is held to
3% of the supply per rail at the workload's power. The drop of the chip grid above the block adds to that, so the chip
must keep its own share within its budget. Each SRAM is counted as 3 mW over its footprint, since its model carries no
power.

Test
====

The block has 16 scan chains, 15 on ``core_clk`` and one on ``fabric_clk``. In the ``shift`` mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. The chain lengths and the inversion of each chain are listed in the
run record of the build that made the netlist. With ``test_mode`` at 1 the reset inputs act directly on the flops.

Behaviour at the chip level
===========================

Records leave in completion order, each with the tag of its input block. The packer must therefore reorder by tag
where the codestream needs the input order. A core-only reset closes a record that was being sent with an abort beat
(``m_axis_tuser`` at 1), which the packer must drop together with the beats of that record. The subband table is
empty after either reset, so the DMA must send the configuration packets again before any code-block packet.
