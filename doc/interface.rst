==========================================
Pumori-FDG focal-delay generator interface
==========================================

1 Overview
==========

The block has three interfaces. The delay stream leaves on the north edge, line
commands enter on the south edge, and the register port, both clocks, both
resets and scan sit on the west edge. The delay stream and the line commands
are synchronous to ``clk_core``. The register port is synchronous to
``clk_cfg``, which is asynchronous to ``clk_core``.

Cycle numbers below count rising edges of ``clk_core``. "Edge a" is the edge at
which an event is sampled, and "the cycle after edge a" is the clock period that
begins there.

2 Ports
=======

2.1 North edge
--------------

The delay stream carries one channel group of one line slot per cycle. The
registers that drive it are the last stage of the block, and the beamformer
samples them at the next rising edge of ``clk_core``.

.. list-table:: North edge ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dly_valid``
     - out
     - 1
     - A group is on ``dly_data`` in this cycle
   * - ``dly_slot``
     - out
     - 2
     - Line slot of the group
   * - ``dly_group``
     - out
     - 3
     - Channel group g; the group holds channels 8g to 8g+7
   * - ``dly_data``
     - out
     - 160
     - Delay of channel 8g+j in bits 20j+19 to 20j, 20-bit unsigned

There is no backpressure. While ``dly_valid`` is low, ``dly_slot``,
``dly_group`` and ``dly_data`` keep the values of the previous cycle. Their
values are undefined from power-up until the first valid group, and a core
reset keeps them.

2.2 South edge
--------------

Line commands use a valid and ready handshake. A command is transferred at a
rising edge at which ``cmd_valid`` and ``cmd_ready`` are both high. The source
holds ``cmd_valid`` high and ``cmd_data`` steady from the cycle in which it
raises ``cmd_valid`` until the transfer.

.. list-table:: South edge ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cmd_valid``
     - in
     - 1
     - A command is on ``cmd_data``
   * - ``cmd_ready``
     - out
     - 1
     - The command register is empty, run is enabled and the core is out of reset
   * - ``cmd_data``
     - in
     - 32
     - Line command (section 3)

``cmd_ready`` comes from a register, gated by the second stage of the core
reset synchroniser, which is also a register. It is low in the cycle before the
core reset acts, while the core is in reset (section 5.3) and while the run bit
of the control register is clear.

2.3 West edge
-------------

The register port is a four-phase request and acknowledge handshake on
``clk_cfg``. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
(for a write) ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises. It
then lowers ``cfg_req`` and waits for ``cfg_ack`` to fall before the next
request. At the rated clocks and outside resets, ``cfg_ack`` rises within 8
``clk_cfg`` cycles of the edge that first samples ``cfg_req`` high, and falls
within 5 cycles of the edge that first samples it low.

.. list-table:: West edge ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 140 MHz
   * - ``clk_cfg``
     - in
     - 1
     - Register port clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asynchronous
   * - ``rst_cfg_n``
     - in
     - 1
     - Register port reset, active low, asynchronous
   * - ``cfg_req``
     - in
     - 1
     - Request level
   * - ``cfg_ack``
     - out
     - 1
     - Acknowledge level
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - Word address (section 4)
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - Test mode; 0 in functional operation
   * - ``scan_in``
     - in
     - 56
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 56
     - Scan chain outputs

``cfg_ack`` and ``cfg_rdata`` come from registers. ``cfg_rdata`` is loaded
only when ``cfg_ack`` rises after a read, and holds its value otherwise. A
write never changes it.

3 Line commands
===============

3.1 Format
----------

The command word selects a line of a geometry table and the slot that will
run it.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - ``line``
     - Line number within the geometry table
   * - 7
     - ``table``
     - Geometry table t (0 or 1)
   * - 9:8
     - ``slot``
     - Line slot that runs the line
   * - 10
     - ``start``
     - 1 starts every loaded slot together
   * - 31:11
     - reserved
     - Must be zero

3.2 Loading and starting
------------------------

Each slot is idle, loaded, starting or active. The command register holds one
command. It moves into its slot at the edge m after the edge a at which it was
accepted (m = a + 1), unless the slot is starting or active, in which case it
waits until the slot is idle (section 3.3). Both geometry words of the line
(word 128t + line of each geometry table) are read at edge m + 1, and the slot
registers are loaded from them at edge m + 3. The slot counts as loaded from
edge m, and the ``loaded`` bit of ``STATUS`` is set then. A command for a
loaded slot replaces the line that was loaded there. While a command waits,
``cmd_ready`` stays low, so a command for a busy slot holds back the commands
behind it.

