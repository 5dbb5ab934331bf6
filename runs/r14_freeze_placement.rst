==============================================
R13 and R14 placement of the frozen RTL
==============================================

Two placements followed the last RTL change, each on a clean clone with ``make place`` at four threads and without
setup repair. R13 is commit ``a3b07cb`` with the RTL fix of ``2c9a6fa``, which holds the byte numbers of the ingest's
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

Outcome
=======

Both netlists meet the core clock after placement with more than the 5% allowance to spare, so the RTL is frozen at
``2c9a6fa``.
