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
# Spare cells
# ----------------------------------------------------------------------------
# Every logic cell within 150 um of a group. The margin covers legalisation
# and repair moving logic cells after the groups are placed.
set spare_spacing     150.0
set spare_margin      10.0
set spare_step        9.60

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set signal_layers     Metal2-Metal4
set place_density     0.64

# Every stage is repaired to 1.3 ns of slack at placement, about 5.2 ns of
# arrival, so that the stages stay within the balance limit of 0.714 ns
# after routing. It cost 0.6% of cell area on the placed tile.
set place_setup_margin 1.3

# The stages must stay within that limit once extracted too. Without a
# margin at global route, T11 came out of the routed development tile of
# release 1.2 0.67 ns slower than on placement estimates and T3 0.92 ns
# below it. Repair at global route to 1.2 ns of slack brought every stage
# within 0.683 ns, for 411 buffers and 480 resized cells.
set route_setup_margin 1.2
set tie_separation    2.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is built to a plan (flow/fdg_tile/clock.tcl). A buf_4 leaf
# drives up to eight clock pins of 2.9 fF, 23 fF, and the wire of its
# group. Eight registers within 100 um of a centre need about 400 um of
# wire (0.7 x sqrt(8 x 200 x 200 um2)), 65 fF at 0.162 fF/um, and buf_4
# drives the 88 fF with a 0.10 ns rise at the typical corner, inside the
# 0.15 ns clock slew limit. A gate's registers are spread over up to
# 230 x 190 um, and a reach of 60 um left 217 leaves for the 1,583
# registers where 100 um leaves 201.
#
# The clock gate (slgcp_1) rises at about 7.6 ps/fF at the slow corner,
# so buffers that would load it above 40 fF with their wires, where its
# slew would pass 0.3 ns, are placed beside it. A buf_4 leaf there whose
# group lay farther than the reach drove up to 156 ps at the typical corner
# once extracted, so such a leaf is a buf_8.
set clock_port              clk_core
set clock_gate_cell         sg13g2_slgcp_1
set clock_root_buffer       sg13g2_buf_16
set clock_leaf_buffer       sg13g2_buf_4
set clock_middle_buffer     sg13g2_buf_8
set clock_leaf_fanout       8
set clock_leaf_reach        100.0
set clock_middle_reach      450.0
set clock_gate_load         0.040
set clock_load_capacitance  1.62e-04
set clock_input_capacitance {sg13g2_buf_4 0.0037 sg13g2_buf_8 0.0086 sg13g2_buf_16 0.0171}

# The gates and the ungated registers' groups are balanced by delay cells
# ahead of them, listed with their slow delay at light load.
set clock_pad_cells     {sg13g2_buf_2 0.12 sg13g2_dlygate4sd1_1 0.22 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd3_1 0.58}
set clock_balance_rounds 6
set clock_balance_tolerance 0.10

# Input ports are timed from the mean clock arrival, and routing moved the
# port registers' hold by up to 0.035 ns after the tree's repair.
set hold_margin 0.04