A command with ``start`` set marks, at its move, every loaded slot, its own
included, as starting. A start command that waits for its slot marks the slots
when it moves. The starting slots become active together at the next frame start
(section 3.3) and run their lines in that frame and the frames after it. A
command with ``start`` clear only loads its slot.

A command with any reserved bit set is dropped at its transfer and never takes
the command register, so ``cmd_ready`` stays high. It loads nothing, starts
nothing and sets the command error bit of the status register.

3.3 Frames and turns
--------------------

The core runs a frame of 32 cycles. Slot s owns cycles 8s to 8s+7 of every
frame (its turn) and issues channel groups 0 to 7 of the line's current focal
point, one group per cycle. A slot that is not active issues nothing in its
turn, and ``dly_valid`` is low in those cycles. Each active line advances one
focal point per frame, so each line is refreshed every 32 cycles (8 samples of
the beamformer's 35 MHz sample clock), and the stream carries eight delays in
every cycle while four lines are active.

The delay of group g of focal point k of slot s is on ``dly_*`` 15 cycles
after its turn cycle, so the stream repeats the frame schedule with a fixed
offset.

When a start command moves at edge m while no slot is active or starting, the
frame counter restarts, and group g of focal point k of slot s is on ``dly_*``
in the cycle after edge m + 37 + 8s + 32k + g. For a command whose slot was free,
m = a + 1 and the first group leaves after edge a + 38. A slot whose last turn
ends at edge m still counts as active at m. When other lines are running, the
frame keeps its phase. The new lines then start in the first frame whose slot
0 output cycle lies at or after the cycle after edge m + 37, which is at most
31 cycles later, and every line started by the same command starts in that
frame.

A line of n focal points is active for n frames. Its slot is idle from the
edge that ends its last turn, and a command waiting for it moves at the next
edge.
A line whose focal count is zero is loaded and started like any other and
issues nothing; its slot becomes idle at the end of its first turn.

3.4 Delay computation
---------------------

For lane j (0 to 7) of group g, the channel is 8g + j and the element is
e = (a + 8g + j) mod 256 of probe table p, where a and p come from the
transmit geometry. With the element's x, z and lens, the focus (xf, zf) of the
focal point and the transmit origin (xo, zo), the delay is

.. code-block:: text

   tx    = floor(sqrt((xf - xo)^2 + (zf - zo)^2))
   d     = floor(sqrt((x - xf)^2 + (z - zf)^2))
   delay = min(tx + d + lens, 2^20 - 1)

The focus of focal point k is held in accumulators of 24 bits with 6
fraction bits, started at xf0 and zf0 and stepped by step_x and step_z after
every turn. The integer part (bits 23:6, floor) is the 18-bit focus
coordinate. The accumulators wrap modulo 2^24.

4 Registers
===========

4.1 Register map
----------------

Addresses are 32-bit word addresses. Table words are 64 bits wide and are
reached as two halves. Every register is in the ``clk_core`` domain.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000 to 0x3FF
     - ``ELEM``
     - R/W
     - Element tables. Bit 9 is the probe table p, bits 8:1 the element e, bit 0 the half
   * - 0x400 to 0x5FF
     - ``RXGEOM``
     - R/W
     - Receive geometry. Bit 8 is the table t, bits 7:1 the line, bit 0 the half
   * - 0x600 to 0x7FF
     - ``TXGEOM``
     - R/W
     - Transmit geometry, laid out as ``RXGEOM``
   * - 0x800
     - ``CONTROL``
     - R/W
     - Bit 0 ``run``; other bits read 0
   * - 0x801
     - ``STATUS``
     - R/W1C
     - Slot states and sticky errors (section 4.4)
   * - other
     -
     - R
     - Read 0; writes have no effect

Half 0 holds bits 31:0 of the table word and half 1 bits 63:32. A write of half 0
is kept in a staging register. A write of half 1 writes the whole word, with
the write data as bits 63:32 and the staging register as bits 31:0, so that no
reader sees a torn word. A read of either half reads the table word. The
staging register is shared by all tables and is cleared by neither reset.

4.2 Table words
---------------

The table words have the following layouts. Unused bits are stored and read
back, and have no effect.

.. list-table:: Element word (``ELEM``)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 17:0
     - x
     - 18-bit two's complement
   * - 35:18
     - z
     - 18-bit two's complement
   * - 55:36
     - lens
     - 20-bit unsigned
   * - 63:56
     - unused
     -

.. list-table:: Receive geometry word (``RXGEOM``)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 17:0
     - xf0
     - 18-bit two's complement, first focus
   * - 35:18
     - zf0
     - 18-bit two's complement
   * - 49:36
     - step_x
     - 14-bit two's complement with 6 fraction bits, focus step per frame
   * - 63:50
     - step_z
     - as step_x

.. list-table:: Transmit geometry word (``TXGEOM``)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 17:0
     - xo
     - 18-bit two's complement, transmit origin
   * - 35:18
     - zo
     - 18-bit two's complement
   * - 43:36
     - a
     - First element of the aperture, 0 to 255 (element indices wrap modulo 256)
   * - 44
     - p
     - Probe table
   * - 56:45
     - n
     - Focal points of the line, 0 to 4095
   * - 63:57
     - unused
     -

All coordinates and distances share one LSB: 1/16 of the sound path in one
35 MHz sample.

4.3 Control register
--------------------

``run`` resets to 0. While it is 0, ``cmd_ready`` is low and no command is
accepted. A command already in the command register still moves, and lines that
are loaded, starting or active go on. The host loads the tables and then sets
``run``.

4.4 Status register
-------------------

The status register shows the slot states and two sticky error bits.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Description
   * - 3:0
     - ``active``
     - R
     - Bit s is set while slot s is active
   * - 7:4
     - ``loaded``
     - R
     - Bit 4+s is set while slot s is loaded or starting
   * - 8
     - ``table_error``
     - R/W1C
     - An element table access was refused because lines were running
   * - 9
     - ``command_error``
     - R/W1C
     - A command with a reserved bit set was dropped
   * - 31:10
     -
     - R
     - 0

A status read marks each error bit that it returns as 1 as reported. Writing 1
to an error bit clears it only if it is marked, and removes the mark. Every
error event removes the mark of its bit. An error that is set after the last
status read therefore survives a clear, including a clear that the register
port serves a second time after a reset of one domain (section 5.3).

5 Requests that meet
====================

5.1 Element tables while lines run
----------------------------------

With four lines active every bank is read in every cycle. An access to
``ELEM`` while any slot is starting or active is acknowledged without effect.
A write changes neither the table nor the staging register, a read returns 0,
and ``table_error`` is set. The delay stream is not disturbed. An access while
every slot is idle or loaded is performed normally.

5.2 Geometry tables and line loads
----------------------------------

A line load reads both geometry tables at edge m + 1. A register-port access
to a geometry table is performed at the first edge at which no line load reads
that table, which is at most one cycle later than it would be otherwise. When
both want the table at the same edge, the line load goes first and reads the
old word. To be sure that a line uses a new geometry word, the host waits for
``cfg_ack`` of the write before it sends the command.

5.3 Resets
----------

The two resets are independent. Each is asserted and released asynchronously
at its pin, and is synchronised in both directions in its own domain, so that
every register it clears changes at a clock edge. A domain is in reset from the
third rising edge of its clock after its reset pin falls until the third rising
edge after the pin rises.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - The synchroniser and one clearing edge, with margin
   * - ``rst_cfg_n``
     - 10 ``clk_cfg`` cycles (200 ns)
     - Longer than the longest core access (8 ``clk_core`` cycles) plus the request synchroniser, so that the core has finished any access before the port can start the next

Both clocks must run during a reset. ``clk_cfg`` may stop while ``cfg_req``
and ``cfg_ack`` are both low. A request that the host holds through the reset
is served after it as a new access.

A core reset alone clears the slots, the command register, the frame counter,
the valid bits of every pipeline stage, ``run``, the error bits and their marks,
and the core side of the register port. ``cmd_ready`` is low from the second
edge after ``rst_core_n`` falls, so that no command is transferred at the
third, at which the reset acts, and ``dly_valid`` is low from the third edge.
The tables and the staging register keep their contents, and the delay
stream's outputs other than ``dly_valid`` keep their values (section 2.1). A
table write is done completely or not at all. A register-port request that is in flight is
not acknowledged while the core is in reset, and is served after the core
leaves reset, possibly for a second time.

A register-port reset alone lowers ``cfg_ack`` and drops the request that the
port holds. The core finishes an access that it has already accepted, and does
not acknowledge it. The core's registers, lines and delay stream are not
affected. The host repeats the access that was cut off.

Every access is idempotent, so an access served twice leaves the same state as
one served once. A table write served again writes the same word, because the
staging register keeps its value through both resets. A status clear served
again clears only marked bits (section 4.4).

No port acknowledges a transfer while the logic behind it is in reset. An
acknowledge that the core raised before its reset took effect can still reach
``cfg_ack`` up to three ``clk_cfg`` cycles later, because it is already in the
port's synchroniser. The access it acknowledges was completed before the reset.
