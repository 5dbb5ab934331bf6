====================================================
R22 clock-tree attempts 2 and 3 on R21's placement
====================================================

R22 is a set of tree probes on the stitched database of run R21 (a clean clone of ``fef7762``): the trees alone,
without repair, at three threads, read on placement parasitics with the flow's clock report and the latest sink's
path stage by stage (``clock_path_report``). Arrivals are at SS with the flow's derates; the latency report's
minimum column is the early (FF) arrival, so its skew mixes the corners, and the SS earliest sink is given from the
padding rounds instead. The kept forms are reproducible with ``make clock-probe CLOCK_FORM=restructured`` and
``CLOCK_FORM=planned`` (``flow/scripts/clock_probe.tcl`` and ``flow/scripts/clock_plan.tcl``); probes q1 to q4, q6
and q7 ran earlier forms of the same procedures, which were not kept, and their figures are given as their reports
read. ``CLOCK_FORM=builder`` gives R21's own figures again (487.1 and 308.4 ps), so the probe starts from the
same trees as the clock-tree stage.

Attempt 1 (the tree builder with LVT gates sized for their load at their sinks' centroid, ``BUFx24`` roots at the
pins, larger stage buffers and leaves; run R19's record) is the reference. On R21's clock-tree stage it read 487.1 ps
on the core clock and 308.4 ps on the fabric clock at this point of the flow, and 578.2 ps and 327.3 ps routed and
extracted on R20's block.

Attempt 1, R21's latest core sink
---------------------------------

The deepest core path is a stripe-map flop of lane 0, behind the lane gate and a row gate: eleven stages.

.. code-block:: text

   clkbuf_0_core_clk               BUFx24   (129.8,   2.3) cell 32.8 wire 27.3 at  43.8
   clkbuf_1_1_0_core_clk           BUFx16f  (125.2, 110.3) cell 43.0 wire  6.2 at 114.1
   delaybuf_59_core_clk            BUFx24   (129.3,  97.9) cell 41.3 wire 20.0 at 161.5
   clkbuf_leaf_17_core_clk         BUFx16f  ( 67.2, 130.8) cell 36.7 wire  8.3 at 218.2
   lane 0 gate                     ICGx8DC  ( 65.7, 171.3) cell 23.9 wire  2.1 at 250.4
   clkbuf_0 (lane gate)            BUFx24   ( 61.5, 158.1) cell 29.1 wire  1.9 at 281.6
   clkbuf_1_1__f (lane gate)       BUFx24   ( 74.1, 161.6) cell 31.4 wire  5.2 at 315.0
   clkbuf_leaf_3 (lane gate)       BUFx16f  ( 59.1, 164.8) cell 34.0 wire  7.7 at 354.1
   row 7 gate                      ICGx8DC  ( 46.3, 162.7) cell 21.4 wire  0.4 at 383.2
   clkbuf_0 (row gate)             BUFx24   ( 45.8, 163.2) cell 30.0 wire 31.1 at 413.5
   clkbuf_4_5_0 (row gate)         BUFx16f  ( 59.5, 145.7) cell 40.2 wire  2.2 at 484.9   sink at 487.1 ps

Three stages are the builder's own: the delay buffer that its latency balancing puts ahead of the gate leaf (it
balances the gates, whose subtrees it does not see, against the ungated register tree), the root buffer it puts
behind every gate, and the lane tree's two levels above the row gate. Attempt 2 removes these; attempt 3 plans the
tree without the builder.

Attempt 2: the builder's trees, restructured
--------------------------------------------

===== ======================================================================= ========= ===========
Probe Change against attempt 1                                                core (ps) fabric (ps)
===== ======================================================================= ========= ===========
q1    nested gates taken off their parent's tree and hung on the parent gate  896.8     276.1
      directly; ``-delay_buffer_derate 0``
q2    every gate on a tap buffer per 60 um (first level) or 50 um bin         530.1     267.0
      (nested), fed from the root buffer or the parent gate
q3    taps fed from the trunk net with the earliest arrival plus 0.4 ps/um    615.8     298.7
q4    builder's delay buffers removed, nested gates on taps of at most 8      520.8     319.8
      within 60 um at the parent gate, gate root buffers with up to four
      loads folded into the gate
