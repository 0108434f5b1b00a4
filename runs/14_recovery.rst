=====================================================
Run record 14: power and area recovery, release 1.2
=====================================================

Release 1.2 takes out the cells and power that run record 13 found in
release 1.1, without changing what the block does at any port. Run 13 is
the development work, on 4 threads: the tile and top rebuilt stage by stage
as the changes came in (commits d18aef5 to 16f7250), and a top built from a
clean checkout of 0fc18d1, stopped after its final stage. Run 14 is the
release build, one ``make signoff SIGNOFF_JOBS=12`` from a clean checkout
of commit 8e35bb5 with an empty ``build/``. It built the tile, whose final
DEF is byte for byte the one that signed off with SIGNOFF PASS (29 checks)
in a sign-off run of its own, and stopped in the top's route stage (see
Results). Figures marked "flow" come from the stage logs, the others from
``signoff run`` or the scripts named. The findings M1 to M16 are those of
run record 13.

Ties
====

Every tied pin had a tie of its own (M13): 1,592 in each tile and 5,515 at
the top, 11,883 in the block. ``flow/tie_share.tcl`` now runs after global
placement, when the tied pins have places. It takes the pins of each tie
kind along a Hilbert curve over the core in its eight orientations, cuts
the order greedily into groups of at most eight (the kit's fanout limit,
which sign-off applies to tie outputs too) within 150 um of the group's
centre, keeps the cut with the fewest groups, and gives each group one tie
at its centre. The reach is set by the capacitance limit and derived in
the specification, section 8.4. The floorplan still gives each pin its own
tie, so that global placement keeps them beside their loads::

  tie_share: sg13g2_tiehi 1592 loads, 199 ties in place of 1592, farthest load 134.9 um    (tile)
  tie_share: sg13g2_tiehi 4121 loads, 522 ties in place of 4121, farthest load 148.6 um    (top)
  tie_share: sg13g2_tielo 1394 loads, 175 ties in place of 1394, farthest load 139.5 um    (top)

The floor at eight pins a tie is 199 + 4 x 199 + 516 + 175 = 1,487 ties in
the block with every group full, and the block has 1,493.

Tile clock tree
===============

The tree builder gave each of the tile's 23 large gated nets an H-tree of
four or five levels, down to leaves of about four registers each: 801
buffers for 1,583 registers and 12.08 mW of the tile's 35.10 mW (M3). The
tree is now built to a plan (``flow/fdg_tile/clock.tcl`` on
``flow/clock_tree.tcl``, specification, section 5.4): leaves of up to
eight registers within 100 um, middles where a gate has more than eight
leaves, a buf_16 root with buf_8 groups, and delay cells ahead of the gates
that come early. Three attempts on run 13 set the final form:

- With the leaves at their groups' centres, a gate (slgcp_1) drove eight
  leaves spread over 230 um, 166 fF, and rose in 1.05 ns at the slow
  corner. The leaves that would load a gate above 40 fF are now placed
  beside it.
- With buf_4 leaves beside the gate, 16 clock pins reached 156 ps at the
  typical corner once extracted (limit 150 ps). A leaf whose group lies
  farther than 100 um is now a buf_8.
- Balanced on the flow constraints of the unbuilt tree, the gates were
  measured about 1 ns apart and padded with 42 delay cells. The balance
  now reads the constraints of the built tree.

Two input ports then missed hold by 5 ps at the fast corner once routed
(``elem_z[18]`` into a lane's T1 register), so the tile's hold margin in
the tree stage is 0.04 ns. The tile's tree has 246 cells (201 leaves, 10
middles, 8 root and group buffers, 27 delay cells).

Top clock tree
==============

Release 1.1 balanced the top's groups on the platform's clock wire
estimate, 2.49 ohm/um and 0.145 fF/um. Its trunk runs on Metal3 and Metal5
and was extracted at 0.773 ohm/um and 0.165 fF/um (35 trunk nets, 12,856
um), so each 360 um hop read 0.02 to 0.04 ns slow and the far taps up to
0.42 ns late. The balance padded the near groups to them, and extraction
showed a spread of 0.81 ns (M6)::

  clktrunk_5     est 1.133 ext 0.918 diff -0.215
  clktrunk_24    est 2.499 ext 2.190 diff -0.309
  clktrunk_46    est 2.291 ext 1.868 diff -0.424

The top now estimates its clock wires at the trunk's extracted values, and
with them a hop of 720 um keeps the trunk's slews under 150 ps. The port
drives one buffer beside the pin. Below the taps the tree builder's
H-trees (buffers every 100 um, four or five levels under each gate) gave
way to the tile's builder, and the balance uses delay cells. On run 13's
placed top the group means before the balance went from 2.64 to 3.76 ns
with the old tree and from 2.00 to 2.84 ns with the new one (flow, slow,
estimates), and the balance needed 218 delay cells against 652 buffers.

