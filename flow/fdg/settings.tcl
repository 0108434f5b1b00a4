# ============================================================================
# settings.tcl : top level implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_top        fdg
set design_json       design.json
set flow_sdc          constraints/fdg_func.sdc
set hard_blocks       {fdg_tile}

# Inputs that the SDC bounds by set_max_delay instead of an input delay
set asynchronous_inputs {rst_core_n rst_cfg_n}

# The flow times the shift paths together with the functional ones, so its
# reads of the flow SDC (read_flow_sdc) leave both scan enables free. Every
# other read of a mode file holds them as the mode does.
set flow_scan_enables_free 1
set scan_enables      {scan_en test_mode}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set sram_views        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tile_views        build/fdg_tile/views
set bank_master       RM_IHPSG13_1P_64x64_c2_bm_bist
set geom_master       RM_IHPSG13_1P_256x64_c2_bm_bist

lappend macro_lefs      $sram_views/lef/$bank_master.lef
lappend macro_lefs      $sram_views/lef/$geom_master.lef
lappend macro_lefs      $tile_views/fdg_tile.lef
lappend macro_libs_slow $sram_views/lib/${bank_master}_slow_1p08V_125C.lib
lappend macro_libs_slow $sram_views/lib/${geom_master}_slow_1p08V_125C.lib
lappend macro_libs_slow $tile_views/fdg_tile_slow_1p08V_125C.lib
lappend macro_libs_fast $sram_views/lib/${bank_master}_fast_1p32V_m55C.lib
lappend macro_libs_fast $sram_views/lib/${geom_master}_fast_1p32V_m55C.lib
lappend macro_libs_fast $tile_views/fdg_tile_fast_1p32V_m40C.lib

# Layouts merged into the top's stream
lappend macro_gds       $sram_views/gds/$bank_master.gds
lappend macro_gds       $sram_views/gds/$geom_master.gds
lappend block_gds       build/fdg_tile/7_final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set abc_delay_ps      4500
set abc_load_ff       6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Width. Five macro columns of 784.48 um with four 70 um gaps make 4,202.40
# um, and 20 um at each end gives row A a way out on its outer side too, so
# the core is 4,242.72 um (8,839 sites). The tile row (4 x 898.08 um tiles
# with channels of 20.16 um, 3,652.80 um) is narrower and is centred, which
# leaves about 295 um of top logic at each end of the row.
#
# Height, in rows of 3.78 um from the south: channel 14, halo 3, macro
# double row 50 (186.82 um at the end columns) and halo 3, logic band 86
# (325.08 um), tile row 113 (the tile's 427.14 um die), north strip 11.
# That is 280 rows or 1,058.40 um, and with the core margins the die is
# 4,252.32 x 1,065.96 um (4.0:1). The outline was set for the tile's first
# die of 442.26 um, and the 15 um that the rebalanced tile gave back went
# to the south channel.
#
# Macro row crossings. Metal2 to Metal4 are closed over the SRAMs, so the
# 780 nets between the south channel and the logic band (row A's read data,
# write data, addresses and clocks) all pass the gaps and the row's ends,
# about 1,000 upright tracks after derating. With 60 um gaps, 40 um ends
# and a 10-row channel, the routed tree overflowed about 1,100 global
# routing cells, nearly all of them over the macros beside the gaps.
#
# Logic band. About 600 wires run its length: eight 56-bit bank buses to
# the lane selects under every tile, the broadcast and the write data. At
# 230 um and with global routing derated by 0.65, 0.5 and 0.15 on Metal2,
# Metal3 and above, the placed top overflowed 15,000 routing cells and sent
# nets over the tiles. The band therefore takes the height that the 4:1
# outline leaves, 325 um or about 770 tracks on each of Metal3 and Metal5.
#
# Area. The top's own cells take 0.35 mm2 after scan (17,300 cells and
# 3,105 flops from synthesis) and 0.46 mm2 placed, against about 2.2 mm2 of
# rows outside the tiles and macros, so the bands are set by the buses that
# run along them and not by cell area.
set die_width         4252.32
set die_height        1065.96
set core_margin_x     4.80
set core_margin_y     3.78

