==================================
Run record 05: tile sign-off
==================================

Tile RTL of commit c911d0b, flow of commit 3449aee, ``make tile`` (13 minutes
on 4 threads), then ``signoff run signoff/fdg_tile.toml -j 4`` (6.5 minutes).

The first full run of this tile failed only on a pending row that no longer
covered a failure: with the tile's own bench (``tb/fdg_tile_tb.sv``) listed
as an extra bench, 7 of 9 control mutants are caught, over the bar of 70%.
After the row was removed the run gave::

  SIGNOFF PASS fdg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The power window was then set to the workload's steady stream (31.65 to
33.93 us of the run), in place of the whole run with its table loading, and
power and drop were run again with ``--record``: 4.2 mW over the whole run,
32.4 mW over the stream, and a static drop of 2.9 mV (0.24%) against the
tile's share of 1.5%.

.. list-table:: Routed tile, sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - +0.745 ns
   * - Hold slack, func, fast
     - +0.058 ns
   * - Die
     - 898.08 x 427.14 um
   * - Utilisation (cells over core)
     - 66.2% (58.0% at the floorplan)
   * - Cells placed, logic cells
     - 16,509, 13,100
   * - Registers
     - 1,583
   * - Router violations, DRC markers
     - 0, 0
   * - Clock latency, skew, slew at typical
     - 1.57 ns, 0.21 ns, 65 ps
   * - Power over the stream, static drop
     - 32.4 mW, 0.24%
   * - Lines, branches, mutants (all, control)
     - 100%, 100%, 100%, 77.8%

Stage balance on the routed tile with its extracted parasitics
(``scripts/stage_balance.tcl`` with ``STAGE_SPEF``)::

  t2        314     5.708    0.669    0.000
  t3        120     5.032    1.540    0.675
  t4        120     5.072    1.472    0.635
  t11        40     5.598    0.964    0.109
  stage_balance: PASS, every stage within 0.714 ns of the worst

The spread is 0.675 ns against 0.714 ns, so only 39 ps remain. Stage 2 rose
by 0.48 ns from placement to routing, on the focus registers that feed both
differences of their lane. At a release the control mutants count the
design's own bench alone, where the tile scores 66.7%: the two survivors
remove the reset of valid flops that only enable clock gates, which no port
shows.