The SRAMs' clock pins are fed by twins of the nearest ungated leaf, on the
net that feeds that leaf. With the leaves packed to eight, the leaf beside
bank 2 had no free place and its twin was fed from 845 um away; the nets
above the ungated leaves and the taps' nets now carry at most seven loads,
and every twin lies within 61 um of its pin.

Extraction still moves the groups against the estimate, by -0.07 to +0.28
ns (median +0.08) on run 13, and the extracted spread was 0.405 ns. The
ECO stage now delays each group whose earliest register lies more than
0.34 ns before the latest register, by one delay cell, where the group's
latest register stays inside (8 groups), which brought the spread to
0.354 ns on run 13::

  eco: 8 clock groups delayed, latest register at 3.307 ns    (derated)

Repair buffers
==============

The 500 um wire limit set most of the top's 9,111 repair buffers, 2,576 of
the 4,385 wire buffers sitting 300 to 550 um from their driver (M8). The
limit is now 1,305 um, the resizer's own length at which a buffer pays for
its delay on the kit's wire (RSZ-0065). The placed top holds 4,740 repair
buffers against 7,503. The band's placement was left as it is: the feeders
still sit in the middle of the band, while banks 1 and 6 and the geometry
SRAMs lie at its ends, and no buffer tree replaces the chains on the
broadcast nets (M11). Both are open.

The ECO stage's ``repair_design`` split fanout on 12 nets, and its new
buffers, on nets without extracted parasitics, were sized for no wire: on
run 13 a buf_1 drove twelve loads over 2 mm, 468 fF at the slow corner and
a slew of 2.96 ns once routed, and sign-off's electrical check failed.
Each new buffer is now sized for the half perimeter of its net (up to
buf_8 for 1,149 um).

A clock gate copy of the sequencer drove its six registers itself, over
120 um, and their clock pins reached 214 ps at the typical corner (42 pins
over 150 ps). A gate whose registers would load it above 25 fF now gets a
leaf.

Clock gating
============

No gate was added. Over the workload's power window every tile gate is
open (M4), the banks read in every cycle and every bank read reaches a
lane (M2, M16), and the top's gates in the feeders, the broadcast and the
collector are open too (M5). The window is full throughput, so no register
or SRAM there is clocked or selected for a result that is never used. The
RTL, the testbench and the reference model are unchanged.

Results
=======

The table gives every figure of release 1.1's starting point beside that
of the release 1.2 flow. "Top, run 13" is the top built from 0fc18d1 (flow
and sign-off electrical and clocks groups), except where a row names the
earlier development top (sign-off of every group, before the ECO trim and
the sizing of ECO buffers).

.. list-table:: Release 1.1 against the release 1.2 flow
   :header-rows: 1

   * - Figure
     - Release 1.1, run 12
     - Release 1.2 flow
     - Source
   * - Top final cells
     - 33,962
     - 23,996
     - ``cell_counts.tcl``, top of run 13
   * - Tile final cells
     - 16,509
     - 15,024
     - ``cell_counts.tcl``, tile of run 14
   * - Cells in the block
     - 99,998
     - 84,092
     - the two rows above
   * - Ties, top and tile
     - 5,515 and 1,592
     - 697 and 199
     - ``cell_counts.tcl``
   * - Timing repair buffers, top and tile
     - 9,111 (7,503 placed) and 859
     - 5,337 (4,740 placed) and 1,268
     - ``cell_counts.tcl``
   * - Hold buffers, top and tile
     - 683 and 136
     - 505 and 191
     - ``cell_counts.tcl``
   * - Clock tree cells, top and tile
     - 2,257 and 801
     - 885 and 246
     - ``cell_counts.tcl``
   * - Top clock at slow, extracted: mean, spread
     - 3.755 ns, 0.807 ns
     - 3.004 ns, 0.379 ns
     - ``clock_report.tcl``, top of run 13
   * - Sign-off power, top and tile
     - 236.30 mW and 35.10 mW
     - 193.47 mW (earlier development top, tile of 28.09 mW) and 28.61 mW
     - sign-off
   * - Clock power, top own and tile
     - 20.04 mW and 12.29 mW
     - 9.51 mW (earlier development top) and 5.38 mW
     - sign-off, ``clock_power_mw``
   * - Setup slack, top and tile
     - +0.184 ns and +0.745 ns
     - +0.236 ns and +1.330 ns
     - sign-off (the top's from the record run of run 13's top)
   * - Hold slack, top and tile
     - +0.048 ns and +0.058 ns
     - +0.036 ns and +0.051 ns
     - the same
   * - Port skew, top and tile
     - 0.463 ns and 0.079 ns
     - 0.212 ns (earlier development top) and 0.209 ns
     - sign-off, ``port_skew_ns``
   * - Clock-pin slew at typical, top and tile
     - 79 ps and 65 ps
     - under 150 ps (clocks group passes, run 13 top) and 113 ps
     - sign-off
   * - Static IR drop, top and tile
     - 0.33% and 0.26%
     - 0.26% (earlier development top) and 0.32%
     - sign-off, ``ir_drop_pct``
   * - Cell area, top own and tile
     - 570,950 um2 and 246,738 um2
     - 425,656 um2 and 228,881 um2
     - sign-off, ``cell_area_um2``

