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

# The flow times the shift paths together with the functional ones, so the
# mode file leaves both scan enables free when this is set.
set scan_enables_free 1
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
# Width. Five macro columns of 784.48 um with four 60 um gaps make 4,162.40
# um, and 40 um at each end gives row A a channel on its outer side too, so
# the core is 4,242.72 um (8,839 sites). The tile row (4 x 926.88 um tiles
# with channels of 20.16 um, 3,768.00 um) is narrower and is centred, which
# leaves about 237 um of top logic at each end of the row.
#
# Height, in rows of 3.78 um from the south: channel 10, halo 3, macro
# double row 50 (186.82 um at the end columns) and halo 3, logic band 86
# (325.08 um), tile row 117 (the tile's 442.26 um die), north strip 11.
# That is 280 rows or 1,058.40 um, and with the core margins the die is
# 4,252.32 x 1,065.96 um (4.0:1).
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
set south_rows        10
set macro_halo_rows   3
set logic_rows        86
set north_rows        11

# Macro columns and tiles
set column_gap        60.00
set column_end        40.00
set macro_halo        10.00
set macro_side_halo   2.00
set tile_channel      20.00
set tile_halo         3.78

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
# Placement and routing
# ----------------------------------------------------------------------------
set signal_layers     Metal2-Metal5
set tile_layers       Metal1-Metal4
set place_density     0.50
set tie_separation    2.0

# Nets cross up to 4 mm here, and their slews stay inside the kit's 2.5 ns
# limit, so repair would leave them unbuffered. A wire limit makes repair
# buffer them, which took the placed read return path from -1.94 to -0.11 ns.
set max_wire_length   500

# The top's registers see the clock about 4.5 ns after the port at the slow
# corner, most of it on branches that launch and capture do not share, and
# the 5% derate on those branches cost the placed top up to 0.6 ns once
# the tree was built. Placement therefore repairs to this slack.
set place_setup_margin 0.40

# The tiles take 40% of the rows and leave Metal2 and Metal3 to the top's
# own cells, so both are derated less than in the tile. With 0.65 and 0.5
# the placed top overflowed 15,000 global routing cells, and with 0.3 it
# overflowed under 100.
set route_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15}
