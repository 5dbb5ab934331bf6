=====================================
RIZHAO-HTX design review record
=====================================

.. sectnum::

The plan of RIZHAO-HTX was reviewed before design work began, by reviewers who had no part in it and saw only the
requirements and the plan. Each finding below is a fault that they showed with a concrete case. The plan was changed
for every finding, and each row names the test or run that covers it. A second review of the plan followed, and its
cases are listed in section 2.

First review
============

The findings of the first review are listed in the following table. Test names refer to the runs of the top-level
testbench (``tb/rizhao_htx_tb.sv``), to the unit benches under ``tests/unit/`` and to the flow runs under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 25 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sparse passes were bound by the coefficient buffer port. With all state in the single-port SRAM, each pass
       read all 256 entries, and a 32x32 block with 8 significant samples and 4 planes reached about 398 decisions
       per 1,000 cycles against the required 450.
     - high
     - Each lane keeps a 256-bit significance map in registers. SigProp visits only columns whose own or
       neighbouring bits are set, and MagRef only columns whose bit is set.
     - Lane unit bench, whose sparse blocks report their cycles per decision (about 453 decisions per 1,000
       cycles) with no bound on them. Workload run ``test=workload`` with sparse high-band blocks in a quarter of
       the mix, whose figure the sign-off's goals check judges. Run ``test=reload`` with ``then=visits`` and
       ``timed``, which fails when the MagRef pass of a sparse 32x32 block costs more than its bound (a pass over
       every column: 286 cycles against 98). No run bounds the SigProp pass's visits.
   * - R2
     - A lane was held while the encoder read its only coefficient buffer. Blocks of 1,000 decisions needed 2,000
       decode cycles plus a 256-cycle read, which gave 443 decisions per 1,000 cycles before any other loss.
     - high
     - The next block's first cleanup pass writes behind the encoder's read pointer, with the encoder first at the
       port. The encoder skips entries that the map marks empty. The specification budgets every loss.
     - Workload run ``test=workload``, figure ``mq_symbols_per_kcycle``.
   * - R3
     - HT output could overflow the slot it was written back into, since HT size has no bound in terms of MQ size.
       A 32x32 block of indices at 2,048 over 12 planes codes to a few tens of MQ bytes but to 1,408 bytes of
       MagSgn.
     - high
     - MagSgn streams straight to the assembler. Only MEL, VLC and refinement bytes are held in the slot, and the
       specification derives their joint worst case.
     - Run ``test=large`` (the all-2,048 block, dense 1,000-byte and 2,000-byte blocks), each record compared with
       the reference model, whose HT output is decoded by OpenJPEG in ``tests/check_openjpeg``.
   * - R4
     - The slot had no place for MEL or the refinement segment. A block truncated after a MagRef pass has about 120
       refinement bytes and no buffer for them.
     - high
     - The slot holds a cleanup region (MEL forward, VLC backward) and a refinement region (SigProp forward, MagRef
       backward), spliced by the assembler.
     - Runs ``test=directed`` and ``test=workload`` (blocks truncated after SigProp and MagRef passes, with and
       without VCAUSAL); the OpenJPEG check of the model on the same kinds of stream.
   * - R5
     - The encoder's stripe buffer gave 384 cycles per dense 32x32 block instead of about 256, because line pair
       2\ *s* needed two reads per quad.
     - medium
     - Stripe buffers hold the lower line pair of stripe *s* and the upper line pair of stripe *s* + 1, so that
       reading stripe *s* + 1 overlaps the coding of line pair 2\ *s* + 1.
     - Encoder unit bench on a dense 32x32 block, checking the busy cycles against the stated bound.
   * - R6
     - A block with zero passes took a lane, no pass cleared the buffer, and the encoder sent the previous block's
       indices under the new tag.
     - high
     - Zero-pass blocks take no lane. The ingest queues an empty record directly to the assembler.
     - Run ``test=zeropass``: dense blocks on all four lanes, then four zero-pass blocks.
   * - R7
     - Clock gates stopped idle lanes during reset, so their synchronous-reset flops never reset, and X reached
       ``m_axis_tvalid`` in a four-state simulation.
     - high
     - Clock gates are forced open while their domain is in reset, and their test enable is driven by ``scan_en``.
     - Reset runs of the testbench while lanes hold blocks. The four-state simulation from power-up
       (``make check-four-state``, Icarus on the synthesized netlist), which sends the configuration packets and four
       code-block packets through to their records, finds no unknown control output while they leave, and fails on a
       copy whose clock gates lack the reset term and when no record comes out.
   * - R8
     - A core-only reset withdrew an output beat that the packer had not accepted, against AXI4-Stream.
     - medium
     - The ``axis_tx`` port registers are reset by ``fabric_rst_n`` alone. A presented beat stays until accepted,
       and an abort beat closes an open record.
     - Stability assertions on both ports in every run. Run ``test=core_reset_output``: long back-pressure mid-record,
       ``core_rst_n`` pulse, ``m_axis_tready`` raised in the first cycle after reset.
   * - R9
     - The input port could accept a beat on the first fabric edge after a reset asserted, since
       ``s_axis_tready`` came from a flop with a synchronous reset.
     - low
     - ``fabric_rst_n`` closes ``s_axis_tready`` at once through its reset synchronizer. A core-only reset closes it
       from a fabric register within five edges (see S1).
     - Runs ``test=fabric_reset_input`` and ``test=core_reset_input``, each reset asserted a fraction of a cycle after a
       fabric edge with ``s_axis_tvalid`` high.
   * - R10
     - The lane-count rule would have picked 3 lanes once taps and buffers were counted, leaving seven SRAMs where
       nine are required.
     - medium
     - ``NUM_LANES`` is 4. The compared count is the placed standard-cell count without fill, decap and taps, and
       the outline is sized from the expected placed area.
     - First synthesis and placement, with cell counts per unit and utilization in ``runs/``.
   * - R11
     - Pin edges contradicted the requirements and the floorplan. ``fabric_rst_n`` was on the west edge, and the
       south pins sat in front of two coefficient buffers.
     - low
     - Both resets are on the south edge, in a 12 um channel between the two southern coefficient buffers.
     - Floorplan check in CI (pin sides, no pin in front of a macro).

