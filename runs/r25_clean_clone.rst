==============================================
R25: clean clone with the closure fixes (running)
==============================================

Run R25 is a clean clone of the repository with an empty build folder, at twelve threads for every stage
(``FLOW_THREADS=12 FLOW_ROUTE_THREADS=12``, ``SIGNOFF_CORES=12``, ``SIGNOFF_FLAGS=--record``). It was started while
the later stages' scripts were still being changed, so it ran in three steps in the same clone and build folder:

1. ``make stitch`` at ``6d1f8e4``: setup, synthesis, floorplan, placement and scan stitching.
2. ``make signoff`` at ``019d171``: the clock-tree stage, then global routing, which stopped on EST-0104 (the
   resizer found the parasitics inconsistent after the slow clock nets had been cut in an incremental route).
3. ``make signoff`` at ``e413a87``, the clone moved to ``98a530f`` during global routing (only the ECO stage's
   script differs, which no stage before it reads): global routing onward.

Every input of the stages in step 1 (``flow/settings.tcl``, the constraints, ``load.tcl``, ``report.tcl``, their own
scripts, the RTL and the tool versions) is the same at all three commits, so make kept their databases: their stamps
did not change. The run is therefore not one invocation of ``make signoff`` at one commit, but each stage ran once,
from the committed files named above. Other runs shared the machine during steps 1 and 2 (run R24's ECO at six
threads, a test of the clock-tree and global-routing stages at six), so the times of those steps are longer than
the stages alone would take.

Stage times
===========

.. code-block:: text

   synth run time 187.49 s and peak memory 776528 kB
   floorplan run time 206.00 s and peak memory 2683832 kB
   place run time 3297.08 s and peak memory 3577380 kB
   stitch run time 45.95 s and peak memory 1523436 kB
   cts run time 804.23 s and peak memory 3921264 kB

Placement and clock trees
=========================

Placement: utilization 48.13%, 145,203 cells, setup on the core clock +64.6 ps at SS, fabric +363.3 ps (R21:
+76.0 ps). After stitching the core clock has +50.0 ps.

The clock-tree stage with the scripts of ``019d171``:

.. code-block:: text

   clock: clknet_leaf_5_fabric_clk_regs cut into 2 parts (31 sinks)
   clock: clknet_leaf_8_fabric_clk_regs cut into 5 parts (9 sinks)
   clock: 5 leaf buffers added
   clock: g_lane\[1\].u_lane.u_byte_buffer.u_byte_ram.u_macro on clkbuf_leaf_27_core_clk_regs_sram3, a copy of
          the leaf buffer of clknet_leaf_27_core_clk_regs, whose driver is 22.5 um away
   clock: 16 delay buffers removed
   stage            cts
   utilization_pct  52.86
   setup core_clk                 wns      -2.2 ps  tns        -2.2 ps  failing 1
   hold  core_clk                 wns     -16.4 ps  tns       -69.1 ps  failing 11

The leaf cut now leaves upper tree nets alone (R23 also cut ``clknet_1_1_0_fabric_clk``, which drives clock gates
and delay buffers), and each of the nine SRAM clock pins hangs on a copy of its nearest register leaf buffer. The
stage's latency report (placement parasitics, SS and FF loaded together, so not the own check's figure) gives the
core clock 229.0 ps to 522.2 ps rising.

Global routing
==============

Running when this record was written. The first global route had no overflow (29.59% of the M2 to M7 resources).
The repair with the flow's margins found 133 slew violations and inserted 150 buffers in 85 nets; setup repair on
the global-routing parasitics started with 315 endpoints under the 30 ps margin (worst −60.6 ps), and the delay
cells' first round found 1,365 endpoints under the 10 ps hold margin.
