# ============================================================================
# repair_buffers.tcl : repair and hold buffers by net class and cause
# ============================================================================

set database [expr {[info exists ::env(REPAIR_DB)] ? $::env(REPAIR_DB) : "build/fdg/7_final.odb"}]
if {![file exists $database]} {
  puts "repair_buffers: FAIL, missing file $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "repair_buffers: FAIL, no design in $database"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Buffers and their makers
# ----------------------------------------------------------------------------
# The resizer names each buffer by the step that made it. In repair_design,
# wire splits one wire segment (for length, slew or capacitance), and at a
# Steiner junction max_length, max_cap and load_slew name the limit that
# was broken, length first. Then fanout (repair_design), place
# (repair_design inside timing-driven global placement), rebuffer and split
# (repair_timing), input and output (buffer_ports) and hold.
set buffer_name {^(wire|max_length|max_cap|load_slew|fanout|place|rebuffer|split|input|output|hold)([0-9]+)$}

proc maker {inst} {
  regexp $::buffer_name [$inst getName] -> prefix
  return $prefix
}

proc is_buffer {inst} {
  if {$inst eq "NULL" || $inst eq ""} { return 0 }
  if {![regexp $::buffer_name [$inst getName]]} { return 0 }
  return [regexp {_(buf|inv)_[0-9]+$|dlygate} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc port_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
  }
  return {0 0}
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string match u_tile* $name]} { return tile }
  set parts [split $name .]
  if {[llength $parts] < 2} { return "" }
  return [lindex $parts 0]
}

# ----------------------------------------------------------------------------
# Trees of buffers
# ----------------------------------------------------------------------------
# Each buffer is traced up to the cell or port that drives its tree, and
# each tree is walked down to its loads.
set roots [dict create]
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set net [input_net $inst]
  while {$net ne "NULL" && [is_buffer [driver $net]]} {
    set net [input_net [driver $net]]
  }
  if {$net ne "NULL"} { dict set roots [$net getId] $net }
}

proc walk {net depth} {
  upvar buffers buffers loads loads deepest deepest
  if {$depth > $deepest} { set deepest $depth }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers [list $inst [expr {$depth + 1}]]
      set out [output_net $inst]
      if {$out ne "NULL"} { walk $out [expr {$depth + 1}] }
    } else {
      lappend loads [list inst $inst [$iterm getMTerm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port $bterm ""] }
  }
}

proc net_class {root_net root_inst loads} {
  set root_name [expr {$root_inst eq "" ? "" : [$root_inst getName]}]
  set root_cell [expr {$root_inst eq "" ? "" : [[$root_inst getMaster] getName]}]
  set port_names {}
  foreach bterm [$root_net getBTerms] { lappend port_names [$bterm getName] }
  set load_units {}
  set load_cells {}
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "port"} {
      lappend port_names [$object getName]
    } else {
      lappend load_units [unit_of [$object getName]]
      lappend load_cells [[$object getMaster] getName]
    }
  }
  set unit [unit_of $root_name]
  if {$unit eq ""} { set unit [unit_of [$root_net getName]] }

  # Scan and reset nets reach every level and are kept apart from the data.
  # A register output that also feeds the next scan input stays with its data.
  set pins {}
  foreach load $loads {
    lassign $load kind object mterm
    lappend pins [expr {$kind eq "port" ? [$object getName] : [$mterm getName]}]
  }
  set scan_pins [lsearch -all -inline -regexp $pins {^(SCD|SCE|scan_.*|test_mode)}]
  if {[regexp {scan|test_mode} [$root_net getName]] || [llength $scan_pins] == [llength $pins]} {
    return "scan (enable, mode, chains)"
  }
  set reset_pins [lsearch -all -inline -regexp $pins {^(RESET_B|rst_.*)$}]
  if {[regexp {rst} [$root_net getName]] || [llength $reset_pins] == [llength $pins]} {
    return "reset"
  }

  if {[string match RM_*64x64* $root_cell]} { return "bank SRAM to feeder" }
  if {[string match RM_* $root_cell]} { return "geometry SRAM to sequencer" }
  if {[lsearch -glob $load_cells RM_*] >= 0} { return "into SRAM (address, data, control)" }
  if {$unit eq "u_bcast" || ($unit ne "tile" && "tile" in $load_units && [string match *bcast* [$root_net getName]])} {
    return "broadcast to the tiles"
  }
  if {$unit eq "u_feed"} { return "crossbar" }
  if {$unit eq "tile" || "tile" in $load_units} { return "tile ports" }
  if {$unit eq "u_collect" || [lsearch -glob $port_names dly_*] >= 0} { return collector }
  if {$unit eq "u_regs" || [lsearch -glob $port_names cfg_*] >= 0} { return "register port (cfg)" }
  return other
}

