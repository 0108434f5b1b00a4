# Pumori-FDG focal-delay generator

Pumori-FDG is the focal-delay generator of a 64-channel portable ultrasound
beamformer, built as a hard block in IHP SG13G2 at 140 MHz. For every active
receive line and focal point it computes the delay of each element of the
64-element aperture directly from the geometry (transmit distance, element
distance and lens offset, with nonrestoring square roots and no delay
tables), eight delays in every cycle for up to four interleaved lines. The
block holds ten SRAM macros and four hardened distance tiles of two lanes
under one top.

![Routed top level, standard cells coloured by unit](runs/fdg.png)

The picture is the routed top of run 19, the release build of release
1.3.1, its cells coloured by unit and its spare groups framed in magenta,
drawn by `scripts/layout_map.py`. Its clock tree is in `runs/fdg_clock.png`
and the routed tile, with its own spare groups, in `runs/fdg_tile.png`
(both run 19).

## Targets and results

Release 1.3.1 is the current release. It repairs two faults of release
1.3: a line command offered in the cycle before a core reset acts was
transferred and lost, and the functional timing models were written and
checked with `scan_en` and `test_mode` free. `cmd_ready` is now gated by
the synchronised core reset (interface, sections 2.2 and 5.3), and only the
implementation's own reads of the flow SDC free the scan enables, so the
func models hold both at 0 as the func mode does (run record 19). It was
laid out again as a new run, which also builds the spare site search that
counts fixed cells as logic cells. The outline, the macro placement and the
pin sides are those of release 1.3, and the top testbench now checks that no
command is transferred where a core reset acts. Its figures come from
run 19, one `make signoff SIGNOFF_JOBS=8` from a clean checkout of commit
63836d2 with an empty `build/`, which gave SIGNOFF PASS at both levels and
ended with `signoff: every step passed`. Release 1.3's figures come from
run 18, from commit 1351a21. The run records in `runs/` give the commands
and reports behind each figure.

