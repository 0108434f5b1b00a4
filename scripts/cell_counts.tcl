# ============================================================================
# cell_counts.tcl : count and area of cells by kind
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl

set database [expr {[info exists ::env(CELL_DB)] ? $::env(CELL_DB) : "$build/7_final.odb"}]

if {![file exists $database]} {
  puts "cell_counts: FAIL, missing file $database"
  exit 1
}

# A synthesized netlist is linked on the views, a database read as it is
if {[file extension $database] eq ".v"} {
  read_views
  read_verilog $database
  link_design $design_top
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "cell_counts: FAIL, no design in $database"
  exit 1
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The first class that takes a cell keeps it, so the rules on masters come
# ahead of the rules on names. Spares come first of all, so that their ties,
# diodes, flops and clock buffers count in no other class.
set classes {
  spare      "Spare cells"
  macro      "Macros and hard blocks"
  physical   "Fill, decap and tap"
  diode      "Antenna diodes"
  tie        "Ties"
  gate       "Clock gates"
  tree       "Clock tree buffers"
  hold       "Hold buffers"
  repair     "Timing repair buffers"
  clone      "Register clones"
  scan_flop  "Scan flops"
  flop       "Flops and latches"
  logic      "Logic"
}

set tie_masters     [list [lindex $tie_high 0] [lindex $tie_low 0]]
set physical_master {*fill* *decap* *tap*}
set gate_master     {*lgcp*}
set scan_master     {sg13g2_sdf*}
set flop_master     {sg13g2_df* sg13g2_dl*}

# Names given by the clock tree builder, by repair_design and repair_timing
# (gate clones included), by clone.tcl, and by Yosys to the cells it maps
set tree_name       {^(clkbuf|clkload|delaybuf|clkleaf|clkmid|clkroot|clkgroup|clkpad|clktrunk|clktrim)}
set hold_name       {^hold[0-9]+$}
set repair_name     {^(rebuffer|split|wire|max_length|max_cap|place|fanout|load_slew|input|output|clone)[0-9]+$}
set clone_name      {_clone[0-9]+(_inverter)?$}
set synthesis_name  {^_[0-9]+_$|\$}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# A buffer or inverter that drives a clock net belongs to the tree, whatever
# its name, as the port buffer on clk_core does.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc class_of {inst} {
  set name   [$inst getName]
  set master [$inst getMaster]
  set cell   [$master getName]

  if {[string match spare_* $name] || [dict exists $::spare_clock $inst]} { return spare }
  if {[$master isBlock]} { return macro }
  if {[matches_any $::physical_master $cell]} { return physical }
  if {$cell eq $::antenna_diode} { return diode }
  if {$cell in $::tie_masters} { return tie }
  if {[matches_any $::gate_master $cell]} { return gate }
  if {[regexp $::tree_name $name]} { return tree }
  if {[regexp {_(buf|inv)_[0-9]+$} $cell] && [drives_clock $inst]} { return tree }
  if {[regexp $::hold_name $name]} { return hold }
  if {[regexp $::repair_name $name]} { return repair }
  if {[regexp $::clone_name $name]} { return clone }
  if {[matches_any $::scan_master $cell]} { return scan_flop }
  if {[matches_any $::flop_master $cell]} { return flop }
  if {[regexp $::synthesis_name $name]} { return logic }
  return ""
}

# ----------------------------------------------------------------------------
# Clock cells of the spares
# ----------------------------------------------------------------------------
# A buffer, inverter or delay cell on a clock net whose every sink, followed
# through further such cells, is a spare flop was added for the spares, so
# it counts with them and not with the tree. Antenna diodes that routing
# hangs on such a net are not sinks.
set clock_cell_master {^sg13g2_(buf|inv|dlygate)}

proc is_spare_flop {inst} {
  expr {[string match spare_* [$inst getName]] && [matches_any [concat $::scan_master $::flop_master] [[$inst getMaster] getName]]}
}