set classes {
  "bank SRAM to feeder" "crossbar" "broadcast to the tiles" "collector" "tile ports"
  "register port (cfg)" "into SRAM (address, data, control)" "geometry SRAM to sequencer"
  "scan (enable, mode, chains)" reset other
}
set makers {wire max_length max_cap load_slew fanout place rebuffer split input output hold}

set table [dict create]
set trees {}
set spacing [dict create]
dict for {id net} $roots {
  set buffers {}
  set loads {}
  set deepest 0
  walk $net 0
  set root_inst [driver $net]
  set class [net_class $net $root_inst $loads]
  if {$root_inst ne ""} {
    set origin [location $root_inst]
  } else {
    set origin [port_location [lindex [$net getBTerms] 0]]
  }
  set far 0.0
  foreach load $loads {
    lassign $load kind object
    set point [expr {$kind eq "port" ? [port_location $object] : [location $object]}]
    set far [expr {max($far, [distance $origin $point])}]
  }
  foreach entry $buffers {
    lassign $entry inst depth
    dict incr table "$class|[maker $inst]"

    # Distance from each wire buffer back to whatever drives it
    if {[maker $inst] eq "wire"} {
      set upstream [driver [input_net $inst]]
      set from [expr {$upstream eq "" ? $origin : [location $upstream]}]
      set step [distance $from [location $inst]]
      set bin [expr {$step < 100 ? "<100" : $step < 300 ? "100-300" : $step < 450 ? "300-450" : $step < 550 ? "450-550" : ">550"}]
      dict incr spacing $bin
    }
  }
  lappend trees [list [$net getName] $class [expr {$root_inst eq "" ? "port" : [[$root_inst getMaster] getName]}] \
    [llength $buffers] [llength $loads] $deepest $far]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "repair and hold buffers of [$block getName] in $database"
puts [format "%-36s [join [lrepeat [llength $makers] %8s]] %8s" "net class" {*}$makers total]
set column_totals [lrepeat [llength $makers] 0]
foreach class $classes {
  set row {}
  foreach maker $makers {
    lappend row [expr {[dict exists $table "$class|$maker"] ? [dict get $table "$class|$maker"] : 0}]
  }
  set column_totals [lmap a $column_totals b $row {expr {$a + $b}}]
  puts [format "%-36s [join [lrepeat [llength $makers] %8d]] %8d" $class {*}$row [tcl::mathop::+ {*}$row]]
}
puts [format "%-36s [join [lrepeat [llength $makers] %8d]] %8d" total {*}$column_totals [tcl::mathop::+ {*}$column_totals]]

puts ""
puts "buffered nets by class"
puts [format "%-36s %7s %8s %8s %10s %10s %10s" "net class" nets buffers loads "buf/load" "deepest" "far (um)"]
foreach class $classes {
  set nets 0; set buffer_count 0; set load_count 0; set deepest 0; set far 0.0
  foreach tree $trees {
    if {[lindex $tree 1] ne $class} continue
    incr nets
    incr buffer_count [lindex $tree 3]
    incr load_count [lindex $tree 4]
    set deepest [expr {max($deepest, [lindex $tree 5])}]
    set far [expr {max($far, [lindex $tree 6])}]
  }
  if {!$nets} continue
  puts [format "%-36s %7d %8d %8d %10.2f %10d %10.0f" $class $nets $buffer_count $load_count \
    [expr {double($buffer_count) / max($load_count, 1)}] $deepest $far]
}

puts ""
puts "wire buffers by distance from their driver (um)"
foreach bin {<100 100-300 300-450 450-550 >550} {
  puts [format "  %-8s %6d" $bin [expr {[dict exists $spacing $bin] ? [dict get $spacing $bin] : 0}]]
}

puts ""
puts "longest buffered nets"
puts [format "%-44s %-26s %-22s %7s %6s %7s %9s" net class driver buffers loads series "far (um)"]
foreach tree [lrange [lsort -real -decreasing -index 6 $trees] 0 24] {
  lassign $tree name class cell buffer_count load_count deepest far
  puts [format "%-44s %-26s %-22s %7d %6d %7d %9.0f" [string range [string map {\\ {}} $name] 0 43] \
    [string range $class 0 25] $cell $buffer_count $load_count $deepest $far]
}