| Target | Specification | Release 1.3, run 18 | Release 1.3.1, run 19 | Source |
| --- | --- | --- | --- | --- |
| Core clock | 140 MHz (7.14 ns) at slow_1p08V_125C, 5% OCV, 0.21 ns uncertainty | Tile: setup +1.219 ns, hold +0.031 ns. Top: setup +0.267 ns, hold +0.048 ns (fast; +0.087 ns at typical) | Tile: setup +1.276 ns, hold +0.042 ns. Top: setup +0.234 ns, hold +0.040 ns (fast; +0.084 ns at typical) | Sign-off |
| Flat timing | Both levels together | Setup +0.186 ns at slow, hold +0.032 ns at fast (script of 446b607) | Setup +0.116 ns at slow, hold +0.014 ns at fast | `scripts/flat_timing.tcl` |
| Throughput | 8 delays per cycle | 8.00 | 8.00 | Testbench, `bench_delays_per_cycle` |
| Tile latency | Constant, equal in every tile, at most 13 cycles | 11 in every tile | 11 in every tile | `scripts/latency.py` |
| Element read to delay out | Constant, at most 20 cycles | 14 | 14 | `scripts/latency.py` |
| Stage balance | Every tile stage within 0.714 ns of the worst | 0.660 ns on the routed tile | 0.515 ns on the routed tile | `scripts/stage_balance.tcl` |
| Fanout | No datapath or broadcast register over 20 loads after placement | 17 in the routed tile, 18 in the routed top | 17 in the routed tile, 18 in the routed top | `scripts/fanout_check.tcl` |
| Tile utilisation | 58% | 58.0% at the floorplan, 63.4% routed | 58.0% at the floorplan, 63.1% routed | Floorplan check and sign-off |
| Channels between tiles | At most 25 um | 20.16 um | 20.16 um | Floorplan check |
| Outline | About 4:1, fixed at RTL freeze | 4,252.32 x 1,065.96 um, 4.53 mm2, 3.99:1 | The same | Sign-off goal `die_area_um2` |
| Static IR drop | 3% per rail | Top 0.27% (3.28 mV), tile 0.32%, 0.60% together | Top 0.27% (3.28 mV), tile 0.32% (3.87 mV), 0.60% together | Sign-off |
| Clocks | Port registers within 0.5 ns of the mean, clock-pin slew at most 150 ps at typical | Tile 0.197 ns, 132 ps. Top 0.187 ns, 118.6 ps | Tile 0.235 ns, 131.5 ps. Top 0.190 ns, 110.0 ps | Sign-off |
| Port budgets | `dly_*` 2.86 ns, `cmd_*` 3.2 ns, `cfg_*` 10 ns | In the SDC and met | In the SDC and met, `cmd_ready` with +0.925 ns at slow | Sign-off |
| Scan | Chains of at most 250 flops, every chain shifts | 56 chains, longest 229 (top) and 162 (tile), all shift through the routed netlists | 56 chains, longest 230 (top) and 161 (tile), spare flops included, all shift through the routed netlists | `scripts/scan_shift.py` |
| Reset | No control output unknown after reset | Routed tile and top pass | Routed tile and top pass | `scripts/reset_x.py` |
| DRC, LVS, antennas | Clean | Clean at both levels | Clean at both levels | Sign-off |
| Power |  | Top 198.7 mW, each tile 29.2 mW of it | Top 199.2 mW, each tile 29.2 mW of it | Sign-off |
| Verification | 90% of lines and branches | Top 98.1% and 96.6%, mutants 30 of 30, control 19 of 20; tile 100%, 30 of 30, 9 of 9 | The same | Sign-off |
| Hand-off views | GDS, LEF, netlist, constraints, timing models at the slow and fast corners | All, each model within 5.4 ps of the routed top, both abstracts and both spare lists pass; tile views within 6.0 ps of the routed tile | All, each model within 2.9 ps of the routed top, func models with the scan enables held at 0, both abstracts and both spare lists pass; tile views within 4.7 ps of the routed tile | `make handoff-check` |
| Antennas, stricter deck | No gate over 220 (the sign-off command's notes) | 1 cell input over 200 (200.2), none over 220 | 2 cell inputs over 200 (201.1 at `clkpad_8920587/A`, 200.1 at `u_bcast.g_tile[0].tx[11]`), none over 220 | `make antenna-check` |
| Spare cells | Every logic cell within 150 um (tile) and 200 um (top) of a group, at most 3% of a level's cells | Tile 21 groups, 278 cells (1.82%), farthest 145.05 um. Top 50 groups, 691 cells (2.79%), farthest 560.37 um, missed | Tile 18 groups, 239 cells (1.57%), farthest 140.91 um. Top 52 groups, 716 cells (2.91%), farthest 199.47 um | `make targets-check` |

## Releases

Release 1.0 is the README of commit 1288066, with its figures from run 09
(scripts of f2b3087). Release 1.1 (README of commit 6baaa73, figures of
run 12, flow of 81e7d99) keeps its RTL, floorplan, placement and clock tree
and changes what the block hands to the chip.

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| Timing models | `write_timing_model`: no derate, scalar setup and hold, one clock-to-output value (late) against load, mode func at slow and fast | Characterised on the routed top with the 5% derate, an early and a late file, tables of clock and data transition and of load, mode func at slow, typical (with leakage) and fast, mode shift at slow and fast |
| Check of the models | Nearest table point, within 60 ps, timed without derate | Interpolated at the `sg13g2_buf_4` transition and between grid points, timed with the derate, within 8 ps |
| Abstracts | No antenna data | Gate, diffusion, metal and cut areas of every signal pin, in the top's and the tile's, checked against the netlists, the cell abstracts and the GDS |
| Antenna diodes in the top | 2,004, 1,908 of them beside tile pins | 149, where the repair found a net that needs one |
| ECO stage | Repair on extracted parasitics, changed nets rerouted | Also moves a buffer that alone drives a macro pin over its slew limit beside the pin |
| Top setup and hold (sign-off) | +0.226 ns, +0.047 ns | +0.184 ns, +0.048 ns |
| Top port skew, clock-pin slew | 0.414 ns, 82 ps | 0.463 ns, 79 ps |
| Top cells | 35,777 | 33,962 |

Release 1.2 (README of commit 1f8cdde, run records 13 to 16, figures of
run 17, flow and scripts of cad9d26) takes out cells and power at their
cause. It meets every target of its recovery, and release 1.3 holds them on
the cells outside the spares.

| Target of release 1.2 | Bar | Release 1.1, run 12 | Release 1.2, run 17 | Source |
|---|---|---|---|---|
| Cells in the block (top final plus four tiles, no fill) | at most 86,000 | 99,998 | 84,262 | `make targets-check` |
| Ties in the block | at most 1,500 | 11,883 | 1,492 | The same |
| Clock tree cells in the tile | at most 250 | 801 | 246 | The same |
| Extracted spread of `clk_core` at slow | at most 0.40 ns | 0.807 ns | 0.348 ns | The same |
| Mean insertion delay of `clk_core` at slow | at most 3.3 ns | 3.755 ns | 2.933 ns | The same |
| Sign-off power of the tile | at most 31.5 mW | 35.10 mW | 28.61 mW | Sign-off |
| Sign-off power of the top | at most 215 mW | 236.30 mW | 195.87 mW | Sign-off |

| Item | Release 1.1 | Release 1.2 |
|---|---|---|
| Ties | One for each tied pin | Shared, up to 8 pins within 150 um of their tie (specification, section 8.4) |
| Tile clock tree | Tree builder, 801 buffers | Planned: leaves of up to 8 registers, middles, root, 27 delay cells (section 5.4) |
| Top clock tree | Trunk hops of 360 um on the platform's clock estimate, tree builder below the taps, 2,257 cells | Trunk hops of 720 um on the extracted clock wire, planned subtrees, delay cells, trim on extracted parasitics in the ECO stage, SRAM clock twins moved with their leaf; 856 cells (section 5.3) |
| Top repair | Wire limit 500 um, 9,111 buffers | Wire limit 1,305 um, 5,447 buffers; chains of six or more `rebuffer` cells taken out after each setup repair; ECO buffers sized for their wire, a far buffer moved beside a driver that has no stronger size, antenna diodes left out of the ECO's fanout repair |
| Tile route stage | Repair of violations | Repair to 1.2 ns of slack, for the routed stage balance |
| Timing models | 7 x 7 grid, output loads set after the first timing | 9 x 8, with 0.2517 ns, 0.6408 ns and 56.8 fF added, the parasitics read again for each output load |
| Own checks | | `make targets-check` for the cell, tie and clock targets, in `make signoff` |
| Top setup and hold (sign-off) | +0.184 ns, +0.048 ns | +0.210 ns, +0.038 ns |
| Top flat timing, setup at slow and hold at fast | +0.054 ns, +0.029 ns | +0.062 ns, +0.022 ns |
| Top port skew, clock-pin slew | 0.463 ns, 79 ps | 0.203 ns, 99.8 ps |
| Top cells (no fill) | 33,962 | 24,166 |
| Antenna diodes in the top | 149 | 408 |

Release 1.3 (README of commit f9f45d3, run records 17 and 18, figures of
run 18, flow and scripts of 1351a21) makes the base layers final. Its
targets are held by `make targets-check` and `make antenna-check`, both in
`make signoff`, and release 1.3.1 meets all of them.

| Target of release 1.3 | Bar | Release 1.2, run 17 | Release 1.3, run 18 | Release 1.3.1, run 19 | Source |
| --- | --- | --- | --- | --- | --- |
| Cells in the block outside the spares (no fill) | at most 86,000 | 84,262 | 83,982 | 83,643 | `make targets-check` |
| Ties in the block outside the spares | at most 1,500 | 1,492 | 1,492 | 1,492 | The same |
| Clock tree cells in the tile outside the spares | at most 250 | 246 | 247 | 247 | The same |
| Extracted spread of `clk_core` at slow | at most 0.40 ns | 0.348 ns | 0.318 ns | 0.389 ns | The same |
| Mean insertion delay of `clk_core` at slow | at most 3.3 ns | 2.933 ns | 2.852 ns | 2.921 ns | The same |
| Spare share of each level | at most 3% | none | Tile 1.82%, top 2.79% | Tile 1.57%, top 2.91% | The same |
| Spare spacing, farthest logic cell | Tile 150 um, top 200 um | none | Tile 145.05 um, top 560.37 um (missed) | Tile 140.91 um, top 199.47 um | The same |
| Sign-off power of the tile | at most 31.5 mW | 28.61 mW | 29.17 mW | 29.19 mW | Sign-off |
| Sign-off power of the top | at most 215 mW | 195.87 mW | 198.69 mW | 199.17 mW | Sign-off |
| Stricter antenna deck, cell inputs over 220 | none | 6 (21 over 200) | none (1 over 200) | none (2 over 200) | `make antenna-check` |

| Item | Release 1.2 | Release 1.3 |
|---|---|---|
| Spare cells | None | Groups of 13 cells (inverter, NAND2, NOR2, AOI21, OAI21, 2:1 mux, XOR2, buffer, scan flop, open-pin diode, a tie-high and two tie-lows) on fixed sites after global placement, flops chained and clocked, sited for 150 um from every logic cell in the tile and 200 um at the top, missed at the top (specification, section 11) |
| Antennas across a macro's edge | The tile abstract's gate and diffusion areas only | A checker's copy of the tile abstract with the tile's own wire and the layer where each output's driver joins, SRAM inputs cut by their stated wire share, a diode beside each tile output whose driver joins above the pin (run record 17) |
| Own antenna check | None (measured by hand on run 17) | `make antenna-check`, the stricter deck on both GDS, in `make signoff` |
| Tile views | `write_timing_model` output tables | Output tables measured at 11 loads with the parasitics read again, checked by `make tile-views-check` within 8 ps |
| Route stage | Incremental route after repair | Every net routed afresh where the incremental route leaves setup below the floor |
| Hand-off views | | Spare list of each level (integration notes, section 11.2) |
| Top setup and hold (sign-off) | +0.210 ns, +0.038 ns | +0.267 ns, +0.048 ns |
| Top flat timing, setup at slow and hold at fast | +0.062 ns, +0.022 ns | +0.186 ns, +0.032 ns |
| Top cells (no fill), spares included | 24,166 | 24,733 (691 spares) |
| Antenna diodes in the top (repair, edge) | 408 | 335 |

Release 1.3.1 (run record 19) is this README, with its figures from run 19
and the flow and scripts of 63836d2. It changes the following against
release 1.3.

| Item | Release 1.3 | Release 1.3.1 |
|---|---|---|
| `cmd_ready` | A register, high in the cycle before a core reset acts, so a command offered there was transferred and lost | The register gated by the core reset synchroniser's second stage, low from the second edge after `rst_core_n` falls |
| Func timing models and their check | Timed with `scan_en` and `test_mode` free, with arcs from both (5.324 ns of `scan_en` setup at slow) | Timed with both held at 0, as the func SDC and sign-off hold them |
| Spare site search | Fixed cells as obstacles only | Fixed cells as logic cells too, best of four sweeps, pairs of groups merged |
| Top setup and hold (sign-off) | +0.267 ns, +0.048 ns | +0.234 ns, +0.040 ns |
| Top flat timing, setup at slow and hold at fast | +0.186 ns, +0.032 ns | +0.116 ns, +0.014 ns |
| Top cells (no fill), spares included | 24,733 (691 spares) | 24,581 (716 spares) |
| Antenna diodes in the top | 335 | 296 |

## Status

Release 1.3.1 passes sign-off at both levels in the frozen outline and
meets every target of its own. Run 19, one `make signoff SIGNOFF_JOBS=8`
from a clean checkout of commit 63836d2 with an empty `build/` and the
locked files beside the checkout, took 2 h 31 min on 4 threads with 8 jobs
for each sign-off run. It gave SIGNOFF PASS for `signoff/fdg_tile.toml` (29
checks) and for `signoff/fdg.toml` (31 checks, the lock and the recorded
figures of run 18 included), and every own check passed: latency, stage
balance placed and routed, fanout, floorplan and scan rules, scan shift,
four-state reset, flat timing, the hand-off views, the tile views,
`make targets-check` and `make antenna-check`. `runs/signoff.csv` was then
recorded from run 19, and `signoff run --release` on both levels of run 19
gave SIGNOFF PASS against it. The commits after 63836d2 change documents, test
cases, the pending list and records, none of them an input of the layout. Release 1.3 signed off in run 18, from commit 1351a21,
release 1.2 in run 17, from commit cad9d26, and release 1.1 in run 12, from
commit 81e7d99.

The sign-off command does not see the antennas of a net that crosses a
hardened block's edge, since it reads the blocks as abstracts. The
project's own `make antenna-check` stands in for it there: the kit's deck
made stricter as the command's notes give it, on the top's GDS with its
tiles and on the tile's GDS.

Closed:

- Specification, interface, integration notes and review table, the
  reference model, the RTL of both levels and the testbenches.
- No port takes a transfer while the logic behind it is in reset:
  `cmd_ready` is low in the cycle before a core reset acts, and the locked
  testbench's runs `test=core_reset`, `test=resets +seed=3` and
  `+seed=4`, which fail on release 1.3's RTL, pass on the RTL and on both
  netlists (run record 19).
- The func timing models and their check hold `scan_en` and `test_mode` at
  0, as the func mode does. The check refuses views written with the
  enables free (`tests/cases/liberty_scan_enables_free.sed`, 8 misses on
  the `scan_en` arcs, run record 19).
- The top's clock tree follows a plan (specification, section 5.3): a
  trunk along the logic band, clock gates copied by region beside their
  registers, and groups balanced to the latest, on the trunk's extracted
  wire, with a trim on extracted parasitics.
- The flow's estimates use the extracted capacitance of Metal4 and Metal5
  (run record 08).
- Repair on extracted parasitics is a stage of its own (`make top-eco`)
  that reroutes only the changed nets (run record 11). It moves a far
  repair buffer beside a driver that has no stronger size (run records 15
  and 16).
- Hand-off views with their checks (`make handoff`, `make handoff-check`)
  and abstracts that carry the antenna figures of every signal pin
  (integration notes, section 10). The timing models read the parasitics
  again for each output load (run record 16), and every model lies within
  2.9 ps of the routed top.
- Release 1.2's recovery: ties shared, wire limit from the kit's wire RC,
  planned tile tree, top tree on extracted wire, power goals, and
  `make targets-check` (run records 13 to 16).
- Coverage and mutants at both levels, both levels through placement,
  gated and checked early, in CI.
- Release 1.3's base layers: spare groups at both levels within their
  spacing and share, placed after global placement on fixed sites, their
  flops clocked and chained, their ties of their own, counted and listed in
  the hand-off views (specification, section 11; integration notes, section
  11), and every gate within the stricter deck's 220 at both levels (run
  records 17 to 19).
