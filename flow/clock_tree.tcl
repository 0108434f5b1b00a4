# ============================================================================
# clock_tree.tcl : clock subtrees built from groups of sinks
# ============================================================================

source flow/groups.tcl

set clock_block [ord::get_db_block]
set clock_dbu   [$clock_block getDbUnitsPerMicron]
set clock_count 0

# One buffer for each group of loads, at the group's centre, driving the
# group. Returns the new buffers' input pins as points.
proc clock_level {loads master_name reach prefix {fanout 0}} {
  if {!$fanout} { set fanout $::clock_leaf_fanout }
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  foreach group [point_groups $loads $fanout [expr {round($reach * $::clock_dbu)}]] {
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

    set name   "${prefix}_$::clock_count"
    set buffer [odb::dbInst_create $::clock_block $master $name]
    set net    [odb::dbNet_create $::clock_block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach point $group { [lindex $point 0] connect $net }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr ::clock_count
  }
  return $inputs
}

# Buffer at (x y) on a net, driving a new net
proc clock_buffer {net master_name x y prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set name   "${prefix}_$::clock_count"
  set root   [odb::dbInst_create $::clock_block $master $name]
  set output [odb::dbNet_create $::clock_block "${name}_net"]
  $output setSigType CLOCK
  [$root findITerm A] connect $net
  [$root findITerm X] connect $output
  $root setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $root setPlacementStatus PLACED
  incr ::clock_count
  return $output
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

# Wire and pin load of a driver at (x y) for the given points, with the
# half perimeter as the wire
proc clock_load {points x y} {
  set xs [concat $x [lmap point $points { lindex $point 1 }]]
  set ys [concat $y [lmap point $points { lindex $point 2 }]]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::clock_dbu)}]
  set pins 0.0
  foreach point $points {
    set iterm  [lindex $point 0]
    set master [[$iterm getInst] getMaster]
    if {[dict exists $::clock_input_capacitance [$master getName]]} {
      set cap [dict get $::clock_input_capacitance [$master getName]]
    } else {
      set cap [get_property [lindex [get_lib_pins [$master getName]/[[$iterm getMTerm] getName]] 0] capacitance]
    }
    set pins [expr {$pins + $cap}]
  }
  return [expr {$length * $::clock_load_capacitance + $pins}]
}

# Leaf buffers for the loads of a net, each with up to eight of them,
# through middle levels where there are more than eight leaves. Where the
# buffers that the driver at (x y) takes would load it above max_load with
# their wires, they are moved beside it and each drives its group from
# there, as a middle buffer where its group lies farther than the reach. A
# net with eight loads or fewer is left as it is if the driver takes them
# within direct_load. With upper_fanout below
# eight, every net above the leaves keeps room for more loads, and with
# leaf_fanout below eight, so do the leaves' own nets.
proc clock_subtree {net x y leaf_master leaf_reach max_load {upper_fanout 0} {leaf_fanout 0} {direct_load 1.0}} {
  if {!$upper_fanout} { set upper_fanout $::clock_leaf_fanout }
  set loads [clock_loads $net]
  if {[llength $loads] <= $upper_fanout && [clock_load $loads $x $y] <= $direct_load} { return 0 }
  foreach load $loads { [lindex $load 0] disconnect }

  set inputs [clock_level $loads $leaf_master $leaf_reach clkleaf $leaf_fanout]
  while {[llength $inputs] > $upper_fanout} {
    set inputs [clock_level $inputs $::clock_middle_buffer $::clock_middle_reach clkmid $upper_fanout]
  }

  if {[clock_load $inputs $x $y] > $max_load} {
    set stronger [[ord::get_db] findMaster $::clock_middle_buffer]
    foreach input $inputs {
      lassign $input iterm group_x group_y
      set buffer [$iterm getInst]
      if {abs($group_x - $x) + abs($group_y - $y) > $leaf_reach * $::clock_dbu} { $buffer swapMaster $stronger }
      set master [$buffer getMaster]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
  }
  foreach input $inputs { [lindex $input 0] connect $net }
  return 1
}
