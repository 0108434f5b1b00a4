===============================================
Pumori-FDG focal-delay generator specification
===============================================

1 Function
==========

The focal-delay generator computes, for every active receive line and focal
point, the delay of each element of the active 64-element aperture. Each delay
is computed directly from the geometry, with no delay tables:

.. code-block:: text

   delay = min(tx + root((xe - xf)^2 + (ze - zf)^2) + lens, 2^20 - 1)
   tx    = root((xf - xo)^2 + (zf - zo)^2)

(xe, ze) and lens belong to the element, (xf, zf) is the focus and (xo, zo)
the transmit origin. root() is the nonrestoring square root of the exact
radicand, truncated (floor). The block is one instance per chip in IHP SG13G2
and runs at 140 MHz. Its ports, command format, registers and the outcome of
every request that can meet another are specified in the companion document,
Pumori-FDG focal-delay generator interface. This document specifies how the
block is built.

1.1 Number formats
------------------

The number formats are the following. Every coordinate, distance and delay
has the same LSB, 1/16 of the sound path in one 35 MHz sample.

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
   * - Coordinate (x, z, xf, zf, xo, zo)
     - 18
     - two's complement
   * - Difference
     - 19
     - two's complement, range -262,143 to 262,143
   * - Radicand
     - 38
     - unsigned, exact, below 2^37
   * - Root (tx, d)
     - 19
     - unsigned, floor, at most 370,727
   * - Lens offset
     - 20
     - unsigned
   * - Delay
     - 20
     - unsigned, saturating at 1,048,575
   * - Focus step
     - 14
     - two's complement with 6 fraction bits
   * - Focus accumulator
     - 24
     - two's complement with 6 fraction bits, wraps

The lens offset is 20 bits wide, so that tx + d + lens can exceed 2^20 - 1 and
the saturation is reachable (with 16 bits the sum would stay below 806,990).

1.2 Throughput and sizing
-------------------------

The block delivers eight delays per cycle. A 64-channel aperture takes eight
cycles, and each of four interleaved lines is refreshed every 32 cycles, which
is 8 samples at 35 MHz. The sizing parameter ``LANES`` (lanes per tile) is 2,
so there are four tiles of two lanes, eight coordinate banks and four line
slots. ``LANES`` = 1 (four lanes, four banks of 256 x 64 with 128 words used,
two lines) is not implemented.

2 Architecture
==============

2.1 Units
---------

The block is built from the following units in data-flow order. The distance
tile is hardened once and placed four times. Cell counts are the plan's
estimates until the first synthesis replaces them (section 10).

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Function
   * - Register port
     - ``fdg_regs``
     - top, both clocks
     - Four-phase port on ``clk_cfg``, level handshake to ``clk_core``, control, status, staging
   * - Line sequencer
     - ``fdg_seq``
     - top
     - Command register, four slots, geometry reads, frame counter, turns, focus stepping, bank addresses
   * - Transmit distance unit
     - ``fdg_txd``
     - top
     - One transmit distance per turn, through the lane's own distance pipeline
   * - Element feeders
     - ``fdg_feed``
     - top
     - Eight coordinate banks, read capture and the rotation crossbar
   * - Broadcast
     - ``fdg_bcast``
     - top
     - Focus, transmit distance and tag to the four tiles with fixed latency
   * - Distance tile
     - ``fdg_tile``
     - tile, 4 instances
     - Two lanes ``fdg_lane`` of subtract, square, sum, root and final add
   * - Output collector
     - ``fdg_collect``
     - top
     - One register stage driving the delay stream
   * - Wrappers
     - ``fdg_sram_64x64``, ``fdg_sram_256x64``, ``fdg_clock_gate``, ``fdg_sync``, ``fdg_reset_sync``
     - both
     - SRAM macros with their port registers, clock gate, synchronisers

2.2 Element path
----------------

Every element read follows the same path, counted in edges of ``clk_core``
from the edge E0 at which a bank captures its read address.

.. list-table:: Element path
   :header-rows: 1

   * - Edge
     - Register
     - Placed
   * - E-1
     - Bank address and control flops (synchronous reset)
     - At the macro's pin edge
   * - E0
     - Bank read
     - Macro
   * - E1
     - Read-data capture flops
     - Within 100 um of the macro's pins
   * - E2
     - Lane-select registers (rotation crossbar output) and broadcast drivers
     - Under the tile they feed
   * - E3
     - Tile stage T1 (input port registers)
     - Tile
   * - E13
     - Tile stage T11 (output port registers)
     - Tile
   * - E14
     - Collector registers, driving ``dly_*``
     - North strip

The element read to delay out latency is therefore 14 cycles, constant, against
the specification's limit of 20. The tile latency is 11 cycles, the same in
every tile, against the limit of 13. A stage added for placement must go into
the bank bus, the lane-select path and the broadcast at once, so that the
element data stays paired with its focus, transmit distance and tag.

2.3 Tile stage map
------------------