- The tile's views are measured at each output load with the parasitics
  read again, and `make tile-views-check` holds them to the routed tile
  within 8 ps (run record 18).

Open:

- The top's spare spacing is met by 0.53 um (199.47 of 200 um) and the
  extracted spread of `clk_core` by 0.011 ns (0.389 of 0.400 ns), so
  neither leaves margin for a later change.
- Two cell inputs lie over 200 in the stricter deck (201.1 on
  `clkpad_8920587/A`, 200.1 on `u_bcast.g_tile[0].tx[11]`), within the 220
  that the sign-off command's notes let stand. The deck counts the Metal1
  inside a cell, which OpenROAD's checker does not.
- The steps of a metal-only change (integration notes, section 11.3) are
  written and not yet run, so sign-off's frozen check of the base layers
  has not judged one.
- The tile's views hold one clock-to-output, the late one, which the top
  reads for hold as well. On run 19's tile the early arrival is earlier by
  up to 58.2 ps at slow (`scan_out[2]`). Flat timing, which reads the
  tile's netlist, judges hold across the tile's edge. The tile's outputs
  carry no `max_capacitance` in the views.
- The hand-off abstract `fdg.lef` states the layout's antenna figures, and
  a chip flow on OpenROAD would misread them as this flow misread the
  tile's (run record 17).