Second review
=============

The second review worked cases through the plan by reading alone. Its cases and their outcome are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 25 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core-only reset dropped ``s_axis_tready`` through an asynchronous gate just before a fabric edge, so that
       the DMA could see a transfer that ``axis_rx`` did not take. On the output side a FIFO read pointer could see
       an asynchronous reset edge and load a stale entry as a valid beat.
     - high
     - A core reset reaches the fabric domain through a synchronizer. The ports close from fabric registers, then
       the FIFOs' fabric sides reset, then their core sides. The ports reopen from a fabric register once the core
       domain is out of reset.
     - Runs ``test=core_reset_input`` and ``test=core_reset_output``; unit bench of the reset sequence in
       ``tests/unit/ports``.
   * - S2
     - A beat held in ``axis_rx`` survived a core-only reset and was then parsed as the header of a new packet.
     - high
     - The datapath reset of the fabric domain also clears the beats held in ``axis_rx``. Only the framing tracker is
       kept on ``fabric_rst_n`` alone.
     - Unit bench of ``axis_rx``, with held beats (a held tlast among them) and a one-beat packet in the skid register
       at each reset. Run ``test=core_reset_input``.
   * - S3
     - Dense lower planes held a lane to about 400 decisions per 1,000 cycles, since SigProp and cleanup visited
       all 256 columns of a block whose samples were all significant.
     - high
     - Each lane also keeps a 256-bit map of fully significant columns. SigProp and cleanup visit such a column only
       as context for a neighbour that is not full.
     - Lane unit bench on the workload's blocks, some of them fully significant in their lower planes (451.8
       decisions per 1,000 cycles); workload run ``test=workload``, whose lanes reach 445.3, still 1% short of the
       goal (listed as open).

Closure review
==============