Power by group, from ``scripts/power_groups.py`` on the sign-off power
tables (typical corner, workload window), in mW:

.. list-table:: Power by group
   :header-rows: 1

   * - Group
     - Tile, run 12
     - Tile, run 14
     - Top own, run 12
     - Top own, earlier development top
   * - Clock tree buffers and delay cells
     - 12.08
     - 4.93
     - 19.51
     - 8.77
   * - Clock gates
     - 0.20
     - 0.46
     - 0.52
     - 0.74
   * - Register clock pins (estimate)
     - 4.59
     - 4.59
     - 5.21
     - 5.21
   * - Registers other than clock pins
     - 10.40
     - 10.29
     - 10.83
     - 12.20
   * - Logic
     - 6.51
     - 6.48
     - 2.98
     - 3.04
   * - Timing repair and hold buffers
     - 1.23
     - 1.78
     - 12.36
     - 6.67
   * - SRAMs
     -
     -
     - 44.1
     - 44.12
   * - Total
     - 35.10
     - 28.61
     - 95.90
     - 81.12

The clock network (tree, gates and clock pins) fell from 16.88 to 9.98 mW
in the tile and from 25.24 to 14.72 mW in the top. The top's repair
buffers fell from 12.36 to 6.67 mW with the wire limit. The SRAMs' 44 mW
is the cost of the stated throughput (M1, M16) and did not move.

Run 14's top stopped in its route stage. After global routing and repair,
setup was -0.685 ns, below the stage's floor of -0.60 ns::

  [INFO RSZ-0094] Found 148 endpoints with setup violations.
      final |       0 |     182 |       84 |      0 |    61 |    +0.1% |   -0.481 |      -10.5 |       -2.3 |     11 | u_feed.u_bank1.address_q\[4\]$_SDFFE_PN0P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [ERROR FLW-0040] route: setup -0.685 ns at global route is below -0.60 ns

The same flow gave +0.289 ns there on the development top (worst at
bank 5's address registers) and a routed top of +0.109 ns (flow) from
0fc18d1, so the miss lies on the long address path to bank 1 at the band's
west end, which the new wire limit buffers less and whose capture clock
moved with the gate leaves of 16f7250. Routed with the floor set to -0.90
ns in a copy outside the repository, the same top read -0.450 ns of setup
(TNS -2.47 ns) on extracted parasitics before the ECO stage, which repairs
by sizing alone, so the miss is real and not the global router's
pessimism::

  eco: before, extracted            setup -0.450 ns  TNS -2.47 ns  hold -0.023 ns

It was not repaired in this session.

``runs/fdg_clock_13.png`` draws the clock nets of the development top
(before the ECO trim) by level from the port, with ``scripts/layout_map.py``.

The two liberty cases were applied to run 13's slow func view of the
8 x 8 grid, and the check fails on each::

  liberty_check: FAIL, 4 misses among 7040 comparisons at slow_1p08V_125C, mode func   (liberty_shifted_point.sed)
  liberty_check: FAIL, 3 misses among 7040 comparisons at slow_1p08V_125C, mode func   (liberty_shifted_setup.sed)

What failed or went unchecked
=============================

- Release 1.2 has not signed off: run 14's top stopped at its route floor,
  and no top of the release 1.2 flow has been through a full sign-off run
  with the final flow. The earlier development top passed every group but
  clocks, electrical and record (its clock-pin slew of 214 ps and an ECO
  buffer's 468 fF led to 16f7250), and run 13's last top passed electrical
  and clocks, the only groups run on it.
- ``make handoff-check`` failed on the development top's slow views (six
  tables bent by 8.0 to 9.1 ps, over the 8 ps tolerance). With the grid of
  691719d both slow checks passed on the same top (largest bound 3.6 and
  3.8 ps); the other corners were not run again.
- The own checks ran on the development build: latency, placed stage
  balance, fanout at both levels, floorplan and scan rules, scan shift at
  both levels, four-state reset at both levels and flat timing passed; the
  routed stage balance failed (T3 0.922 ns below T11) and led to 8e35bb5,
  whose tile passes it (0.683 ns). ``make targets-check`` was not run as a
  make target; its parts were run by hand (the figures above).
- ``runs/signoff.csv`` holds the tile figures of run 14's tile and the top
  figures of run 13's top, but the top's power of the earlier development
  top, the last run in which the top's power counted the tile's own run.
- The integration notes still give the views of release 1.1 (run 12), since
  no release 1.2 view has passed its checks in a release build.
- The stricter antenna deck was not run on any release 1.2 layout.
- The liberty cases in ``tests/cases`` now match the 8 x 8 grid and hold
  values of run 13's development view; each was applied to that view and
  the check run on it (see below).
