==================================
Run record 02: tile stage balance
==================================

Tile RTL of commit 8ad7f1e (before) and c911d0b (after), placed with the
flow scripts of about 08:37 in a private build folder, 4 threads, measured by
``scripts/stage_balance.tcl`` on the placed database (placement parasitics,
slow corner, mode func).

After synthesis every stage lay between 3.2 and 3.7 ns, but placement added
1 to 2 ns unevenly: most in stage 2 (the partial-product array and the focus
registers fanning out to both lanes) and in the stages of wide root rows,
least in the compact stages 3 to 6. The check failed with a spread of
1.59 ns against the specification's 0.714 ns. Placement repairs only failing
paths, so the short stages were never sped up and the long ones never
slowed.

The fix moved work, not margins: the focus is registered per lane at T1,
stage 4 takes the narrow rows 3 to 6, stages 7 to 10 start with a
select-style row, and stage 11 holds row 19, one final adder and the
saturation written as an OR.

.. list-table:: Worst arrival per stage (ns)
   :header-rows: 1

   * - Map
     - T2
     - T3
     - T4
     - T5
     - T6
     - T7
     - T8
     - T9
     - T10
     - T11
     - Spread
     - WNS
   * - before
     - 5.85
     - 4.61
     - 4.44
     - 4.26
     - 4.52
     - 4.90
     - 5.26
     - 5.67
     - 5.52
     - 5.83
     - 1.59
     - +0.66
   * - after
     - 5.78
     - 5.42
     - 5.29
     - 5.25
     - 5.68
     - 5.38
     - 5.63
     - 5.42
     - 5.70
     - 5.52
     - 0.53
     - +0.72

Cell area fell 4% (233,510 to 224,185 um2). The placed figures moved by up
to 0.6 ns between builds of the same logic with other internal names, so a
margin was added: the tile's placement now repairs every path to 1.3 ns of
slack, which in a trial kept every stage between 5.01 and 5.25 ns for 0.6%
more area. The routed tile is measured again in the sign-off record.
