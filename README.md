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

The picture is the routed top of run 12, its cells coloured by unit, drawn
by `scripts/layout_map.py`. Its clock tree is in `runs/fdg_clock.png` (run
09, the same tree), and the routed tile in `runs/fdg_tile.png`.

## Targets and results

This is release 1.1, and the block is signed off. Its figures come from
run 12, one `make signoff` from a clean checkout of commit 81e7d99 with an
empty `build/` (RTL frozen at 91eae2a), judged by the sign-off
configuration of this release. The run records in `runs/` give the
commands and reports behind each figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 140 MHz (7.14 ns) at slow_1p08V_125C, 5% OCV, 0.21 ns uncertainty | Tile: setup +0.745 ns, hold +0.058 ns. Top: setup +0.184 ns, hold +0.048 (fast; +0.087 at typical) ns | Sign-off, run 12 |
| Flat timing | Both levels together | Setup +0.054 ns at slow, hold +0.029 ns at fast, both modes and three corners | `scripts/flat_timing.tcl`, run 12 |
| Throughput | 8 delays per cycle | 8.00 over 10 frames of the workload | Testbench, `bench_delays_per_cycle`, run 12 |
| Tile latency | Constant, equal in every tile, at most 13 cycles | 11 in every tile | `scripts/latency.py`, run 12 |
| Element read to delay out | Constant, at most 20 cycles | 14 | `scripts/latency.py`, run 12 |
| Stage balance | Every tile stage within 0.714 ns of the worst | 0.675 ns on the routed tile | `scripts/stage_balance.tcl`, run 12 |
| Fanout | No datapath or broadcast register over 20 loads after placement | 17 in the routed tile and in the routed top | `scripts/fanout_check.tcl`, run 12 |
| Tile utilisation | 58% | 58.0% at the floorplan, 66.2% routed | Floorplan check and sign-off, run 12 |
| Channels between tiles | At most 25 um | 20.16 um | Floorplan check, run 12 |
| Outline | About 4:1, fixed at RTL freeze | 4,252.32 x 1,065.96 um, 4.53 mm2, 3.99:1 | Sign-off goal `die_area_um2`, run 12 |
| Static IR drop | 3% per rail | Top 0.33% (3.94 mV), tile 0.26%, 0.59% together | Sign-off, run 12 |
| Clocks | Port registers within 0.5 ns of the mean, clock-pin slew at most 150 ps at typical | Tile: 0.079 ns, 65 ps. Top: 0.463 ns, 79 ps; mean insertion 3.76 ns at slow | Sign-off and `scripts/clock_report.tcl`, run 12 |
| Port budgets | `dly_*` 2.86 ns, `cmd_*` 3.2 ns, `cfg_*` 10 ns | In the SDC and met | Sign-off, run 12 |
| Scan | Chains of at most 250 flops, every chain shifts | 56 chains (16 of the top, 40 of the tiles), longest 226, all shift through the routed netlists | `scripts/scan_shift.py`, run 12 |
| Reset | No control output unknown after reset | Routed tile and routed top pass | `scripts/reset_x.py`, run 12 |
| DRC, LVS, antennas | Clean | Clean at both levels | Sign-off, run 12 |
| Power | | Top 236.3 mW over the workload's stream, each tile 35.1 mW of it (the tile's own workload) | Sign-off, run 12 |
| Verification | 90% of lines and branches | Top 98.1% of lines and 96.6% of branches, mutants 30 of 30 and control 19 of 20; tile 100%, mutants 30 of 30 and control 9 of 9 | Sign-off, run 12 |
| Hand-off views | GDS, LEF, netlist, constraints, timing models at the slow and fast corners | All of them, with antenna figures in the abstract, derated early and late models of mode func at slow, typical and fast and of mode shift at slow and fast, each model within 8 ps of the routed top | `make handoff-check`, run 12 |

## Releases

Release 1.0 is the README of commit 1288066, with its figures from run 09
(scripts of f2b3087). Release 1.1 keeps its RTL, floorplan, placement and
clock tree and changes what the block hands to the chip.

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

## Release 1.2, in progress

The flow on main is that of release 1.2, which takes out cells and power at
their cause without changing the RTL, the outline, the macro placement or
the pin sides (run records 13 and 14). It has not signed off yet: run 14,
the release build from a clean checkout of 8e35bb5, built and signed off
the tile, but its top stopped at the route stage's setup floor (-0.685 ns
at global route after repair, on the address registers of bank 1, against
-0.60 ns). The figures below come from the development builds of run 13
and from run 14's tile, as run record 14 gives them. Release 1.1 above
remains the signed-off release, buildable from its commit.

| Target of release 1.2 | Bar | Release 1.1 (run 12) | Release 1.2 flow | Source |
|---|---|---|---|---|
| Cells in the block (top final plus four tiles, no fill) | at most 86,000 | 99,998 | 84,092 | `scripts/cell_counts.tcl`, run 13 top and run 14 tile |
| Ties in the block | at most 1,500 | 11,883 | 1,493 | The same |
| Clock tree cells in the tile | at most 250 | 801 | 246 | The same, run 14 |
| Extracted spread of `clk_core` at slow | at most 0.40 ns | 0.807 ns | 0.379 ns | `scripts/clock_report.tcl`, run 13 top |
| Mean insertion delay of `clk_core` at slow | at most 3.3 ns | 3.755 ns | 3.004 ns | The same |
| Sign-off power of the tile | at most 31.5 mW | 35.10 mW | 28.61 mW | Sign-off, run 14 tile (SIGNOFF PASS) |
| Sign-off power of the top | at most 215 mW | 236.30 mW | 193.47 mW | Sign-off, run 13 (tile of 28.09 mW) |

