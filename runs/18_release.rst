==========================================================
Run record 18: release 1.3, spare cells and final antennas
==========================================================

Release 1.3 makes the base layers of both levels final. It adds spare-cell
groups to the tile and the top (specification, section 11), repairs the
antennas that cross a tile's or an SRAM's edge at their cause (run record
17), and writes the tile's timing views from measurements at each output
load. The RTL (91eae2a), the testbenches, the outline, the macro placement
and the pin sides are unchanged. Run 18 is the release build, one
``make signoff SIGNOFF_JOBS=8`` from a clean checkout of commit 1351a21
with an empty ``build/`` and the locked files beside the checkout. Runs 18a
(tile) and 18b (top) were the test builds of the spare stage.

Spare stage
===========

The first tile built with the spare stage stopped in placement:

.. code-block:: text

   [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_g00_tiehi_0

odb refuses every connection to a ``dont_touch`` cell, so the groups are
wired first and marked afterwards. The next run placed 25 groups but left
every spare without supplies, since ``global_connect`` skips a
``dont_touch`` cell (ODB-0383, one warning for each). The stage now runs
``global_connect`` before it marks the cells. The warnings remain at every
later ``global_connect``, harmlessly, one for each spare.

The first top stopped at legalisation, because repair had resized a spare
flop on its FIRM site:

.. code-block:: text

   spare_g24_tiehi_0 (sg13g2_tiehi) overlaps spare_g24_flop_0 (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

Holding the flops ``dont_touch`` as well stopped the tile's repair
instead, since the resizer cannot buffer a net with a ``dont_touch`` load:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_g01_flop_0/SCE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The spare flop is therefore the larger of its two sizes, sg13g2_sdfrbpq_2,
and stays free, so that a resize can only shrink it on its site. Leaving
ties out of the logic cells that the groups are sited for took the tile
from 25 groups to 21.

Run 18a, the tile with 21 groups, then stopped at the route floor. After
repair on global route parasitics and the incremental route of the touched
nets, one 124 um net read 1.45 ns:

.. code-block:: text

   1.450    7.900 ^ _20199_/Y (sg13g2_xnor2_1)
           -0.412   slack (VIOLATED)

The same database routed afresh read +0.43 ns, with 0.401 ns on that cell,
so the detour came from the incremental route. The route stage now routes
every net afresh once where the incremental route leaves setup below the
floor (``FLW-0042``), and 18a read +0.429 ns and routed. Run 18 met the
same case and took the same path.

The tile's tree put the spare flops under ungated groups of their own at
first, mixed with the design's ungated registers, and came to 261 cells.
They now hang in groups of eight under one buffer of their own on the
root, which the balance delays as one group, and the tree holds 247 cells
for the design and 5 for the spares. The tile of 18a passed sign-off's
placement, structure, equiv, rtl, gatesim, crossings, grid, routing,
antenna, drc, lvs, slack, clocks, electrical, power (29.17 mW), ir and
goals, run with ``--only``. Run 18b, a top on 18a's tile and on the tile
views of release 1.2, placed 49 groups (48 flops on ``clk_core`` and one on
``clk_cfg`` beside the register port) and came out of its ECO stage at
+0.334 ns of setup and +0.020 ns of hold, extracted.

The groups add cells, wire and clocked flops, which moved the tile's cell
area by 3.2% and its wire by 3.0%, and the top's cell area by 2.1%, past
the 2% of sign-off's record check. The figures of 18a (placement, routing,
power, slack) and 18b (placement, routing, power) were recorded with
``--record`` before run 18, in commit 1351a21, and run 18 was recorded
again after it.

Tile views
==========

``write_timing_model`` builds each output table of the tile from the
Liberty table of the port's sg13g2_buf_4 at no load, so the wire between
the buffer and the pin never sees the added load. The views were early by
an amount that grows with the load, under 1 ps at the SDC's 10 fF and up to
14.2 ps at 300 fF. The tile's outputs carry 2.7 to 277.5 fF at the top, the
scan outputs the most. ``flow/views.tcl`` now times every output at each
load of the table, with the parasitics read again after each ``set_load``,
writes the pins' capacitance as 0 so that the tables count the chip's load
alone, and adds 10, 20, 56.8 and 300 fF to the buffer's load points.

``make tile-views-check`` (``scripts/tile_view_check.tcl``) times the
routed tile as the view was written, at 11 loads for every output and at
the view's own conditions for setup, hold and insertion, and holds each to
the 8 ps of the top's timing models. On run 17's views it failed:

.. code-block:: text

   scan_out[6] cell_rise (clock-to-output 259.2 fF): view 0.8758, tile 0.8881 ns, off by +0.0123
   tile_view_check: FAIL, 14 misses among 3208 comparisons at slow_1p08V_125C (tolerance 0.0080 ns)

It failed as well on a copy of a new view whose every clock-to-output was
moved 20 ps (616 misses), on a missing SPEF and on an unknown timing type.
The table gives the largest difference, tile less view, in ps
(clock-to-output and transition).

.. list-table:: Tile views against the routed tile
   :header-rows: 1

   * - Corner
     - Run 17's views, at 10 fF
     - Run 17's views, worst
     - Rebuilt on run 17, worst
     - Run 18's views, worst
   * - slow_1p08V_125C
     - +0.8 / -1.1
     - +14.1 / +16.3 (``scan_out[6]``, 300 fF)
     - +4.3 / +4.8 (280 fF)
     - -6.0 (transition, ``scan_out[7]``, 280 fF)
   * - typ_1p20V_25C
     - +0.9 / -0.7
     - +14.2 / +16.1 (``scan_out[6]``, 300 fF)
     - -3.7 / -4.1 (200 fF)
     - -3.7 (clock-to-output, ``scan_out[7]``, 200 fF)
   * - fast_1p32V_m40C
     - +0.8 / -0.4
     - +14.2 / +15.5 (``delay_data[22]``, 300 fF)
     - -5.2 / -5.8 (280 fF)
     - -5.8 (transition, ``delay_data[22]``, 280 fF)

Setup (370 arcs), hold (370) and insertion (4) matched to 0.0000 ns before
and after. What is left between the table points comes from the wire's own
curve (at most 2.1 ps) and from steps of the timer's own delay calculation
(9 ps on ``delay_data[22]`` between 280 and 285 fF at fast).

Release build
=============

Run 18 took 3 h 04 min, from 03:15 to 06:19, on 4 threads with 8 jobs for
each sign-off run. Its tile placed the same 21 groups as
18a and met the same route floor case, with the same figures. The top placed 50
groups (48 flops on ``clk_core``, 2 on ``clk_cfg``), routed with +0.156 ns
of setup at global route, and came out of the ECO stage at +0.186 ns and
+0.032 ns, extracted:

.. code-block:: text

   route: 30 diodes beside macro outputs whose diffusion joins above the pin
   eco: after, extracted             setup +0.186 ns  TNS +0.00 ns  hold +0.032 ns

Both sign-off runs passed, the lock and the recorded figures included:

.. code-block:: text

   SIGNOFF PASS fdg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS fdg: 31 passed; not applicable: frozen, rebuilt, faults

Two own checks failed, and the run ended with
``signoff: failed: flat_timing targets``. Flat timing found no negative
slack but 1,072 drivers without parasitics, which are the open outputs of
the spare gates (8 a group, 50 groups at the top and 21 in each of four
tiles). An open output has no wire to annotate, so the script now counts
only drivers with a load (446b607). It fails on run 18's netlists with one
net taken out of the tile's SPEF (4 drivers, one for each tile copy), and
run again on run 18 it passes:

.. code-block:: text

   func   slow_1p08V_125C       0.186      0.000      0.104      0.000
   func   fast_1p32V_m40C       4.343      0.000      0.032      0.000
   flat_timing: PASS, no negative slack in any mode or corner

``make targets-check`` met every target but one:

.. code-block:: text

   spare cells                    tile    278   top    691   block   1803
   block cells, no spares            83982  at most    86000  pass
   tile spare spacing (um)          145.05  at most   150.00  pass
   top spare share (%)                2.79  at most     3.00  pass
   top spare spacing (um)           560.37  at most   200.00  FAIL, over 200.00  (u_feed.u_bank6.read_data\[63\]$_DFF_P_, nearest spare_g48)

230 of the top's 16,247 logic cells lie beyond 200 um of a group: 222 SRAM
capture registers, which the floorplan fixes beside their macros, and 8
clock gates of those registers. ``flow/spares.tcl`` wrote every fixed cell
into its site plan as an obstacle only, so the cover never aimed at them,
while ``scripts/spare_check.tcl`` counts them as the specification defines
logic cells. Counted as logic cells too, on run 18's floorplan (placement
only, not built further), the cover took 58 groups and reached every logic
cell within 191.5 um. 754 spare cells and the spare flops' clock cells (41
in run 18) would then take about 3.2% of the top, over its 3%. An exact
cover of release 1.2's top needed 46 groups at 200 um, so the greedy cover
must come nearer it before the change is built. The miss is in
``signoff/pending``.