The closure plan (outline, clock tree budget and run time after the RTL freeze) was reviewed against its budgets, and
a read of the landed flow and runs found nine more faults. Both sets are listed in the following table. A row is
covered by the run it names; where that run misses the target, the miss stands in ``signoff/pending`` and in the
README.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 25 24

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tree budget used 35 ps per trunk stage, where the kit's SS tables give 41 to 47 ps for a ``BUFx12`` at
       25 fF and more with trunk wire, so a four-stage trunk alone exceeded the budget.
     - high
     - Budget derived again from the LVT tables (``scripts/clock_budget.py``, specification, section Clock tree):
       a root and three ``BUFx16f`` stages on M7 and M6 with the non-default rule. The tree is built with
       ``BUFx24`` roots moved to the clock pins and ``BUFx8`` to ``BUFx16f`` stages.
     - Clock-tree check at SS and FF on the routed block of run R20; the record gives the latest sink's path stage
       by stage. Tree probes on run R19's placement. Attempts 2 (the builder's trees restructured) and 3 (trees
       planned without the builder) on run R21's placement, run R22: neither improves on attempt 1 (495.1 and
       535.0 ps against 487.1 ps for the latest core sink before routing); the caps stay open.
   * - C2
     - The clock gate wrapper maps to ``ICGx1`` RVT (51 to 88 ps at SS), and a third of the core sinks sit behind two
       nested gates.
     - high
     - Every gate is made LVT and sized for its load (``ICGx8DC`` above 32 sinks or where it drives gates,
       ``ICGx4`` otherwise) and placed at the centroid of its sinks before the tree is built.
     - Run R20's tree report (gate cells and levels) and clock-tree check; tree probes on run R19's placement.
       Run R22 shows the remaining depth behind the nested gates: the encoder gate drives 108 nested gates and each
       lane gate 24, against the budget's four.
   * - C3
     - The run-time target of 5 hours was exceeded by the measured stages before any later routing pass.
     - medium
     - Target of 6 hours, twelve threads pinned for every stage, the placer's buffering kept virtual, and a
       detailed-routing schedule whose passes after the first rip up only the violations' nets.
     - Stage times and peak memory in the records of runs R19, R20, R21 and R23 (about 5.1 hours to the verdict
       summed by stage). Run R25, a clean clone at twelve threads in three steps at three commits with one build
       folder, reached its verdict in about 4 hours 33 minutes of stage time (3 hours 15 minutes to the sign-off run,
       78 minutes of sign-off). Run R26, one invocation on a clean clone of ``93360c1``, took 4 hours 26 minutes to
       the end of detailed routing (global routing 107 minutes against R25's 37, the resizer's slew repair inside the
       global router's incremental update); its ECO reroute collapsed and was stopped, and the run finished in a
       second invocation at the same commit. Run R27, one invocation on a clean clone of ``99eba9f``, reached the
       sign-off step in 4 hours 17 minutes (global routing 75 minutes, detailed routing 88), where ``signoff``
       refused ``--record`` with ``--release``; the release run then ran by hand on the same build. A clean
       ``make signoff`` to its verdict within 6 hours in one invocation is still not shown.
   * - C4
     - The die range of 52,000 to 56,000 um² did not give the stated 50% to 54%.
     - low
     - Locked range of 52,500 to 56,900 um²; the core is 256.5 by 205.2 um, a die of 54,647 um².
     - Die of 54,647 um² in the floorplan of runs R19 and R20 and the early sign-off run's lock check; the
       utilization check reads 54.3% on run R20's routed block and 53.4% on run R23's (outline 1.245 to 1), and
       passes on R23's final database (52% ± 2, 163,651 placed cells against the specification's corrected routed
       size of about 160,000). The goal itself passes in the full sign-off run of run R25 (``goals``, die
       54,647 um²).
   * - L1
     - The block stood at 63% utilization against 52%, with the core sized from the first synthesis, and the lane
       regions sized from the pre-tree area, so that the trees and hold buffers crowded the lane quadrants.
     - high
     - Core sized from the routed cell area at 52%; each lane region sized for its share of the routed area at a local
       density of 0.60.
     - Runs R19 and R20 (floorplan and placement reports, placement picture).
   * - L2
     - The clock trees missed both caps on both clocks (R15), with no derived budget.
     - high
     - As C1 and C2; three attempts (runs R19, R22).
     - Run R20's clock-tree check at SS and FF; run R22 for attempts 2 and 3.
   * - L3
     - Detailed routing never converged, and no pass schedule that ends inside a session had been run on the block.
     - high
     - The first pass, then passes limited to the violations' nets (``detailed_route -single_step_dr`` with
       ``step_dr``).
     - Runs R20, R21 and R23 (violations after each pass): 16 left in R21 and 10 in R23 after eight passes in 75 and
       79 minutes, all but six of them M3 wires against the rails; the ten stand on the pending list. Run R27 adds
       three closing passes at a high cost on fixed shapes, which took the schedule's 13 to 6 in 12 seconds
       (three M3 wires against power via stacks, three M2 end-of-line keep-outs at one flop pin); the six stand on
       the pending list.
   * - L4
     - Hold after routing was not repaired in the chain.
     - high
     - Delay cells in front of the failing endpoints on global-routing parasitics before detailed routing
       (``flow/scripts/hold.tcl``), and the ECO stage in the chain on the extracted routed block, which keeps the
       block and lists what still misses (it adds no cell while no reroute of only the changed nets works).
     - Run R23: hold at FF from −51.1 ps on 1,557 endpoints (R21, extracted) to −15.1 ps on 47. Run R24 on R23's
       routed block: incremental global routing in a new session keeps every unchanged net's guides, and 280 delay
       cells routed in one first pass (624 violations), while 774 collapsed (941,408 violations, then DRT-0255).
       The ECO stage now inserts and routes up to 400 cells and otherwise keeps the routed block, with the reason in
       its report; run R25 is the first chain with it. Run R26, with the cut of slow clock nets ahead of the
       repairs: global routing ends with hold met (+2.8 ps core, +10.1 ps fabric), and the extracted routed block
       misses hold by 0.8 ps on one endpoint (R25: −58.1 ps on 851); the ECO's reroute of 108 delay cells collapsed
       in the router's first pass as R24's 774 had. Run R27, with the hold margin at global routing raised from 10
       to 15 ps (7,747 delay cells): hold met by 6.3 ps on the flow's extraction of the routed block, so the ECO
       stage added nothing. The collapse is traced, by a read of the router's source, to the ECO's single-step
       first pass asking for rip-up of every net, which the router's own schedule would turn into its incremental
       mode on a routed block; the ECO now asks for the incremental mode, which a probe on R27's routed block ran to 30% of its first pass
       with 5 violations (R26 in mode 1: 919,752 at 30%) before it was stopped. Run R28 on R27's routed block with
       145 changed cells (a slew repair): the incremental mode collapsed as well (2,195,473 violations in its first
       batch of workers), so the stage now routes a changed block again in full from its guides (88 minutes, 6
       violations, hold met at +5.9 ps) and stops a router that diverges (``tests/flow/eco_run_test.sh``).
       Runs R30 and R31 on the same block (runs/r30_eco_slew_in_place.rst): 20 changed cells each (R31 with no flop
       resized and no clock net rerouted) collapsed at 30% of the incremental pass (2,197,370 and 2,197,701), as did
       a probe of 14 cells resized in place without legalisation; a probe with 192 nets' wires removed and no cell
       changed did not (211 violations after its first pass, 31 minutes at eight threads). Any changed cell
       collapses the router's session on this routed block; the cause inside the router is not found, so the ECO
       stage changes no cell that needs routing (run R32: LVT twins only) and the finding stays open for hold and
       slew repair after routing.
   * - L5
     - The own clock-tree check and the flow's latency report disagreed on the fabric skew (47 against 87 ps, R07).
       The flow's stages load SS and FF together, so its report takes the earliest sink at FF and the latest at SS,
       and it came from another database. The check also dropped the constraints' derates and took the latest
       arrival for the earliest sink.
     - medium
     - The check keeps the constraints' derates, reads one corner, takes the earliest sink from early arrivals, and
       compares both ends with the timer's ``report_clock_latency`` in the same session, failing on a difference of
       more than 0.5 ps. On a probe of run R19 it agreed with the timer at SS (337.4 to 479.9 ps), where the flow's
       two-corner report read 223 ps for the earliest sink.
     - Clock-tree check on run R20's final database (agreement with the timer at SS, TT and FF); its bad-input
       test in CI.
   * - L6
     - The scan flop swap turned the core reset synchronizer's first stage into a scan flop, and stitching turned it
       back.
     - medium
     - The swap leaves every first synchronizer stage plain, by D-input trace or by name; stitching stops with an
       error if it finds one swapped.
     - Runs R19 and R20 (floorplan log: 20 first synchronizer stages kept).
   * - L7
     - The power grid's via cut pitches had not been checked against the DRC deck, and the M7 to M8 connection had no
       cut pitch.
     - medium
     - Cut pitches of 0.078 um on V6 and V7 and 0.114 um on V8, from the deck's spacing rules.
     - Run R23's GDS: its sign-off run printed the DRC check before the end of the session, with no via spacing
       failure on V6 to V8 in the deck's sample of 114 of 567 windows (two V1 corner-spacing markers, two M6 width
       markers); the run did not finish, so this is not a recorded sign-off. The M6 width markers came from the
       clock rule's doubled width (an even multiple of the minimum, M6.W.3); the rule keeps the kit's width from
       ``a9d2ffb`` on.
   * - L8
     - A clean build to the verdict took over six hours.
     - medium
     - As C3.
     - Run R20's stage times.
   * - L9
     - The gate wrapper's ``ICGx1`` RVT is slow, with two nested gates on a third of the core sinks.
     - high
     - As C2.
     - As C2.
