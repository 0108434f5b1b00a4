# ============================================================================
# floorplan.tcl : netlist to outline, with scan flops
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_views
read_verilog $build/1_synth.v
link_design $design_top
read_flow_sdc
source flow/rc.tcl
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# Buffers from technology mapping are removed here and placement repairs
# the nets again with real wire loads.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers
puts "floorplan: $buffers_before mapping buffers removed"

# One tie cell for each load, near it, in place of one tie for the block
repair_tie_fanout -separation $tie_separation [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation $tie_separation [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_replace.tcl

# ----------------------------------------------------------------------------
# Outline, rows, tracks and pins
# ----------------------------------------------------------------------------
source flow/$level/floorplan.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
tee -quiet -file $reports/floorplan_area.txt  {report_design_area}
tee -quiet -file $reports/floorplan_cells.txt {report_cell_usage}
tee -quiet -file $reports/floorplan_setup.txt {check_setup -verbose}

write_db $build/2_floorplan.odb