``make antenna-check`` passed, with one gate over 200 and none over 220:

.. code-block:: text

   200.2  Metal4    fdg       1425.070  233.215  place18320 (sg13g2_buf_2) A, u_feed.bank_data\[441\], m1 0.7 m2 25.0 m3 159.7 m4 14.9
   antenna_check: PASS, 1 gates over 200, 0 over 220, 0 items of other rules, worst 200.2 at place18320/A

That gate reads an SRAM output through the top's own via stack, the case of
``place17170`` in run record 17, where the deck counts the Metal1 inside
the cell and OpenROAD does not.

Results
=======

The table gives each figure at both levels. Sign-off figures are from the
sign-off reports of runs 17 and 18, the others from the check named.

.. list-table:: Release 1.2 (run 17) and release 1.3 (run 18)
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
     - Source
   * - Final cells, no fill, top (spares included)
     - 24,166
     - 24,733 (691)
     - ``scripts/cell_counts.tcl``
   * - Final cells, no fill, tile (spares included)
     - 15,024
     - 15,263 (278)
     - The same
   * - Cells in the block outside the spares
     - 84,262
     - 83,982
     - ``make targets-check``
   * - Ties in the block outside the spares
     - 1,492
     - 1,492
     - The same
   * - Spare groups, cells, share: tile
     - none
     - 21, 278, 1.82%
     - The same
   * - Spare groups, cells, share: top
     - none
     - 50, 691 (41 of them clock cells), 2.79%
     - The same
   * - Farthest logic cell from a group: tile, top
     - none
     - 145.05 um, 560.37 um (limits 150, 200)
     - The same
   * - Tile clock tree outside the spares
     - 246
     - 247
     - The same
   * - Antenna diodes: top, tile
     - 408, 2
     - 335 (30 beside tile outputs), 7
     - ``scripts/cell_counts.tcl``
   * - Stricter deck, cell inputs over 200 and over 220 (whole GDS)
     - 21 and 6, worst 551.3
     - 1 and 0, worst 200.2
     - ``make antenna-check``
   * - Setup, hold at sign-off: top
     - +0.210, +0.038 ns
     - +0.267, +0.048 ns
     - Sign-off
   * - Setup, hold at sign-off: tile
     - +1.330, +0.051 ns
     - +1.219, +0.031 ns
     - Sign-off
   * - Flat timing, setup at slow and hold at fast
     - +0.062, +0.022 ns
     - +0.186, +0.032 ns
     - ``scripts/flat_timing.tcl`` (of 446b607 for run 18)
   * - Power: top, tile
     - 195.87, 28.61 mW
     - 198.69, 29.17 mW
     - Sign-off
   * - Port skew: top, tile
     - 0.203, 0.209 ns
     - 0.187, 0.197 ns
     - Sign-off
   * - Clock-pin slew at typical: top, tile
     - 99.8, 113.2 ps
     - 118.6, 132.2 ps
     - Sign-off
   * - Static IR drop: top, tile
     - 0.27%, 0.32%
     - 0.27%, 0.32%
     - Sign-off
   * - Longest scan chain: top, tile
     - 226, 160
     - 229, 162
     - ``scripts/scan_shift.py``
   * - Extracted spread and mean insertion of ``clk_core`` at slow
     - 0.348, 2.933 ns
     - 0.318, 2.852 ns
     - ``make targets-check``

