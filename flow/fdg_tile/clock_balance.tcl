# ============================================================================
# clock_balance.tcl : group delays of the tile's clock tree
# ============================================================================

# The gates' subtrees range from five registers on the gate to a middle
# and a leaf level. Every gate, and each group of ungated registers, is
# brought to the latest gate here by delay cells ahead of its input, each
# round measured at the slow corner on placement estimates, with the
# constraints of the built tree.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

proc clock_sinks_below {pin} {
  set sinks   {}
  set waiting [list $pin]
  while {[llength $waiting]} {
    set driver  [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell   [get_cells -of_objects $load]
      set master [get_lib_cells -quiet -of_objects $cell]
      if {$master ne "" && ([get_property $master is_buffer] || [get_name $master] eq $::clock_gate_cell)} {
        lappend waiting [get_pins -of_objects $cell -filter "direction==output"]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string is alpha $arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} { return "" }
  return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each is {name input_pin sinks}. An ungated group starts at the highest
# buffer whose subtree holds no gate.
set balance_groups {}
foreach cell [get_cells -filter "ref_name == $clock_gate_cell"] {
  set sinks [clock_sinks_below [get_pins -of_objects $cell -filter "direction==output"]]
  lappend balance_groups [list [get_full_name $cell] [get_pins -of_objects $cell -filter "name==CLK"] $sinks]
}

set gated {}
foreach group $balance_groups {
  foreach pin [lindex $group 2] { dict set gated [get_full_name $pin] 1 }
}
set ungated_inputs {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $gated [get_full_name $pin]]} continue
  set input $pin
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -quiet -of_objects $cell]
    if {$master eq "" || ![get_property $master is_buffer]} break
    set above [get_pins -of_objects $cell -filter "direction==input"]
    set has_gate 0
    foreach sink [clock_sinks_below $driver] {
      if {[dict exists $gated [get_full_name $sink]]} {
        set has_gate 1
        break
      }
    }
    if {$has_gate} break
    set input $above
  }
  dict set ungated_inputs [get_full_name $input] $input
}
dict for {name input} $ungated_inputs {
  set output [get_pins -quiet -of_objects [get_cells -of_objects $input] -filter "direction==output"]
  set sinks [expr {[get_property $input is_clock] && $output eq "" ? [list $input] : [clock_sinks_below $output]}]
  lappend balance_groups [list "ungated $name" $input $sinks]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round puts ahead of every early group the delay cell whose delay at
# light load comes nearest to its gap without passing the target by the
# tolerance. The target is the latest gate of the first round, and a group
# within the tolerance of it is left as it is.
set pads 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set means [lmap group $balance_groups { mean_arrival [lindex $group 2] }]
  if {$round == 1} {
    set gate_means [lrange $means 0 [llength [get_cells -filter "ref_name == $clock_gate_cell"]]-1]
    set target [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $gate_means ""]]
    foreach group $balance_groups mean $means {
      if {$mean ne ""} { puts [format "clock: before %-60s %4d sinks %7.3f ns" [lindex $group 0] [llength [lindex $group 2]] $mean] }
    }
  }
  set early 0
  foreach group $balance_groups mean $means {
    if {$mean eq ""} continue
    set gap [expr {$target - $mean}]
    if {$gap < $clock_balance_tolerance} continue
    set choice ""
    foreach {master delay} $clock_pad_cells {
      if {$delay < $gap + $clock_balance_tolerance && ($choice eq "" || abs($gap - $delay) < abs($gap - $best))} {
        set choice $master
        set best   $delay
      }
    }
    if {$choice eq ""} continue
    set input [lindex $group 1]
    set location [lmap value [lrange [[sta::sta_to_db_pin $input] getAvgXY] 1 2] { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }]
    insert_buffer -buffer_cell $choice -net [get_full_name [get_nets -of_objects $input]] -load_pins $input \
      -location $location -buffer_name "clkpad_$pads" -net_name "clkpad_net_$pads"
    incr pads
    incr early
  }
  puts [format "clock: balance round %d, target %.3f ns, %d groups delayed" $round $target $early]
  if {!$early} break
}

estimate_parasitics -placement
set means [lmap group $balance_groups { mean_arrival [lindex $group 2] }]
set valid [lsearch -all -inline -not -exact $means ""]
puts [format "clock: %d delay cells, group means from %.3f to %.3f ns at the slow corner" $pads \
  [tcl::mathfunc::min {*}$valid] [tcl::mathfunc::max {*}$valid]]
foreach group $balance_groups mean $means {
  if {$mean ne ""} { puts [format "clock: group %-60s %4d sinks %7.3f ns" [lindex $group 0] [llength [lindex $group 2]] $mean] }
}
