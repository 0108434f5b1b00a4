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
# The checker reads a macro pin's gate and diffusion area but not the
# macro's own wire behind the pin, and it counts the pin's diffusion from
# the pin's layer up (run record 17). The macros' abstracts are read here
# for the inputs that state the ratio of that wire and for the outputs
# that state no diffusion.
set macro_inputs {}
set late_outputs {}
foreach lef $macro_lefs {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set pin ""
  foreach line $lines {
    regexp {^MACRO (\S+)} $line -> macro
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set direction ""
      set gate      0
      set ratio     0
      set diffusion 0
    }
    regexp {DIRECTION (\S+)} $line -> direction
    regexp {ANTENNAGATEAREA (\S+) LAYER (\S+)} $line -> gate layer
    regexp {ANTENNAMAXAREACAR (\S+)} $line -> ratio
    if {[string match "*ANTENNADIFFAREA*" $line]} { set diffusion 1 }
    if {![regexp {^  END (\S+)} $line -> name] || $name ne $pin} continue
    if {$direction eq "INPUT" && $gate > 0 && $ratio > 0} {
      lappend macro_inputs $macro $pin $gate $ratio $layer
    }
    if {$direction eq "OUTPUT" && !$diffusion} { lappend late_outputs $macro/$pin }
  }
}

# An input's gate area is cut by the share of the limit that the macro's
# own wire takes, so that the repair stops the top's wire where the sum
# reaches the limit. The kit's SRAMs state that share as ANTENNAMAXAREACAR,
# which the checker does not read (A_DIN[15] of bank 2: 190.4 to the
# checker, 200.6 in the stricter deck). The tile's checker copy of its
# abstract has its gate areas cut already (flow/antenna_lef.py).
set tech [[ord::get_db] getTech]
foreach {macro pin gate ratio layer} $macro_inputs {
  set limit [[[$tech findLayer $layer] getDefaultAntennaRule] getCAR]
  set model [[[[ord::get_db] findMaster $macro] findMTerm $pin] createDefaultAntennaModel]
  $model addGateAreaEntry [expr {$gate * max(0.05, 1.0 - $ratio / $limit)}] [$tech findLayer $layer]
}
puts "route: [expr {[llength $macro_inputs] / 5}] macro inputs with their own wire's ratio taken from the gate area"

# An output without diffusion in the checker's copy has a driver that
# joins the pin only above the pin's layer (place18667 at 551 behind tile
# 1's scan_out[4], joined on Metal4). It gets a diode in the row beside
# the pin, which protects the net's gates from the lowest layers and
# covers the macro's own wire below the join.
if {[llength $late_outputs]} {
  set block        [ord::get_db_block]
  set um           [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set edge_diodes  0
  global_route -start_incremental
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || "$master/[[$iterm getMTerm] getName]" ni $late_outputs} continue
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
        set y [expr {[$box yMin] - round($row_height * $um)}]
      } else {
        set y [$box yMax]
      }
      set diode [odb::dbInst_create $block $diode_master "edge_diode_$edge_diodes"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr edge_diodes
    }
  }
  global_connect
  detailed_placement
  if {[catch {global_route -end_incremental} message]} {
    utl::warn FLW 43 "route: $message after the edge diodes, every net is routed again"
    global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $reports/6_route_congestion.rpt
  }
  puts "route: $edge_diodes diodes beside macro outputs whose diffusion joins above the pin"
}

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
