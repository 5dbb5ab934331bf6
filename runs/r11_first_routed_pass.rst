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
that ran it there is no locked copy to compare with, so its lock check is not applicable. The first checks to end:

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

Gate-level simulation fails every run on both netlists with a wrong status byte, and power and IR drop cannot run
because their workload simulation of the final netlist fails the same way. That is the signed byte offset of the
ingest's and the assembler's rotates, which commit ``2c9a6fa`` fixes; this layout predates the fix. The remaining
checks, the hand-off views and the own checks were still running when this record was written.
