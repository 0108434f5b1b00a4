======================================================
Run record 13: power, cells and buffers of release 1.1
======================================================

Run 13 builds nothing. It measures run 12 (release 1.1, the build of run
record 11) before the area and power recovery work, so that each change
can cite a finding below. The inputs are run 12's routed databases
(``7_final.odb``), its stage logs, and the sign-off power tables, which
sign-off computed at the typical corner (1.20 V, 25 C) over the workload
window of the testbench (2,277.6 ns at the top, 2,284.8 ns at the tile).
The scripts are ``scripts/power_groups.py``, ``scripts/cell_counts.tcl``
(with ``CELL_UNITS=1`` for the table by unit), ``scripts/repair_buffers.tcl``
and ``scripts/gate_activity.py``. Every figure is from run 12.

Power by group
==============

``power_groups.py`` sorts each row of the sign-off power table by the
rules of ``cell_counts.tcl``. A buffer or inverter on a net traced from
``clk_core`` or ``clk_cfg`` through buffers and clock gates is counted
with the tree. The register clock pins are separated by estimate: the
mean internal energy of one rise and one fall on the CLK pin, from the
typical Liberty table at 80 ps, times half the pin's own toggle rate in
the workload activity. That share is taken out of each register's internal
power. Sign-off's ``clock_power_mw`` is the tree and the gates alone
(12.286 mW at the tile, 20.035 mW at the top), and the script's sums match
it to the microwatt.

The top's table carries each tile as one Liberty macro with its leakage
only (3.44 uW, no internal or switching power). Sign-off's ``power_mw`` of
236.304 mW is the table's 95.900 mW plus four times the tile's own
35.101 mW, so the tiles below are taken from the tile's own sign-off.

The table gives the power by group at both levels, in mW.

.. list-table:: Power by group, run 12, typical corner
   :header-rows: 1

   * - Group
     - Tile cells
     - Tile
     - Top cells
     - Top, own cells
   * - Clock tree buffers
     - 801
     - 12.081 (34.4%)
     - 2,257
     - 19.511 (20.3%)
   * - Clock gates
     - 33
     - 0.204
     - 125
     - 0.524
   * - Register clock pins (estimate)
     - 1,601
     - 4.591 (13.1%)
     - 3,574
     - 5.209 (5.4%)
   * - Registers, other than clock pins
     - 1,583
     - 10.403 (29.6%)
     - 3,291
     - 10.825 (11.3%)
   * - Register clones
     - 18
     - 0.081
     - 283
     - 0.360
   * - Logic
     - 11,484
     - 6.510 (18.5%)
     - 12,548
     - 2.978 (3.1%)
   * - Timing repair buffers
     - 859
     - 1.064 (3.0%)
     - 9,111
     - 11.875 (12.4%)
   * - Hold buffers
     - 136
     - 0.166
     - 683
     - 0.476
   * - Ties
     - 1,592
     - 0.0001
     - 5,515
     - 0.0003
   * - SRAM macros
     - 0
     - 0
     - 10
     - 44.127 (46.0%)
   * - Total of the table
     -
     - 35.101
     -
     - 95.900
   * - Clock network (tree, gates, pins)
     -
     - 16.876 (48.1%)
     -
     - 25.244 (26.3%)
   * - Four tiles, by the tile's sign-off
     -
     -
     - 4
     - 140.404
   * - Block
     -
     -
     -
     - 236.29

The eight banks take 5.51 mW each, nearly all of it internal::

  u_feed.u_bank0.u_sram  RM_IHPSG13_1P_64x64_c2_bm_bist  0.0054977587424218655  1.613667882338632e-5  4.950389609348349e-8  0.005513944663107395
  u_seq.u_rxgeom.u_sram  RM_IHPSG13_1P_256x64_c2_bm_bist 1.0466013918630779e-5  5.8042012085479655e-8 1.9801549910880567e-7 1.0722071237978525e-5

Power by unit
=============

A cell named in the hierarchy keeps its unit (the first level of its name,
and at the tile the lane). A flat cell (a Yosys ``_NNN_`` name or a
resizer buffer) takes the unit of its output net, or else the most common
unit of the cells on its nets, repeated until nothing changes. Clock tree
buffers are named after the net they drive. The table gives the top's
units in mW.

