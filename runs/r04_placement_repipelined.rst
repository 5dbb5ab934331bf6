==========================================
R04 placement of the re-pipelined lanes
==========================================

The netlist of R03 (commit ``b325e4a``, RTL of ``25b3aaa``) was placed with ``make place`` in the same clean clone:
scan flop swap, floorplan, power grid, timing-driven global placement, electrical repair and legalization, without
setup repair (``place_repair_timing`` off). The run took 42 minutes and 3.0 GB.

Result
======

The figures of ``build/flow/reports/place.rpt`` are compared with R02 below.

=================== ======================== ========================
Figure              R02 (earlier lanes)      R04
=================== ======================== ========================
utilization         52.3%                    54.9%
cell area           16,420 um²               17,554 um²
cells               134,152                  130,385 (19,311 buffers)
setup, core_clk     −1,974.6 ps              −863.9 ps, 13,844 failing
setup, fabric_clk   +97.2 ps                 +90.8 ps
hold                +14 ps                   +14 ps
=================== ======================== ========================

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_bitplane_decoder.issued_compute$_SDFF_PP0_
   Endpoint:   g_lane[0].u_lane.coef_wdata[62]$_DFF_P_
                                  1911.33   data arrival time
                                  -863.94   slack (VIOLATED)

Diagnosis
=========

The same netlist met the core clock with +71 ps before placement, so the 935 ps lost here are wire and placement.
The worst path runs from the bit-plane decoder's issue register to the coefficient buffer's write data and passes
through 54 wire buffers. The picture shows why: each lane's logic fills its region between its two macros to the edge
and spills along the macros into the central band, so a lane's registers lie up to 100 um apart. The lanes are about
2.9 times the area that the plan gave them, which the regions and the outline cannot absorb at 52% utilization.

.. image:: r04_place.png
   :width: 600

Outcome
=======

The core clock misses the 5% bar (−56 ps) by about 810 ps before any setup repair. Setup repair alone is not expected
to close 864 ps on 13,844 endpoints (in R02 it did not finish in 40 minutes). The next steps are to shrink the lanes
(maps and job queue), register the coefficient buffer's write data next to its macro, and set the lane regions from
the lanes' placed area, then place again with setup repair on.