The tile has eleven register stages. T1 registers every input, and each lane
keeps its own copy of the focus, so that the subtracts of the two lanes are not
fed by one register across the tile. T11 drives every output. The nine stages
between them hold the distance pipeline ``fdg_dist``, which the transmit
distance unit reuses, and the final add. tx + lens is added in stage 2 and
travels with the distance, so the last stage holds the last root row, one
two-input add and the saturation. The exact radicand is never registered,
because stage 3 would otherwise be too short to balance.

Each root row is one adder whose second operand is steered by the sign of the
row before, and rows are never split across stages. A row marked select forms
both results and lets the sign choose, which is faster and larger. Every adder
is a prefix adder written in the RTL. The dense Kogge-Stone network is the
default, and stages marked sparse use the Brent-Kung network, which takes
about twice the levels and a fraction of the cells. The squares are formed as
carry-save pairs, so the stage delays do not depend on how synthesis maps
arithmetic operators.

The stage map below gives the logic ending at each stage and the worst arrival
at its registers at the slow corner, after synthesis (ideal clock, no wire
load) and after placement (estimated parasitics). Both columns come from one
run of the tile flow through placement on this RTL (``make tile-place``, then
``make tile-balance``).

.. list-table:: Tile stage map (logic ending at each stage)
   :header-rows: 1

   * - Stage
     - Logic
     - Flops
     - Synthesised worst arrival (ns)
     - Placed worst arrival (ns)
   * - T1
     - Input port registers, focus copied for each lane
     - 209
     - port paths only
     - port paths only
   * - T2
     - dx, dz, both squares as sum and carry pairs, tx + lens
     - 320
     - 4.12
     - 5.78
   * - T3
     - Exact radicand and root rows 1 and 2, sparse
     - 126
     - 3.81
     - 5.42
   * - T4
     - Root rows 3 to 6, row 3 select
     - 126
     - 4.10
     - 5.29
   * - T5
     - Root rows 7 and 8, sparse
     - 126
     - 3.74
     - 5.25
   * - T6
     - Root rows 9 and 10, sparse
     - 126
     - 4.01
     - 5.68
   * - T7
     - Root rows 11 and 12, row 11 select
     - 126
     - 3.90
     - 5.38
   * - T8
     - Root rows 13 and 14, row 13 select
     - 126
     - 4.02
     - 5.63
   * - T9
     - Root rows 15 and 16, row 15 select
     - 126
     - 4.15
     - 5.42
   * - T10
     - Root rows 17 and 18, row 17 select
     - 126
     - 3.96
     - 5.70
   * - T11
     - Root row 19 (select), final add and saturation
     - 46
     - 3.60
     - 5.52

After placement the worst stage is T2 at 5.78 ns and the largest gap below it
is 0.53 ns (T5), against the specification's limit of 10% of the period
(0.714 ns) on the placed and the routed tile. The placed tile has a setup WNS
of +0.72 ns at the slow corner, 15,488 cells and 224,185 um2 of cell area.
The stage budget at the slow corner is about 5.8 ns: 7.14 ns less 0.21 ns
uncertainty, about 0.6 ns clock-to-output of a loaded scan flop, 0.5 ns of
scan flop setup and 5% derate on the rest.

Synthesis relaxes every stage towards the slowest one, and placement repairs
only failing paths, so the stages with the most wire end highest. T2 drives a
partial-product array from every difference bit, and the wide root rows
broadcast their sign. The placed figures also move by up to 0.6 ns when logic
elsewhere in the tile changes, which is why the margin to the limit must be
checked again on the routed tile. On the same netlist, a placement repair with
a setup margin of 1.3 ns was also run and held every stage between 5.01 and
5.25 ns for 0.6% more cell area.

3 Line sequencer
================

3.1 Frame schedule
------------------

A free-running 5-bit frame counter fc divides time into frames of 32 cycles.
Slot s owns the turn cycles fc = 8s to 8s+7, in which it issues groups 0 to 7.
The transmit distance of the slot's next focal point is fed to ``fdg_txd`` at
fc = (8s + 13) mod 32, which is 19 cycles before the turn. ``fdg_txd`` takes
11 cycles and its result is stored in the slot's transmit distance register
one edge later, 8 cycles before the turn. The register is written again
24 cycles after the turn begins, once the turn has ended and the bank reads
have passed the broadcast.

.. list-table:: Events of slot s in one frame
   :header-rows: 1

   * - fc
     - Event
   * - 8s + 13 (previous frame)
     - Focus and origin fed to the transmit distance unit
   * - 8s + 24 (previous frame)
     - Transmit distance stored for the slot
   * - 8s to 8s + 7
     - Turn: groups 0 to 7 issued, bank addresses in the address flops
   * - end of 8s + 7
     - Focus accumulators stepped, remaining count decremented

3.2 Starting lines
------------------

