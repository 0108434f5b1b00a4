# ============================================================================
# finish.tcl : final database, netlist, parasitics and GDS of one level
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/6_route.odb
global_connect

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# A level that sets routed_repair is repaired once more on the parasitics
# that the route stage extracted, since its long wires read slower there
# than in any estimate. Every signal net is then routed again on the
# repaired placement. Incremental global routing stopped on nets of the
# read database (GRT-0703), and routing only the changed nets left opens
# (DRT-0206).
if {[info exists routed_repair] && $routed_repair} {
  read_corners
  source flow/rc.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers
  remove_fillers
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  foreach {scene corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $scene [corner_spef $build/6_route.spef $corner]
  }

  set design_repair {}
  if {[info exists route_design_margins]} { set design_repair $route_design_margins }
  if {[info exists max_wire_length]} { lappend design_repair -max_wire_length $max_wire_length }
  repair_design {*}$design_repair
  hold_scan_enables
  repair_timing -setup -repair_tns 100
  free_scan_enables
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "finish: $rerouted nets routed again"

  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -verbose
  route_in_detail 7_final
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# These are written ahead of extraction, which drops the router's patches
# from the database.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $fill_cells $build/7_final.v
write_verilog -include_pwr_gnd $build/7_final_power.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_final.spef

# One copy for each corner, scaled from the nominal rules
foreach corner [dict keys $corner_spread] {
  corner_spef $build/7_final.spef $corner
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set stream_args [list --def $build/7_final.def --top $design_top \
  --map $platform_dir/sg13g2.map --out $build/7_final.gds]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { lappend stream_args --lef $lef }
foreach gds [concat [list $cell_gds] $macro_gds] { lappend stream_args --gds $gds }
foreach gds $block_gds { lappend stream_args --block $gds }
puts [exec $::env(PYTHON_EXE) flow/gds.py {*}$stream_args 2>@1]