q5    as q4, the delay buffers removed before the roots move to the pins,     495.1     276.1
      taps of up to 12 within 90 um, folding repeated (kept form)
===== ======================================================================= ========= ===========

In q1 the encoder gate drove its 108 nested gates on one net (417.8 ps of wire). ``-delay_buffer_derate 0`` did
not stop the delay buffers: they come from the builder's balancing of gated branches, which still inserted 28 on the
core clock. In q3 the cheapest trunk net by arrival was the root buffer's own net, and 262.6 ps of wire followed. In
q4 removing the delay buffers after ``move_root_buffers`` left the port driving their loads across the die (38.6 ps
of port wire, 47.8 ps root cell). The kept form q5 takes the nested gate up by one stage (lane 1 row gate at
394.8 ps against 383.2 ps for lane 0 in attempt 1) but the first-level gate arrives at 289.3 ps against 250.4 ps:
without the delay buffer the builder's gate tree reaches the lane gates through a more loaded leaf (54.3 ps), and the
gate's tree below the row gate keeps three levels for 160 sinks, since its root buffer has more than four loads.

.. code-block:: text

   q5  clkbuf_0_core_clk           BUFx24   (129.8,   2.3) cell 32.8 wire 31.7 at  43.8
       clkbuf_1_1_0_core_clk       BUFx16f  (125.2, 110.3) cell 50.8 wire 54.7 at 126.4
       clkbuf_leaf_18_core_clk     BUFx16f  (210.6, 126.0) cell 54.3 wire 13.6 at 235.3
       lane 1 gate                 ICGx8DC  (197.9, 171.0) cell 40.3 wire  7.7 at 289.3
       clktap_2                    BUFx16f  (185.1, 161.3) cell 46.4 wire 25.2 at 343.4
       row 2 gate                  ICGx8DC  (203.7, 150.5) cell 26.2 wire  0.4 at 394.8
       clkbuf_0 (row gate)         BUFx24   (203.1, 151.6) cell 31.1 wire  7.2 at 426.4
       clkbuf_3_0_0 (row gate)     BUFx16f  (182.8, 144.0) cell 28.3 wire  1.5 at 461.8
       clkbuf_4_0__f (row gate)    BUFx24   (177.7, 140.5) cell 28.2 wire  3.5 at 491.6   sink at 495.1 ps

Attempt 3: trees planned without the builder
---------------------------------------------

