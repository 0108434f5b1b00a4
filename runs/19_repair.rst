=======================================================
Run record 19: release 1.3.1, repair of release 1.3
=======================================================

Release 1.3.1 repairs two faults of release 1.3, one in the RTL and one in
the flow that writes the hand-off views, and is laid out again as a new
run. Run 19 is its release build, one ``make signoff SIGNOFF_JOBS=8`` from
a clean checkout of commit 63836d2 with an empty ``build/`` and the locked
files beside the checkout. The same build is the first to carry the spare
site search that counts fixed cells as logic cells (38ac50a, f9f45d3),
which release 1.3 missed its top spacing without.

Command lost at a core reset
============================

``cmd_ready`` was a register that a core reset cleared only at the edge at
which the reset acts, the third rising edge of ``clk_core`` after
``rst_core_n`` falls. In the cycle before that edge it was still high, so a
command offered there was transferred at the edge that also cleared the
command register, ``command_error`` and the slots. The command was neither
loaded nor reported, and the transmit controller, which saw the transfer
complete, never offered it again.

``cmd_ready`` is now the ready register ANDed with the second stage of the
core reset synchroniser (``rtl/fdg_seq.sv``). That stage is low from the
second edge after the pin falls, so ``cmd_ready`` is low in the cycle
before the reset acts and nothing is transferred at that edge. The first
stage, which may be metastable, is not used. The locked top testbench now
checks at every core edge that no command is transferred where the core
reset acts, and test ``core_reset`` ends with a sweep of five pin phases.
On the release 1.3 RTL (91eae2a) with that testbench:

.. code-block:: text

   fail run/test=core_reset: BENCH FAIL 30487.800 ns, core edge 4270: cmd_ready high in the cycle before the core reset acts
   fail run/test=resets,seed=3: BENCH FAIL 22955.100 ns, core edge 3215: cmd_ready high in the cycle before the core reset acts
   fail run/test=resets,seed=4: BENCH FAIL 29102.640 ns, core edge 4076: cmd_ready high in the cycle before the core reset acts
   FAIL  bench        13 of 16 items passed, 35 s

With the repair, ``signoff run signoff/fdg.toml --only
design,bench,coverage,mutants`` passed all 16 runs, coverage and mutants
(survivor 105 as before), and run 19's sign-off passed the bench and all 24
gate-level runs on both netlists. The project's pending list held no rows
for these runs.

The other handshake is the register port. ``cfg_ack`` is a register that
the port reset clears with the rest of the port state, and the reset
branch takes priority, so it cannot rise at the edge at which that reset
acts. The read-data load is already gated by the synchronised port reset.
A request that the host holds through a port reset is served after it as a
new access, and the core's side of the crossing accepts nothing while the
core is in reset. No change was needed there.

The gate puts a path from the synchroniser through the reset tree to the
port. It is the top's worst output path at slow, with +0.925 ns of slack
against the 3.2 ns budget:

.. code-block:: text

   output_setup/func/slow_1p08V_125C  0.92526 ns (at least 0), u_core_reset.rst_sync_n$_DFF_P_/Q to cmd_ready

Functional models with free scan enables
========================================

``flow/fdg/settings.tcl`` set ``scan_enables_free`` for the implementation
flow, and the func SDC skips its case analysis on ``scan_en`` and
``test_mode`` while that is set. Every script that sourced the settings and
then read a sign-off mode's SDC therefore timed mode func with both enables
free: ``flow/timing_model.tcl`` and its check ``scripts/liberty_check.tcl``,
and also ``flow/gate.tcl`` and ``scripts/stage_balance.tcl``. The func
models of release 1.3 carried setup and hold arcs from both enables, among
them 5.324 ns of ``scan_en`` setup to ``clk_core`` at slow, and the check,
reading the SDC the same way, matched them. Only ``flow/sdc.tcl`` and
``flow/report.tcl`` cleared the flag.

The setting is now ``flow_scan_enables_free``, which only
``read_flow_sdc`` in ``flow/kit.tcl`` reads. It raises the SDC's flag for
the implementation's own reads of the flow SDC and clears it after, so
every other read of a mode file holds the enables as the mode states. The
overrides in ``flow/sdc.tcl`` and ``flow/report.tcl`` are gone. Run 19's
func models hold no arc from either enable, and its shift models still
hold those of ``scan_en``.

The release views cannot be read again, since databases are not kept, so
the fault was written again on run 19's routed top.
``tests/cases/liberty_scan_enables_free.sed`` raises the flag at the top
of the func SDC, and ``flow/timing_model.tcl`` with that copy as
``MODEL_SDC`` wrote views as release 1.3's flow did. The check that
``make handoff-check`` runs refused them:

.. code-block:: text

   scan_en clk_core setup rise_constraint (late) is in the view and has no path in the block
   scan_en clk_cfg hold fall_constraint (early) is in the view and has no path in the block
   liberty_check: FAIL, 8 misses among 7024 comparisons at slow_1p08V_125C, mode func (tolerance 0.0080 ns)

On run 19's own views ``make handoff-check`` passed, every model within
2.9 ps of the routed top. The port figures of the models moved as well,
since the layout is new. In run 19 ``cmd_data[0]`` reaches its register
through two hold cells (``sg13g2_dlygate4sd3_1``, 1.08 ns early and 1.25 ns
late at slow), and its setup at slow reads -1.028 ns against -1.668 ns in
release 1.3's views, its hold 1.570 against 2.164 ns. Release 1.3's path
was not kept for comparison.

Release build
=============

Run 19 took 2 h 31 min, from 12:27 to 14:58, on 4 threads with 8 jobs for
each sign-off run. The site search kept the sweep with the fewest groups at
each level, 18 in the tile and 52 at the top:

.. code-block:: text

   spare_sites: 53 groups sweeping west to east
   spare_sites: 52 groups sweeping east to west
   spare_sites: 58 groups sweeping south to north
   spare_sites: 55 groups sweeping north to south
   spare_sites: 52 groups cover 6328 bins of logic cells within 190.0 um, from 18600 legal sites

The top came out of the ECO stage at +0.116 ns of setup and +0.014 ns of
hold, extracted:

.. code-block:: text

   eco: before, extracted            setup +0.039 ns  TNS +0.00 ns  hold -0.049 ns
   eco: after, extracted             setup +0.116 ns  TNS +0.00 ns  hold +0.014 ns

Both sign-off runs passed, the lock and the recorded figures of run 18
included, and so did every own check:

.. code-block:: text

   SIGNOFF PASS fdg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS fdg: 31 passed; not applicable: frozen, rebuilt, faults
   top spare share (%)                2.91  at most     3.00  pass
   top spare spacing (um)           199.47  at most   200.00  pass  (u_collect.g_tile\[3\].data\[18\]$_DFF_P_, nearest spare_g44)
   antenna_check: PASS, 2 gates over 200, 0 over 220, 0 items of other rules, worst 201.1 at clkpad_8920587/A
   signoff: every step passed

The figures were then recorded from run 19 with ``--record``
(``runs/signoff.csv``), and ``signoff run --release`` on both levels of run
19, with the empty pending list, compared them:

.. code-block:: text

   SIGNOFF PASS fdg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS fdg: 31 passed; not applicable: frozen, rebuilt, faults

Results
=======

The table gives each figure of runs 18 and 19. Sign-off figures are from
the sign-off reports, the others from the check named.

.. list-table:: Release 1.3 (run 18) and release 1.3.1 (run 19)
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
     - Source
   * - Final cells, no fill, top (spares included)
     - 24,733 (691)
     - 24,581 (716)
     - ``scripts/cell_counts.tcl``
   * - Final cells, no fill, tile (spares included)
     - 15,263 (278)
     - 15,187 (239)
     - The same
   * - Cells in the block outside the spares
     - 83,982
     - 83,643
     - ``make targets-check``
   * - Ties in the block outside the spares
     - 1,492
     - 1,492
     - The same
   * - Spare groups, cells, share: tile
     - 21, 278, 1.82%
     - 18, 239, 1.57%
     - The same
   * - Spare groups, cells, share: top
     - 50, 691, 2.79%
     - 52, 716, 2.91%
     - The same
   * - Farthest logic cell from a group: tile, top
     - 145.05 um, 560.37 um (missed)
     - 140.91 um, 199.47 um
     - The same
   * - Tile clock tree outside the spares
     - 247
     - 247
     - The same
   * - Extracted spread and mean insertion of ``clk_core`` at slow
     - 0.318, 2.852 ns
     - 0.389, 2.921 ns
     - The same
   * - Antenna diodes: top, tile
     - 335, 7
     - 296, 7
     - ``scripts/cell_counts.tcl``
   * - Stricter deck, cell inputs over 200 and over 220
     - 1 and 0, worst 200.2
     - 2 and 0, worst 201.1
     - ``make antenna-check``
   * - Setup, hold at sign-off: top
     - +0.267, +0.048 ns
     - +0.234, +0.040 ns
     - Sign-off
   * - Setup, hold at sign-off: tile
     - +1.219, +0.031 ns
     - +1.276, +0.042 ns
     - Sign-off
   * - Flat timing, setup at slow and hold at fast
     - +0.186, +0.032 ns
     - +0.116, +0.014 ns
     - ``scripts/flat_timing.tcl``
   * - Power: top, tile
     - 198.69, 29.17 mW
     - 199.17, 29.19 mW
     - Sign-off
   * - Port skew: top, tile
     - 0.187, 0.197 ns
     - 0.190, 0.235 ns
     - Sign-off
   * - Clock-pin slew at typical: top, tile
     - 118.6, 132.2 ps
     - 110.0, 131.5 ps
     - Sign-off
   * - Static IR drop: top, tile
     - 0.27%, 0.32%
     - 0.27%, 0.32%
     - Sign-off
   * - Longest scan chain: top, tile
     - 229, 162
     - 230, 161
     - ``scripts/scan_shift.py``
   * - Timing models against the routed top, tile views against the tile
     - 5.4 ps; 6.0, 3.7, 5.8 ps
     - 2.9 ps; 3.8, 4.7, 3.9 ps
     - ``make handoff-check``, ``make tile-views-check``

What failed or went unchecked
=============================

- The top's spare spacing is met by 0.53 um and the extracted spread of
  ``clk_core`` by 0.011 ns. Neither has margin for a later change of the
  base layers.
- Flat timing reads the top's setup 0.118 ns below sign-off (+0.116
  against +0.234 ns) and hold 0.026 ns below it (+0.014 against +0.040).
  Margins are judged against flat timing.
- The fault of the models was shown on views written again from run 19
  with the case file, not on release 1.3's own views, which were not kept.
- The bound on ``cfg_ack`` in interface section 2.3 is derived from the RTL
  (port register, synchronisers with one cycle of margin each, the core's
  access and the output register). No testbench measures it.
- The tile views still hold one clock-to-output, the late one. The early
  arrival of ``scan_out[2]`` is 58.2 ps earlier at slow, printed by
  ``make tile-views-check`` and not judged, and flat timing covers hold
  across the tile's edge. The tile's outputs carry no ``max_capacitance``.
- The steps of a metal-only change (integration notes, section 11.3) are
  still not run, so the frozen check has judged none.
- Survivor 105 of the top's control mutants remains (19 of 20).
