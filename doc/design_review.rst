====================================
Pumori-FDG design review of the plan
====================================

1 Findings
==========

The plan was read against the requirements by readers who had no part in it,
each working concrete cases through it. Every fault below was shown with a
failing case, and the plan or the specification was changed to remove it. The
last column names the test or run that covers the fix. Every testbench run
named there passes on the RTL.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile stage holding only the 19-bit subtract (about 2 ns) next to a stage of two full-width root rows (4 to 5.8 ns) misses the 0.714 ns balance limit by 2.5 ns or more
     - serious
     - Stage map derived from per-stage delays: subtract with the partial products, the 38-bit add with the reduction, tx + lens added early, root rows grouped by width (specification, section 2.3)
     - Stage balance script on the routed tile with extracted parasitics: spread 0.675 ns, passes (run record 05)
   * - R2
     - An iterative root at two or three rows a cycle either misses the stage budget or needs 40 cycles for four lines in a 32-cycle frame, so slot 3 would use a stale transmit distance
     - serious
     - ``fdg_txd`` is the lane's own distance pipeline, fully pipelined and fed once per turn (specification, section 3.1)
     - Testbench runs workload and frames (four lines from one start, every delay against the model); placed timing of ``fdg_txd``
   * - R3
     - With toggle handshakes a core reset during a write acknowledges a write that was never done, and a port reset alone starts a phantom transfer
     - serious
     - Four-phase level handshake; the port starts a request only while the synchronised acknowledge is low and acknowledges only on its rise
     - Testbench runs core_reset, cfg_reset and resets (each reset swept over every cycle of a transfer, an access in the first cycle after each reset)
   * - R4
     - With four lines active every bank is read every cycle, so an element access that waits for a free cycle hangs; a word written in two halves a frame apart is read torn (up to 2^17 LSB of z)
     - serious
     - Element access while lines run is acknowledged at once with no effect and a sticky error; geometry access waits at most one cycle; half 0 is staged and the word is written at once with half 1
     - Testbench runs workload (element access during full streaming) and registers (geometry reads and writes racing line loads)
   * - R5
     - Control and status on ``clk_cfg`` read core events unsynchronised and lose one-cycle events most of the time
     - serious
     - All control and status registers on ``clk_core``, reached through the handshake
     - Sign-off crossings on the final netlist; testbench run registers (sticky errors and their clear)
   * - R6
     - Metal1 and Metal5 are both horizontal, so Metal5 straps at a 50 um pitch reach about 10 of 129 tile rails and the grid check fails
     - serious
     - Metal4 straps join the rails to the tile's Metal5 straps (specification, section 7)
     - Sign-off grid and drop checks of the tile pass; drop 0.24% against 1.5% (run record 05)
   * - R7
     - A stage added only to the bank bus pairs group g's elements with the next group's focus, transmit distance and tag
     - minor
     - Any added stage goes into the bank bus, the lane select and the broadcast at once
     - ``scripts/latency.py`` (tile 11, read to delay out 14, the same in every tile) and the testbench's model comparison
   * - R8
     - ``LANES`` = 1 left 512 elements in four banks of 64 words
     - minor
     - ``LANES`` = 1 would use four 256 x 64 banks; it is not implemented
     - None, since ``LANES`` = 2
   * - R9
     - An asynchronous core reset can move a macro's address or write enable inside its setup and hold window and corrupt a stored word
     - minor
     - The macro control and address flops take the reset synchronously
     - Testbench run core_reset (a core reset in each cycle of a table write, tables read back)
   * - R10
     - Reserved command bits were unread, so the sign-off structure check fails on unread inputs
     - minor
     - Reserved bits must be zero; a command with one set is accepted, dropped and sets a sticky error
     - Testbench run registers (reserved bits set)
   * - R11
     - Two straight macro rows each holding a 118.78 um geometry macro need 237.6 um, not 190 um
     - minor
     - Geometry macros in the two end columns, each paired with a bank; band about 205 um
     - Floorplan check in CI (macro orientations, halos, channels)
   * - S1
     - Lines of one transmit sent at frame cycles 0, 2, 4 and 6 start in different frames, so slot 3 runs one focal point ahead of the others for the whole line and the beamformer pairs delays with the wrong samples
     - serious
     - Commands load slots, and a start flag (command bit 10) starts every loaded slot in one frame, restarting an idle frame counter so that the first output comes a fixed time after the move (interface, section 3.3)
     - Testbench run frames (slots loaded by separate commands start in one frame at the stated cycle)
   * - S2
     - A core reset asserted just before an edge during a geometry write can reach the macro control flops' inputs at different times, so A_MEN and A_WEN stay set while an address bit is already cleared, and a different word is written
     - serious
     - The assertion of each reset is synchronised as well as its release, and every register takes it synchronously, upstream state included (specification, section 5.2)
     - Sign-off crossings (each reset reaches only its synchroniser); testbench run core_reset
   * - S3
     - A port reset clears the request, address and data while the core may still copy them, so the core can write a partly cleared address; a core reset can clear the read data after the acknowledge entered the port's synchroniser
     - serious
     - Address, write flag, write data and read data are held in registers without reset, loaded only for a new transfer; the port reset is longer than the core's longest access plus the synchroniser (interface, section 5.3)
     - Testbench runs cfg_reset and core_reset (each reset swept over a transfer, tables read back afterwards)
   * - S4
     - A core reset between the write of half 1 and the port's acknowledge clears the staged half 0, so the repeated access stores the word with zeros in bits 31:0; a write-1-to-clear served again after a port reset erases an error that was set in between
     - serious
     - The staging register is cleared by neither reset; a clear acts only on error bits returned by a status read since the previous clear (interface, sections 4.1 and 4.4)
     - Testbench runs core_reset (reset during a half-1 write) and cfg_reset (a clear served again after a port reset)

