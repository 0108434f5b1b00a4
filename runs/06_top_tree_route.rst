=============================================
Run record 06: top clock tree and global route
=============================================

Top RTL of commit 25f8f13 on the views of the routed tile (run 05), flow
scripts as committed after this record, 4 threads, from 09:12 to 10:45.
The top was not detail-routed in this session.

Clock tree. The SRAM clock pins are taken off before the tree is built and
put on the nearest leaf of the register tree after it (``cts:`` lines in the
log, each macro within 60 um of its leaf buffer). The tree builder's default
non-default rule on the upper tree was dropped: with it, global routing of
the clock nets overflowed in the gaps between the macro columns. After the
tree, the SDC read again and setup and hold repaired, the func report of
10:27 gives::

  5_cts, fdg_func.sdc
  setup WNS, slow        0.018 ns   TNS     0.000 ns
  hold WNS, fast         0.030 ns   TNS     0.000 ns
  cells                  30107
  utilisation             58.5 %

The flow's own repair reads -2.60 ns after the tree. It times with the scan
enables free, so that shift paths get hold repair, and so it also times the
shift paths at the functional period, which the sign-off modes never do.

Global route. Metal2 to Metal4 are closed over the SRAMs, so the 780 nets
between the south channel and the logic band pass the gaps of the macro row
and its ends. Overflow fell with the gap and the derating:

.. list-table:: Top global route
   :header-rows: 1

   * - Attempt
     - Column gaps, ends (um)
     - Adjustments Metal2 to Metal5
     - Overflow
     - Wire length (um)
   * - 09:24
     - 60, 40
     - 0.30, 0.30, 0.15, 0.15
     - 1,069
     - 4,712,839
   * - 09:50
     - 60, 40, with repeaters in the gaps
     - 0.30, 0.30, 0.15, 0.15
     - 1,354
     - 4,987,382
   * - 10:15
     - 70, 20, south channel 14 rows
     - 0.15, 0.20, 0.05, 0.10
     - 0
     - 4,278,175

An antenna diode (sg13g2_antennanp) stands beside each of the 1,906 tile
input pins before global routing, since the tile's abstract carries no
antenna data. Detailed routing, the final stage, the top's GDS and its
sign-off run were not reached.
