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

The picture is the routed top of run 17, the release build of release 1.2,
its cells coloured by unit, drawn by `scripts/layout_map.py`. Its clock
tree is in `runs/fdg_clock.png` and the routed tile in `runs/fdg_tile.png`
(both run 17).

## Targets and results

Release 1.2 is the current release. It takes out cells and power at their
cause without changing the RTL (frozen at 91eae2a), the outline, the macro
placement or the pin sides. Its figures come from run 17, one
`make signoff SIGNOFF_JOBS=8` from a clean checkout of commit cad9d26 with
an empty `build/`, which gave SIGNOFF PASS at both levels and ended with
`signoff: every step passed` (run record 16). Release 1.1's figures come
from run 12, one `make signoff` from a clean checkout of commit 81e7d99.
The run records in `runs/` give the commands and reports behind each
figure.

| Target | Specification | Release 1.1, run 12 | Release 1.2, run 17 | Source |
|---|---|---|---|---|
| Core clock | 140 MHz (7.14 ns) at slow_1p08V_125C, 5% OCV, 0.21 ns uncertainty | Tile: setup +0.745 ns, hold +0.058 ns. Top: setup +0.184 ns, hold +0.048 ns (fast; +0.087 ns at typical) | Tile: setup +1.330 ns, hold +0.051 ns. Top: setup +0.210 ns, hold +0.038 ns (fast; +0.065 ns at typical) | Sign-off |
| Flat timing | Both levels together | Setup +0.054 ns at slow, hold +0.029 ns at fast | Setup +0.062 ns at slow, hold +0.022 ns at fast | `scripts/flat_timing.tcl` |
| Throughput | 8 delays per cycle | 8.00 | 8.00 | Testbench, `bench_delays_per_cycle` |
| Tile latency | Constant, equal in every tile, at most 13 cycles | 11 in every tile | 11 in every tile | `scripts/latency.py` |
| Element read to delay out | Constant, at most 20 cycles | 14 | 14 | `scripts/latency.py` |
| Stage balance | Every tile stage within 0.714 ns of the worst | 0.675 ns on the routed tile | 0.683 ns on the routed tile | `scripts/stage_balance.tcl` |
| Fanout | No datapath or broadcast register over 20 loads after placement | 17 in the routed tile and in the routed top | 17 in the routed tile, 20 in the routed top | `scripts/fanout_check.tcl` |
| Tile utilisation | 58% | 58.0% at the floorplan, 66.2% routed | 58.0% at the floorplan, 61.4% routed | Floorplan check and sign-off |
| Channels between tiles | At most 25 um | 20.16 um | 20.16 um | Floorplan check |
| Outline | About 4:1, fixed at RTL freeze | 4,252.32 x 1,065.96 um, 4.53 mm2, 3.99:1 | The same | Sign-off goal `die_area_um2` |
| Static IR drop | 3% per rail | Top 0.33%, tile 0.26%, 0.59% together | Top 0.27% (3.21 mV), tile 0.32%, 0.59% together | Sign-off |
| Clocks | Port registers within 0.5 ns of the mean, clock-pin slew at most 150 ps at typical | Tile 0.079 ns, 65 ps. Top 0.463 ns, 79 ps | Tile 0.209 ns, 113 ps. Top 0.203 ns, 99.8 ps | Sign-off |
| Port budgets | `dly_*` 2.86 ns, `cmd_*` 3.2 ns, `cfg_*` 10 ns | In the SDC and met | In the SDC and met | Sign-off |
| Scan | Chains of at most 250 flops, every chain shifts | 56 chains, longest 226, all shift | 56 chains, longest 226, all shift through the routed netlists | `scripts/scan_shift.py` |
| Reset | No control output unknown after reset | Routed tile and top pass | Routed tile and top pass | `scripts/reset_x.py` |
| DRC, LVS, antennas | Clean | Clean at both levels | Clean at both levels | Sign-off |
| Power | | Top 236.3 mW, each tile 35.1 mW of it | Top 195.9 mW, each tile 28.6 mW of it | Sign-off |
| Verification | 90% of lines and branches | Top 98.1% and 96.6%, mutants 30 of 30, control 19 of 20; tile 100%, 30 of 30, 9 of 9 | The same | Sign-off |
| Hand-off views | GDS, LEF, netlist, constraints, timing models at the slow and fast corners | All, each model within 8 ps of the routed top | All, each model within 5.3 ps of the routed top, both abstracts pass | `make handoff-check` |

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