.. list-table:: Top power by unit, run 12
   :header-rows: 1

   * - Unit
     - Tree
     - Clock pins
     - Registers
     - Logic
     - Repair
     - SRAM
     - Total
   * - ``u_feed``
     - 11.068
     - 3.326
     - 7.658
     - 2.026
     - 9.137
     - 44.105
     - 77.973
   * - ``u_bcast``
     - 2.739
     - 0.870
     - 0.999
     - 0.000
     - 0.258
     - 0
     - 4.918
   * - ``u_collect``
     - 1.282
     - 0.478
     - 0.982
     - 0.000
     - 0.248
     - 0
     - 3.394
   * - ``u_txd``
     - 1.547
     - 0.234
     - 0.689
     - 0.361
     - 0.174
     - 0
     - 3.117
   * - ``u_regs``
     - 0.903
     - 0.072
     - 0.134
     - 0.442
     - 1.239
     - 0
     - 2.850
   * - ``u_seq``
     - 1.022
     - 0.221
     - 0.353
     - 0.148
     - 0.324
     - 0.021
     - 2.172
   * - Cells on the tile pins (``u_tile0`` to ``u_tile3``)
     - 0.950
     - 0
     - 0
     - 0
     - 0.494
     - 0
     - 1.460

At the tile, lane 0 takes 16.864 mW and lane 1 16.809 mW (of which clock
tree 5.532 and 5.680 mW, clock pins 2.235 and 2.186 mW, registers 5.063 and
5.024 mW, logic 3.292 and 3.219 mW, repair 0.519 and 0.540 mW). The
broadcast input registers behind ``g_gate`` take 1.257 mW and the input
gate ``u_t1_gate`` 0.172 mW.

Cell counts
===========

``cell_counts.tcl`` on the two final databases gives the counts by kind.

.. list-table:: Cells by kind, run 12
   :header-rows: 1

   * - Kind
     - Tile cells
     - Tile area (um2)
     - Top cells
     - Top area (um2)
   * - Ties
     - 1,592
     - 11,554.1
     - 5,515
     - 40,025.7
   * - Clock gates
     - 33
     - 1,017.9
     - 125
     - 3,855.6
   * - Clock tree buffers
     - 801
     - 18,893.3
     - 2,257
     - 45,427.1
   * - Hold buffers
     - 136
     - 2,220.8
     - 683
     - 11,164.0
   * - Timing repair buffers
     - 859
     - 8,732.7
     - 9,111
     - 138,137.5
   * - Register clones
     - 18
     - 636.9
     - 283
     - 12,180.1
   * - Scan flops
     - 1,583
     - 100,537.7
     - 3,291
     - 209,443.4
   * - Logic
     - 11,484
     - 103,128.7
     - 12,548
     - 109,905.5
   * - Antenna diodes
     - 3
     - 16.3
     - 149
     - 811.0

With ``CELL_UNITS=1`` the same script counts by unit. The top's units:

.. list-table:: Top cells by unit, run 12
   :header-rows: 1

   * - Unit
     - Ties
     - Tree
     - Hold
     - Repair
     - Scan flops
     - Logic
     - Total
   * - ``u_feed``
     - 2,786
     - 802
     - 170
     - 4,287
     - 1,052
     - 3,425
     - 12,759
   * - ``u_txd``
     - 577
     - 386
     - 13
     - 1,090
     - 572
     - 5,351
     - 8,031
   * - ``u_seq``
     - 1,239
     - 428
     - 62
     - 1,605
     - 819
     - 2,738
     - 6,978
   * - ``u_regs``
     - 441
     - 267
     - 146
     - 775
     - 376
     - 1,027
     - 3,181
   * - ``u_bcast``
     - 302
     - 237
     - 5
     - 412
     - 302
     - 4
     - 1,283
   * - ``u_collect``
     - 166
     - 106
     - 132
     - 250
     - 166
     - 3
     - 835
   * - ``u_tile0`` to ``u_tile3`` (cells on the tile pins)
     - 0
     - 31
     - 155
     - 688
     - 0
     - 0
     - 897

