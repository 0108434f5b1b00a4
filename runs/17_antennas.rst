=============================================
Run record 17: antennas across the tile edge
=============================================

Run 17, the release 1.2 build (run record 16), passes sign-off, and both
the flow's ``check_antennas`` and the kit's antenna deck pass its GDS. The
kit's deck made stricter, as the sign-off command's notes give it, counts
a diffusion as protection only once the layers up to the one checked join
it to the gate. On run 17's GDS it finds gates over the kit's ratio of
200, all on nets that cross the edge of a tile or of an SRAM. This record
gives the measurement, the cause in the flow, the fix, the project's own
check ``make antenna-check``, and runs 17a and 17b, which routed run 17's
top again with the fix.

Measurement
===========

The stricter deck ran on run 17's ``handoff/fdg.gds`` (top ``fdg`` with
its tiles) and on the tile's own ``fdg_tile/7_final.gds``, 4 threads
each, in 14 and 3 minutes. Each marker was mapped to its instance through
the routed database of its level, and each layer's area was read from the
routed wires layer by layer, as the deck joins the layers. The tile alone
has no marker. The top has 42 gate shapes over 200, the n and p gates of
21 cell inputs.

The deck compares the cumulative ratio: the sum over the layers up to the
one checked of each layer's metal area over the gate area, a layer
counting only while no diffusion has joined the gate. By that measure six
inputs are over 220. The largest single layer alone is over 220 on two of
them (504.5 on Metal3 for ``place18667``, 230.8 on Metal2 for tile 3's
``hold3008``).

The table lists each input over 200 with its cumulative ratio, the layers
that make it, and the layer on which the driver's diffusion first joins
the gate. Areas are in um2, and the deck's Metal1 also holds the Metal1
inside the cell (3.87 of the ratio for ``sg13g2_dlygate4sd3_1``, 0.69 for
``sg13g2_buf_2``).

.. list-table:: Cell inputs over 200 in run 17's GDS, stricter deck
   :header-rows: 1

   * - Ratio
     - Layers (ratio, area)
     - Instance (cell), pin
     - Net, top side
     - Diffusion joins
   * - 551.3
     - Metal3 504.5 (107.57), Metal2 46.1 (9.83)
     - ``place18667`` (``sg13g2_buf_2``), A
     - ``net7397`` from ``u_tile1/scan_out[4]``
     - Metal4, inside the tile
   * - 234.6
     - Metal2 230.8 (25.20)
     - ``u_tile3/hold3008`` (``sg13g2_dlygate4sd3_1``), A
     - ``lane_x[124]`` to ``elem_x[16]``
     - Metal3
   * - 225.1
     - Metal3 186.9 (20.41), Metal2 34.3 (3.74)
     - ``u_tile1/hold3563`` (the same), A
     - ``lane_z[54]`` to ``elem_z[18]``
     - Metal4
   * - 222.7
     - Metal2 218.8 (23.89)
     - ``u_tile2/hold3019``, A
     - ``lane_z[87]`` to ``elem_z[15]``
     - Metal3
   * - 221.1
     - Metal2 217.2 (23.72)
     - ``u_tile3/hold2988``, A
     - ``lane_x[119]`` to ``elem_x[11]``
     - Metal3
   * - 220.8
     - Metal2 216.9 (23.69)
     - ``u_tile3/hold3007``, A
     - ``lane_x[125]`` to ``elem_x[17]``
     - Metal3
   * - 216.2
     - Metal2 212.3 (23.18)
     - ``u_tile0/hold3008``, A
     - ``net18451`` to ``elem_x[16]``
     - Metal3
   * - 215.1
     - Metal2 211.2 (23.06)
     - ``u_tile1/hold2983``, A
     - ``lane_x[50]`` to ``elem_x[14]``
     - Metal3
   * - 212.5
     - Metal3 166.7 (18.20), Metal2 41.9 (4.57)
     - ``u_tile0/hold3083``, A
     - ``tile_focus_x[3]`` to ``focus_x[3]``
     - Metal4
   * - 207.3
     - Metal2 203.4 (22.21)
     - ``u_tile2/hold3584``, A
     - ``lane_lens[95]`` to ``elem_lens[15]``
     - Metal3
   * - 207.2
     - Metal4 166.7 (18.20), Metal2 32.5 (3.55)
     - ``u_tile0/hold2986``, A
     - ``lane_x[13]`` to ``elem_x[13]``
     - Metal5
   * - 206.6
     - Metal4 173.6 (18.96), Metal2 27.8 (3.04)
     - ``u_tile0/hold3596``, A
     - ``lane_x[23]`` to ``elem_x[23]``
     - Metal5
   * - 205.8
     - Metal2 202.0 (22.05)
     - ``u_tile3/hold3592``, A
     - ``lane_lens[129]`` to ``elem_lens[9]``
     - Metal3
   * - 205.7
     - Metal2 201.9 (22.04)
     - ``u_tile0/hold3015``, A
     - ``net18438`` to ``elem_z[5]``
     - Metal3
   * - 204.5
     - Metal4 191.3 (20.89), Metal3 8.0 (0.88)
     - ``u_tile0/hold3062``, A
     - ``lane_z[31]`` to ``elem_z[31]``
     - Metal5
   * - 203.1
     - Metal2 199.2 (21.76)
     - ``u_tile2/hold3059``, A
     - ``lane_lens[104]`` to ``elem_lens[24]``
     - Metal3
   * - 202.7
     - Metal2 198.8 (21.71)
     - ``u_tile0/hold3055``, A
     - ``lane_lens[25]`` to ``elem_lens[25]``
     - Metal3
   * - 201.4
     - Metal4 178.4 (19.48), Metal3 17.8 (1.94)
     - ``u_tile0/hold3556``, A
     - ``lane_z[22]`` to ``elem_z[22]``
     - Metal5
   * - 200.6
     - Metal2 196.7 (21.48)
     - ``u_tile1/hold3013``, A
     - ``lane_z[36]`` to ``elem_z[0]``
     - Metal3
   * - 200.6
     - Metal3 185.1, Metal2 14.6 (2.94, of it 1.79 inside the SRAM)
     - a gate inside ``u_feed.u_bank2.u_sram``, behind ``A_DIN[15]``
     - ``net21443``
     - Metal3
   * - 200.2
     - Metal3 198.8 (42.38)
     - ``place17170`` (``sg13g2_buf_2``), A
     - ``txgeom_read_data[50]`` from the 256x64 SRAM's ``A_DOUT[50]``
     - Metal4

