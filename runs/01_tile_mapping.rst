=========================================
Run record 01: tile mapping and placement
=========================================

Tile at commit 8ad7f1e, placed with the flow of commit fc82f53, 4 threads.

The first placed tile used ABC's stock script after ``synth -flatten -noabc``
and missed the clock by 0.72 ns at the slow corner. The worst paths ran
through chains of two-input cells that the stock script had mapped for
area. The delay-oriented script (``map -B 0.9`` at -D 4500) gave 12% more
area and met timing. Timing-driven global placement that keeps its own
resizing then added 0.65 ns over placement without it, at the same area.

.. list-table:: Placed tile, mode func, slow corner
   :header-rows: 1

   * - Run
     - Mapping
     - Global placement
     - WNS (ns)
     - Cell area (um2)
   * - 01a
     - ABC stock script
     - timing driven
     - -0.72
     - 208,000
   * - 01b
     - delay script
     - timing driven, resizing dropped
     - +0.015
     - 233,000
   * - 01c
     - delay script
     - timing driven, resizing kept
     - +0.669
     - 233,063

Worst path of 01c (``report_checks``, slow corner)::

  Startpoint: u_lane1.t1_elem_x[3]$_DFF_P_
  Endpoint: u_lane1.u_dist.t2_x_carry[23]$_DFF_P_
     1    0.056    0.872    0.800    6.408 ^ _23696_/Y (sg13g2_o21ai_1)
                                     6.428   data arrival time

The flow keeps the delay script and the resizing. Hold was not repaired at
this stage (+0.057 ns at the fast corner without repair).