At the tile, lane 0 holds 8,259 cells (776 ties, 363 tree, 83 hold, 422
repair, 771 scan flops, 5,822 logic) and lane 1 8,049 (766, 386, 53, 422,
762, 5,641). The netlists show what the ties drive: at the tile each of
the 1,592 ties drives the RESET_B pin of one register without reset
(``sg13g2_sdfrbpq`` with RESET_B held high). At the top 3,471 ties do the
same and the other 2,044 each hold one SRAM pin (the BIST inputs, the byte
mask and A_DLY), 204 for each bank and 206 for each geometry SRAM.

Repair buffers at the top
=========================

``repair_buffers.tcl`` traces each resizer-named buffer up to the cell or
port that drives its tree and down to the loads, and classes the tree by
its driver and loads. The prefix of the name tells the step that made the
buffer. In repair_design, ``wire`` splits one wire segment that is over
the length limit or over the slew or capacitance limit, and at a Steiner
junction ``max_length``, ``max_cap`` and ``load_slew`` name the limit that
was broken, length first. The ``place`` buffers are those that
repair_design made inside timing-driven global placement, which kept its
changes: the first two passes below (3,609 buffers) ran there, and 3,522
``place`` buffers remain in the final database. The counts of each pass,
from the stage logs::

  4_place.log  [INFO RSZ-0034] Found 357 slew violations.
  4_place.log  [INFO RSZ-0035] Found 208 fanout violations.
  4_place.log  [INFO RSZ-0036] Found 420 capacitance violations.
  4_place.log  [INFO RSZ-0037] Found 533 long wires.
  4_place.log  [INFO RSZ-0038] Inserted 3004 buffers in 773 nets.
  4_place.log  [INFO RSZ-0034] Found 303 slew violations.
  4_place.log  [INFO RSZ-0036] Found 28 capacitance violations.
  4_place.log  [INFO RSZ-0037] Found 201 long wires.
  4_place.log  [INFO RSZ-0038] Inserted 605 buffers in 468 nets.
  4_place.log  [INFO RSZ-0027] Inserted 106 sg13g2_buf_4 input buffers.
  4_place.log  [INFO RSZ-0028] Inserted 256 sg13g2_buf_4 output buffers.
  4_place.log  [WARNING RSZ-0065] max wire length less than 1305u increases wire delays.
  4_place.log  [INFO RSZ-0034] Found 208 slew violations.
  4_place.log  [INFO RSZ-0035] Found 219 fanout violations.
  4_place.log  [INFO RSZ-0036] Found 31 capacitance violations.
  4_place.log  [INFO RSZ-0037] Found 2098 long wires.
  4_place.log  [INFO RSZ-0038] Inserted 3497 buffers in 2423 nets.
  4_place.log  [INFO RSZ-0040] Inserted 5 buffers.
  4_place.log  [WARNING RSZ-0065] max wire length less than 1305u increases wire delays.
  4_place.log  [INFO RSZ-0037] Found 16 long wires.
  4_place.log  [INFO RSZ-0038] Inserted 16 buffers in 16 nets.
  4_place.log  [INFO RSZ-0040] Inserted 4 buffers.
  5_cts.log    [INFO RSZ-0040] Inserted 2 buffers.
  5_cts.log    [INFO RSZ-0032] Inserted 372 hold buffers.
  6_route.log  [WARNING RSZ-0065] max wire length less than 1305u increases wire delays.
  6_route.log  [INFO RSZ-0034] Found 380 slew violations.
  6_route.log  [INFO RSZ-0035] Found 36 fanout violations.
  6_route.log  [INFO RSZ-0036] Found 4 capacitance violations.
  6_route.log  [INFO RSZ-0037] Found 1024 long wires.
  6_route.log  [INFO RSZ-0038] Inserted 1497 buffers in 1127 nets.
  6_route.log  [INFO RSZ-0040] Inserted 105 buffers.
  6_route.log  [INFO RSZ-0032] Inserted 305 hold buffers.
  6_eco.log    [INFO RSZ-0034] Found 1 slew violations.
  6_eco.log    [INFO RSZ-0035] Found 3 fanout violations.
  6_eco.log    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
  6_eco.log    [INFO RSZ-0032] Inserted 6 hold buffers.

