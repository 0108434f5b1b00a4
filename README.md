# Pumori-FDG focal-delay generator

Pumori-FDG is the focal-delay generator of a 64-channel portable ultrasound
beamformer, built as a hard block in IHP SG13G2 at 140 MHz. For every active
receive line and focal point it computes the delay of each element of the
64-element aperture directly from the geometry (transmit distance, element
distance and lens offset, with nonrestoring square roots and no delay
tables), eight delays in every cycle for up to four interleaved lines. The
block holds ten SRAM macros and four hardened distance tiles of two lanes
under one top.

![Top level after its clock tree: four tiles in the north row, ten SRAM macros in the south row](runs/fdg_cts.png)

The picture is the top's database after its clock tree (run 06), drawn from
its LEF views by `scripts/layout_png.py`. The routed tile is in
`runs/fdg_tile.png`.

## Targets and results

Each figure names its source. Run 05 is the routed tile of commit d26b1c7
(RTL of c911d0b), run 06 the top's clock tree and global route on the same
RTL. The own checks ran on those builds, and CI passed 11 of 11 steps on a
clean clone of commit 9eeaa20. The run records in `runs/` give the commands
and reports behind each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 140 MHz (7.14 ns) at slow_1p08V_125C, 5% OCV, 0.21 ns uncertainty | Tile: setup slack +0.745 ns, hold +0.058 ns (sign-off). Top: after its clock tree WNS +0.018 ns, hold +0.030 ns (flow, mode func); global route without overflow; trial detailed route -2.787 ns once extracted | Run 05 (d26b1c7), run 06 |
| Throughput | 8 delays per cycle | 8.00 over 10 frames of the workload | Testbench, `bench_delays_per_cycle` |
| Tile latency | Constant, equal in every tile, at most 13 cycles | 11 in every tile | `scripts/latency.py` |
| Element read to delay out | Constant, at most 20 cycles | 14 | `scripts/latency.py` |
| Stage balance | Every tile stage within 0.714 ns of the worst | 0.675 ns on the routed tile | Run 05, `scripts/stage_balance.tcl` |
| Fanout | No datapath or broadcast register over 20 loads after placement | 17 in the tile, 17 at the top | CI, `scripts/fanout_check.tcl` |
| Tile utilisation | 58% | 58.0% at the floorplan, 66.2% routed | Run 05 |
| Channels between tiles | At most 25 um | 20.16 um | CI, `scripts/floorplan_check.tcl` |
| Outline | About 4:1 | 4,252.32 x 1,065.96 um (4.0:1) | `flow/fdg/settings.tcl` |
| Static IR drop | 3% per rail, 1.5% per level | Tile 0.24% at 32.4 mW; top not yet analysed | Run 05 |
| Scan | Chains of at most 250 flops, every chain shifts | Tile: 10 chains of 159 or 160 shift through the routed netlist. Top: all 54 chains (14 own, 40 of the tiles) shift through the placed netlist, longest 247 | `scripts/scan_shift.py`, floorplan check |
| Reset | No control output unknown after reset | Tile routed netlist and top placed netlist pass | `scripts/reset_x.py` |
| Layers | Tile signals Metal1 to Metal4, grid Metal5; top up to Metal5, grid Metal5 and TopMetal1 | Tile routed on Metal2 to Metal4 | Run 05 |
| DRC and LVS | Clean | Tile clean; top not yet routed | Run 05 |
| Port budgets | `dly_*` 2.86 ns, `cmd_*` 3.2 ns, `cfg_*` 10 ns | In the SDC; the early sign-off run of the top passes its sdc check | CI |

## Status

The distance tile signs off: `signoff run signoff/fdg_tile.toml` gives
SIGNOFF PASS on the routed tile of commit d26b1c7 (run 05), and its stage
balance, latency, scan shift and reset checks pass. The top level is placed
on its designed floorplan, its clock tree is built and meets timing in mode
func (+0.018 ns, hold +0.030 ns), and it routes globally without overflow.
A trial detailed route finished with no router violation but misses the
clock by 2.8 ns once extracted, on the register port's address to the bank
flops across the die (run 06), so the block as a whole is not signed off.

Closed:

- Specification, interface and review table, the reference model, the RTL
  of both levels and the testbench (eleven runs, every delay against the
  model, 8 delays per cycle in the workload).
- Coverage (lines 97.8%, branches 96.1% at the top; 100% in the tile) and
  mutants (29 of 30 and 20 of 20 at the top) in CI.
- Both levels through placement at 7.14 ns; the tile to GDS and sign-off.

Open:

- Top level: timing after routing (-2.787 ns in the trial route, a
  single-cycle path from the register port's address to the bank address
  flops that needs a register stage in the RTL), its sign-off run and the
  flat timing of the two levels together (run 06 records how far it got). The flow's own
  repair times the shift paths at the functional period, because it leaves
  the scan enables free, and reads -2.6 ns there that the sign-off modes do
  not see; a flow SDC that times shift at 40 ns is the next step.
- The hand-off views of the top (GDS, LEF, Liberty, netlist, SPEF, SDC)
  follow from the routed top.
- RTL freeze waits for the routed top. The outline above is the measured one.
- At a release the control mutants of the tile count the design's own bench
  alone, which catches 6 of 9 (the tile's own bench catches 7); the two
  survivors remove the reset of valid flops that only enable clock gates.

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
| `make tile` | Distance tile from RTL to GDS (about 13 minutes on 4 threads) |
| `make tile-views` | Tile abstract and Liberty per corner, from `VIEW_SOURCE` |
| `make top-place` | Top level through placement on the tile's views |
| `make top` | Top level to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the top in `build/handoff/` |
| `make signoff` | Every level from a clean checkout, then `signoff run` on the tile and the top and the project's own checks |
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
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/`, `tests/` | The project's own checks and their harnesses |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records, layout pictures, recorded sign-off figures |
