# ============================================================================
# settings.tcl : distance tile implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_top        fdg_tile
set design_json       designs/fdg_tile.json
set flow_sdc          constraints/fdg_tile_flow.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set abc_delay_ps      4500
set abc_load_ff       6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilisation  0.58
set core_aspect       2.1
set core_margin_x     4.80
set core_margin_y     3.78
set pin_layer         Metal2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_limit  250
set scan_sync_first   {*.meta*}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set signal_layers     Metal2-Metal4
set place_density     0.64

# Every stage is repaired to 1.3 ns of slack at placement, about 5.2 ns of
# arrival, so that the stages stay within the balance limit of 0.714 ns
# after routing. It cost 0.6% of cell area on the placed tile.
set place_setup_margin 1.3
set tie_separation    2.0