The table gives the buffers in the final database by net class and maker::

  net class                                wire max_length  max_cap load_slew   fanout    place rebuffer    split    input   output     hold    total
  bank SRAM to feeder                         0        0        0        0        0        0        0        0        0        0        0        0
  crossbar                                 1586       24        0        0      225      672        0        0        0       10       28     2545
  broadcast to the tiles                    282        4        0        0        0       62        0        0        0        0        5      353
  collector                                  32        2        0        0        0        2        0        0        0      166      116      318
  tile ports                                  6        0        0        0        0        1        0        0        0        1      170      178
  register port (cfg)                       232       13        0        0      135       44        0        0       46       34       47      551
  into SRAM (address, data, control)        779       42        0      127        0      556        0        0        0        1      280     1785
  geometry SRAM to sequencer                  0        0        0        0        0        0        0        0        0        0        0        0
  scan (enable, mode, chains)               662        4        0        1       77      597        0        0       25       39        4     1409
  reset                                      25        4        0        0        0       18        0        0        2        1        0       50
  other                                     781       35        0        1       32     1570      116        0       33        4       33     2605
  total                                    4385      128        0      129      469     3522      116        0      106      256      683     9794

The wire buffers are spaced as the 500 um limit sets them, well inside
the 1,305 um at which the slew limit would split a wire::

  wire buffers by distance from their driver (um)
    <100        467
    100-300    1306
    300-450    2050
    450-550     526
    >550         36