proc feeds_only_spares {inst} {
  if {[dict exists $::spare_feed $inst]} { return [dict get $::spare_feed $inst] }
  dict set ::spare_feed $inst 0
  set sinks 0
  set only_spares 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { set only_spares 0 }
    foreach sink [$net getITerms] {
      if {$sink eq $iterm || ![$sink isInputSignal]} continue
      set load [$sink getInst]
      if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} continue
      incr sinks
      if {[is_spare_flop $load]} continue
      if {[regexp $::clock_cell_master [[$load getMaster] getName]] && [drives_clock $load] && [feeds_only_spares $load]} continue
      set only_spares 0
    }
  }
  set result [expr {$sinks > 0 && $only_spares}]
  dict set ::spare_feed $inst $result
  return $result
}

set spare_feed  [dict create]
set spare_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![regexp $clock_cell_master [[$inst getMaster] getName]] || ![drives_clock $inst]} continue
  if {[feeds_only_spares $inst]} { dict set spare_clock $inst 1 }
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach {class title} $classes {
  dict set counts $class 0
  dict set areas  $class 0.0
}
set unclassified {}
foreach inst [$block getInsts] {
  set class [class_of $inst]
  if {$class eq ""} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  set master [$inst getMaster]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "cells of $design_top in $database"
puts [format "%-24s %8s %14s" class cells "area (um2)"]
set total_count 0
set total_area  0.0
foreach {class title} $classes {
  puts [format "%-24s %8d %14.1f" $title [dict get $counts $class] [dict get $areas $class]]
  incr total_count [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "%-24s %8d %14.1f" Total $total_count $total_area]

if {[llength $unclassified]} {
  puts "cell_counts: FAIL, [llength $unclassified] cells in no class:"
  foreach entry [lrange $unclassified 0 19] { puts "  $entry" }
  exit 1
}

# ----------------------------------------------------------------------------
# By unit
# ----------------------------------------------------------------------------
# Asked for with CELL_UNITS=1. A cell named in the hierarchy keeps its unit.
# A flat cell takes the unit of its output net, or else the most common unit
# of the cells on its nets, repeated until nothing changes.
if {[info exists ::env(CELL_UNITS)] && $::env(CELL_UNITS)} {

  proc unit_of_name {name} {
    set name [string map {\\ {}} $name]
    regsub {^(clkbuf|clkload|delaybuf)(_[0-9]+)+_} $name {} name
    set parts [split $name .]
    if {[llength $parts] < 2} { return "" }
    set first [lindex $parts 0]
    if {[string match g_lane* $first]} { return "$first.[lindex $parts 1]" }
    if {[string match g_gate* $first]} { return g_gate }
    return $first
  }

  set units [dict create]
  set flat {}
  foreach inst [$block getInsts] {
    set class [class_of $inst]
    if {$class in {physical ""}} continue
    set unit [unit_of_name [$inst getName]]
    if {$unit eq "" && $class eq "macro"} { set unit [$inst getName] }
    if {$unit eq ""} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set unit [unit_of_name [[$iterm getNet] getName]]
          break
        }
      }
    }
    if {$unit eq ""} { lappend flat $inst } else { dict set units $inst $unit }
  }

  for {set pass 0} {$pass < 50 && [llength $flat]} {incr pass} {
    set left {}
    foreach inst $flat {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $units $neighbour]} {
            dict incr votes [dict get $units $neighbour]
          }
        }
      }
      if {[dict size $votes]} {
        dict set units $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      } else {
        lappend left $inst
      }
    }
    if {[llength $left] == [llength $flat]} break
    set flat $left
  }

  set unit_counts [dict create]
  dict for {inst unit} $units { dict incr unit_counts "$unit [class_of $inst]" }
  foreach inst $flat { dict incr unit_counts "(none) [class_of $inst]" }

  set unit_names [lsort -unique [lmap key [dict keys $unit_counts] {lindex [split $key " "] 0}]]
  set shown {}
  foreach {class title} $classes {
    if {$class ni {physical}} { lappend shown $class }
  }
  puts ""
  puts "cells of $design_top by unit"
  puts [format "%-16s [join [lrepeat [llength $shown] %9s]] %9s" unit {*}$shown total]
  foreach unit $unit_names {
    set row {}
    set total 0
    foreach class $shown {
      set count [expr {[dict exists $unit_counts "$unit $class"] ? [dict get $unit_counts "$unit $class"] : 0}]
      lappend row $count
      incr total $count
    }
    puts [format "%-16s [join [lrepeat [llength $shown] %9d]] %9d" $unit {*}$row $total]
  }
}