Release 1.2 (run records 13 to 16) is this README, with its figures from
run 17 and the flow and scripts of cad9d26. It meets every target of its
recovery. The targets are held by the
sign-off configurations' power goals and by `make targets-check`.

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

## Status

Release 1.2 signs off both levels in the frozen outline. Run 17, one
`make signoff SIGNOFF_JOBS=8` from a clean checkout of commit cad9d26 with
an empty `build/` and the locked files beside the checkout, took 2 h 31 min
on 4 threads with 8 jobs for each sign-off run, with a second build
sharing the machine for about an hour of it. It gave SIGNOFF PASS for
`signoff/fdg_tile.toml` (29 checks) and for `signoff/fdg.toml` (31 checks,
the lock and the recorded figures included), and every own check passed:
latency, stage balance placed and routed, fanout, floorplan and scan
rules, scan shift, four-state reset, flat timing, the hand-off views and
`make targets-check`. It ended with `signoff: every step passed`.
`runs/signoff.csv` was then recorded from run 17. `signoff/pending` is
empty. Release 1.1 signed off the same way in run 12, from commit 81e7d99.

Closed:

- Specification, interface, integration notes and review table, the
  reference model, the RTL of both levels and the testbenches.
- The top's clock tree follows a plan (specification, section 5.3): a
  trunk along the logic band, clock gates copied by region beside their
  registers, and groups balanced to the latest, on the trunk's extracted
  wire, with a trim on extracted parasitics. The port registers lie within
  0.15 ns (`clk_core`) and 0.21 ns (`clk_cfg`) of their mean at slow (run
  17).
- The flow's estimates use the extracted capacitance of Metal4 and Metal5
  (run record 08).
- Repair on extracted parasitics is a stage of its own (`make top-eco`)
  that reroutes only the changed nets (run record 11). It moves a far
  repair buffer beside a driver that has no stronger size, which cleared
  the flat-timing miss of run 16 on the address of bank 1 (run records 15
  and 16).
- Hand-off views with their checks (`make handoff`, `make handoff-check`)
  and abstracts that carry the antenna figures of every signal pin
  (integration notes, section 10). The timing models read the parasitics
  again for each output load, since OpenSTA keeps a net's reduced
  parasitics from its first timing when `set_load` changes, which had left
  every clock-to-output early, by up to 8.2 ps on `cfg_rdata[31]` (run
  record 16). Every model now lies within 5.3 ps of the routed top.
- Release 1.2's recovery: ties shared, wire limit from the kit's wire RC,
  planned tile tree, top tree on extracted wire, power goals, and
  `make targets-check` (run records 13 to 16). Every target of the
  recovery is met in run 17.
- Coverage and mutants at both levels, both levels through placement,
  gated and checked early, in CI.

Open:

- The kit's antenna deck made stricter (the sign-off command's notes give
  it), run on run 17's GDS as a measurement, finds 20 gate shapes over the
  ratio of 200, the n and p gates of 10 cell inputs. Two inputs lie over
  the 220 that those notes let stand: `place18667` (`sg13g2_buf_2`) in the
  top at 504.5, on the net that tile 1's `scan_out[4]` drives from just
  above it, and one gate inside tile 3 near its south edge at 230.8. The
  other eight (212 to 219) lie inside the tiles. On run 16's GDS the worst
  was the same gate at 551. Sign-off's antenna check and the flow's pass.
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
- The tiles' own views come from OpenSTA's `write_timing_model`, which
  sweeps the port loads in one session. Whether it meets the same stale
  parasitics as the top's models did was not examined (run record 16).
- OpenROAD's antenna repair takes a tile pin's gate and diffusion area but
  not its partial metal area, so the tile's own wire behind a pin does not
  count toward the top's ratios.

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
| `make antenna-check` | The kit's antenna deck made stricter, on the top's GDS with its tiles and on the tile's GDS. It lists every gate over a ratio of 200 with its cell, pin and net in `build/checks/antenna/` and fails on any over 220 |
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