- The bound on `cfg_ack` (interface, section 2.3) is derived from the RTL
  and not measured by a testbench.
- The band's placement is left as it was, with the feeders in the middle
  of the band while banks 1 and 6 and the geometry SRAMs lie at its ends,
  and the broadcast nets keep a chain of repair buffers per sink (run
  record 13, M10 and M11).
- Survivor 105 of the top's control mutants (a slot's live flag stuck at 1
  in the turn read) lets the sequencer read the coordinate banks in the
  turn of a line with no focal points. No group is issued, so no tile
  loads the data and no port shows it; the block's own testbench cannot
  see it, since sign-off does not let a testbench reach inside the design.
  The top's control mutants pass their bar with it (19 of 20).
- The timing models carry a flat 5% derate, are read one mode at a time,
  model the resets by the SDC's bound and hold leakage only (integration
  notes, section 10.4).
- Sign-off reads the top's setup better than flat timing on the same
  netlist (+0.234 against +0.116 ns in run 19). Margins are judged against
  flat timing.
- `scripts/tile_view_check.tcl` repeats the Liberty reader of
  `scripts/liberty_check.tcl`.

The SDC sets no clock-path transition limit, so no clock-path slew check of
the project's own is needed. Nothing is drawn on TopMetal2, so the kit's
TM2.bR spacing does not arise.

