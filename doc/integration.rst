=============================================
Pumori-FDG focal-delay generator integration
=============================================

1 Block
=======

The focal-delay generator is delivered as one hard block, ``fdg``, of
4,252.32 x 1,065.96 um (4.53 mm2) in IHP SG13G2. Its four distance tiles
(``fdg_tile``) and ten SRAM macros are merged into its layout and its
netlists, so the chip places a single macro. The floorplan follows the data
flow from the line commands on the south edge to the delay stream on the
north edge, as described in Pumori-FDG focal-delay generator specification,
section 8. The ports and their behaviour are given in Pumori-FDG
focal-delay generator interface, section 2.

The origin is the south-west corner of the die, and every position below is
in um from it. The figures of this document come from run 19, the release
build that the views were written from.

1.1 Layers
----------

The block uses the layers up to TopMetal1 and leaves TopMetal2 to the chip.

.. list-table:: Layer use
   :header-rows: 1

   * - Layer
     - Use in the block
     - Over the block, for the chip
   * - Metal1 to Metal4
     - Cells, signals, the tiles' own grid, signal pins on Metal3 and Metal4
     - Obstructed
   * - Metal5
     - Signals, grid stripes over the SRAMs and the logic
     - Obstructed
   * - TopMetal1
     - Grid straps, which are the supply pins
     - Obstructed, but for the supply pins
   * - TopMetal2
     - Nothing
     - Free for the chip's grid and signals

The abstract obstructs Metal1 to TopMetal1 from x 0 to 4,247.52 over the full
height. The strip of 4.80 um along the east edge is left out only because the
obstructions end at the last drawn shape, and nothing of the block lies in it.
The chip should treat the whole outline as blocked up to TopMetal1.

2 Pin map
=========

Every signal pin is a rectangle on the die edge, 0.80 um deep. North and
south pins are on Metal4, which runs north to south, and west pins on Metal3,
which runs east to west, so every wire leaves the block straight. The east edge has no pins. The supply pins are the TopMetal1
straps of the grid (section 6).

The pin map below is generated from the abstract by ``scripts/pin_table.py``.
Positions are pin centres, x along the north and south edges and y along the
west edge. First and Last give the lowest and highest bit of a bus, or the
westmost and eastmost strap of a supply, and Pitch is the mean step between
them, since the pins snap to the routing grid.

.. include:: pin_map.inc

Each tile's 40 delay bits lie straight above it, and the tags above the west
end of tile 0. The register port, both clocks and both resets are beside the
logic band (y 270 to 592), and the scan ports, ``scan_en`` and ``test_mode``
beside the tile row (y 595 to 1,019).

3 Abutment
==========

3.1 Beamformer, north edge
--------------------------

The beamformer abuts the north edge. Its delay-line inputs take the 166
``dly_*`` pins, which are driven from the collector registers in the block's
north strip (specification, section 2.2) and carry no backpressure. The pins
lie between x 309 and 3,941, at a pitch of 19.5 um over tile 0 and 22.5 um
over tiles 1 to 3. The beamformer's inputs should sit at the same x on its
south edge, so that each connection is a straight Metal4 stub. If the two
blocks are not abutted, the channel between them must carry 166 Metal4
wires.

The output budget of 2.86 ns counts from the block's mean register arrival
(section 5), so the beamformer's capture registers must see ``clk_core`` at
that arrival.

3.2 Transmit controller, south edge
-----------------------------------

The transmit controller abuts the south edge. The 34 ``cmd_*`` pins of the
valid and ready handshake are grouped in the middle of the edge, from x
2,063 to 2,190 at a pitch of 3.84 um, and ``cmd_ready`` comes from a
register gated by the synchronised core reset (interface, section 2.2). The
budgets are 3.2 ns for input and output, counted from the same mean
arrival.

3.3 West edge
-------------

The west edge faces the chip. It carries the register port on ``clk_cfg``,
both clocks, both resets and scan.

4 Clocks
========

``clk_core`` runs at 140 MHz and ``clk_cfg`` at 50 MHz, asynchronous to it,
and both run at 25 MHz in scan shift (specification, section 5.1). They enter
on Metal3 on the west edge, at y 399.42 and 403.62, and the block's own trees
start at the pins.

