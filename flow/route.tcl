# ============================================================================
# route.tcl : global and detailed routing, antennas and fill of one level
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_stage $build/5_cts.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion a design that still overflows stops here.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/6_route_congestion.rpt

estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------
# Each round moves cells, and only the nets that legalisation touched are
# routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
tee -quiet -file $reports/6_route_global.txt {report_worst_slack -max -digits 3}
tee -quiet -append -file $reports/6_route_global.txt {report_worst_slack -min -digits 3}
tee -quiet -append -file $reports/6_route_global.txt {report_tns -digits 3}
tee -quiet -append -file $reports/6_route_global.txt {
  report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3
}

# Global route parasitics read setup about 0.4 ns worse than extraction
# on the tile, so a small miss here still routes. A larger one stops the
# stage before the long detailed route, with the database kept.
set global_setup [expr {1e9 * [sta::worst_slack_cmd max]}]
if {$global_setup < $route_setup_floor} {
  write_db $build/6_global.odb
  utl::error FLW 40 [format "route: setup %.3f ns at global route is below %.2f ns" \
    $global_setup $route_setup_floor]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -iterations $antenna_iterations
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_drc $reports/6_route_drc.rpt
detailed_route -output_drc $route_drc -verbose 1

# Diodes that the routed wires still need are added, and the nets rerouted
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas $antenna_diode
  global_connect
  detailed_route -output_drc $route_drc -verbose 1
}
check_antennas -report_file $reports/6_route_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
report_design_area
write_db $build/6_route.odb
write_def $build/6_route.def