Every tile gate is a hold delay cell just inside the tile's south edge,
behind a tile input. Its own part of the ratio is the tile's Metal2 from
the pin to the cell, 34 to 52. The rest is the top's wire up to the layer
on which the top's driver joins.

Cause
=====

OpenROAD's checker (``src/ant/src/AntennaChecker.cc``) takes a macro
pin's gate and diffusion area as the largest of its entries and ignores
their ``LAYER``. It joins the pin's diffusion to the net at the pin's own
layer, and it never reads ``ANTENNAPARTIALMETALAREA`` or
``ANTENNAMAXAREACAR``. The metal layers of the kit's technology LEF carry
only cumulative rules, and ``repair_antennas -ratio_margin`` scales only
the partial ratios, so a margin does not act on them either.

The tile's abstract gave ``scan_out[4]`` the diffusion of its driver, a
``sg13g2_buf_4`` whose output joins the pin on Metal4. The checker
therefore judged the top's 500 um of Metal3 to ``place18667`` against the
diffusion rule (``check_antennas -verbose`` on run 17's top, as the flow
reads the tile)::

  Net: net7397
    Pin:   place18667/A (sg13g2_buf_2)
      ...
      Layer: Metal3
        Partial area ratio:  503.86
        Required ratio:    0.00 (Gate area)
        Cumulative area ratio:  549.94
        Required ratio: 28272.00 (Cumulative area)

At a tile input the checker sees a gate of the hold cell's 0.1092 um2 and
none of the tile's Metal2 behind the pin (3.749 um2 for ``elem_x[16]``,
34 of the ratio), so it let the top's own wire reach 200. The SRAM input
is the same case with the kit's LEF: the checker read 190.44 at
``A_DIN[15]``, and the LEF states the SRAM's own ratio there as
``ANTENNAMAXAREACAR 9.838188``.

The kit's deck passes all of them because it sets ``has_diode`` wherever
the net holds any diffusion over 0.16 um2, the driver's drain included,
and then applies the ratio of 20,000.