Each gating domain (a port, or a gate's output with its own flops, SRAM pins and nested gates) gets leaf buffers
(``BUFx16f``) for clusters of at most 32 sinks within 50 um, and the leaves and gates hang on stage buffers
(``BUFx24``) at the centres of their clusters, up to the domain's driver. The port drives a ``BUFx24`` root at its
pin.

===== ======================================================================= ========= ===========
Probe Trunk above the leaves                                                  core (ps) fabric (ps)
===== ======================================================================= ========= ===========
q6    bottom-up clusters of at most 8 within 120 um, until the rest is small  565.8     240.5
      enough and narrow enough: five levels on the core clock
q7    bottom-up clusters of at most 12, until at most 12 are left: two        634.1     244.3
      levels, the root buffer driving 12 stage buffers over the die
q8    cut in four by count from the top until at most 8 within 100 um are     535.0     269.8
      left (kept form): three levels under the core root, three under the
      encoder gate
===== ======================================================================= ========= ===========

.. code-block:: text

   q8  clkroot_core_clk            BUFx24   (129.8,   2.3) cell 30.4 wire 78.4 at  36.4
       clkstage_1149               BUFx24   (167.6,  83.0) cell 66.6 wire 17.9 at 181.3
       clkstage_1155               BUFx24   (125.7, 104.1) cell 44.2 wire  5.0 at 243.4
       clkstage_1159               BUFx24   (153.0, 108.4) cell 35.7 wire  4.1 at 284.1
       encoder gate                ICGx8DC  (156.4,  98.1) cell 31.8 wire 26.5 at 320.0
       clkstage_674                BUFx24   (108.8,  78.2) cell 47.0 wire  2.3 at 393.5
       clkstage_686                BUFx24   (114.3,  83.8) cell 32.2 wire  3.0 at 428.0
       clkstage_687                BUFx24   (105.8,  89.8) cell 30.5 wire  1.5 at 461.5
       scanner word 4 gate         ICGx8DC  (104.6,  90.3) cell 28.2 wire  8.3 at 491.2
       clkleaf_850                 BUFx16f  (124.3,  97.1) cell 31.9 wire  3.6 at 531.4   sink at 535.0 ps

The planned trees take the fabric clock from 308.4 to 269.8 ps, but the core clock's deepest sinks move from the
lanes to the encoder, whose gate drives 108 nested gates and 33 leaves: 141 loads over about 100 um, three stage
levels at fanout 8 above the nested gates. The top-down cut puts each stage buffer at the centre of its part, so
the path zigzags (167.6, 83.0), (125.7, 104.1), (153.0, 108.4) before the encoder gate.

Skew: padding of early subtrees
-------------------------------

Each form was followed by up to four rounds of padding (buffers of the driver's kind in series ahead of every
subtree that arrives more than 60 ps before the clock's latest sink, at SS). The padding was run on all three forms (``make clock-probe``
ends with it), with the chain length estimated at 20 ps per buffer.

============= ======= ============================ ============================ ==================
Form          buffers core SS, built (ps)          core SS, last round (ps)     latest after (ps)
============= ======= ============================ ============================ ==================
builder       35      404.4 to 487.1 (skew 82.7)   442.7 to 501.3 (skew 58.6)   501.5
restructured  385     259.1 to 495.1 (skew 236.0)  427.3 to 546.2 (skew 118.9)  548.1
planned       506     282.7 to 535.0 (skew 252.3)  542.9 to 654.7 (skew 111.8)  669.0
============= ======= ============================ ============================ ==================

On the fabric clock the builder's trees went from 221.3 to 308.4 ps to 280.5 to 317.4 ps (skew 36.9 ps). The
builder's balanced trees need few buffers and meet the skew cap at this point of the flow; the other two forms start
unbalanced, and their chains overshoot, since a ``BUFx24`` or ``BUFx16f`` in series adds 35 to 50 ps rather than
the 20 ps the padding assumes, and the padded subtrees become the latest. Padding is kept out of the clock-tree
stage: the routed block of run R20 read 209.3 ps of core skew at SS where this point of the flow reads 82.7 ps, so
the skew is set after routing, by the trees' wire on extracted parasitics, more than by the build.

What limits the insertion delay
-------------------------------

The deepest core sinks sit behind two gates, about 230 um (Manhattan) from the core clock pin at the south edge.
Every form needs at least two buffered stages from the pin to a first-level gate, one stage from it to the nested
gates it drives, the two gates and a leaf: seven cells, at 30 to 45 ps each at SS on this placement, with the
first stage's long wire on top. The best sum of the probes' own stage figures is 35 (root) + 2 × 45 (trunk) + 30
(gate) + 45 (tap) + 28 (gate) + 35 (leaf) + 35 ps of wire, about 300 ps on placement parasitics; routed and
extracted, attempt 1 read 19% above its placement figure (578.2 against 487.1 ps), which puts the best of such
trees near 355 ps. Each of the three attempts is 190 ps or more above that sum: each adds stages that its method
cannot avoid (the builder's balancing and gate roots, the restructured form's loaded gate leaves, the planned
form's fanout-limited trunk under a gate of 141 loads). The specification's budget (278.6 ps for a core sink behind
two gates) assumes the trunk on M6 and M7 at their resistance and a first-level gate that drives four second-level
gates; the encoder gate drives 108 and each lane gate 24.

Decision
--------

Attempts 2 and 3 do not improve on attempt 1's core insertion delay at the point where they are measured, so
neither was routed, and the clock-tree stage keeps attempt 1. The insertion cap (350 ps) and the skew cap (80 ps)
stay open with attempt 1's routed figures. What remains is the structure the caps need: a first-level gate that
drives few second-level gates (the nested gating of the encoder and the lanes in the RTL, which the tree reports
above give as the reason), or gates fed from a trunk routed on M6 and M7 under the clock rule.