# Bands, in rows from the south edge of the core
set south_rows        14
set macro_halo_rows   3
set logic_rows        86
set north_rows        11

# Macro columns and tiles
set column_gap        70.00
set column_end        20.00
set macro_halo        10.00
set macro_side_halo   2.00
set tile_channel      20.00
set tile_halo         3.78
set row_min_width     100.0

# Pins
set north_pin_layer   Metal4
set south_pin_layer   Metal4
set west_pin_layer    Metal3
set command_pin_pitch 3.84

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_limit  250
set scan_sync_first   {*.meta*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The spacing follows from the budget of 3% of the top's cells, about 57
# groups of 13. On the placement of release 1.2, 185 um took 57 groups and
# 200 um took 53, so the top takes 200 um and keeps the rest of the budget
# for the clock cells of the spare flops.
set spare_spacing     200.0
set spare_margin      10.0
set spare_step        9.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder's default doubles the spacing of the upper half of the
# tree. At the top those nets meet the signals that funnel through the
# gaps between the macro columns, and global routing of the clock nets
# then overflowed there and dropped the rule one net per 50 iterations.
set cts_ndr           none

# The SRAMs are clocked from the register tree's leaves beside them
set cts_detached_masters [list $bank_master $geom_master]

# The macro tree clustered tiles and clock gates up to 1,870 um apart, and
# two tiles on one leaf read 0.27 ns of clock slew at their pins.
set cts_macro_cluster_diameter 60

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set signal_layers     Metal2-Metal5
set tile_layers       Metal1-Metal4
set place_density     0.50
set tie_separation    2.0

# Metal4 and Metal5 are extracted at 0.210 and 0.209 fF/um on the routed
# top, against 0.166 and 0.086 fF/um in the platform's values, which read
# the long wires' loads 1.5 times too low at global route (a least-squares
# fit over the 5,087 nets of run 07c longer than 300 um, nominal rules,
# scripts/route_correlation.tcl gives the paths). The tile keeps the
# platform's values, on which it signed off. The placement estimate takes
# the mean of the layers that the long nets use.
set layer_capacitance_override {Metal4 2.10e-04 Metal5 2.09e-04}
set signal_wire_capacitance    2.00e-04

# The top's long wires carry most of its path delay, and sign-off reads them
# at the slow corner with 12% more capacitance than the nominal rules, so
# the estimates before extraction are scaled per corner the same way.
set corner_estimates  1

# Nets cross up to 4 mm here, and their slews stay inside the kit's 2.5 ns
# limit, so repair would leave them unbuffered, and without a wire limit
# the placed read return path missed by 1.94 ns. The limit is the length
# at which a buffer pays for its own delay on the kit's wire RC, 1,305 um
# by the resizer's own figure (RSZ-0065). The earlier 500 um put most of
# the 9,111 repair buffers on 300 to 550 um hops.
set max_wire_length   1305

# The top's registers see the clock about 4.5 ns after the port at the slow
# corner, most of it on branches that launch and capture do not share, and
# the 5% derate on those branches cost the placed top up to 0.6 ns once
# the tree was built. Placement therefore repairs to this slack.
set place_setup_margin 0.40

# The top's cells fill a fifth of its rows, so the layers are derated far
# less than in the tile, and least on the upright layers that carry the
# macro row crossings. With 0.65 and 0.5 on Metal2 and Metal3 the placed
# top overflowed 15,000 global routing cells.
set route_adjustments {Metal2 0.15 Metal3 0.20 Metal4 0.05 Metal5 0.10}

# The top is repaired once more on its extracted parasitics (routed_repair
# below), so a miss of up to 0.6 ns at global route still goes on to the
# detailed route.
set route_setup_floor -0.60

# With the layer capacitances above, what remained between global route and
# extraction on run 07c's worst paths was clock arrival: launch up to 0.2
# ns later and capture up to 0.5 ns earlier once extracted. The planned tree
# shares its trunk, so that part is smaller, and the margin covers it.
set route_setup_margin 0.30

# A wire that detours through a gap of the macro row read 2.48 ns of slew
# at global route and 5.96 ns once extracted (limit 2.51 ns), so design
# rules are repaired with margins on this stage's estimate.
set route_design_margins {-slew_margin 50 -cap_margin 30}

# Wires that cross the macro row detour through the gaps and run long on
# Metal3 and Metal5, and read slower once extracted than in any estimate.
# The repair on the extracted parasitics of the route stage took the
# routed top of run 07b from -0.88 to -0.52 ns (flow figures), with hold
# from -0.25 to -0.02 ns.
set routed_repair     1

# ----------------------------------------------------------------------------
# Clock plan
# ----------------------------------------------------------------------------
# The trunk runs on Metal3 and Metal5 and was extracted at 0.77 ohm/um and
# 0.165 fF/um on release 1.1's top, against the platform's clock estimate
# of 2.49 ohm/um, so the far taps were estimated up to 0.42 ns late and the
# balance padded the near groups to them. The tree is estimated with the
# extracted values. With them, a buf_16 hop of 720 um has 54 ps of wire
# delay into the next buffer and keeps the trunk's slews under the 150 ps
# of the register clock pins.
set clock_wire_resistance  7.73e-04
set clock_wire_capacitance 1.65e-04
set clock_port          clk_core
set clock_other_ports   {clk_cfg}
set clock_gate_cell     sg13g2_slgcp_1
set clock_trunk_buffer  sg13g2_buf_16
set clock_repeater_step 720
set clock_tap_levels    3
set clock_group_buffer  sg13g2_buf_8
set clock_pad_cells     {sg13g2_buf_2 0.14 sg13g2_dlygate4sd1_1 0.24 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd3_1 0.60}
set clock_balance_tolerance 0.07
set clock_balance_rounds 16

# Subtrees below the taps, sized as in the tile (flow/fdg_tile/settings.tcl)
# with the top's extracted clock wire of 0.185 fF/um in the leaves. Group
# roots (buf_8) and taps (buf_16) take up to 0.15 pF before their buffers
# are moved beside them. A gate drives its registers itself only up to
# 25 fF, since it rises at about 4.5 ps/fF at the typical corner and a
# gate copy with six registers over 120 um reached 214 ps once extracted,
# against the 150 ps limit on clock pins.
set clock_leaf_buffer       sg13g2_buf_4
set clock_middle_buffer     sg13g2_buf_8
set clock_leaf_fanout       8
set clock_leaf_reach        100.0
set clock_middle_reach      450.0
set clock_gate_load         0.040
set clock_gate_direct_load  0.025
set clock_branch_load       0.150
set clock_load_capacitance  1.85e-04
set clock_input_capacitance {sg13g2_buf_4 0.0037 sg13g2_buf_8 0.0086 sg13g2_buf_16 0.0171}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
set eco_setup_margin  0.10

# A lone repair buffer farther than this from a gate that has no stronger
# size is moved beside it in the ECO stage. At slow an sg13g2_xor2_1 took
# 0.30 ns into 16 fF and 1.0 ns into 74 fF, and 50 um of wire is 10 fF.
set weak_driver_reach 50

# Signal wire once extracted, 0.21 fF/um with the slow corner's 12%
set eco_wire_capacitance 2.35e-04

# Groups whose earliest register is more than this before the clock's
# latest register, on extracted parasitics, get one delay cell in the ECO
# stage. The specification's bar on the extracted spread is 0.40 ns.
set clock_trim_span   0.34

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The top reads the tile through the checker's copy of its abstract
# (flow/antenna_lef.py), whose figures make OpenROAD's antenna checker
# count the tile's own wire and the layer on which a tile output's driver
# joins its pin (run record 17). The hand-off and sign-off read the
# abstract with the layout's figures. The copy is written by the abstract's
# recipe, and a change to antenna_lef.py that alters only the copy does not
# restage the top by itself.
set macro_lefs [lmap lef $macro_lefs {
  expr {$lef eq "$tile_views/fdg_tile.lef" ? "$tile_views/fdg_tile_checker.lef" : $lef}
}]
