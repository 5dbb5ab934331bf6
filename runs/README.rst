==================================
RIZHAO-HTX runs
==================================

.. sectnum::

Each run that decided something has a short record in this folder. The table gives the stage that each run reached
and its figures at that stage. Timing is at SS (0.63 V, 100 C) with the locked uncertainties and 5% OCV, in ps,
from the flow's own report of that stage. Overflow and DRC count stay empty until global routing and detailed routing
are reached. Cell area counts standard cells with taps, without macros.

The runs are listed below. R01 and R02 ran on a working tree shortly before commit ``e04ebf5``, R03 and R04 on a
clean clone of ``b325e4a``, R05 and R07 on a clean clone with the RTL of ``80869ba``, R06 on the
placed database of R04, R08 on a clean clone of ``524df4c``, timed with the scan-enable bound of ``ac1791f``, and R09 on R08's placement
with the scripts of ``c58a033``, R12 on R09's stitched database with the scripts of ``a3b07cb``, R13 on a clean clone of ``a3b07cb`` with the
RTL fix of ``2c9a6fa``, and R14 on a clean clone of ``6d87a44``, whose synthesis keeps every register. R19 is a clean clone of ``13815fe``
at twelve threads, and R20 placed R19's floorplan again and ran on with the scripts of ``35100ed`` (its record says
how), its figures those of the final report on extracted parasitics, hold at SS. R21 is a clean clone of
``fef7762``, its figures those of the ECO stage's read of the extracted routed block, hold at FF. R23 continued
R21's build folder from global routing with the scripts of ``2b99e9e`` (its record says how), its figures those of
the ECO stage's read, hold at FF. R22 was a set of clock-tree probes on R21's stitched database; it has a record but
no row. R24 was an ECO on R23's routed database with the scripts of ``a9d2ffb``, stopped by the router; it has a record
but no row. R25 is a clean clone run in three steps (``6d1f8e4``, ``019d171``, ``98a530f``; its record says how),
its figures those of the ECO stage's read of the extracted routed block, hold at FF; its sign-off run ended
``SIGNOFF OPEN`` and wrote ``signoff.csv``. R27 is a clean clone of ``99eba9f``, one ``make signoff`` to the sign-off
step and the release run on its build; its figures are those of the ECO stage's read of the extracted routed block
(no ECO was needed), hold at FF. R30 to R32 resumed R27's build at the ECO stage with the flows of ``c651911``,
``f45ec7c`` and ``0ae6f50``; R30 and R31 kept R27's routed block after the router collapsed, and R32 changed only
cells' threshold flavour, so their figures are R27's (the ECO stage's read), and R32's slew count is that of
``signoff run --only parasitics,electrical,slack`` on its final database. R33 is a build of the RTL of ``3477a6a`` with the flow of ``0ae6f50`` from an empty build folder on the working tree (its record says how); its setup figure is the ECO stage's read of the extracted routed block, and its hold that of its sign-off run at FF. R34 is a build of the same RTL with the flow of ``3a3c689`` from an empty build folder on the working tree, its setup and hold figures those of ``signoff run --only parasitics,slack,clocks`` on its final database, hold at FF. R35 and R36 resumed R34's build at the ECO stage with the flows of ``f61b651`` and ``dc0f7c5``; their figures are those of their whole sign-off runs, hold at FF, and their DRC count is detailed routing's, whose wires they keep. R37 is a build of the same RTL from an empty layout folder with the flows of ``6ac3c3d`` and ``b2a61dc``; its global-routing stage stopped twice (its record says how), so its figures are those of its clock-tree stage's report, hold the worse of SS and FF. R26 is a clean clone of ``93360c1``, one ``make signoff`` stopped in the
ECO stage's collapsed reroute and started again at the same commit with ``FLOW_FILL_SOURCE=detail_route`` (its
record says how), its figures those of the ECO stage's read of the extracted routed block before the ECO, hold at
FF. R15 took R14's global-routing database on
through detailed routing, the views and the whole sign-off run in the same clone (at ``cc4d472``, ``81fbbfe`` and
``ca3c651``), and its figures are those of the flow's final report on extracted parasitics, hold at SS. R16 is a clean
clone of ``81fbbfe`` with the chain order, leaf cuts and port buffers of ``f0f2052``. R17 was a pair of global-routing
trials on R16's clock-tree database; it has a record but no row. From R06 on, the timing after the clock trees is with propagated clocks, and the figures of
R06 are those of its global routing. The hold of R12, R14 and R16 is at FF, the others' at SS. R11 took R09's global-routing database through detailed routing with the scripts of ``b85da9a``, and its figures are
those of the router; its sign-off figures, written by ``signoff run --record``, are in ``signoff.csv``. R10 was a trial of the repair order on R09's stitched database, stopped in
global routing; it has a record but no row.