Commands load slots and a start flag starts every loaded slot in one frame, so
that the lines of one transmit all start together at a known time. The
decision is taken at fc = 13, the feed cycle of slot 0, where every starting
slot is armed. It becomes active at the next frame start. When a start command
moves at edge m while no line runs, the frame counter is set to 10 at edge m,
so fc = 13 falls in the cycle after edge m + 3, the first cycle in which the
slot registers hold the new line. The first group of slot 0 then leaves the
block after edge m + 37. The lead time from the move to the first output is
made of the geometry read (3 edges), the transmit distance (19 cycles from the
feed to the turn) and the element path (15 cycles from the turn cycle to the
output cycle).

3.3 Bank addressing
-------------------

Element e of probe table p is stored in bank e mod 8 at word 32p + e div 8.
For first element a, lane j of group g takes channel 8g + j, which is element
a + 8g + j in bank (a + j) mod 8. Bank b is therefore read at word
{p, (a div 8 + g + (b < a mod 8)) mod 32} and lane j selects bank
(a mod 8 + j) mod 8. The selection travels with the read and is applied at E2.

The sequencer reads the banks only for groups that it issues to the tiles, in
the turn of an active slot that has focal points left. The turn of a line
whose focal count is zero therefore reads no bank, and neither does the turn of
an idle, loaded or starting slot. Element accesses of the register port
(section 4.3) are the only other bank reads.

4 Memories
==========

4.1 Macros
----------

The block holds ten single-port SRAM macros of the PDK. All share one 64-bit
write-data bus. A_BM is tied to all ones, A_DLY to 1, and the BIST pins are
tied off inside the wrappers.

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - Macro
     - Words
     - Content
   * - ``u_feed.u_bank0`` to ``u_bank7``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 x 64
     - Element e of table p at bank e mod 8, word 32p + e div 8
   * - ``u_seq.u_rxgeom``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - Receive geometry, word 128t + line
   * - ``u_seq.u_txgeom``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - Transmit geometry, word 128t + line

The word layouts are given in the interface document, section 4.2.

4.2 Read timing
---------------

The macro's clock-to-output at the slow corner is 5.15 to 5.35 ns, depending
on load. With 5% derate, 0.21 ns uncertainty and about 0.2 ns setup, the read
data has about 1.1 ns left for the wire to the capture flops, which are placed
within 100 um of the macro's pins for that reason. The capture flops and the
address and control flops are inside the SRAM wrappers. The address and
control flops take the synchronised core reset synchronously.

4.3 Register-port access
------------------------

A table write of half 1 writes the staging register and the new half as one
64-bit word. The core performs each table access in at most 8 cycles from
accepting the request to raising its acknowledge. The request is decoded for
one cycle and then held in registers (bank selects, word, write flag and write
data) that drive the macros' address flops along the whole block. The word
read back passes a gather register and a half-select register on its way to
the port, so that no single-cycle path runs from the port's decode or the
macros' capture flops across the block. An element access acknowledges 7
cycles after acceptance, and a geometry access that waits for a line load 8.
The bank address flops are shared between the sequencer's reads and the
register port, which reaches the element tables only while no slot is starting
or active.

5 Clocks and resets
===================

5.1 Clock domains
-----------------

``clk_core`` (140 MHz) clocks everything but the ``clk_cfg`` side of the
register port. ``clk_cfg`` (50 MHz) is asynchronous to it. In scan shift both
clock ports run at 25 MHz. The signals that cross between the domains are
these, and no other.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Request level
     - ``clk_cfg``
     - ``clk_core``
     - Two-flop synchroniser ``fdg_sync``
   * - Acknowledge level
     - ``clk_core``
     - ``clk_cfg``
     - Two-flop synchroniser ``fdg_sync``
   * - Address, write flag, write data hold registers
     - ``clk_cfg``
     - ``clk_core``
     - Held while the request is high, read after the synchronised request
   * - Read-data hold register
     - ``clk_core``
     - ``clk_cfg``
     - Held while the acknowledge is high, read after the synchronised acknowledge
   * - ``rst_core_n``, ``rst_cfg_n``
     - pin
     - own domain
     - Reset synchroniser ``fdg_reset_sync``

Every crossing path is bounded by a maximum delay of one ``clk_core`` period
(7.14 ns), so the held data has settled before the synchronised level that
qualifies it.

5.2 Resets
----------

Each reset pin feeds a two-flop synchroniser without asynchronous clear, so
both the assertion and the release are synchronised. Every register that has a
reset takes the synchronised reset synchronously, and the data pipeline
registers have none. A reset asserted at any time therefore changes every
register at a clock edge, so no macro control pin can move inside the macro's
setup and hold window, and no upstream state can reach it half cleared. The
tiles' ``rst_n`` is the synchronised core reset. The hold registers of the
register port, the read-data hold register and the staging register have no
reset, so a reset of one domain cannot change data that the other domain may
still copy. The minimum reset lengths and the effect of each reset alone are
given in the interface document, section 5.3.

5.3 Clock distribution of the top
---------------------------------