## Building

The project needs the tools of the IHP SG13G2 open flow on the machine:
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, the PDK in `$PDK_ROOT/ihp-sg13g2`, and `signoff`, the sign-off
command that judges every level. Build products go to `build/`.

| Command | What it does |
|---|---|
| `make tile` | Distance tile from RTL to GDS (about 15 minutes on 4 threads) |
| `make tile-views` | Tile abstract with antenna figures and Liberty per corner, from `VIEW_SOURCE` |
| `make top-place` | Top level through placement on the tile's views |
| `make top` | Tile and top level to GDS (about 80 minutes on 4 threads) |
| `make top-eco` | Repair of the routed top on its extracted parasitics, changed nets rerouted |
| `make handoff` | GDS, LEF with antenna figures, early and late timing models per corner and mode, logical and physical netlists, SPEF and SDC of the top, and the spare lists of both levels, in `build/handoff/` |
| `make handoff-check` | The timing models against the routed top, both abstracts against their GDS and netlists, and the spare lists against the databases |
| `make antenna-check` | The kit's antenna deck made stricter, on the top's GDS with its tiles and on the tile's GDS. It lists every gate over a ratio of 200 with its cell, pin and net in `build/checks/antenna/` and fails on any over 220 |
| `make signoff` | Every level from a clean checkout, then `signoff run` on the tile and the top and the project's own checks |
| `make targets-check` | Cell, tie and clock tree counts outside the spares, the spares' share, groups and spacing at both levels, and the top's extracted clock spread and insertion, against `scripts/targets.toml` |
| `make tile-views-check` | The tile's Liberty views against the routed tile at 11 output loads per corner |
| `scripts/ci.sh` | The test command, run by CI at every landing |

The test command is `scripts/ci.sh`. It runs the sign-off command's lock,
design, testbench, coverage and mutant checks at both levels, both levels
through placement with a gate on constraints and supplies, the early
sign-off run of each level, and the floorplan, scan and fanout checks. It
prints one line per step and ends with `N passed, N failed`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | Reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stage scripts, settings by level |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | The project's own checks, their harnesses and cases |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records, layout pictures, recorded sign-off figures |