``place17170`` is not of that kind. The top's own via stack joins the
SRAM pin to the gate only on Metal4, and the checker read 199.49 on
Metal3 against 200.
The rest is the Metal1 inside the ``sg13g2_buf_2``, which the deck counts
and OpenROAD does not, up to about 4 of the ratio on any gate.

Fix
===

``flow/antenna_lef.py`` now joins each pin's net layer by layer, as the
deck does, and writes a second abstract beside the first,
``fdg_tile_checker.lef``. The abstract for hand-off and sign-off keeps the
layout's figures and is byte for byte run 17's. In the checker's copy an
output has a diffusion area only where its driver has joined the pin by
the pin's own layer. An input's gate area is that of its worst gate,
reduced by the share of the limits that the tile's own wire takes, so
that the top's wire is stopped where the sum reaches 200::

  antenna_lef: scan_out[4] diffusion joins on Metal4, above Metal2, no diffusion in the checker's copy
  antenna_lef: elem_lens[10] gate area 0.0807 of 0.1092 for hold3591/A, ratios inside 52.2 metal, 0.33 cut
  antenna_lef: elem_x[16] gate area 0.0879 of 0.1092 for hold3008/A, ratios inside 39.0 metal, 0.33 cut

Seven tile outputs have no diffusion in the copy (``scan_out[4]`` joins on
Metal4; ``scan_out[6]``, ``scan_out[9]``, ``delay_data[22]``,
``delay_data[24]``, ``tag_out_slot[0]`` and ``tag_out_slot[1]`` on
Metal3). The top reads the tile through the copy (``flow/fdg/settings.tcl``,
block "Antennas").

The route stage (``flow/route.tcl``, "Antennas") then does two things
ahead of ``repair_antennas``. It cuts each kit macro input's gate area in
the database by its own ``ANTENNAMAXAREACAR`` share, up to 70.2 on the
SRAMs' ``A_ADDR[5]``. It puts a diode in the row beside each tile output
that the copy gives no diffusion, which protects the net's gates from the
lowest layers and covers the tile's own wire below the join, which the
checker does not read. The checker and its repair do the rest, so the
diodes go where the top's wire needs them. The ECO stage leaves spare
cells (``spare_*``) out of its diode handling.

With only the tile's abstract changed, ``check_antennas`` on run 17's
routed top finds 30 nets, where it found none, ``net7397`` and the tile
inputs above among them.

Antenna check
=============

``make antenna-check`` (``scripts/antenna_check.py``) writes the stricter
deck into ``build/checks/antenna/`` from the kit's ``antenna.drc``, exactly
as the sign-off command's notes give it, and runs it on
``build/fdg/7_final.gds`` and ``build/fdg_tile/7_final.gds`` at once, each
on half of ``THREADS``. It maps every gate over 200 to its instance, pin
and net through the routed database of its level, into the tile for a
marker inside a tile, and writes the list to
``build/checks/antenna/antenna_gates.txt``. It fails on any gate over
220, on any item of another antenna rule, on a deck that does not run or
writes no report, and on a report without its ``Ant.b`` sections or with a
line it cannot read. ``make signoff`` starts it in the background ahead
of the sign-off runs and collects it as its last step.

Run as ``scripts/antenna_check.py --build`` on run 17's build folder, the
check took 12 minutes on 2 threads a level and failed (its
``antenna_gates.txt``, first and last lines)::

    ratio  from      level            x        y  instance (cell) pin, net, layer ratios
    551.3  Metal3    fdg       1108.750  588.535  place18667 (sg13g2_buf_2) A, net7397, m1 0.7 m2 46.1 m3 504.5
    234.6  Metal2    fdg       3141.805  611.560  u_tile3/hold3008 (sg13g2_dlygate4sd3_1) A, elem_x[16] (top lane_x\[124\]), m1 3.9 m2 230.8
    ...
    200.2  Metal3    fdg       3251.950  274.930  place17170 (sg13g2_buf_2) A, txgeom_read_data\[50\], m1 0.7 m2 0.7 m3 198.8
  antenna_check: FAIL, 21 gates over 200, 6 over 220, 0 items of other rules, worst 551.3 at place18667/A

It was also run once on a build folder whose top GDS was a text file,
and stopped the tile's deck and failed::

  antenna_check: FAIL, fdg: klayout exit 1, see out/fdg.log

The deck it writes is byte for byte the one of the measurement above.