The insertion delays below are those of run 19. First sink and Last
register are the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` for a rising edge at a clock transition of 0.0966
ns, with the block's derate (early on the first sink, late on the last
register), each tile's clock pin counted at its arrival plus the tile
view's own insertion delay. The mean is that of the SDC's
``mean_clock_arrival`` over the top's own registers, timed as the models
are written but without derate (no port driver, no source latency), at the
same clock transition.

.. list-table:: Clock insertion, run 19
   :header-rows: 1

   * - Port
     - Corner
     - First sink, early (ns)
     - Last register, late (ns)
     - Mean (ns)
   * - ``clk_core``
     - slow_1p08V_125C
     - 2.335
     - 3.301
     - 2.894
   * - ``clk_core``
     - fast_1p32V_m40C
     - 1.054
     - 1.497
     - 1.273
   * - ``clk_cfg``
     - slow_1p08V_125C
     - 0.994
     - 1.324
     - 1.204
   * - ``clk_cfg``
     - fast_1p32V_m40C
     - 0.423
     - 0.563
     - 0.512

The tiles' clock pins are fed about 1.4 ns (slow) and 0.6 ns (fast) ahead
of the top's registers, so that the tiles' own trees end with them
(specification, section 5.3). For the chip's tree, each clock port is a
sink with the mean above as its insertion delay, and the registers that
exchange data with the block (the beamformer's, the transmit controller's
and the chip's register-port logic) must be balanced to it. Taken midway
between their early and late arrival, the port registers of ``clk_core`` lie
within 0.19 ns of its mean at slow and 0.10 ns at fast, and those of
``clk_cfg`` within 0.15 ns and 0.06 ns.

5 Port budgets
==============

The block has two modes, which differ in their clocks and in ``scan_en``.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_cfg``
     - ``scan_en``
     - Constraints
   * - func
     - 7.14 ns (140 MHz)
     - 20 ns (50 MHz)
     - 0
     - ``fdg_func.sdc``
   * - shift
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - 1
     - ``fdg_shift.sdc``

The budgets are the same in both modes and count from the mean clock arrival
at the block's port registers (specification, section 9), with 0 ns as every
minimum. Uncertainty, derates and the reasons for each exception are in the
SDC.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Driver or load
   * - ``dly_valid``, ``dly_slot``, ``dly_group``, ``dly_data``
     - ``clk_core``
     -
     - 2.86
     - 10 fF
   * - ``cmd_valid``, ``cmd_data``
     - ``clk_core``
     - 3.2
     -
     - ``sg13g2_buf_4``
   * - ``cmd_ready``
     - ``clk_core``
     -
     - 3.2
     - 10 fF
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - 10
     -
     - ``sg13g2_buf_4``
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     -
     - 10
     - 20 fF
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - 1.0
     -
     - ``sg13g2_buf_4``
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_cfg``
     - 10
     - 10
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in[55:1]``, ``scan_out[55:1]``
     - ``clk_core``
     - 10
     - 10
     - ``sg13g2_buf_4``, 10 fF
   * - ``rst_core_n``, ``rst_cfg_n``
     - none
     - 7.14 at most to the first synchroniser stage
     -
     - ``sg13g2_buf_4``

In mode func the scan ports are timed for hold only, because their setup
belongs to the shift mode. The reset pins are asynchronous and have no hold
relation to either clock.

6 Supply
========

The supply pins are the block's TopMetal1 straps, 6.00 um wide and running
from y 3.56 to 1,062.40. There are 43 ``VSS`` straps with centres at x
34.80 + 100k and 42 ``VDD`` straps at x 84.80 + 100k, and one short ``VDD``
strap at x 844.60 from y 47.78 to 229.78, between the first two macro
columns. Below them the grid goes down through Metal5 and Metal4 to the cell
rails, the SRAMs' supply pins and the tiles' Metal5 straps (specification,
section 7).

TopMetal1 runs north to south and TopMetal2 east to west, so the chip's grid
meets the block where its TopMetal2 stripes cross the straps. The block's
analysis takes every strap as an ideal supply, so every strap must be fed.
The chip's grid must therefore cross the block with at least one TopMetal2
stripe of each net and drop a TopVia2 array onto each strap it crosses. Its
TopMetal2 also follows the kit's TM2.bR, 5 um between lines wider than 5 um
that run side by side for over 50 um, which nothing of the block touches.

The specification's static drop of 3% per rail is shared between the block's
levels, 1.5% in the tile and 1.5% at the top, counted from the TopMetal1
straps. The chip's own drop to the straps is outside that share. Run 19
measured 0.27% (3.28 mV) at the top and 0.32% in the tile, 0.60% together,
at 199 mW over the workload's stream at typical. That is about 166 mA from
1.2 V, or 3.9 mA for each strap.

7 Resets
========

Each reset pin is active low, asserted and released asynchronously, and
synchronised in its own domain (specification, section 5.2). The minimum
lengths are those of interface, section 5.3.

.. list-table:: Reset pins
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
   * - ``rst_core_n``
     - ``clk_core``
     - 16 ``clk_core`` cycles
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 10 ``clk_cfg`` cycles (200 ns)

The two resets are independent, so the chip may assert and release them in
either order or together. Both clocks must run during a reset. A domain is
in reset from the third rising edge of its clock after its pin falls until
the third after it rises, and the effect of each reset alone is given in
interface, section 5.3. After a core reset ``cmd_ready`` stays low until the
host sets ``run`` (interface, section 4.3).

8 Scan
======

The block has 56 scan chain pairs, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 15 are the top's, and chains 16 + 10t to
25 + 10t are the ten chains of tile ``u_tile<t>``. The lengths below are
those of run 19, traced on its routed databases. They include one spare
flop of each spare group (section 11), two of them in chain 0.

.. list-table:: Scan chains, run 19
   :header-rows: 1

   * - Ports
     - Level
     - Clock
     - Chains
     - Flops in each
   * - ``scan_in[0]``, ``scan_out[0]``
     - top
     - ``clk_cfg``
     - 1
     - 87
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - top
     - ``clk_core``
     - 15
     - 229 in chains 1 to 14, 230 in chain 15
   * - ``scan_in[55:16]``, ``scan_out[55:16]``
     - tiles, 10 each
     - ``clk_core``
     - 40
     - 161

No chain is longer than the specification's 250 flops, and every chain lies
in one clock domain, so shifting needs no lockup latch (specification,
section 6). ``scan_en`` high makes every flop take its scan input and opens
every clock gate. The shift mode runs both clocks at 25 MHz, with
``clk_cfg`` clocking chain 0. ``test_mode`` drives no logic and is kept for
the chip's test controller. Both are held at 0 in functional operation.

9 Keep-outs
===========

The chip routes nothing below TopMetal2 over the block, and places no cell
inside its outline. Outside the outline the block needs no halo, because its
own cells stay 4.80 um inside the east and west edges and 3.78 um inside the
north and south edges, and only the pins and their wires reach the edge. The 4.80 um strip
on the east edge that the abstract leaves open (section 1.1) should carry a
routing blockage at the chip.

10 Views
========

``make handoff`` writes the views into ``build/handoff``. Every figure of
this section comes from the views of run 19, the release build, unless it
names another run.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
     - Corners and modes
   * - ``fdg.gds``
     - Layout with the tiles and the kit's SRAM layouts merged, top cell ``fdg``, nothing on TopVia2 or TopMetal2
     -
   * - ``fdg.lef``
     - Abstract with the pins, the supply straps, obstructions up to TopMetal1 and the antenna figures of every signal pin
     -
   * - ``fdg_<corner>_<mode>_late.lib``, ``fdg_<corner>_<mode>_early.lib``
     - Timing model of the block with the block's 5% derate, read as the maximum and the minimum library of one corner
     - func at slow, typical and fast, shift at slow and fast
   * - ``fdg_logical.v``
     - Netlist without fill cells and supply pins, for timing and simulation
     -
   * - ``fdg_physical.v``
     - Netlist with fill cells and the ``VDD`` and ``VSS`` ports, for LVS
     -
   * - ``fdg_tile_logical.v``, ``fdg_tile_physical.v``
     - The tile's two netlists, which the top's instantiate
     -
   * - ``fdg_<corner>.spef``
     - Parasitics of the top, with the tiles as instances
     - slow, typical, fast
   * - ``fdg_tile_<corner>.spef``
     - Parasitics of the tile, read once for each of ``u_tile0`` to ``u_tile3``
     - slow, typical, fast
   * - ``fdg_func.sdc``, ``fdg_shift.sdc``
     - The block's constraints of each mode, with the mean-arrival references written as plain commands, for timing the netlists with their parasitics
     -

The extraction rules of the kit are nominal, and the slow and fast copies of
each SPEF scale every capacitance by 1.12 and 0.88.

10.1 Timing models
------------------

The models are characterised on the routed top by
``flow/timing_model.tcl``, one corner and mode in each session. The
installed ``write_timing_model`` of OpenSTA is not used for them, because it
sets the derating factors aside while it writes, and it holds setup and hold
as single values and one clock-to-output value, the late one, against load
only.

The session reads the mode's SDC with its derates and without its drivers,
loads, port budgets, clock uncertainty and source latency, and sweeps the
port transitions and output loads. The parasitics are read again for each
output load, because OpenSTA reduces a net's parasitics once, with the
loads of its first timing, and keeps that model when the load changes.
Setup is taken from late data and the early capture clock, hold from early
data and the late capture clock, as the block's sign-off applies the
derate. Both files of a pair hold the same constraints and clock
insertion, and they differ in the clock-to-output arcs, which are late in
the ``_late`` file and early in the ``_early`` file. The chip reads them as
one corner's maximum and minimum library, for example ``read_liberty -max``
and ``read_liberty -min`` in OpenSTA, and reads one mode at a time, since the
two modes' libraries name the same cell.

The func SDC holds ``scan_en`` and ``test_mode`` at 0 by case analysis, as
sign-off times that mode, so the func models carry no arc from either. The
shift models carry the setup and hold arcs of ``scan_en`` to both clocks,
since the session leaves out the shift SDC's case analysis on it.

The arcs already hold the block's 5% derate. The chip must therefore not
derate the block's instance again, for example with
``set_timing_derate -cell_delay -early 1.0 -late 1.0`` on it.

.. list-table:: Table axes of the models
   :header-rows: 1

   * - Arc
     - First index
     - Second index
   * - Setup and hold (``setup_rising``, ``hold_rising``)
     - Clock port transition
     - Data port transition
   * - Clock to output (``rising_edge``), with the output transition
     - Clock port transition
     - Output load
   * - Clock insertion (``min_clock_tree_path``, ``max_clock_tree_path``)
     - Clock port transition
     -

Every table of a model has the points below.

.. list-table:: Grid of the models
   :header-rows: 1

   * - Axis
     - Points
   * - Port transition (ns)
     - 0.0100, 0.0186, 0.0966, 0.1740, 0.2517, 0.3294, 0.6408, 1.2630, 2.5074
   * - Output load (pF)
     - 0.0010, 0.0100, 0.0200, 0.0568, 0.0936, 0.1560, 0.2592, 0.3000

The transitions end at 2.5074 ns, the kit's maximum transition at slow, and
the points between are the kit's own breakpoints. The cell from 0.174 to
0.3294 ns and 20 to 93.6 fF is halved both ways, at 0.2517 ns and 56.8 fF,
since the rising clock-to-output bends most within it. An
``sg13g2_buf_4`` gives 0.01 to 0.38 ns at the inputs. Only ``scan_in[35]``
and ``scan_in[53]`` are driven above 0.3294 ns, rising at slow (0.35 to
0.38 ns), and they lie in the cell that ends at 0.6408 ns. The
SDC's loads of 10 and 20 fF are points of the grid. The inputs carry a
``max_transition`` of 2.5074 ns, and the outputs a ``max_capacitance`` of 0.3
pF, the kit's default, since the SDC sets none.

The derate moves the port figures as below, read at the grid point of
0.0966 ns on both transitions and 10 fF (20 fF on ``cfg_rdata``), for a
rising edge. The figures without the derate come from models written by the
same script from the SDC without its ``set_timing_derate`` lines.

.. list-table:: Port figures with and without the derate, run 19, ns
   :header-rows: 1

   * - Arc
     - Slow, derated
     - Slow, without
     - Fast, derated
     - Fast, without
   * - ``cmd_data[0]`` setup
     - -1.028
     - -1.237
     - -0.445
     - -0.536
   * - ``cmd_data[0]`` hold
     - 1.570
     - 1.359
     - 0.688
     - 0.595
   * - ``cfg_wdata[0]`` setup
     - -0.014
     - -0.113
     - 0.013
     - -0.030
   * - ``dly_data[0]`` clock to output, late
     - 3.699
     - 3.523
     - 1.620
     - 1.543
   * - ``dly_data[0]`` clock to output, early
     - 3.306
     - 3.480
     - 1.438
     - 1.513
   * - ``cfg_rdata[0]`` clock to output, late
     - 2.251
     - 2.144
     - 0.965
     - 0.919
   * - ``cfg_rdata[0]`` clock to output, early
     - 2.007
     - 2.113
     - 0.855
     - 0.900

Each model carries the block's leakage at its corner (``cell_leakage_power``),
taken from the power analysis of the routed top with the SRAMs and tiles by
their own views: 91.4 uW at slow, 19.7 uW at typical and 42.6 uW at fast.

10.2 Antenna figures of the abstract
------------------------------------

Every signal pin of ``fdg.lef`` carries the antenna figures of the block's
side of its net, written by ``flow/antenna_lef.py`` from the routed
database in the LEF 5.8 syntax. These are the gate area of the cell inputs
on the net (``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA``), the diffusion
area of its drivers and diodes (``ANTENNADIFFAREA``), both on the pin's
layer, and the net's own metal and cut area inside the block on each layer
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``). Every input port
drives a buffer or delay cell next to its pin, and every output is driven
by one. The gate areas therefore lie between 0.1092 and 1.4508 um2, and
every output has the 1.4136 um2 of diffusion of its ``sg13g2_buf_4``.

The tile's abstract carries the same figures, so that the top's antenna
repair sees the gates behind each tile pin. The repair places a diode where
a net needs one, and the nets that cross the edge of a tile or an SRAM are
repaired at their cause. Run 19 has 296 diodes in the top and 7 in each
tile, besides the open diode of every spare group (section 11). The flow's
antenna checks find no violation at either level of run 19, and sign-off's
antenna checks pass at both levels. The kit's antenna deck made stricter
(``make antenna-check``) finds two gates over the ratio of 200 in run 19's
GDS, at 201.1 (``clkpad_8920587``, on ``clkleaf_537_net``) and 200.1 (the D
input of ``u_bcast.g_tile[0].tx[11]$_DFF_P_``, on ``u_bcast.trunk_tx[11]``),
and none over 220.

10.3 Checks of the views
------------------------

``make handoff-check`` runs the checks below on ``build/handoff`` and
fails if any fails. It does not rebuild the views.

``scripts/liberty_check.tcl`` checks each pair of models against the routed
top, timed with the corner's SPEF and the mode's SDC with its derates. It
reads the models as text and stops on any group or attribute that it does
not know. Every port of either side must be on the other. Every setup and
hold constraint, clock-to-output delay and clock insertion is compared
with the block's own figure, the late file's on setup and late
clock-to-output and the early file's on hold and early clock-to-output.
The table is interpolated at the point compared, at the transition that an
``sg13g2_buf_4`` gives at each port and at 0.1353 ns on the clock and
0.0576 ns on the data, between grid points, with the outputs at the SDC's
load and midway to the next load point. The check reads the parasitics
again after each change of load, as the models are written.

The tolerance is 8 ps (0.008 ns), what interpolation leaves. Within a
table cell of widths h1 and h2 the error of bilinear interpolation is at
most (h1\ :sup:`2` \|f11\| + h2\ :sup:`2` \|f22\|) / 8, with each second
derivative taken as the larger second difference at the cell's two ends.
Over the cells that a chip uses (transitions below 0.3294 ns and loads below
93.6 fF) the largest such bound is 4.0 ps in the views of run 19
(``scan_in[51]``, hold at typical). The values are rounded to 0.005 ps. The
check also fails where any table bends more than the tolerance within those
cells.

``scripts/lef_check.py`` compares each abstract with its GDS and netlists.
Every port of the logical netlist, and every port with the supplies of the
physical one, must be a pin, with its shape and label on the same layer in
the GDS, and nothing may lie above the level's highest layer. The gate and
diffusion areas of each pin are recomputed from the logical netlist and
the cell abstracts of the kit, the SRAMs and the tile, and the metal and cut
areas from the top cell's own wiring in the GDS, each within the rounding
of the written figure. On the top the pins must also follow the plan of
section 2, the size must equal the frozen die and the GDS boundary, and
the GDS may hold nothing on TopVia2 or TopMetal2 at any level of its
hierarchy. The tile's abstract is checked with the generic rules, up to
Metal5.

Every check passed on the views of run 19, with the results below. The
largest bound is the check's own estimate over the cells that a chip uses.

.. list-table:: Checks of the views, run 19
   :header-rows: 1

   * - Check
     - Compared
     - Worst difference
     - Largest bound
     - Result
   * - Models, func at slow
     - 7,024 figures
     - 1.7 ps (``scan_in[48]``, hold)
     - 3.4 ps (``dly_data[98]``, rising clock to output)
     - Pass
   * - Models, func at typical
     - 7,024 figures
     - 2.6 ps (``scan_in[38]``, hold)
     - 4.0 ps (``scan_in[51]``, hold)
     - Pass
   * - Models, func at fast
     - 7,024 figures
     - 2.7 ps (``scan_in[50]``, hold)
     - 3.2 ps (``scan_in[51]``, hold)
     - Pass
   * - Models, shift at slow
     - 7,264 figures
     - 1.9 ps (``scan_in[48]``, setup)
     - 3.4 ps (``dly_data[98]``, rising clock to output)
     - Pass
   * - Models, shift at fast
     - 7,264 figures
     - 2.9 ps (``scan_in[38]``, setup)
     - 3.3 ps (``scan_in[51]``, setup)
     - Pass
   * - Abstract of the top
     - 399 pins, antenna figures of 397
     - 0 um2
     -
     - Pass
   * - Abstract of the tile
     - 245 pins, antenna figures of 242 (``test_mode`` reaches no cell)
     - 0 um2
     -
     - Pass
   * - Spare list of the top
     - 52 groups, written again from the database
     - None
     -
     - Pass
   * - Spare list of the tile
     - 18 groups, written again from the database
     - None
     -
     - Pass

The largest differences lie on the setup and hold of scan inputs at fast
and typical, at the check's points between grid points. At slow, where an
``sg13g2_buf_4`` gives ``scan_in[35]`` and ``scan_in[53]`` a rising
transition of up to 0.38 ns, inside the cell from 0.3294 to 0.6408 ns,
every scan input is within 1.9 ps of the block's own figure. Every
clock-to-output delay and output transition is within 2.3 ps of the
block's.

Each check fails on its cases in ``tests/cases``: a moved table point
(``liberty_shifted_point.sed``, ``liberty_shifted_setup.sed``), a late model
written without derates (``liberty_no_derate.sed``), func views written
with the scan enables free (``liberty_scan_enables_free.sed``), which it
refuses on the setup and hold arcs from ``scan_en``, and in the abstracts a
changed gate or metal area, removed antenna lines, a diffusion area on the
wrong layer, an unknown antenna statement and a pin on TopMetal2
(``lef_*.sed``).

10.4 What the views leave out
-----------------------------

The following items remain for the chip to cover. The figures are measured
on the views of run 19.

.. list-table:: Limits of the views
   :header-rows: 1

   * - Item
     - Effect
     - At the chip
   * - Coarser interpolation above 0.3294 ns, between the grid points 0.3294, 0.6408, 1.263 and 2.5074 ns
     - Bound of up to 28 ps on a constraint (``cmd_data[0]`` setup, slow, and 15 ps at fast) and 18 ps on a clock-to-output (``dly_data[98]``, slow), against 4.0 ps below 0.3294 ns and 93.6 fF and 7.5 ps on loads above 93.6 fF. Only ``scan_in[35]`` and ``scan_in[53]`` are compared there, at slow, and the check finds them within 1.9 ps
     - Keep the port transitions below 0.33 ns, or keep that margin
   * - A flat 5% derate, as the block is signed off
     - No depth or distance dependence, and no statistical variation
     - Do not derate the block's arcs again
   * - One library pair for each mode
     - The func and shift libraries name the same cell with different arcs (``scan_in`` setup exists in shift only)
     - Read one mode's pair at a time
   * - Reset pins modelled by the SDC's bound
     - ``rst_core_n`` and ``rst_cfg_n`` carry setup arcs for the 7.14 ns bound to the first synchroniser stage, and no hold, recovery or removal checks
     - Treat the resets as asynchronous, within that bound
   * - Leakage only
     - No internal or switching power in the models
     - Take the block's power from section 6, 199 mW at typical over the workload's stream (run 19)
   * - No cumulative antenna ratio in the abstract
     - Pins carry partial areas, not ``ANTENNAMAXAREACAR``. The largest port net inside the block holds 253 um2 of metal (``scan_in[53]``, behind 0.73 um2 of gate)
     - Add the partial areas to the chip's wire

11 Spare cells and metal-only changes
=====================================

The base layers of both levels are final from release 1.3.1. Each level holds
groups of spare cells (specification, section 11), so that a later logic
change is made in the metal layers alone and the chip keeps its base masks.
Such a change keeps the block's outline, pins and base layers, and the block
is delivered again with its GDS, netlists, parasitics and timing models. A
change inside the tile changes all four tiles, since they are one master.

11.1 Layers
-----------

The base layers are the wells, the implants, Activ, GatPoly, Cont and
Metal1, which hold the cell layouts and the rails. A metal-only change may
touch Via1 and the layers above it up to the level's top signal layer, and
never a shape of the power grid. It therefore costs at most the six masks
from Via1 to Metal4 in the tile and the eight from Via1 to Metal5 at the
top. The tile's layers are used as follows.

.. list-table:: Layers of the tile in a metal-only change
   :header-rows: 1

   * - Layers
     - Content
     - Metal-only change
   * - Wells, implants, Activ, GatPoly, Cont
     - Cell layouts
     - Base, never changed
   * - Metal1
     - Cell layouts and pins, supply rails
     - Base, never changed
   * - Via1 to Via3, Metal2 to Metal4
     - Signal wires, signal pins on Metal2, grid straps on Metal4 and their via stacks
     - Signal wires and vias may change, pins and grid never
   * - Via4, Metal5
     - Grid straps, which are the tile's supply pins
     - Never changed
   * - TopVia1 and above
     - Nothing
     -

The top's layers are used as follows. The top routes nothing over a tile.

.. list-table:: Layers of the top in a metal-only change
   :header-rows: 1

   * - Layers
     - Content
     - Metal-only change
   * - Wells, implants, Activ, GatPoly, Cont
     - Cell layouts
     - Base, never changed
   * - Metal1
     - Cell layouts and pins, supply rails
     - Base, never changed
   * - Via1 to Via4, Metal2 to Metal5
     - Signal wires, signal pins on Metal3 and Metal4, grid straps on Metal4 and Metal5 and their via stacks
     - Signal wires and vias may change, pins and grid never
   * - TopVia1, TopMetal1
     - Grid straps, which are the supply pins
     - Never changed
   * - TopVia2, TopMetal2
     - Nothing, left to the chip
     - Never used

11.2 Spare lists
----------------

``make handoff`` writes the spare groups of each level into
``build/handoff/fdg_spares.txt`` (top) and ``fdg_tile_spares.txt`` (tile),
from the level's final database, with ``scripts/spare_list.tcl``.
``make handoff-check`` writes both again from the databases and fails if
either differs or holds no group. The tile's list is that of the tile
master, in the tile's own coordinates, and holds for all four tiles. Its
groups lie in a tile instance where that instance's placement in the top
puts them.

A list begins with the database it was written from, the design and the
number of groups. Each group then has a line with its name, its location
(the centre of its cells' bounding box, in um) and its number of cells,
followed by two tables. The first gives each cell with its master, its
placed origin as in DEF and its orientation. The second gives each tie with
the number of pins it drives, its free pins and the names of the pins
driven. Free is the
number of pins the tie can take before it drives seven, one below the kit's
fanout limit. A spare input that a change takes off its tie adds a free pin
to that tie. The first line of the tile's first group in run 19 reads

.. code-block:: text

   group spare_g00 at 17.04 109.62 um, 13 cells

and the tie table of every group of run 19 reads, with its own group
number,

.. code-block:: text

     tie                       pins  free  pins driven
     spare_g00_tiehi_0            6     1  spare_g00_flop_0/RESET_B spare_g00_nand2_0/A spare_g00_nand2_0/B spare_g00_oai21_0/A1 spare_g00_oai21_0/A2 spare_g00_oai21_0/B1
     spare_g00_tielo_0            7     0  spare_g00_aoi21_0/A1 spare_g00_aoi21_0/A2 spare_g00_aoi21_0/B1 spare_g00_flop_0/D spare_g00_inv_0/A spare_g00_nor2_0/A spare_g00_nor2_0/B
     spare_g00_tielo_1            6     1  spare_g00_buf_0/A spare_g00_mux2_0/A0 spare_g00_mux2_0/A1 spare_g00_mux2_0/S spare_g00_xor2_0/A spare_g00_xor2_0/B

11.3 Metal-only change
----------------------

A metal-only change is a script on the routed database of the level that it
touches. Any change of the RTL or the testbench is a patch in ``eco/`` that
make applies to a copy, and the release's RTL and flow stay as they are, so
make can rebuild the release database from them. The steps are these.

#. Choose the spares from the spare list. Each new gate is a spare of a
   group within the level's spacing of the logic it joins (specification,
   section 11.2), and each constant is a free pin of that
   group's ties. A new register is the group's spare flop, which runs on
   the ungated clock of its port and stays in its scan chain, so a register
   with an enable takes the group's ``mux2_0`` as its hold multiplexer.
#. Read the level's final database (``build/<level>/7_final.odb``) and its
   parasitics of each corner (``7_final_<corner>.spef``, with
   ``read_spef -corner``). The fill cells stay where they are, so
   ``remove_fillers`` is not run.
#. Start the incremental global route (``global_route -start_incremental``).
#. Clear ``dont_touch`` on each spare whose pins change
   (``$inst setDoNotTouch 0``), since odb refuses to connect or disconnect a
   pin of a ``dont_touch`` cell (ODB-0369, ODB-0370).
#. Make the change with ``dbITerm disconnect`` and ``dbITerm connect``
   only. Spare inputs move from their tie nets to functional nets, and
   functional pins move to spare outputs or to a tie's net for a constant.
   No cell is created, removed, resized or moved. No repair of timing,
   slew, capacitance or hold is run, since each adds or resizes cells, so a
   path that misses timing takes a nearer spare instead.
#. Destroy the wires of every net whose pins changed, the tie nets included
   (``odb::dbWire_destroy``), then end the incremental global route
   (``global_route -end_incremental``) and run ``detailed_route``.
#. Check the antennas with ``check_antennas``. A violation is repaired only
   by a layer change of the touched net near its gate, or by connecting the
   group's open antenna diode (``diode_0``) to the net in metal. The
   ``repair_antennas`` command adds diodes, and the route stage fills after
   every route, so ``flow/route.tcl`` is not run as it is.
#. Write the database, the DEF and both netlists before extraction, which
   drops the router's patches from the database in memory, then extract the
   parasitics of each corner and stream the GDS as ``flow/finish.tcl`` does.
#. Time every mode (func and shift) at every corner on the new parasitics.
#. Sign off the changed level with a configuration of its own, with the same
   limits, the netlist synthesised from the patched RTL as ``files.synth``,
   and a ``[frozen]`` table whose start is the release database:

   .. code-block:: toml

      [frozen]
      start = "build/fdg_tile/7_final.odb"
      keep = ["base_layers", "pins", "outline"]

   Sign-off's frozen check then judges the base layers: the same cells in
   the same places, fill included.
#. After a change in the tile, write the tile's Liberty views and abstract
   again from the changed tile, time the released top with them, stream the
   top's GDS again from its released DEF with the new tile layout, and sign
   off the top with a ``[frozen]`` table of its own. The top is not built
   again, since make's top goals rebuild it from synthesis when the tile's
   views change.
#. Write the spare lists again from the changed databases, so that the
   next change sees which spares are taken.

12 Estimates
============

Some figures rest on the SRAMs' abstract views or on models at one corner
only, and are therefore estimates.

.. list-table:: Estimates
   :header-rows: 1

   * - Figure
     - Rests on
   * - Power of 199 mW (run 19), about 44 mW of it in the SRAMs
     - The SRAMs' Liberty power tables at typical, and power analysed at typical only
   * - Static drop of 0.27% at the top (run 19)
     - SRAM currents from their Liberty views, with the drop stopping at the SRAMs' Metal4 supply pins
   * - Timing at fast_1p32V_m40C on paths through an SRAM
     - The SRAMs' fast views, characterised at -55 C and not at -40 C
   * - Parasitics of the wires over and beside the macro rows
     - Extraction against the SRAMs' abstract, whose obstructions stand in for their metal
   * - DRC and LVS inside the SRAMs
     - Not checked, the SRAMs are the kit's black boxes