``clk_core`` enters at the west edge (0, 399 um), drives one sg13g2_buf_16
beside the pin, and runs as a trunk of buf_16 repeaters, at most 720 um
apart, along the middle of the logic band (y = 424 um, halfway between the
SRAM rows' top edge at 254.9 um and the tiles' south edge at 593.5 um) to
the middle of the die (x = 2,126 um). There it splits into two branches with
roots of their own. Every path of a branch has the same buffers and the same
wire length, so the branch needs no balancing inside.

.. list-table:: Trunk of ``clk_core``
   :header-rows: 1

   * - Part
     - Route
     - Repeaters on each path
   * - Port to middle
     - Buffer at the pin, then 2,126 um east along the band
     - 1 + 3
   * - Register branch
     - Root, then halved three times (1,061, 530 and 265 um) to 8 taps at the
       middles of 8 regions 530 um wide
     - 1 + 2 + 1 + 1
   * - Tile branch
     - Root, then halved twice (918 and 459 um) to the four tiles' clock
       pins, and 161 um north to a buffer below each pin
     - 1 + 2 + 1 + 1

Each tap drives the clock gates of its region and one root buffer for each
zone of the region's ungated registers (south channel, logic band, north
strip). A gate whose registers lie in several regions or zones is copied,
with the same clock, enable and scan enable, once for each, so that no gated
net leaves its region, and every gate is placed at the middle of its
registers. Below the taps, the gates and the roots the tree is built as in
the tile (section 5.4): leaves of sg13g2_buf_4, each with up to eight
registers within 100 um, middles of sg13g2_buf_8, and buffers placed beside
a gate where they would load it above 40 fF. The nets above the ungated
registers' leaves, and those of the taps, carry at most seven loads. Each
SRAM's clock pin is then fed by a buffer beside the pin, a twin of the
nearest ungated leaf on the pin's side of the macro, fed from the same net
as that leaf, where the free place admits it within the fanout limit. A
delay cell that the balance or the trim puts ahead of that leaf takes the
twin along. The tree builder buffers only ``clk_cfg``.

The tree is estimated at 0.773 ohm/um and 0.165 fF/um, with the slow
corner's 12% on capacitance. These are the values extracted on the trunk of
release 1.1 (Metal3 and Metal5), against the platform's clock estimate of
2.49 ohm/um and 0.145 fF/um. With the platform's values the far taps read up
to 0.42 ns late, so the balance delayed the near groups to them and
extraction showed a spread of 0.81 ns. A 720 um hop is 0.56 kohm and 119 fF
with the extracted values, 54 ps of wire delay into the next buffer, which
keeps the trunk's slews under the 150 ps of the register clock pins.