Runs 17a and 17b
================

Run 17a took run 17's top from its clock tree database (``5_cts.odb``)
through the route, ECO and final stages with the fix, on 4 threads. Since
the floorplan was not run again, a script swapped the tile's master in
that database for one read from the checker's copy. Run 17a had the edge
diodes but not yet the cut of the SRAM inputs, and run 17b is the same
with the fix as it stands. The tile's route stage, run with the new
``flow/route.tcl``, gave ``6_route.odb`` and ``6_route.def`` byte for byte
as in run 17, so both runs took the tile and its GDS from run 17. The
route stage of run 17b logged::

  route: 560 macro inputs with their own wire's ratio taken from the gate area
  route: 22 diodes beside macro outputs whose diffusion joins above the pin
  [INFO GRT-0012] Found 342 antenna violations.
  [INFO GRT-0302] Inserted 303 jumpers for 257 nets.
  [INFO GRT-0015] Inserted 189 diodes.
  ...
  [INFO ANT-0002] Found 0 net violations.

``make antenna-check`` then passed on the GDS of run 17b::

  200.2  Metal3    fdg       3251.950  274.930  place17170 (sg13g2_buf_2) A, txgeom_read_data\[50\], m1 0.7 m2 0.7 m3 198.8
  antenna_check: PASS, 1 gates over 200, 0 over 220, 0 items of other rules, worst 200.2 at place17170/A

That one input is the Metal1 case above, on a net routed as in run 17.
The global route report is taken before the antenna step, so it is run
17's in both runs. The table gives the figures of the three runs, from the
stricter deck (``make antenna-check``) and the flow's logs.

.. list-table:: Antennas and timing, run 17 against runs 17a and 17b
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 17a
     - Run 17b
   * - Cell inputs over 200, top GDS with tiles
     - 21
     - 0
     - 1 (``place17170``, 200.2)
   * - Cell inputs over 220
     - 6 (worst 551.3)
     - 0
     - 0
   * - Cell inputs over 200, tile GDS alone
     - 0
     - 0
     - 0
   * - ``check_antennas`` nets, through the checker's copy
     - 30 (run 17's routed top)
     - 0
     - 0
   * - Diodes in the top
     - 408
     - 387
     - 390
   * - of them beside tile outputs (edge diodes)
     - none
     - 22
     - 22
   * - of them on tile input nets
     - 45
     - 52
     - 47
   * - Jumpers
     - 289
     - 309
     - 309
   * - Setup and hold at global route (flow, ns)
     - -0.368, +0.030
     - the same
     - the same
   * - Setup and hold after the ECO, extracted (flow, ns)
     - +0.062, +0.022
     - +0.011, +0.023
     - -0.084, +0.028

Run 17b ends 84 ps short on the path that was already the top's worst in
run 17, from the frame counter to bank 7's address. Its
``place15929`` (``sg13g2_buf_2``) drives 248 fF there, against 213 fF in
run 17 and 226 fF in run 17a (flow, extracted), and no diode lies on any
net of that path in the three runs. The difference is the route of those
long nets, which moves with any other change of the route, and run 17a met
the same path by 11 ps.

What failed or went unchecked
=============================

- Runs 17a and 17b were not built from the floorplan, and neither went
  through sign-off. Their top reads the tile's checker copy through a
  swapped master, where the flow reads it at the floorplan. Setup after
  the ECO of run 17b is -0.084 ns by the flow's own figure, and sign-off
  was not run on it. The next release build routes the top from its
  floorplan with the fix and is the first that sign-off judges.
- The deck counts the Metal1 inside a cell, and OpenROAD counts only the
  routed wire, up to about 4 of the ratio on any gate (``place17170``).
  That term is left to the 20 above the limit that the sign-off command's
  notes let stand.
- The kit's SRAM outputs keep the diffusion that their LEF states on
  Metal2. No gate behind one was found over 200 in the measurement.
- ``fdg_tile_checker.lef`` is written by the abstract's recipe, and the
  top's floorplan stamp holds only ``fdg_tile.lef``. A change to
  ``flow/antenna_lef.py`` that alters only the copy therefore does not
  restage the top by itself.
- The hand-off abstract ``fdg.lef`` keeps the layout's figures, so a chip
  flow built on OpenROAD would meet at the block's pins what this flow met
  at the tile's.