===== ============================ ========== ============== ========== ========== ====== ======= ================
Run   Stage reached                WNS (ps)   TNS (ps)       Hold (ps)  Overflow   DRC    Util    Cell area (um²)
===== ============================ ========== ============== ========== ========== ====== ======= ================
R01   synthesis, ideal clocks      −700       −2,688,675     n/a        n/a        n/a    n/a     13,200
R02   placement, no setup repair   −1,975     −11,074,013    +14        n/a        n/a    52.3%   16,420
R03   CI: legalized quick place    −1,169     −21,805,670    +14        n/a        n/a    52.6%   16,571
R04   placement, no setup repair   −864       −4,673,045     +14        n/a        n/a    54.9%   17,554
R05   placement, no setup repair   +63        0              +14        n/a        n/a    57.2%   18,532
R06   detailed routing, stopped    −991       −5,719,616     −104       0          n/a    58.7%   19,209
R07   global routing               −292       −21,482        −124       0          n/a    60.9%   20,138
R08   placement, no setup repair   +70        0              +14        n/a        n/a    58.0%   18,884
R09   global routing               −110       −1,989         −25        0          n/a    62.1%   20,652
R11   detailed routing, 2 passes   n/a        n/a            n/a        0          16,781 62.1%   20,652
R12   clock trees, SS and FF       +4         0              −82        n/a        n/a    62.8%   21,112
R13   placement, no setup repair   +59        0              +14        n/a        n/a    58.3%   19,169
R14   global routing               −16        −29            −43        0          n/a    63.6%   21,449
R15   detailed routing, sign-off   −1.4       −1.4           −36.8      0          18,929 63.6%   21,449
R16   global routing               −1.2       −2.0           −71        0          n/a    63.3%   21,309
R18   global routing               −25.0      −118.3         −59        0          n/a    63.2%   21,150
R19   placement, no setup repair   −1,339.1   −2,475,894     +14        n/a        n/a    53.3%   22,097
R20   routing trial, no repair     −460.7     −173,287       −32.2      0          112    54.3%   22,619
R21   detailed routing, extracted  +10.9      0              −51.1      0          16     52.8%   21,825
R23   ECO stage, extracted         −46.2      −113.4         −15.1      0          10     53.4%   22,115
R25   ECO stage, extracted         −4.0       −4.0           −48.6      0          14     53.2%   21,996
R26   ECO stage, extracted         +44.9      0              −0.8       0          13     53.1%   21,981
R27   release run, extracted       +45.1      0              +6.3       0          6      53.9%   22,220
R28   release run, extracted       +13.9      0              +5.9       0          6      n/a     22,227
R30   ECO kept (router collapsed)  +45.1      0              +6.3       0          6      n/a     22,220
R31   ECO kept (router collapsed)  +45.1      0              +6.3       0          6      n/a     22,220
R32   LVT twins, signoff partial   +45.1      0              +6.3       0          6      n/a     22,220
R33   sign-off run, extracted      +46.2      0              −33.9      0          1      53.9%   22,216
R34   sign-off timing, extracted   +34.5      0              −4.5       0          4      53.8%   22,161
R35   sign-off run, extracted      +34.5      0              +2.6       0          4      53.8%   22,161
R36   sign-off run, extracted      +34.5      0              +2.6       0          4      53.8%   22,161
R37   clock trees (GR stopped)     −44.0      −118.5         −13.5      n/a        n/a    52.9%   21,857
===== ============================ ========== ============== ========== ========== ====== ======= ================

