# ============================================================================
# route_correlation.tcl : global route estimate against extraction
# ============================================================================
#
# LEVEL=fdg BUILD=build/fdg openroad -exit scripts/route_correlation.tcl
#
# Reads the routed database and its extracted parasitics, routes it
# globally in memory, and times the worst endpoints both ways at the slow
# corner. For each path it gives the slack, the wire delay and the wire
# length on each layer of the routed nets.

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

set database [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build/6_route.odb"}]
set spef     [expr {[info exists ::env(ROUTED_SPEF)] ? $::env(ROUTED_SPEF) : "$build/6_route.spef"}]
set count    [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set out      [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$reports/route_correlation.txt"}]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "route_correlation: FAIL, missing file $file"
    exit 1
  }
}

read_db $database
read_corners
source flow/rc.tcl
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
hold_scan_enables

# ----------------------------------------------------------------------------
# Paths of one parasitics source
# ----------------------------------------------------------------------------
# Returns endpoint -> {slack launch data required wire nets}: the launch
# clock's arrival at the startpoint, the data path's delay from there, the
# required time, and the part of the data delay spent on wires.
proc worst_paths {endpoints} {
  set result [dict create]
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -to $endpoint -path_delay max -sort_by_slack \
      -group_path_count 1 -corner slow] 0]
    if {$path eq ""} continue
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set end    [get_property [lindex $points end] arrival]
    set slack  [get_property $path slack]
    set wire 0.0
    set nets {}
    set previous ""
    foreach ref $points {
      set pin     [get_property $ref pin]
      set arrival [get_property $ref arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $arrival - $previous}]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend nets [get_full_name $net] }
      }
      set previous $arrival
    }
    dict set result $endpoint [list $slack $launch [expr {$end - $launch}] [expr {$slack + $end}] \
      $wire [lsort -unique $nets]]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
read_spef -corner slow [corner_spef $spef slow_1p08V_125C]
read_spef -corner fast [corner_spef $spef fast_1p32V_m40C]
set endpoints {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count \
    -endpoint_path_count 1 -corner slow -path_group clk_core] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
if {![llength $endpoints]} {
  puts "route_correlation: FAIL, no timed endpoints"
  exit 1
}
set extracted [worst_paths $endpoints]

# ----------------------------------------------------------------------------
# Global route estimate of the same placement
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set estimated [worst_paths $endpoints]

# ----------------------------------------------------------------------------
# Routed length per layer of a path's nets
# ----------------------------------------------------------------------------
# From the routed DEF beside the database, since the wire shapes of a
# database are not reachable from Tcl
set def_file "[file rootname $database].def"
if {![file exists $def_file]} {
  puts "route_correlation: FAIL, missing file $def_file"
  exit 1
}
set wanted [dict create]
dict for {endpoint entry} $extracted {
  foreach name [lindex $entry 5] { dict set wanted $name 1 }
}
set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set lengths [dict create]
set file    [open $def_file]
set in_nets 0
set current ""
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set current [expr {[dict exists $wanted $name] ? $name : ""}]
    continue
  }
  if {$current eq "" || ![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer points]} continue
  set previous {}
  foreach {-> x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $points] {
    if {[llength $previous]} {
      if {$x eq "*"} { set x [lindex $previous 0] }
      if {$y eq "*"} { set y [lindex $previous 1] }
      set step [expr {(abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($dbu)}]
      dict set lengths $current $layer [expr {[dict exists $lengths $current $layer] ? [dict get $lengths $current $layer] + $step : $step}]
    }
    set previous [list $x $y]
  }
}
close $file

proc layer_lengths {nets} {
  set total [dict create]
  foreach name $nets {
    if {![dict exists $::lengths $name]} continue
    dict for {layer length} [dict get $::lengths $name] { dict set total $layer [expr {[dict exists $total $layer] ? [dict get $total $layer] + $length : $length}] }
  }
  return $total
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set layers {Metal2 Metal3 Metal4 Metal5}
set report [open $out w]
puts $report "Slow corner, ns. Columns in pairs: global route estimate, then extraction."
puts $report [format "%-48s %7s %7s %6s %6s %6s %6s %6s %6s %6s %6s  %s" endpoint slack "" launch "" \
  data "" required "" wire "" "routed um on [join $layers {, }]"]
foreach endpoint $endpoints {
  if {![dict exists $estimated $endpoint]} {
    puts "route_correlation: FAIL, $endpoint has no path on the estimate"
    exit 1
  }
  lassign [dict get $estimated $endpoint] slack_gr launch_gr data_gr required_gr wire_gr
  lassign [dict get $extracted $endpoint] slack_rcx launch_rcx data_rcx required_rcx wire_rcx nets
  set path_lengths [layer_lengths $nets]
  set row [lmap layer $layers { expr {[dict exists $path_lengths $layer] ? round([dict get $path_lengths $layer]) : 0} }]
  puts $report [format "%-48s %+7.3f %+7.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f  %s" \
    [string range $endpoint 0 47] $slack_gr $slack_rcx $launch_gr $launch_rcx $data_gr $data_rcx \
    $required_gr $required_rcx $wire_gr $wire_rcx $row]
}
close $report
puts "route_correlation: [llength $endpoints] paths written to $out"