The groups are then balanced at the slow corner. Each group (a clock gate's
registers, a root's registers, or the four tiles with the insertion delay of
the tiles' slow view) is delayed by one delay cell a round ahead of its
root, the one whose delay comes nearest its gap to the latest group
(sg13g2_buf_2, sg13g2_dlygate4sd1_1, sd2_1 and sd3_1, at 0.14, 0.24, 0.32
and 0.60 ns), until its mean arrival is within 0.07 ns of the latest
group's.

On the top of run 17, read by ``scripts/clock_report.tcl`` on its
extracted parasitics at the slow corner with no derate, every ``clk_core``
sink arrives between 2.785 and 3.133 ns (spread 0.348 ns, mean 2.933 ns),
against 3.417 to 4.224 ns (mean 3.755 ns) in release 1.1. The port
registers lie within 0.15 ns of the mean and the SRAMs' clock pins within
0.15 ns.

``clk_cfg`` enters beside it (0, 403 um) and is buffered by the tree
builder from its port. Its two clock gates are copied by region like the
core's, and its registers arrive within 0.21 ns of their mean at the slow
corner (run 17).

5.4 Clock distribution of the tile
----------------------------------

The tile's tree is built to a plan (``flow/fdg_tile/clock.tcl``) and the
tree builder is not used. It gave each gated net an H-tree of two to five
levels, 801 buffers for 1,583 registers, while the kit's fanout limit of 8
asks for about 200.

Leaves. Each gate's registers are cut along a Hilbert curve into groups of
up to eight, each within 100 um of its centre, and a sg13g2_buf_4 at the
centre drives each group. The leaf's load is eight clock pins of 2.9 fF
and the group's wire. Eight registers within 100 um need about 400 um of
wire (0.7 x sqrt(8 x 200 x 200 um2)), 65 fF at 0.162 fF/um, and buf_4
drives the 88 fF with a rise of about 0.10 ns at the typical corner,
inside the 0.15 ns limit on clock pins. A gate's registers are spread over
up to 230 x 190 um, and the reach of 100 um leaves 201 leaves where 60 um
left 217. A gate with more than eight leaves drives them through
sg13g2_buf_8 middles, and a gate with eight registers or fewer drives them
itself.

Gates. The gate's output (sg13g2_slgcp_1) rises at about 7.6 ps/fF at the
slow corner, so leaves or middles that would load it above 40 fF with
their wires are placed beside it, and each drives its group from there. A
leaf whose group lies farther than 100 um from the gate is then a buf_8,
since a buf_4 there reached 156 ps at the typical corner once extracted.

Root and balance. The clock pin drives one sg13g2_buf_16, which drives
buf_8 group buffers, each with up to eight gates or ungated registers.
Each gate and each group of ungated registers is then delayed at the slow
corner, on placement estimates, by one delay cell a round ahead of its
input (sg13g2_buf_2, sg13g2_dlygate4sd1_1, sd2_1 and sd3_1, at 0.12,
0.22, 0.30 and 0.58 ns), the one nearest its gap to the latest gate, until
every group is within 0.10 ns of it.

.. list-table:: Tile clock tree, run 14 (release 1.2 flow)
   :header-rows: 1

   * - Part
     - Cells
   * - Leaves (buf_4, or buf_8 beside a gate)
     - 201
   * - Middles
     - 10
   * - Root and group buffers
     - 8
   * - Delay cells of the balance
     - 27
   * - Total
     - 246

6 Scan and clock gating
=======================

Every flip-flop is replaced by its scan twin after the floorplan and stitched
by placement after global placement. Chains hold at most 250 flops, lie inside
one clock domain and one level, and need no lockup latch. No chain ends on a
synchroniser's first stage. Each tile has ``TILE_CHAINS`` = 10 chains on its
own ports, wired at the top to their own top-level port pairs, and the top has
``TOP_CHAINS`` = 16 chains of its own, 56 pairs in all. With 1,592 flops a
tile's chains hold 159 or 160 flops. The top's flops after synthesis and the
register copies that placement adds (section 8.3) came to 3,424 in the
placement of this revision, 85 on ``clk_cfg`` in one chain and the rest in 15
chains of at most about 225.

Clock gating is written into the RTL through ``fdg_clock_gate``
(sg13g2_slgcp_1), one gate for each pipeline stage and each register group
with an enable: 33 gates in a tile and 59 in the top's netlist, which the
layout copies by region into 125 (section 5.3). The gate's SCE is
``scan_en``, so that shift clocks every flop. ``test_mode`` drives no logic.
The design has no asynchronous reset to bypass, and every register is
reached by scan, so the port is kept only for the chip's test controller.

In functional mode every gated stage of the data pipeline (broadcast, lane
select, tiles, transmit distance unit and collector) is clocked only at an edge
that takes valid data into it, because its gate is enabled by the valid bit of
the stage before it (``tag_valid`` for a tile's T1). A core reset clears every
valid bit at its clearing edge, so from the next edge on none of these stages
is clocked until new valid data reaches it. In the tile, T11 therefore changes
only at an edge at which T10 holds a valid group, and ``delay_data``,
``tag_out_slot`` and ``tag_out_group`` keep their values at every other edge,
the edges of a reset included.

7 Power grid
============

Metal1 and Metal5 are both horizontal in this PDK, so a Metal5 strap reaches
only the rail under it. The tile's Metal1 rails (0.44 um) are joined by
Metal4 straps 1.2 um wide every 90 um, and those by Metal5 straps 2 um wide
every 36 um, which are the tile's supply pins. At 48 mW, each via stack
feeds 90 um of rail, and the estimate of rail, strap and via drops is about
3 mV against the tile's share of 16 mV (1.5% of 1.08 V). Closer straps
would save under 1 mV, so the straps stay narrow and leave 97% of Metal4 to
signals. The sign-off analysis of the routed tile, at 32.4 mW over the
workload's stream, found 2.9 mV (0.24%).

The top has the same structure in its own areas, TopMetal1 straps across the
die, Metal5 stripes across each SRAM's Metal4 supply pins, and TopMetal1
connections to the tiles' Metal5 straps. TopMetal2 is left to the chip. The
specification's 3% static drop per rail is shared as 1.5% in the tile and 1.5%
at the top, since the two drops add.

8 Floorplan
===========

8.1 Outline
-----------

The floorplan follows the data flow from the commands and memories in the
south to the delay stream in the north. The RTL is frozen at commit 91eae2a,
and the outline with it at 4,252.32 x 1,065.96 um (4.53 mm2, 3.99:1). The
tile row takes four tiles sized at 58% utilisation (898.08 x 427.14 um each),
and the routed top's cells, macros and tiles included, cover about 60% of
its core. A later change of the RTL needs a reason from a report, a review or a failing
test. The width is set by the five macro
columns (5 x 784.48 um with four gaps of 70 um and 20 um at each end), the
height by the bands below.

.. list-table:: Bands from north to south
   :header-rows: 1

   * - Band
     - Height (um)
     - Content
   * - North strip
     - 41.6
     - Collector flops, 166 ``dly_*`` pins, each tile's 40 delay pins above it
   * - Tile row
     - 427.14 plus halos
     - ``u_tile0`` (west) to ``u_tile3``, channels of 20.16 um
   * - Logic band
     - 325.08
     - Lane select and broadcast drivers under each tile, sequencer, transmit distance unit, register port at the west end
   * - Macro double row
     - 186.82 with halos of 11.34
     - Five columns of two macros back to back, row A in R0 facing south, row B in MX facing north
   * - South channel
     - 37.8
     - Row A's capture and address flops, 34 ``cmd_*`` pins in the middle

From west to east the macro columns are ``u_rxgeom`` under bank 1, bank 0
under bank 3, bank 2 under bank 5, bank 4 under bank 7, and bank 6 under
``u_txgeom``. The plan's logic band of 230 um overflowed global routing on
15,000 routing cells, because about 600 wires run its length (eight 56-bit
bank buses, the broadcast and the write data), so it takes the 325 um that
the 4:1 outline leaves.

8.2 Tile
--------

The tile's core is sized at the floorplan for its cells after scan at 58%
utilisation (the specification's figure), with an aspect of 2.1:1 along the
block's long axis. The routed tile measures 898.08 x 427.14 um. Placement,
the clock tree and timing repair bring the cells to 61.4% of the core
(run 17; 66.2% in release 1.1).
Inputs are on the tile's south edge and outputs on its north edge, on
Metal2. Tiles route signals on Metal1 to Metal4 with their grid on Metal5.
The top routes signals up to Metal5 and never over a tile.

8.3 Fanout
----------

No datapath or broadcast register drives more than 20 loads after
placement. The flow copies every register with more than 16 loads (counted
through buffers and inverters) after global placement and places each copy
at the centre of its share of the loads. In the tile this splits the root
row signs. At the top it splits the crossbar rotation (879 loads before),
the register port's address and the focus steps.

8.4 Ties
--------

Tied pins share their ties. The kit's fanout limit of 8 holds on a tie's
output like any other, so a tie drives up to eight pins. A tie's pull-up
is as wide as that of sg13g2_inv_1, whose slow rise at the 0.3 pF
capacitance limit is 1.87 ns, inside the 2.51 ns slew limit, so the
capacitance binds. Eight pins of 4.8 fF leave 0.26 pF, about 1.2 mm of wire
at 0.21 fF/um, which a star from the tie to eight pins at 150 um (40 rows)
just meets. The pins of each kind are taken along a Hilbert curve in its
eight orientations and cut greedily into groups within 150 um of their
centre, and the cut with the fewest groups is kept (``flow/tie_share.tcl``).
On the placed databases of release 1.1, a reach of 60 um gave 1,576 ties in
the block, 100 um gave 1,513 and 150 um gave 1,492.

9 Timing budgets
================

Port delays count from the mean clock arrival at the port registers.

.. list-table:: Port budgets, mode func
   :header-rows: 1

   * - Ports
     - Input (ns)
     - Output (ns)
     - Clock
   * - ``dly_*``
     -
     - 2.86
     - ``clk_core``
   * - ``cmd_*``
     - 3.2
     - 3.2
     - ``clk_core``
   * - ``cfg_*``
     - 10
     - 10
     - ``clk_cfg``

Uncertainty is 0.21 ns for setup and 0.05 ns for hold on ``clk_core``, and
0.6 and 0.05 ns on ``clk_cfg``, in both modes. OCV is 5% on cells and nets.
The tile's ports are registered at once on both sides, and the top drives
them from registers just south of the tile and receives them in the north
strip, so the tile is given 3.5 ns of each period at its ports.

10 Sizing
=========

The plan estimates 15,500 cells for each tile and 16,000 for the top's own
logic, 78,000 in all. The counts below are taken by ``scripts/cell_counts.tcl``
from the synthesised netlist of the frozen RTL and from the tile and top of
run 17, the release build of release 1.2 (run record 16). The top's
own cells exclude the four tiles and ten SRAMs, and no count includes fill.

.. list-table:: Cell counts by kind, release 1.2 flow
   :header-rows: 1

   * - Kind
     - Tile, synthesised
     - Tile, final
     - Top, synthesised
     - Top, placed
     - Top, final
   * - Logic
     - 12,096
     - 11,484
     - 13,715
     - 12,547
     - 12,547
   * - Flops (scan flops once placed)
     - 1,583
     - 1,583
     - 3,291
     - 3,291
     - 3,291
   * - Clock gates
     - 33
     - 33
     - 59
     - 59
     - 122
   * - Ties
     - 2
     - 199
     - 2
     - 696
     - 696
   * - Timing repair buffers
     - 0
     - 1,268
     - 0
     - 4,830
     - 5,447
   * - Register copies and their inverters
     - 0
     - 18
     - 0
     - 282
     - 282
   * - Clock tree buffers and delay cells
     - 0
     - 246
     - 0
     - 0
     - 856
   * - Hold buffers
     - 0
     - 191
     - 0
     - 0
     - 517
   * - Antenna diodes
     - 0
     - 2
     - 0
     - 0
     - 408
   * - Total
     - 13,714
     - 15,024
     - 17,067
     - 21,705
     - 24,166

The block holds 24,166 + 4 x 15,024 = 84,262 cells, against 99,998 in
release 1.1. What remains above the plan has these causes.

- Ties. Every register has a reset pin, so a register without a reset
  holds it high through a tie, and the SRAMs hold their test and mask pins
  through ties. From the floorplan each tied pin has a tie of its own, so
  that placement keeps them together, and after global placement the pins
  of each kind are cut along a Hilbert curve into groups of eight, the
  kit's fanout limit, within 150 um of their tie (section 8.4). The floor
  is 199 ties in a tile and 516 plus 175 at the top, 1,487 in the block,
  and the block has 1,492.
- Repair buffers. The band's nets run up to 4 mm, and repair buffers a net
  once its wire is longer than 1,305 um, the length at which a buffer pays
  for its own delay on the kit's wire (the resizer's figure), or where it
  breaks a slew, capacitance or fanout limit. 4,830 of the top's 5,447
  come from placement, most of them on the crossbar, the SRAM inputs, the
  scan enable and the register port, and the rest from the repairs of the
  routed top. The tile's route stage repairs to 1.2 ns of slack for the
  routed stage balance, which adds about 410 buffers to its 857.
- Clock trees. The fanout limit of 8 sets a floor of about 200 leaves in a
  tile and 430 at the top. The tile's tree is 246 cells, the top's 856, of
  which 34 are the trunk, 229 the delay cells that balance the groups and
  24 those of the trim on extracted parasitics (sections 5.3 and 5.4).
- Hold buffers. The tiles' port registers are timed from the mean clock
  arrival and the SRAM inputs need hold at the fast corner.

Synthesis' 1,167 mapping buffers are removed at the floorplan, and
placement copies 23 registers of large fanout (section 8.3).

``LANES`` = 2 comes nearest the plan (71,428 against 78,000). With one lane a
tile would hold about half the cells and the top would lose half its banks
and crossbar, about 45,000 cells in all.

11 Spare cells
==============

From release 1.3 the base layers of both levels are final. Each level holds
groups of spare cells, so that a later logic change can be made in the metal
layers alone (integration notes, section 11). A spare serves no function
until such a change connects it, and its outputs are left open. Every spare
is named ``spare_g<NN>_<kind>_<i>``, where ``<kind>`` is one of inv, nand2,
nor2, aoi21, oai21, mux2, xor2, buf, flop, tiehi, tielo and diode.

11.1 Group
----------

A group holds 13 cells in two rows and measures 24.48 x 7.56 um. The lower
row holds the scan flop, the ties and an antenna diode, and the upper row one
gate of each logic kind. Every kind is one that the design already uses. The
flop is the larger of its two sizes, so that a resize by timing repair can
only shrink it on its fixed site. The cells and the ties that hold their
inputs are listed below.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Row
     - Cell
     - Master
     - Width (um)
     - Inputs held
   * - Lower
     - ``flop_0``
     - sg13g2_sdfrbpq_2
     - 17.28
     - D low (``tielo_0``), RESET_B high (``tiehi_0``), others in section 11.3
   * - Lower
     - ``tiehi_0``
     - sg13g2_tiehi
     - 1.92
     - Drives 6 pins
   * - Lower
     - ``tielo_0``
     - sg13g2_tielo
     - 1.92
     - Drives 7 pins
   * - Lower
     - ``tielo_1``
     - sg13g2_tielo
     - 1.92
     - Drives 6 pins
   * - Lower
     - ``diode_0``
     - sg13g2_antennanp
     - 1.44
     - Pin open
   * - Upper
     - ``inv_0``
     - sg13g2_inv_1
     - 1.44
     - A low (``tielo_0``)
   * - Upper
     - ``nand2_0``
     - sg13g2_nand2_1
     - 1.92
     - A, B high (``tiehi_0``)
   * - Upper
     - ``nor2_0``
     - sg13g2_nor2_1
     - 1.92
     - A, B low (``tielo_0``)
   * - Upper
     - ``aoi21_0``
     - sg13g2_a21oi_1
     - 2.40
     - A1, A2, B1 low (``tielo_0``)
   * - Upper
     - ``oai21_0``
     - sg13g2_o21ai_1
     - 2.40
     - A1, A2, B1 high (``tiehi_0``)
   * - Upper
     - ``mux2_0``
     - sg13g2_mux2_1
     - 4.80
     - A0, A1, S low (``tielo_1``)
   * - Upper
     - ``xor2_0``
     - sg13g2_xor2_1
     - 3.84
     - A, B low (``tielo_1``)
   * - Upper
     - ``buf_0``
     - sg13g2_buf_1
     - 1.92
     - A low (``tielo_1``)

The ties of a group drive only its own spares. Each drives at most seven
pins, one below the kit's fanout limit of 8, so the 19 tied pins need three
ties, and a later change finds a constant within reach in the group's own
ties. The tie sharing of section 8.4 leaves every ``spare_*`` tie alone.
The diode's pin is left open, for an antenna repair in metal only.

11.2 Sites and spacing
----------------------

The groups are placed by ``flow/spares.tcl`` in the placement stage, after
global placement and the register copies and before the scan stitch. The
logic cells are the cells that a logic change would touch: synthesised
gates, flops, clock gates and register copies. Ties and the buffers of
repair and of the clock tree are not logic cells. ``flow/spare_sites.py``
sorts the logic cells into bins of 10 um and takes candidate sites two rows
high on legal rows, clear of macros and blockages, every 9.6 um along every
third row. It then covers the bins in one sweep across the core. Each bin
that no group reaches yet gets the site within reach that reaches the most
bins still uncovered, a group whose bins are all reached by others is
dropped, and two groups whose own bins one site reaches are replaced by
that site. The sweep runs in each of the four directions and the one with
the fewest groups is kept. Cells that the floorplan fixes (the SRAMs'
capture registers) are logic cells to reach as well as sites to avoid. The
reach is the spacing less a margin of 10 um, because legalisation and repair
move logic cells after the groups are placed. Every group is placed FIRM on
its site, so it is legal and no later stage moves it. Every spare but the
flop is ``dont_touch``. The flop is left free because the tree builder stops
on a ``dont_touch`` sink, and repair cannot buffer a net with a
``dont_touch`` load (RSZ-3006 on ``scan_en``).

The spacing is the largest Manhattan distance allowed from a logic cell of a
level to the centre of its nearest group. The spares, with their ties,
diodes and the clock cells that drive only spare flops, may take at most 3%
of a level's cells, spares included. In the tile the spacing is 150 um, and
the groups lie in its core.

At the top the spacing is derived from that budget. With the 24,166 own
cells of release 1.2, the share allows s spare cells where
s <= 0.03 (24,166 + s), so at most 747, or 57 groups of 13. On the placement
of release 1.2 the cover took 57 groups at 185 um and 53 at 200 um, so the
top takes 200 um and keeps the rest of the budget, about 58 cells, for the
clock cells of the spare flops. An exact cover of the logic cells of release
1.2's routed top, solved once as a check of the method, needs 46 groups at
200 um and 69 at 150 um. Even exactly covered, 150 um would take 897 cells,
so the top cannot keep the tile's spacing. The top's groups lie in the logic
band, in the south channel beside the capture and address registers, in the
north strip beside the collector, and at the west end beside the register
port.

11.3 Clock and scan of the spare flops
--------------------------------------

Each spare flop is clocked by the ungated net of a clock port, so that a
later change can use it anywhere in that clock's logic. A group takes the
port of its nearest flop, traced back through that flop's clock gate, and
the group nearest the middle of each clock's flops takes that clock, so
``clk_cfg`` has a spare flop beside the register port. The flop's pins are
connected as follows.

.. list-table:: Pins of a spare flop
   :header-rows: 1

   * - Pin
     - Connection
   * - CLK
     - Ungated net of the clock port of its nearest flop
   * - SCE
     - ``scan_en``
   * - D
     - Tied low
   * - RESET_B
     - Tied high, inactive
   * - SCD, Q
     - Chained by the scan stitch into a chain of its clock, of at most 250 flops

In the tile the spare flops are cut into groups of up to eight under
sg13g2_buf_8 buffers, which hang under one buffer of their own on the root,
so no clock cell of the design drives a spare flop. The balance delays that
branch as one group. Those buffers and their delay cells drive only spare
flops and count with the spares, so the tile's bar of 250 clock tree cells
applies to the rest of the tree. At the top each spare flop of ``clk_core``
joins the ungated registers of its region and zone (section 5.3), and any
clock cell that ends up driving spare flops alone counts with the spares.

11.4 Later stages
-----------------

No later stage moves a group, and repair may only shrink a spare flop. The
spares count in a class of their own in ``scripts/cell_counts.tcl``, ahead
of every other class, so that their ties, diodes, flops and clock cells
count nowhere else. ``make targets-check`` gives them a line of their own,
checks the share and spacing of each level, and holds the rest of the block
to the targets of release 1.2. ``make handoff`` lists each level's groups
and the free pins of their ties in the hand-off views (integration notes,
section 11.2).

The spacing is measured there from the logic cells as section 11.2 defines
them, on the final database. The figures of the release build (run 19) are
given below.

.. list-table:: Spares of run 19
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Limit
   * - Groups
     - 18
     - 52
     -
   * - Spare cells, spare-only clock cells included
     - 239
     - 716
     -
   * - Clock cells that drive only spare flops
     - 5
     - 40
     -
   * - Share of the level's cells (%)
     - 1.57
     - 2.91
     - 3
   * - Farthest cell from a group's centre (um)
     - 140.91
     - 199.47
     - 150 (tile), 200 (top)
   * - Clock tree cells, spares left out
     - 247
     -
     - 250 (tile)
   * - Longest scan chain, spare flops included
     - 161
     - 230
     - 250

The reach of 190 um at the top leaves 10 um for the later stages, and the
farthest logic cell of the final top (``u_collect.g_tile[3].data[18]`` in
the north strip, 199.47 um from group 44) used nearly all of it.
