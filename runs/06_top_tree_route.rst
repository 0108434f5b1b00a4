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
antenna data.

Trial route. A last run from the floorplan (10:42 to 11:18) routed the top
in detail with 0 router violations and wrote a GDS, with route-stage
design-repair margins that were still being changed and are not in this
commit, so it is a trial and not a reproducible result. Its extracted
timing in mode func::

  7_final, fdg_func.sdc
  setup WNS, slow       -2.787 ns   TNS  -127.593 ns
  hold WNS, fast        -0.176 ns   TNS    -4.342 ns
  cells                  32686
  utilisation             58.9 %

The worst paths run from the register port's access address at the west
end (``u_regs.access_addr``) to the address and write flops inside the
bank wrappers across the die, a 9.3 ns data path with 4.1 ns of clock
insertion at both ends. That is a single-cycle path in the RTL, although
the address is loaded a cycle before it is used. The fix is in the RTL: a
register stage for the port's table request near the banks, which the
eight cycles allowed for an access leave room for. The top's sign-off run
was not started.
