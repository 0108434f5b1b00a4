=========================================
Run record 03: top floorplan and placement
=========================================

Top RTL of commit 2231a84 on the tile views of the first routed tile,
flow scripts as of commit 675427b, 4 threads.

With the plan's logic band of 230 um, global routing overflowed on 15,379
gcells and sent nets over the tiles. At 325 um, with the same layer
adjustments (Metal2 0.65, Metal3 0.5), 1,971 remained, all vertical detours
over the macros; with 0.3 on Metal2 and Metal3 and 0.15 above, 95 remained.
The band was widened to 325 um, and the die grew from the plan's 1,050 um
to 1,065.96 um.

The first placement at that size reached -1.94 ns: the 4 mm bank and
broadcast nets kept 2 ns slews, which lay inside the kit's slew limit, so
repair left them. Repair with a maximum wire length of 500 um, and a second
design repair after timing repair, brought the top to +0.018 ns. The placer
had also pulled read-capture and address flops up to 1 mm from their
macros, so the 726 flops inside the SRAM wrappers are now placed by script
beside the macro pins.

.. list-table:: Top placement, mode func, slow corner
   :header-rows: 1

   * - Run
     - Logic band (um)
     - Wire-length repair
     - WNS (ns)
     - Overflow (gcells)
   * - 03a
     - 230
     - none
     - not timed
     - 15,379
   * - 03b
     - 325
     - none
     - -1.94
     - 1,971
   * - 03c
     - 325
     - 500 um
     - +0.018
     - 95

Hold was -0.49 ns at the fast corner before the clock tree; it is repaired
after the tree.
