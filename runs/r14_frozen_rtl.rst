====================================================
R13 and R14 placement and routing of the frozen RTL
====================================================

Two placements followed the last RTL change, each on a clean clone with ``make place`` at four threads and without
setup repair. R14 then went on through scan stitching, the clock trees and global routing (``make global-route``). R13 is commit ``a3b07cb`` with the RTL fix of ``2c9a6fa``, which holds the byte numbers of the ingest's
and the assembler's rotates unsigned. R14 is commit ``6d87a44``, whose synthesis keeps every register as the RTL writes
it, so that the sign-off comparison of netlist and RTL can match them.

Result
======

The stage reports of both runs are compared with R08, the placement of ``524df4c``, below.

=================== ============ ============ ============
Figure              R08          R13          R14
=================== ============ ============ ============
synthesized cells   136,220      139,334      139,852
placed cells        142,380      143,490      143,849
flops               25,591       25,751       25,844
utilization         58.0%        58.3%        58.4%
setup, core_clk     +69.7 ps     +59.1 ps     +56.4 ps
setup, fabric_clk   +387.9 ps    +480.8 ps    +354.0 ps
hold                +13.6 ps     +14.0 ps     +13.8 ps
run time of place   55 min       57 min       54 min
=================== ============ ============ ============

By unit at synthesis in R14, each lane has about 25,300 cells, the encoder 22,474, the ingest 4,618 and the assembler
4,506. The assembler grew by 831 cells with the fix, since synthesis had pruned half of its byte rotate as unknown.

R14 after the clock trees and global routing, with hold and setup repaired at SS and FF in the clock-tree stage and
slew and setup again on the global-routing parasitics:

=================== ============ ============
Figure              cts          groute
=================== ============ ============
cells               161,332      161,524
utilization         63.5%        63.6%
hold buffers        14,537       14,537
setup, core_clk     −6.0 ps      −15.8 ps
failing, core_clk   1            5
setup, fabric_clk   +181.6 ps    +143.5 ps
hold at FF, core    −73.0 ps     −42.5 ps (340)
hold at FF, fabric  −2.4 ps      −31.5 ps (9)
run time            41 min       20 min
=================== ============ ============

Global routing closed without overflow, at 27% of the M2 to M7 resources (M2 46%, M3 45%).

Outcome
=======

Both netlists meet the core clock after placement with the whole 5% allowance to spare, and R14 comes within 16 ps of
the period after global routing, so the RTL is frozen at ``2c9a6fa``. What stays open after the trees is hold at FF,
mostly on scan inputs (run R12), and the detailed routing of R11.
