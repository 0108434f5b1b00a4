=====================================================
Run record 11: antenna figures, timing models, 1.1
=====================================================

Release 1.1 changes what the block hands to the chip and, through the
antenna figures, the top's diodes. Run 11 is the development build. It
took run 10's tile and top (release 1.0, byte for byte run 09), wrote the
tile's abstract with antenna figures, and rebuilt the top from its
floorplan on it, on 4 threads. Run 12 is the release build, one
``make signoff SIGNOFF_JOBS=12`` from a clean checkout of commit 81e7d99
with an empty ``build/``. Figures marked "flow" come from the stage logs,
the others from ``signoff run``.

Antenna figures in the abstracts
================================

OpenROAD's ``write_abstract_lef`` writes no antenna data, so in release
1.0 the top's antenna repair could not see the gates behind a tile's input
pins or the drivers behind its outputs, and the route stage placed a diode
beside every tile pin and beside each cell across its net (1,908 of the
top's 2,004). ``flow/antenna_lef.py`` now adds each signal pin's gate and
diffusion area and its net's metal and cut area per layer to both
abstracts, from the routed database. The first version read the wires with
the path iterator, which skips the router's patches, and the abstract
check found 45 tile and 230 top figures low, mostly by one patch of 0.085
um2. The patches are now read from the wire's raw data.

With the tile's figures in the floorplan's database, the route stage no
longer places edge diodes, and the antenna repair judges each net::

  [INFO GRT-0012] Found 146 antenna violations.
  [INFO GRT-0302] Inserted 108 jumpers for 106 nets.
  [INFO GRT-0015] Inserted 53 diodes.
  [INFO GRT-0015] Inserted 92 diodes.        (after the first detailed route)
  [INFO GRT-0015] Inserted 4 diodes.         (after the second)
  [INFO ANT-0002] Found 0 net violations.

.. list-table:: Antenna diodes and checks
   :header-rows: 1

   * - Level
     - Release 1.0 (run 09)
     - Release 1.1 (run 12)
     - Flow check
     - Sign-off antenna check
   * - Top
     - 2,004, 1,908 of them beside tile pins
     - 149
     - 0 nets (ANT-0002, route stage)
     - Pass, 0 nets
   * - Tile
     - 3
     - 3, layout unchanged
     - 0 nets (ANT-0002, route stage)
     - Pass, 0 nets

Slew at an SRAM pin
===================

Run 11's top first failed sign-off on one pin::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_feed.u_bank0.u_sram/A_DIN[34] 0.6927 ns (at most 0.5952)

Its driver, a buf_8 from the route stage's repair, stood at x 1,664 um,
just beyond the east end of bank 0 (x 879 to 1,664 um), and the pin lies
on the bank's south edge at x 1,334 um. The router went round the macro's
west end, 1,009 um on Metal5 and 1,621 um in all for 487 um of distance,
and the net carried 0.349 pF. The ECO stage's own report showed the
miss on its extracted parasitics, and its repair_design counted it among
four misses and added four buffers, but the pin's net was routed again the
same way and stayed at 0.69 ns. The ECO stage now moves a buffer that
drives nothing but a macro pin over its slew limit to the first row beyond
the halo opposite the pin (``flow/eco.tcl``, "Drivers of macro pins"), and
reroutes its two nets::

  eco: wire25052 moved beside u_feed.u_bank0.u_sram/A_DIN[34]
  eco: 30 nets changed and routed again

The net to the pin is now 30 um long, and the long way falls to the net
into the buffer, which drives a standard-cell input. Run 12 started from
these scripts, and run 11's top, rebuilt from the ECO stage on, then gave
SIGNOFF PASS (31 checks).

Timing models
=============

``write_timing_model`` sets the derating factors aside while it writes, so
its slow view of run 10, written with and without the SDC's derates, came
out the same apart from the library name. It writes setup and hold as
single values (440 scalars) and one clock-to-output value, the late one,
against load only. ``flow/timing_model.tcl`` replaces it for the top: one
session per corner and mode sweeps 7 clock transitions, 7 data
transitions and 7 loads on the routed top with the derates, and writes an
early and a late library. Each session took 63 to 82 s on 4 threads in
run 12. The tile keeps ``write_timing_model`` for its own views, which the
top's flow and sign-off read with their own derate, and now carries its
leakage.

The late and early files are read as a corner's maximum and minimum
library. A small chip netlist around ``fdg`` in the installed OpenSTA took
the late table on max paths and the early one on min paths.

Results
=======

Run 12, ``make signoff SIGNOFF_JOBS=12`` on 4 threads from a clean checkout
of 81e7d99 with an empty ``build/``, took 2 h 15 min and ended::

  SIGNOFF PASS fdg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS fdg: 31 passed; not applicable: frozen, rebuilt, faults
  flat_timing: PASS, no negative slack in any mode or corner
  handoff-check: every check passed
  signoff: every step passed

Its routed DEF, netlists, Liberty and LEF views, SDC and SPEF (apart from
the date lines of the last two) are byte for byte those of run 11, and its
GDS differs only in the time stamps of its library and structure records. The sign-off figures below
are those of ``build/signoff/fdg/report.json``, the flat timing that of
``scripts/flat_timing.tcl``. The recorded figures in ``runs/signoff.csv``
were renewed from run 12 with ``signoff run signoff/fdg.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``.

.. list-table:: Release 1.0 against release 1.1, top level
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 12
   * - Top setup, slow (ns)
     - +0.226
     - +0.184
   * - Top hold, fast and typical (ns)
     - +0.047, +0.086
     - +0.048, +0.087
   * - Flat timing, setup at slow and hold at fast (ns)
     - +0.105, +0.032
     - +0.054, +0.029
   * - Port skew (ns)
     - 0.414
     - 0.463
   * - Clock latency and skew, sign-off (ns)
     - 3.705, 0.723
     - 3.727, 0.806
   * - Clock-pin slew (ps)
     - 82
     - 79
   * - Top cells, own
     - 35,777
     - 33,962
   * - Antenna diodes in the top
     - 2,004
     - 149
   * - Top cell area, own (um2)
     - 580,405
     - 570,950
   * - Wire length (um)
     - 3,802,307
     - 3,794,045
   * - Power at typical (mW)
     - 236.2
     - 236.3
   * - Leakage in the power figure (uW)
     - 10.4
     - 24.1, the tiles' views now carry theirs
   * - Static drop
     - 0.33%
     - 0.33%
   * - DRC
     - 0
     - 0
   * - Timing model check
     - 60 ps, nearest point, 960 arcs a corner
     - 8 ps, interpolated, 7,040 figures a corner in func

Every case in ``tests/cases`` was applied again to run 12's models and
abstracts, and each check fails on each. The setup-point case had held
run 10's value and changed nothing in run 12's view, so it now holds run
12's.

Not checked
===========

- The antenna repair of OpenROAD takes a macro pin's gate and diffusion
  area but not its partial metal area, so the tile's own wire behind a pin
  does not count toward the top's ratios. Sign-off's antenna check reads
  the flat GDS and passes.
- The kit's antenna deck, made stricter as the sign-off command's notes
  describe (a diffusion counts only where a lower metal joins it to the
  gate), is not a check of the project. It was run once on both tops'
  GDS as a measurement, in 13.5 minutes each. Release 1.0 (run 10) has 5
  gates over the ratio of 200, the worst at 326 (x 2,241, y 617 um, at
  the south edge of a tile). Release 1.1 (run 12) has 6, the worst at 219
  (x 2,272, y 605 um), within the 220 that those notes let stand. Four of
  release 1.0's five and four of release 1.1's six lie just inside a
  tile's south edge, behind a tile input.
- The views' interpolation outside the region a chip uses is not compared
  (integration notes, section 10.4).
- The tiles' own insertion delay is derated like a cell delay by the model
  and by its check alike, so that convention is not checked independently.
  In run 12 no tile register is the first or the last sink of either
  clock (``scripts/clock_report.tcl``), so it moves no insertion figure.
