==========================================
R02 first placement of the full netlist
==========================================

The netlist of R01 was placed with ``make place`` in a core of 232.2 um by 185.76 um: scan flop swap, floorplan with
the nine macros as planned, taps, power grid, timing-driven global placement, electrical repair and legalization.

Two stops
=========

The first attempt stopped in the timing-driven global placement. ``repair_design`` inside it worked for over 15
minutes on ``scan_en``, which drove 19,039 scan flops after the swap (``RepairDesign::makeRegionRepeaters``). The scan
swap now builds a buffer tree for the scan enable itself, one LVT ``BUFx4`` for 24 flops, placed in the group of the
flops' lane.

The second attempt reached setup repair with the report below, and ``repair_timing`` had not finished after 40
minutes on 30,376 violating endpoints, so it was stopped. Setup repair after placement is now optional
(``place_repair_timing``, off by default) until the RTL meets the period before placement.

.. code-block:: text

   [INFO RSZ-0094] Found 30376 endpoints with setup violations.
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1905.988 | -2227706.8 | -11085520.0 |  30376

Placed result
=============

The run without setup repair finished with the figures below (``build/flow/reports/place.rpt``).

=================== =================
Figure              Value
=================== =================
core area           43,133.5 um²
utilization         52.3%
cell area           16,420 um²
cells               134,152 (26,868 buffers)
flops               19,062 (19,039 scan)
setup, core_clk     −1,974.6 ps, 12,260 failing endpoints
setup, fabric_clk   +97.2 ps
hold                +14.1 ps (core), +13.8 ps (fabric)
=================== =================

The worst path runs inside lane 1 from the column scheduler's queue head through the pass-end search into the
coefficient buffer request, 29 logic cells and 30 wire buffers long. The lane regions are filled to a density of
0.94, so the lane logic spreads along its macros and into the central band, and long wires add about 800 ps to what
the logic alone takes.

.. image:: r02_place.png
   :width: 600

Outcome
=======

The placed timing is 1.98 ns short of the period, far outside the 5% bar (−56 ps). The cause is in the lane RTL and
in the lane's size against its region. The lane is re-pipelined and shrunk next, and the lane regions are set again
from its placed area.