The readings also worked the bank and word addressing for first elements 0, 5,
191 and 192, the number widths, the geometry word layouts, the tile and macro
areas, the pin counts on every edge, the SRAM read capture margin, the bank
bus delay, the scan chain counts, the register fanouts and the north-edge
output budget, and found them consistent.

2 Release 1.3
=============

The plan of release 1.3 places spare cells at both levels and repairs
antennas so that the base layers can be made final. It was read against the
flow of release 1.2 in one further reading, which looked for faults at
limits, on errors and at mode changes. Every fault below was shown with a
failing case, and the plan was changed to remove it. The last column names
the check or run that covers the fix. Run 19 is the release build of
release 1.3 as repaired, and the check of R16 needs a metal-only change, so
it is not run in this release.

.. list-table:: Review findings, release 1.3
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The scan stitch runs straight after global placement and chains every cell with a scan input. A spare flop with its clock left open stops the stitch, one with its scan enable tied is chained but never shifts, and one added after the stitch lies in no chain
     - serious
     - Spares are placed between global placement and the stitch. Each spare flop takes the ungated clock of the registers around it, ``scan_en`` on its scan enable, D tied low and its reset held inactive, and is chained with the flops of its clock (specification, section 11.3)
     - Scan shift through every chain of the routed netlists at both levels, with the spare flops counted in the chain lengths (run 19)
   * - R13
     - The planned tile tree holds 246 cells against the bar of 250, with nearly every leaf at the fanout limit of 8 and the root at seven of eight. Spare flops spread over the tile need group buffers, a root level and balance cells of their own, and the bar fails
     - serious
     - Clock cells that drive only spare flops count with the spares, within their 3%, and the bar of 250 applies to the rest of the tree
     - ``make targets-check``, with the spares on a line of their own (run 19)
   * - R14
     - ``flow/tie_share.tcl`` cuts every tied pin of a kind into groups of eight, so spare pins would share ties with the logic, the ties could not be counted apart, and a later change could find no tie below its fanout limit
     - serious
     - Each group has its own tie-high and two tie-lows, each driving at most seven of its own spares' pins, and the tie sharing leaves every ``spare_*`` tie alone (specification, section 11.1)
     - ``make targets-check`` (ties outside the spares at most 1,500, run 19); spare lists in the hand-off views (run 19)
   * - R15
     - The south channel's capture and address registers lie about 212 um from the logic band, and covering the band, the channel, the north strip and the ends of the tile row at 150 um takes about 75 groups, over 3% of the top's cells
     - serious
     - The south channel is a group location, and the top's spacing is derived from the 3% budget at 200 um. The tile keeps 150 um (specification, section 11.2)
     - ``make targets-check``, spacing and share of each level, both met at both levels in run 19
   * - R16
     - The flow's detailed routing runs ``repair_antennas`` and places fill after every route, so a later change that reroutes a spare's inputs with it adds diodes and fill, which the frozen check of the base layers fails
     - serious
     - Each group holds an antenna diode with its pin open. The steps of a metal-only change repair antennas by a layer change or with that diode only, and add no cell and no fill (integration notes, section 11.3)
     - Sign-off's frozen check on the next metal-only change, following the integration notes' steps. Not run in this release
