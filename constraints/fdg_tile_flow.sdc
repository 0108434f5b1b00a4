# ============================================================================
# fdg_tile_flow.sdc : distance tile, implementation constraints
# ============================================================================

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 7.14 [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top registers every tile input just south of the tile and captures
# every output in its north strip, so the tile keeps only its flop to pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Elements and broadcast from the top
set south_inputs [get_ports {elem_x* elem_z* elem_lens* focus_x* focus_z* txd_dist* tag_valid tag_slot* tag_group*}]
set_input_delay  {*}$outside -max 3.5 $south_inputs
set_input_delay  {*}$outside -min 0.0 $south_inputs

# Delays and tags to the collector
set north_outputs [get_ports {delay_data* tag_out_valid tag_out_slot* tag_out_group*}]
set_output_delay {*}$outside -max 3.5 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# Reset, synchronised at the top
set_input_delay  {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0 [get_ports rst_n]

# Scan and test. Both enables stay free here, so that placement and hold
# repair see the shift paths as well as the functional ones.
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -max 3.5 $test_inputs
set_input_delay  {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