The longest buffered nets are chains per sink rather than trees::

  net                                          class                      driver                 buffers  loads  series  far (um)
  scan_en                                      scan (enable, mode, chains port                       709   3613      22      5180
  u_feed.u_bank6.capture                       crossbar                   sg13g2_sdfrbpq_2            13      3      13      4729
  core_rst_n                                   reset                      sg13g2_sdfrbpq_1            40     89      16      4016
  u_feed.u_bank4.capture                       crossbar                   sg13g2_sdfrbpq_2            10      4      10      3955
  table_write_data[58]                         into SRAM (address, data,  sg13g2_sdfrbpq_2            22     13      16      3744
  table_write_data[35]                         into SRAM (address, data,  sg13g2_sdfrbpq_2            29     12      20      3709
  u_feed.bank_data[211]                        crossbar                   sg13g2_sdfrbpq_2            15      2      13      3672

By class, the write data and addresses into the SRAMs carry 1.76 buffers
per load (158 nets, up to 23 in series), the crossbar 0.72 (1,006 nets,
up to 13), the broadcast 0.61 (186 nets, up to 7) and the scan enable
0.20 (709 for 3,613 loads, 22 in series).

Clock gate enables
==================

``gate_activity.py`` reads each gate's GATE pin from the workload activity
and counts the registers behind its output through the tree.

At the tile all 33 gates (1,581 registers) have an enable static
probability of 1.000 and no toggle over the workload, so the tile's
gated clocks run at the full rate::

  gate                                                        enable  toggles/cycle  gclk/clk  registers
  g_gate[2].u_gate.u_icg                                       1.000         0.0000     1.000          5
  g_lane[0].u_lane.u_dist.u_t2_gate.u_icg                      1.000         0.0000     1.000        157
  g_lane[0].u_lane.u_t1_gate.u_icg                             1.000         0.0000     1.000         92
  u_t1_gate.u_icg                                              1.000         0.0000     1.000         24
  registers behind gates: 1581, mean gated clock rate 1.000 of clk_core

The power window holds four lines at full throughput, in which the
lanes take new data in every cycle, so these gates have no cycle to close
in. They save power only outside the window, which sign-off's power
figure does not cover.

At the top, 49 of the 125 gates (1,425 registers) are open all the time
and 76 (1,747 registers) below 0.2. The table groups the gates (copies
included) by their place in the RTL.

.. list-table:: Top clock gates, run 12 workload
   :header-rows: 1

   * - Gates
     - Gates with copies
     - Registers
     - Enable
   * - ``u_feed`` bank capture and lane select
     - 31
     - 960
     - 1.000
   * - ``u_bcast`` tile and trunk
     - 8
     - 300
     - 1.000
   * - ``u_collect`` data
     - 10
     - 165
     - 1.000
   * - ``u_txd``
     - 25
     - 566
     - 0.124 to 0.125
   * - ``u_seq`` slots, command, geometry capture
     - 34
     - 759
     - 0.000 to 0.031
   * - ``u_regs``
     - 17
     - 422
     - 0.006 to 0.053

SRAM selects and reads
======================

The same script reads the macros' control pins. Over the power window the
banks are selected and read in every cycle and never written::

  macro                          A_MEN  toggles   A_REN  toggles   A_WEN  toggles
  u_feed.u_bank0.u_sram          1.000   0.0000   1.000   0.0000   0.000   0.0000
  u_seq.u_rxgeom.u_sram          0.009   0.0188   0.006   0.0126   0.003   0.0063

In the RTL a bank reads when the sequencer's ``turn_read`` is set, for a
frame step whose slot is active (or armed at step 0) and live. A slot is
live while its count of focal points is not zero, so a line of no focal
points reads nothing. The read is registered into the macro's select
(``enable_q``) and read (``read_q``), and the turn is issued two cycles
after its read (``issue_valid``).

The testbench was built with Verilator as sign-off builds it, from this
checkout's RTL, model and testbench, with the bench's SRAM models and the
monitor ``tests/monitors/bank_reads.sv`` bound into ``fdg``. The monitor
counts, after reset, each bank's select and read cycles, the turn reads,
the issued turns, the cycles of ``dly_valid`` and the turn reads with no
issued turn two cycles later. Every test passed. The counts per test are
given in the table.

.. list-table:: Bank reads in the testbench, run 12 RTL
   :header-rows: 1

   * - Test
     - Cycles
     - Turn reads
     - Issued
     - Delivered
     - Reads not issued
     - Bank 0 selects / reads
   * - workload
     - 5,384
     - 512
     - 512
     - 512
     - 0
     - 520 / 512
   * - frames (a line of no focal points)
     - 8,039
     - 576
     - 576
     - 576
     - 0
     - 584 / 576
   * - extremes (a line of no focal points)
     - 10,587
     - 448
     - 448
     - 448
     - 0
     - 464 / 448
   * - random, seeds 1, 2, 3
     - 6,886 to 7,394
     - 280, 392, 360
     - same
     - same
     - 0
     - 289 / 280, 401 / 392, 369 / 360
   * - registers
     - 11,658
     - 976
     - 976
     - 976
     - 0
     - 986 / 978
   * - core_reset
     - 11,808
     - 1,177
     - 1,167
     - 1,097
     - 0
     - 1,196 / 1,183

The workload's line of the monitor::

  BANK_READS cycles 5384 turn_reads 512 issued 512 delivered 512 unissued_reads 0 issued_unread 0 register_selects 69

Every turn read is issued and every issued turn leaves the block, except
where a reset cuts a line (core_reset). The selects above the reads are
the register port's element writes, and the reads above the turn reads
its element reads. The 320 cycles of the power window
are 10 frames of the four running lines, in which each bank reads once a
cycle and each read feeds one lane, so the banks' 44.1 mW is the cost of
the stated throughput and no read is wasted in it.

Findings
========

.. list-table:: Findings, run 12
   :header-rows: 1

   * - Finding
     - Figure
   * - M1
     - The eight bank SRAMs take 44.1 mW, 46.0% of the top's own 95.9 mW, 5.51 mW each, of which 5.498 mW internal.
   * - M2
     - Banks have A_MEN = A_REN = 1.000 with no toggles over the power window, so they read in every cycle of it. The geometry SRAMs are selected in 0.9% of cycles and take 0.011 mW each.
   * - M3
     - The tile's clock tree takes 12.08 mW (34.4% of 35.10 mW), and with gates and clock pins 16.88 mW (48.1%).
   * - M4
     - All 33 tile clock gates are open through the power window (enable 1.000, no toggle, 1,581 registers).
   * - M5
     - At the top, 49 of 125 gates (1,425 registers, in ``u_feed``, ``u_bcast``, ``u_collect``) are open through the power window. ``u_txd`` gates run at 0.125, ``u_seq`` and ``u_regs`` at 0.053 or less.
   * - M6
     - The top's clock tree takes 19.51 mW (20.3%), 2,257 buffers, 11.07 mW of it in ``u_feed``.
   * - M7
     - The top has 9,111 repair buffers (138,138 um2) taking 11.88 mW (12.4%), 9.14 mW of it in ``u_feed``.
   * - M8
     - The length limit sets most top buffers. repair_design at placement found 2,098 long wires against 208 slew, 219 fanout and 31 capacitance violations (RSZ-0037, RSZ-0034 to 0036), and at routing 1,024 against 380, 36 and 4. Of the 4,385 ``wire`` buffers, 2,576 sit 300 to 550 um from their driver, well inside the 1,305 um of RSZ-0065.
   * - M9
     - 3,522 top buffers come from repair inside timing-driven placement (RSZ-0038, 3,004 and 605), 1,570 of them on nets of class other.
   * - M10
     - No repair buffer sits between a bank SRAM and its capture registers. The crossbar has 2,545, into the SRAMs 1,785, scan 1,409, register port 551, broadcast 353, collector 318.
   * - M11
     - Long nets are chains per sink: ``u_feed.u_bank6.capture`` 13 in series for 3 loads over 4,729 um, ``table_write_data[35]`` 29 buffers, 20 in series, for 12 loads.
   * - M12
     - ``scan_en`` carries 709 buffers for 3,613 loads, 22 in series over 5,180 um.
   * - M13
     - Ties: 1,592 at the tile and 5,515 at the top (40,026 um2), each driving one pin: a register's RESET_B held high (1,592 and 3,471) or one SRAM BIST, byte mask or delay pin (2,044).
   * - M14
     - Hold buffers: 683 at the top (0.48 mW), 170 of them on tile ports and 280 into the SRAMs. 136 at the tile.
   * - M15
     - The top's power table carries the tiles as leakage only (3.44 uW each). Sign-off's 236.30 mW adds 4 x 35.10 mW from the tile's own sign-off.
   * - M16
     - Every bank read reaches a lane: in every test, turn reads equal issued turns (workload 512, 512, 512 delivered), no read lacks an issued turn, and a line of no focal points reads nothing (frames, extremes).

Not measured
============

The register clock pin power is an estimate from the Liberty tables and
each pin's toggle rate, not a separate power run. Glitch power is absent
because sign-off's activity comes from a run without cell delays. The net
classes of the repair buffers come from the names of the driver and the
loads, so a net whose loads span units is counted under its driver's
unit, and the 2,605 buffers of class other were not split further. The
``wire`` buffers were not split between the length limit and slew or
capacitance, beyond their spacing. The bank read counts come from the RTL,
not from the netlist, and the tests cfg_reset, resets and status_race
were run with the monitor but are left out of the table because their
traffic is cut by resets or holds only a few turns. Repair buffers were
classed at the top only.

Commands
========

Run from the checkout, with the outputs and logs in a folder of their own
(``<out>``)::

  LEVEL=fdg BUILD=<out>/fdg CELL_DB=<run 12>/fdg/7_final.odb CELL_UNITS=1 \
      openroad -exit -no_init -threads 4 scripts/cell_counts.tcl
  python3 scripts/power_groups.py <run 12>/signoff/fdg_tile/power
  python3 scripts/power_groups.py <run 12>/signoff/fdg/power \
      --tile-report <run 12>/signoff/fdg_tile/report.json
  REPAIR_DB=<run 12>/fdg/7_final.odb openroad -exit -no_init -threads 4 scripts/repair_buffers.tcl
  python3 scripts/gate_activity.py <run 12>/signoff/fdg

  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --Mdir <out>/bench --cc --main --exe --prefix Vbench --top-module fdg_tb -o bench \
      --x-initial unique --x-assign unique -Imodel -Itb -Irtl \
      <run 12>/signoff/fdg/bench/models.sv <design.json files> model/fdg_model.sv \
      tb/fdg_tb_pkg.sv tb/fdg_tb.sv tests/monitors/bank_reads.sv
  make -C <out>/bench -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1
  <out>/bench/bench +verilator+seed+1 +test=workload +period_ns=7.14

``python3 scripts/power_groups.py tests/cases/power_groups_bad_number.tsv``
exits with 1 and::

  power_groups: FAIL, tests/cases/power_groups_bad_number.tsv:3: power is not a number
