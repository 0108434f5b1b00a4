=====================================
Run record 07: top detailed route
=====================================

Three routed tops on the views of the routed tile (run 05, rebuilt
unchanged by the committed scripts), 4 threads each. Figures marked "flow"
come from ``flow/report.tcl`` or the stage logs, the others from
``signoff run signoff/fdg.toml``.

07a: register port request stage
================================

RTL of commit 31da4c1, with the request of the register port held in
registers for a cycle and a gather register on the read return (run 06
had read -2.787 ns on the single-cycle path from the port's decode to the
bank address flops). The added flops no longer fitted 13 chains of 250 on
``clk_core``::

  [ERROR FLW-0004] scan_stitch: 3339 flops on clk_core do not fit 13 chains of 250

so the top got 16 chains of its own (56 scan pairs in all). The top then
routed with 0 router violations. Its extracted timing before any repair on
it (flow)::

  u_seq.u_txgeom.u_sram/A_DIN    -1.28
  elem_select                    -1.24
  u_feed.u_bank1.address_q       -0.77
  u_feed.u_bank6.u_sram/A_DIN    -0.69
  u_regs.table_gather            -0.33
  u_tile3/rst_n                  -0.29

The register port's write data reached the far geometry macro through
three hold buffers (about 2 ns) put on the trunk for the nearest macros.
The macros write that data two edges after it is loaded, so the SDC gives
that path two cycles, with hold at the launch edge, and each SRAM wrapper
asserts on every write that the data did not change at the edge before
(``tests/cases/write_data_late.patch``, which loads it an edge later, fails
the assertion in the run registers). A slot's count compare was taken off
the bank address path by a flag that follows ``count != 0``.

Repair on the extracted parasitics was tried three ways on this database:

.. list-table:: Repair on the routed top
   :header-rows: 1

   * - Method
     - Result
   * - Repair, then route only the nets whose pins changed or moved
     - ``[ERROR DRT-0206] checkConnectivity error`` after the third pass
   * - Incremental global routing around the repair
     - ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``
   * - Repair, then route every signal net again
     - 0 router violations, -1.76 ns (flow) on a chain of about 50 ``rebuffer`` cells on a count decrement

The third method is the one kept in ``flow/finish.tcl``.

07b: estimates per corner, route margin
=======================================

RTL of commit 0e0d7f4. The estimates before extraction now scale each
corner's capacitance as the SPEF copies are scaled (1.12 at the slow
corner), and the route stage repairs with a setup margin of 1 ns. At
global route the top read -0.264 ns (flow) after repair. Routed, it read
-0.88 ns before and -0.52 ns after the repair on extracted parasitics, with
hold from -0.25 to -0.02 ns (flow, ``build/fdg/reports/7_final_summary.txt``).
Its sign-off run (``signoff run signoff/fdg.toml -j 6``) passed lock, design,
size, placement, grid, parasitics, corners, bench, constrained, exceptions,
sdc, macros, gatesim, equiv, coverage, routing, power, ir, lvs and mutants,
and failed these:

.. list-table:: Sign-off misses of 07b
   :header-rows: 1

   * - Check
     - Miss
     - Cause and action
   * - slack
     - setup -0.441 ns, 8 endpoints, TNS -0.885 ns
     - A reserved command bit ran from the south pins to the status flag at the west end in one cycle. The error is now registered beside the pins (commit 91eae2a)
   * - clocks
     - port skew 0.636 ns (limit 0.5) at the status flag; clock-pin slew 237.8 ps at typical (limit 150) on 8 pins
     - The port register moved with the fix above. The slew is on the gated clock of the port's request registers, whose tree leaves span up to 1 mm
   * - electrical
     - slew 0.659 ns at ``u_feed.u_bank0.u_sram/A_DIN[33]`` (limit 0.595)
     - A write data wire to the nearest bank
   * - antenna
     - one Metal2 net at a ratio of 204.5 (limit 200)
     - Left to an antenna round on the final database
   * - crossings
     - the register port's handshake and held data, and the scan inputs into the tiles, had no entry
     - Entries added to ``signoff/fdg.toml``
   * - structure
     - the allowance for an unread ``test_mode`` matched nothing, since the tiles read the port
     - Entry removed
   * - rtl
     - the layout predates the bank select change
     - Rebuilt in 07c

07c: release build
==================

