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
# Level steps ahead of routing
# ----------------------------------------------------------------------------
if {[file exists flow/$level/route.tcl]} { source flow/$level/route.tcl }

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion a design that still overflows stops here.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/6_route_congestion.rpt

# Usage of each global routing cell, for the congestion map
source scripts/congestion_dump.tcl
write_congestion $reports/6_route_congestion_map.txt

estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------
# Each round moves cells, and only the nets that legalisation touched are
# routed again. Where that leaves overflow, every net is routed afresh, and
# a design that still overflows stops there.
proc route_touched_nets {} {
  global_route -start_incremental
  detailed_placement
  if {[catch {global_route -end_incremental} message]} {
    utl::warn FLW 41 "route: $message after repair, every net is routed again"
    global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $::reports/6_route_congestion.rpt
  }
}

# A level may set route_design_margins, since extraction can read a long
# wire slower than this stage's estimate, and repairs its long wires to
# max_wire_length here too.
set design_repair {}
if {[info exists route_design_margins]} { set design_repair $route_design_margins }
if {[info exists max_wire_length]} { lappend design_repair -max_wire_length $max_wire_length }
repair_design {*}$design_repair
route_touched_nets

# A level may set route_setup_margin, where extraction reads its long wires
# slower than this stage's estimate
set route_repair [list -setup -repair_tns 100]
if {[info exists route_setup_margin]} { lappend route_repair -setup_margin $route_setup_margin }

estimate_parasitics -global_routing
hold_scan_enables
repair_setup_unchained -global_routing {*}$route_repair
free_scan_enables
repair_timing -hold -hold_margin $hold_margin
route_touched_nets

# The report and the floor below hold the scan enables off, as setup is
# repaired.
estimate_parasitics -global_routing
hold_scan_enables

# The incremental route can leave a touched net on a long detour: in a
# tile of release 1.3 one 124 um net read 1.45 ns and setup -0.412 ns,
# where a fresh route of every net read +0.43 ns. Below the floor every
# net is therefore routed afresh once before the floor is judged.
if {1e9 * [sta::worst_slack_cmd max] < $route_setup_floor} {
  utl::warn FLW 42 "route: setup below the floor after the incremental route, every net is routed again"
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/6_route_congestion.rpt
  estimate_parasitics -global_routing
}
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
# Detailed route and fill
# ----------------------------------------------------------------------------
route_in_detail 6_route

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
report_design_area
write_db $build/6_route.odb
write_def $build/6_route.def

# A level that repairs once more on extracted parasitics (routed_repair)
# gets them here. The database is written first, because extraction drops
# the router's patches from the one in memory.
if {[info exists routed_repair] && $routed_repair} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/6_route.spef
}