What failed or went unchecked
=============================

- Each tile view holds one clock-to-output, the late one, and the top reads
  it for hold as well. The tile's early arrival is earlier by up to
  57.6 ps at slow, 42.9 ps at typical and 33.1 ps at fast
  (``scan_out[2]``, measured on run 17's tile). ``make tile-views-check``
  prints these figures and does not judge them. Flat timing, which reads
  the tile's netlist and parasitics, judges hold across the tile's edge.
- The tile's output pins carry no ``max_capacitance``, so the top does not
  hold them to the kit's 0.3 pF. The scan outputs carry up to 278 fF.
- The stricter deck counts the Metal1 inside a cell, which OpenROAD's
  checker does not (up to about 4 of the ratio). A gate just under 200 in
  the flow can read just over 200 in the deck, within the 220 that the
  sign-off command's notes let stand.
- The hand-off abstract ``fdg.lef`` states the layout's antenna figures.
  A chip flow on OpenROAD would misread them as this flow misread the
  tile's (run record 17).
- The steps of a metal-only change (integration notes, section 11.3) were
  written and not run. The frozen check of the base layers is left to that
  change.
- The tests of the new checks on bad inputs (spare groups, antenna deck,
  tile views) ran on copies of run 17's and 18a's databases outside the
  repository, since databases are not committed.
- The top's spare spacing is missed (above). After run 18 the site search
  counts fixed cells as logic cells and keeps the best of four sweep
  directions with pairs of groups merged. On run 18's floorplan, through
  placement only, it placed 51 groups (the sweeps gave 55, 51, 54 and 58),
  663 cells, and the farthest logic cell of the placed top lay 197.8 um
  from a group. It has not been built to GDS.
- The tile's clock-pin slew rose to 132.2 ps at typical (limit 150), from
  113.2 ps, with the spare branch on its root. It was not examined further.