RTL of commit 91eae2a (frozen), with the command error registered beside the
command pins and the port's bank number registered once and decoded at each
bank. ``make top`` on a clean checkout of that commit, 4 threads, from 17:28
to 19:30. The tile was routed again by the committed scripts and came out
bit for bit as in run 05 (netlist, DEF and the three Liberty views).

.. list-table:: Top of run 07c by stage
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Source
   * - Placement
     - +0.431
     - not repaired
     - flow
   * - Clock tree
     - +0.025
     - +0.021
     - flow
   * - Global route, after repair
     - -0.263 (TNS -17.7)
     - -0.022
     - flow
   * - Repair on extracted parasitics, estimated
     - -0.139
     - +0.030
     - flow log of the final stage
   * - Final, routed again
     - -0.781 (TNS -22.9)
     - -0.071
     - flow
   * - Final
     - -0.687 (94 endpoints, TNS -15.99)
     - -0.052
     - sign-off

The final reroute undid part of the repair, since the repair was sized on
the wires of the first route. The sign-off run (``signoff run
signoff/fdg.toml -j 10 --record``, 38 minutes, most of it DRC) gave::

  SIGNOFF FAIL fdg (not signed off): 26 passed; failed: crossings, slack, clocks, electrical

.. code-block:: text

  fail setup/func/slow_1p08V_125C: -0.68737 ns (at least 0), u_seq.g_slot[2].state[0]$_SDFFE_PN0P_/Q to u_feed.u_bank6.address_q[5]$_SDFFE_PN0P_/D; 94 of 8418 endpoints miss, by 15.99 ns in all
  fail hold/func/typ_1p20V_25C: -0.052321 ns (at least 0), cmd_data[4] to u_seq.command_line[4]$_DFF_P_/D; 3 of 8330 endpoints miss
  fail port_skew/func/slow_1p08V_125C/clk_core: 1.0893 ns (at most 0.5), u_seq.command_line[2]$_DFF_P_/CLK at 6.006, mean 4.917; 11 of 180 port registers over
  fail slew/func/typ_1p20V_25C: 287.4 ps (at most 150), u_regs.elem_word[0]$_DFF_P_/CLK; 26 of 3472 pins over
  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_feed.u_bank0.u_sram/A_DIN[34] 0.711 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_feed.u_bank0.read_data[34]$_DFF_P_/Q 307.7 fF (at most 300)
  fail unlisted/func: 15 crossings with no [[crossing]] entry: u_regs.hold_addr[1]$_DFF_P__clone1 (clk_cfg) to u_regs.access_addr[1]$_DFF_P__clone30 (clk_core)

DRC, LVS, antennas, grid, drop (0.31%, 3.7 mV), equivalence, RTL against
the netlist, gate-level simulation, mutants (30 of 30, control 19 of 20),
coverage (98.1% of lines, 96.6% of branches) and the tile level passed. The
largest class of violation is setup on the bank address paths, where the
top's clock tree clocks the sequencer up to 1.27 ns after the bank flops;
its skew figure is 1.81 ns with a mean latency of 4.92 ns at the slow
corner. The crossing entry for the port's held data now names its registers
with a wildcard (``signoff run --only crossings`` passes, 7 of 7 items).

The project's own checks on this build: scan shift of all 56 chains
(longest 226 flops), four-state reset, fanout (worst 18 loads), latency,
and the floorplan check, whose test of the routed layers failed first on a
wrong odb call and now reads the routed DEF. Flat timing:

.. code-block:: text

  mode   corner            setup WNS  setup TNS   hold WNS   hold TNS
  func   slow_1p08V_125C      -0.781    -22.948     -0.011     -0.011  negative slack
  func   typ_1p20V_25C         2.174      0.000     -0.027     -0.060  negative slack
  func   fast_1p32V_m40C       3.847      0.000     -0.060     -0.282  negative slack
  shift  slow_1p08V_125C       3.148      0.000     -0.011     -0.011  negative slack
  shift  typ_1p20V_25C         4.740      0.000     -0.027     -0.061  negative slack
  shift  fast_1p32V_m40C       5.636      0.000     -0.060     -0.283  negative slack
  flat_timing: FAIL, negative slack or a case that did not run
  rc 1

The routed-layer test of the floorplan check fails on a copy of the DEF
with one wire moved to TopMetal1 (``routing_layers ... wires above the
limit: 1``).
