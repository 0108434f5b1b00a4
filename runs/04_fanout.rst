==================================
Run record 04: register fanout
==================================

Placed databases of both levels (tile of commit 8ad7f1e, top of 2231a84),
``scripts/fanout_check.tcl``, which counts loads through buffers and
inverters.

Before cloning the check failed on both levels. The root-row signs of the
tile drove up to 42 loads, and at the top the crossbar rotation registers
drove 879, 452 and 228 loads, the register port's address up to 127.
``flow/clone.tcl`` now copies every register over 16 loads after global
placement and places each copy at the centre of its share of the loads.

.. list-table:: Fanout after placement
   :header-rows: 1

   * - Level
     - Worst before
     - Worst after
     - Registers cloned
     - Copies
     - WNS before (ns)
     - WNS after (ns)
   * - tile
     - 42
     - 17
     - 4
     - 6
     - +0.669
     - +0.663
   * - top
     - 879
     - 17
     - 19
     - 133
     - +0.001
     - +0.012

The group size is 16, not 20, because timing repair later clones gates and
added one load to one group.