| Item | Release 1.1 | Release 1.2 flow |
|---|---|---|
| Ties | One for each tied pin | Shared, up to 8 pins within 150 um of their tie (specification, section 8.4) |
| Tile clock tree | Tree builder, 801 buffers | Planned: leaves of up to 8 registers, middles, root, 27 delay cells (section 5.4) |
| Top clock tree | Trunk hops of 360 um on the platform's clock estimate, tree builder below the taps, 2,257 cells | Trunk hops of 720 um on the extracted clock wire, planned subtrees, delay cells, trim on extracted parasitics in the ECO stage; 885 cells (section 5.3) |
| Top repair | Wire limit 500 um, 9,111 buffers | Wire limit 1,305 um, 5,337 buffers; ECO buffers sized for their wire |
| Tile route stage | Repair of violations | Repair to 1.2 ns of slack, for the routed stage balance |
| Timing models | 7 x 7 grid | 8 x 8, with 0.2517 ns and 56.8 fF added |
| Own checks | | `make targets-check` for the cell, tie and clock targets, in `make signoff` |

## Status

Release 1.1 signs off both levels in the frozen outline. Run 12,
one `make signoff SIGNOFF_JOBS=12` from a clean checkout of commit 81e7d99
with an empty `build/`, gave SIGNOFF PASS for `signoff/fdg_tile.toml` and
for `signoff/fdg.toml` and ended with `signoff: every step passed`, so every
one of the project's own checks passed too (latency, stage balance,
fanout, floorplan and scan rules, scan shift, four-state reset, flat timing,
and the checks of the hand-off views). It took 2 h 15 min on 4 threads, with
12 jobs for each sign-off run. `signoff/pending` is empty.

Closed:

- Specification, interface, integration notes and review table, the
  reference model, the RTL of both levels and the testbenches.
- The top's clock tree follows a plan (specification, section 5.3): a
  trunk along the logic band, clock gates copied by region beside their
  registers, and groups balanced to the latest. The port registers lie
  within 0.34 ns of the mean at slow (run 12).
- The flow's estimates use the extracted capacitance of Metal4 and Metal5,
  so global route and extraction agree within about 0.15 ns on the worst
  paths (run record 08).
- Repair on extracted parasitics is a stage of its own (`make top-eco`)
  that reroutes only the changed nets, and it moves a buffer that alone
  drives a macro pin over its slew limit beside the pin (run record 11).
- The register port's crossing registers are never copied, and the
  crossing entries name exactly their registers.
- Hand-off views with their checks (`make handoff`, `make handoff-check`):
  timing models with the block's derate, early and late, indexed by port
  transition and load, for mode func at three corners and mode shift at two,
  with the leakage, and abstracts that carry the antenna figures of every
  signal pin (integration notes, section 10).
- The top's antenna repair sees the tiles' pins through their abstract, and
  149 diodes stand where 2,004 stood in release 1.0.
- Coverage and mutants at both levels, both levels through placement,
  gated and checked early, in CI.

Open:

- Survivor 105 of the top's control mutants (a slot's live flag stuck at 1
  in the turn read) lets the sequencer read the coordinate banks in the
  turn of a line with no focal points. The data reaches the lane select
  registers, but no group is issued, so no tile loads it and no port shows
  it. The rule that a bank is read only in the turn of a live slot
  (specification, section 3.3) cannot be checked by the block's own
  testbench, since sign-off does not let a testbench reach inside the
  design. The top's control mutants pass their bar with it (19 of 20).
- The timing models interpolate coarsely above 0.33 ns of port transition
  (up to 67 ps between grid points), carry a flat 5% derate, are read one
  mode at a time, model the resets by the SDC's bound and hold leakage only
  (integration notes, section 10.4).
- OpenROAD's antenna repair takes a tile pin's gate and diffusion area but
  not its partial metal area, so the tile's own wire behind a pin does not
  count toward the top's ratios. Sign-off's antenna check, which reads the
  flat GDS, passes, and the kit's deck made stricter puts the worst gate
  at a ratio of 219 against 326 in release 1.0 (run record 11).
- Release 1.2 has not signed off. Its release build (run 14) stopped at
  the top's route floor, and its top has passed sign-off only in part on a
  development build (electrical and clocks on run 13's last top, every
  group but record on the one before). The band's placement is left as it
  was, with the feeders in the middle of the band while banks 1 and 6 and
  the geometry SRAMs lie at its ends, and the broadcast nets keep a chain
  of repair buffers per sink (run record 13, M10 and M11); the bank 1
  address path that stopped run 14 is one of those long paths, and it
  misses by 0.45 ns once extracted.
- In release 1.1 the top's clock tree spreads more once extracted (0.81 ns
  at slow in run 12) than on the flow's clock estimate it was balanced on.
  The release 1.2 flow estimates the tree on its extracted wire and trims
  the groups on extracted parasitics in the ECO stage (0.379 ns, run 13).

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
| `make handoff` | GDS, LEF with antenna figures, early and late timing models per corner and mode, logical and physical netlists, SPEF and SDC of the top in `build/handoff/` |
| `make handoff-check` | The timing models against the routed top, and both abstracts against their GDS and netlists |
| `make signoff` | Every level from a clean checkout, then `signoff run` on the tile and the top and the project's own checks |
| `make targets-check` | Cell, tie and clock tree counts and the top's extracted clock spread and insertion against `scripts/targets.toml` |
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
