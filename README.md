# Pumori-FDG focal-delay generator

Pumori-FDG is the focal-delay generator of a 64-channel portable ultrasound
beamformer, built as a hard block in IHP SG13G2 at 140 MHz. For every active
receive line and focal point it computes the delay of each element of the
64-element aperture directly from the geometry (transmit distance, element
distance and lens offset, with nonrestoring square roots and no delay
tables), eight delays in every cycle for up to four interleaved lines. The
block holds ten SRAM macros and four hardened distance tiles of two lanes
under one top.

![Routed top level: four tiles in the north row, ten SRAM macros in the south row](runs/fdg.png)

The picture is the routed top's GDS of run 07c, drawn by
`scripts/layout_png.py`. The routed tile is in `runs/fdg_tile.png`.

## Targets and results

Each figure names its source. Run 07c is the release build of commit
91eae2a (RTL of 91eae2a, frozen), built by `make top` from a clean
checkout on the tile's views; its tile is bit for bit the tile of run 05.
The run records in `runs/` give the commands and reports behind each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 140 MHz (7.14 ns) at slow_1p08V_125C, 5% OCV, 0.21 ns uncertainty | Tile: setup +0.745 ns, hold +0.058 ns. Top: setup -0.687 ns (94 endpoints, TNS -15.99 ns), hold -0.052 ns, both missed | Sign-off, runs 05 and 07c |
| Throughput | 8 delays per cycle | 8.00 over 10 frames of the workload | Testbench, `bench_delays_per_cycle` |
| Tile latency | Constant, equal in every tile, at most 13 cycles | 11 in every tile | `scripts/latency.py` |
| Element read to delay out | Constant, at most 20 cycles | 14 | `scripts/latency.py` |
| Stage balance | Every tile stage within 0.714 ns of the worst | 0.675 ns on the routed tile | `scripts/stage_balance.tcl`, run 05 |
| Fanout | No datapath or broadcast register over 20 loads after placement | 17 in the routed tile, 18 in the routed top | `scripts/fanout_check.tcl`, run 07c |
| Tile utilisation | 58% | 58.0% at the floorplan, 66.2% routed | Floorplan check, run 05 |
| Channels between tiles | At most 25 um | 20.16 um | Floorplan check, run 07c |
| Outline | About 4:1, fixed at RTL freeze | 4,252.32 x 1,065.96 um, 4.53 mm2, 3.99:1 | Run 07c |
| Static IR drop | 3% per rail | Top 0.31% (3.7 mV), tile 0.24%, 0.55% together | Sign-off, runs 05 and 07c |
| Scan | Chains of at most 250 flops, every chain shifts | 56 chains (16 of the top, 40 of the tiles), longest 226, all shift through the routed netlists | `scripts/scan_shift.py`, run 07c |
| Reset | No control output unknown after reset | Routed tile and routed top pass | `scripts/reset_x.py`, run 07c |
| DRC, LVS, antennas | Clean | Clean at both levels | Sign-off, runs 05 and 07c |
| Clocks | Port registers within 0.5 ns of the mean, clock-pin slew at most 150 ps at typical | Tile passes. Top: port skew 1.089 ns, clock-pin slew 287 ps on 26 pins, both missed | Sign-off, run 07c |
| Port budgets | `dly_*` 2.86 ns, `cmd_*` 3.2 ns, `cfg_*` 10 ns | In the SDC and met, but for the hold miss at `cmd_data` | Sign-off, run 07c |
| Power | | Top 226 mW over the workload's stream, each tile 32.4 mW of it | Sign-off, run 07c |
| Verification | 90% of lines and branches | Top 98.1% and 96.6%, mutants 30 of 30 and 19 of 20; tile 100% | Sign-off, run 07c, and CI |

## Status

The RTL is frozen at commit 91eae2a, with the outline of 4,252.32 x
1,065.96 um (4.53 mm2, 3.99:1): four tiles sized at 58% utilisation in the
north row, and under them a 325 um logic band and the double row of SRAM
columns. Later RTL changes need a reason from a report, a review or a
failing test.

The distance tile signs off: `signoff run signoff/fdg_tile.toml` gives
SIGNOFF PASS on the routed tile (run 05, rebuilt bit for bit by the
committed scripts). The top is routed and streamed, and its sign-off run
(run 07c) passes 26 checks, DRC, LVS, antennas, grid, drop, equivalence,
gate-level simulation, crossings of the handshake and the tile levels among
them, but gives SIGNOFF FAIL on four: setup and hold slack, clock port skew
and clock-pin slew, two electrical limits on one write data wire and one
read data net, and one crossing of a cloned register that the committed
configuration now covers. The block is therefore not signed off. Each miss
stands in `signoff/pending` with its figure.

Closed:

- Specification, interface and review table, the reference model, the RTL
  of both levels and the testbench (twelve runs, every delay against the
  model, 8 delays per cycle in the workload).
- Coverage and mutants at both levels in CI; both levels through placement,
  gated and checked early, in CI (11 of 11 steps on a clean clone of commit
  8c1440b).
- Both levels routed to GDS with scan chains, clock trees, antenna repair
  and fill; the tile's views written one corner a session; the hand-off
  views of the top built by `make handoff` (GDS, LEF, Liberty slow and fast,
  netlists, SPEF per corner, SDC per mode).
- The project's own checks on the routed levels: latency, stage balance,
  fanout, floorplan and scan rules, scan shift and four-state reset.

Open:

- Top timing. The worst setup paths run from the sequencer's slot state and
  frame count to the bank address flops, with up to 1.27 ns of clock skew
  against them, and from the register port's request registers to the
  banks. The top's clock tree places registers behind clock gates up to
  1.8 ns apart, which also gives the port skew and the hold miss at
  `cmd_data`. The repair on extracted parasitics routes every net again,
  so its gains are partly lost to the new wires (run 07 records three
  routed tops). The next steps are a balanced tree for the gated branches
  and an ECO on the routed database that keeps the wires.
- The clock-pin slew on the register port's gated request clock, whose
  registers are spread along the block.
- Flat timing across both levels (`scripts/flat_timing.tcl`, register to
  register) ran on run 07c and fails: setup -0.781 ns and hold -0.060 ns at
  the worst corners, on the same paths as the top's own misses.
- Survivor 105 of the control mutants (the count flag of a slot stuck at 1
  in the turn read) changes only bank reads that no output uses, in the one
  turn of a line loaded with no focal points; no test can show it.
- At a release the tile's control mutants count the design's own bench
  alone (6 of 9); the two survivors remove the reset of valid flops that
  only enable clock gates.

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
| `make tile-views` | Tile abstract and Liberty per corner, from `VIEW_SOURCE` |
| `make top-place` | Top level through placement on the tile's views |
| `make top` | Tile and top level to GDS (about 2 hours on 4 threads) |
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
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | The project's own checks, their harnesses and cases |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records, layout pictures, recorded sign-off figures |
