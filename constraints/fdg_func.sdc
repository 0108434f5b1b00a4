# ============================================================================
# fdg_func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 7.14 [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

create_clock -name clk_cfg  -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.60 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The implementation flow sets scan_enables_free before reading this file,
# so that placement and hold repair also see the shift paths. Everywhere
# else both enables are held off.
if {![info exists ::scan_enables_free] || !$::scan_enables_free} {
  # Functional mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode holds test mode off.
  set_case_analysis 0 [get_ports test_mode]
}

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
set delay_outputs   [get_ports {dly_valid dly_slot* dly_group* dly_data*}]
set command_inputs  [get_ports {cmd_valid cmd_data*}]
set command_outputs [get_ports {cmd_ready}]
set config_inputs   [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set config_outputs  [get_ports {cfg_ack cfg_rdata*}]
set clock_inputs    [get_ports {clk_core clk_cfg}]
set reset_inputs    [get_ports {rst_core_n rst_cfg_n}]
set enable_inputs   [get_ports {scan_en test_mode}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $command_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $config_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reset_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $enable_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in*]

set_load 0.010 $delay_outputs
set_load 0.010 $command_outputs
set_load 0.020 $config_outputs
set_load 0.010 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival clk_core]
set cfg_io  [at_mean_arrival clk_cfg]

# Delay stream to the abutting beamformer
set_output_delay {*}$core_io -max  2.86 $delay_outputs
set_output_delay {*}$core_io -min  0.00 $delay_outputs

# Line commands
set_input_delay  {*}$core_io -max  3.20 $command_inputs
set_input_delay  {*}$core_io -min  0.00 $command_inputs
set_output_delay {*}$core_io -max  3.20 $command_outputs
set_output_delay {*}$core_io -min  0.00 $command_outputs

# Register port
set_input_delay  {*}$cfg_io  -max 10.00 $config_inputs
set_input_delay  {*}$cfg_io  -min  0.00 $config_inputs
set_output_delay {*}$cfg_io  -max 10.00 $config_outputs
set_output_delay {*}$cfg_io  -min  0.00 $config_outputs

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------
# Enables, given one functional cycle to settle their trees
set_input_delay  {*}$core_io -max  1.00 $enable_inputs
set_input_delay  {*}$core_io -min  0.00 $enable_inputs

# Each chain lies in one clock domain. A port is timed against clk_cfg when
# its chain starts or ends on a clk_cfg register, and against clk_core
# otherwise (also while the chains are not yet stitched).
set cfg_registers {}
foreach cell [all_registers -clock clk_cfg -cells] {
  dict set cfg_registers [get_full_name $cell] 1
}

foreach port [get_ports {scan_in* scan_out*}] {
  set input [expr {[get_property $port direction] eq "input"}]
  if {$input} {
    set ends [get_fanout -from $port -flat -only_cells -endpoints_only]
  } else {
    set ends [get_fanin -to $port -flat -only_cells -startpoints_only]
  }
  set io $core_io
  foreach cell $ends {
    if {[dict exists $cfg_registers [get_full_name $cell]]} { set io $cfg_io }
  }
  if {$input} {
    set_input_delay  {*}$io -max 10.00 $port
    set_input_delay  {*}$io -min  0.00 $port
  } else {
    set_output_delay {*}$io -max 10.00 $port
    set_output_delay {*}$io -min  0.00 $port
  }
}

# Scan ports carry data only while shifting, which the shift mode times at
# 25 MHz. Their setup is left out here because a tile chain crosses the die
# to the west edge, but their hold stays checked and repaired.
set_false_path -setup -from [get_ports scan_in*]
# Scan outputs, setup left to the shift mode for the same reason.
set_false_path -setup -to   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Clock crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# The register-port handshake crosses between the asynchronous clocks. Data
# is held while the synchronised level crosses, so each path is bounded by
# one clk_core period and has no hold relation.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold                     -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
# Acknowledge level and read data, held while the level crosses back.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold                     -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# The reset pins are asynchronous and feed only the first stage of their
# own reset synchroniser, so they are bounded like a crossing.
set_max_delay 7.14 -ignore_clock_latency -from $reset_inputs
# Asynchronous reset pins have no hold relation to either clock.
set_false_path -hold                     -from $reset_inputs

# ----------------------------------------------------------------------------
# Table write data
# ----------------------------------------------------------------------------
# The write data registers of the register port load with a table request,
# and a macro writes the word two edges later at the earliest (its address
# flops at the next edge, the macro at the one after), so the path to the
# macros' data pins has two cycles. Hold stays at the launch edge. The SRAM
# wrappers assert on every write that the data did not change at the edge
# before it.
set write_data_registers [get_cells u_regs.table_write_data*]
set macro_data_pins      [get_pins {u_feed.u_bank*.u_sram/A_DIN* u_seq.u_*geom.u_sram/A_DIN*}]
set_multicycle_path -setup 2 -from $write_data_registers -to $macro_data_pins
# Hold at the launch edge, as for a single-cycle path.
set_multicycle_path -hold  1 -from $write_data_registers -to $macro_data_pins
