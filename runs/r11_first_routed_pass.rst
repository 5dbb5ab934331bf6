==========================================
R11 first pass through routing and GDS
==========================================

R09's global-routing database (RTL of commit ``524df4c``, stage scripts of ``c58a033`` up to global routing) was taken
through detailed routing, fill, the final database and the GDS with the scripts of commit ``b85da9a``, then through the
hand-off views, the whole ``signoff run`` in both modes and the own checks. The design files of the sign-off run were
those of ``524df4c``, so that RTL and layout agree; its configuration was that of ``b85da9a``. Detailed routing ran at
eleven threads, the later stages at eight.

Detailed routing
================

A first attempt with six passes (ten threads) was stopped in its second pass, which was on course for as long as the
first. The stage was then run again with ``FLOW_ROUTE_ITERATIONS=1``, which the router reads as the number of its last
pass, so that two passes ran.

.. code-block:: text

   Number of components:     160417
   Number of nets:           154990
   [INFO DRT-0157] Number of guides:     1556379
   [INFO DRT-0267] cpu time = 02:30:03, elapsed time = 00:13:50, memory = 2002.84 (MB), peak = 2124.40 (MB)
   [INFO DRT-0199]   Number of violations = 84145.
   [INFO DRT-0267] cpu time = 11:49:14, elapsed time = 01:07:16, memory = 21598.25 (MB), peak = 22462.24 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 16781.
   [INFO DRT-0267] cpu time = 27:02:16, elapsed time = 02:35:04, memory = 21585.61 (MB), peak = 23943.88 (MB)
   [INFO ANT-0002] Found 0 net violations.
   run time 10485.29 s and peak memory 24518528 kB

The first pass left 84,145 violations in both attempts, at ten and at eleven threads, and the second 16,781. By type
and layer they are:

=============================== ========= =============== =========
Violation type                  Count     Layer           Count
=============================== ========= =============== =========
end-of-line keep-out            8,843     M2              9,980
metal spacing                   2,557     M3              4,360
end-of-line spacing             1,880     M4              1,413
short                           1,767     M5              505
recheck                         792       V3              380
cut spacing table               456       others          143
rectangle only                  448
cut short                       37
corner spacing                  1
=============================== ========= =============== =========

Three fifths of the markers lie on M2, most of them end-of-line rules, where the cells' pins are reached. Global
routing had kept 25% of every layer in reserve and reported no overflow (run R09), so the reserve on M2 is too small
for the pin density of a core at 62% utilization.

Later stages
============

Fill placement took 295 s, the final database with its extraction 544 s and the GDS 55 s. With the extracted
parasitics at SS the final database's own report reads:

.. code-block:: text

   setup core_clk                 wns     -75.6 ps  tns     -1005.2 ps  failing 74
   setup fabric_clk               wns    336.6 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns     -7.1 ps  tns       -54.2 ps  failing 15
   hold  fabric_clk               wns     -7.9 ps  tns       -12.2 ps  failing 3

The worst core path is the one of R09, from the input FIFO's read register into the ingest
(``u_input_fifo.rd_data[50]`` to ``u_ingest._7352_``). These are the shorted wires' parasitics, so the figures only
show the order of the misses.

.. image:: r11_route.png
   :width: 600
   :alt: routed rizhao_htx of run R11 with the router's markers in red

The picture (``make route-image``) shows the 16,781 markers in red over the routed block. They are spread over every
dense region, the four lanes and the central band alike, rather than gathered at a few hot spots, so a local fix
such as a keep-out would not clear them. More routing resource on M2 is needed: a larger reserve on M2 in global
routing, a lower utilization, or fewer cells.

Sign-off run
============

``signoff run signoff/rizhao_htx.toml -j 8 --record`` started on this database when the GDS was written. In the clone
that ran it there is no locked copy to compare with, so its lock check is not applicable. Its checks ended as below,
with the time from the start of the run.

.. code-block:: text

   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  structure    6 of 6 items passed, 143 s
   PASS  crossings    5 of 5 items passed, 440 s
   PASS  coverage     6 of 6 items passed, 462 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  grid         7 of 7 items passed, 920 s
   ERROR power        0 of 1 items passed, 930 s
   ERROR ir           0 of 1 items passed, 930 s
   FAIL  gatesim      0 of 24 items passed, 932 s
   FAIL  lvs          6 of 7 items passed, 1347 s
   PASS  placement    4 of 4 items passed, 2085 s
   PASS  mutants      2 of 2 items passed, 2401 s
   PASS  macros       11 of 11 items passed, 2468 s
   FAIL  drc          3 of 17 items passed, 2508 s
   FAIL  electrical   12 of 19 items passed, 2632 s
   PASS  parasitics   3 of 3 items passed, 2644 s
   FAIL  slack        35 of 42 items passed, 2655 s
   PASS  corners      11 of 11 items passed, 2656 s
   PASS  exceptions   3 of 3 items passed, 4006 s
   PASS  constrained  19 of 19 items passed, 4007 s
   FAIL  clocks       14 of 16 items passed, 4008 s
   PASS  sdc          21 of 21 items passed, 4008 s
   FAIL  rtl          5 of 6 items passed, 4064 s

The misses and their causes:

================ ======================================================================================================
Check            Miss and cause
================ ======================================================================================================
gatesim          every run on both netlists has a wrong status byte: the signed byte offset that ``2c9a6fa`` fixes
power, ir        the workload simulation of the final netlist fails for the same reason, so neither could run
rtl              3,768 registers renamed, re-encoded or merged by the stock synthesis steps, which ``6d87a44`` replaces
lvs              937 shorts, VDD to VSS among them, from the shorts that detailed routing left
drc              14 of 17 rule groups, from the routing left unfinished (M4 and M5 bends and spacing among them)
slack            setup at SS −75.6 ps on 74 endpoints (input FIFO read register to the ingest); hold at FF −31.0 ps on
                 802 endpoints, since this flow repaired hold at SS only
electrical       360 scan-enable pins at 0.186 ns of slew at SS against 0.15 ns; core_rst_n and m_axis_tready reach
                 logic without a port buffer
clocks           39 clock pins at 111 ps of slew at TT against 60 ps, the worst at the fabric tree's output registers
================ ======================================================================================================

The own checks on this database: scan shift passes through all 16 chains (25,567 flops, 1,714 shift cycles), the
four-state reset simulation passes, no SLVT cell is in the database or the GDS, and the clock trees (core 608 ps of
insertion and 87 ps of skew at SS, 372 ps and 66 ps at FF, fabric 328 ps and 45 ps at SS) and the utilization
(62.1%) miss their targets. The hand-off views were all written: LEF, Liberty at SS, TT and FF (one corner a session),
the routed netlist, SPEF and the SDC of both modes.

The last checks and the verdict:

.. code-block:: text

   FAIL  routing      3 of 32 items passed, 6112 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rizhao_htx (not signed off): 17 passed; failed: gatesim, rtl, routing, power, ir, drc, lvs, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The routing check fails 29 of its 32 rule items on the wires that detailed routing left unfinished (cut spacing on V3
and V4, cut shorts and the end-of-line rules among them). The run took 102 minutes. Its pending list then had no rows
for these checks, so the verdict is a fail; they are listed now, each with its figure and cause. ``runs/signoff.csv``
holds the figures that this run wrote with ``--record``.