WNS and TNS are those of ``core_clk``. The fabric clock had +97 ps in R02, −1,060 ps in R03, whose quick placement
is wirelength-driven and unrepaired, +91 ps in R04, +109 ps in R05, −193 ps in R06, −337 ps in R07, +388 ps in R08, +320 ps in R09, +108 ps in R12, +481 ps in R13, +144 ps in R14 (+354 ps placed), +182 ps in R15, +216 ps in R16, +146 ps in R18, +384 ps in R19 and +303 ps in R20. R03's netlist met both clocks before placement (+71 ps core, +138 ps fabric).

========== ====================================== ==============================================================
Record     Run                                    Decided
========== ====================================== ==============================================================
``r01``    first synthesis of the full RTL        the lanes must be re-pipelined and the outline set again
``r02``    first placement of the full netlist    scan-enable buffer tree, setup repair made optional
``r03``    test command on a clean clone          the CI command runs in 22 minutes; one Makefile fault fixed
``r04``    placement of the re-pipelined lanes    the lanes must shrink and their regions be set again
``r05``    placement after the lane timing fixes  the core clock meets the 5% bar without setup repair
``r06``    first pass beyond placement            detailed routing of the flat block does not fit the machine
``r07``    clock trees and global routing of R05  scan enable bounded by the shift period; trees to be balanced
``r08``    placement of the throughput change     the final lane RTL meets both clocks after placement
``r09``    trimmed clock trees, routing of R08    repair after the trees is what remains before routing
``r10``    repair order after the trees           hold first, at SS and FF, then setup
``r11``    first pass through routing and GDS     two routing passes leave 16,781 violations, mostly on M2
``r12``    repair at SS and FF after the trees    setup met after the trees; no hold repair at global route
``r14``    the frozen RTL to global routing (R13) the RTL is frozen at ``2c9a6fa``
``r15``    routing and sign-off of the frozen RTL ``make signoff`` ends ``SIGNOFF OPEN``; routing remains
``r16``    chain order, leaf cuts, port buffers   2,332 fewer hold buffers; setup met within 2 ps at global routing
``r17``    routing reserve on M2 and M3           60% on M2 and 45% on M3, 41% of M2's demand moved up
``r18``    clean rebuild to global routing        the reserve costs 24 ps of setup; detailed routing next
``r19``    outline at 52%, placement, tree probes the placer's own buffers must not be kept; tree attempt 1
``r20``    routing trial of the 52% outline       the stepped schedule converges (112 left); clock rule off M5
``r21``    clean run of the late-round placement  placement meets the clock; repairs end; 52.8% with trees
``r22``    clock-tree attempts 2 and 3 (probes)   neither improves the insertion delay; attempt 1 stays
``r23``    hold cells before routing, ECO stage   hold −15.1 ps on 47; the ECO cannot yet route its cells
``r24``    ECO reroute of the changed nets only   280 cells route, 774 collapse; the ECO stage routes up to 400
``r25``    clean clone with the closure fixes     setup −4.0 ps; hold broken by the clock cut after the delay cells
``r26``    one make signoff, cut before repairs   setup +44.9 ps, hold −0.8 ps on 1; the ECO reroute collapses
``r27``    release 1.0 run                        timing met, no ECO needed; 6 router violations; not signed off
``r28``    ECO slew repair, full reroute          misses moved (40 pins, 265.1 ps); setup +13.9 ps; stale GDS
``r30``    ECO slew repair in place, R31, R32     any changed cell collapses the router; LVT twins: 32 pins
``r33``    layout of the changed RTL (3477a6a)    1 router violation, LVS clean; hold −33.9 ps at FF on 153
``r34``    hold and port-skew mends, same RTL     clocks pass; hold −4.5 ps at FF on 1; drc fails on GDS
``r35``    ECO read order and RVT twins on R34    hold and clocks met; the ECO stage dropped the router's patches
``r36``    ECO keeps the router's patches         hold, clocks met; routing and drc only routing's 4; OPEN
``r37``    repeaters on long root nets            fabric root repeated; repairs grew the core tree; GR stopped
========== ====================================== ==============================================================
