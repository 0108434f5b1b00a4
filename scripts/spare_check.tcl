# ============================================================================
# spare_check.tcl : spare groups, their ties and their spacing
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl

set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build/7_final.odb"}]

if {![file exists $database]} {
  puts "spare_check: FAIL, missing file $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "spare_check: FAIL, no design in $database"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Kinds of a group
# ----------------------------------------------------------------------------
# Timing repair may shrink a spare flop on its site, so either size of the
# flop is taken.
set spare_kinds {
  inv    sg13g2_inv_1
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  aoi21  sg13g2_a21oi_1
  oai21  sg13g2_o21ai_1
  mux2   sg13g2_mux2_1
  xor2   sg13g2_xor2_1
  buf    sg13g2_buf_1
  flop   {sg13g2_sdfrbpq_2 sg13g2_sdfrbpq_1}
  tiehi  sg13g2_tiehi
  tielo  sg13g2_tielo
  diode  sg13g2_antennanp
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set faults {}
set groups [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_count
  if {![regexp {^(spare_g[0-9]{2,})_([a-z0-9]+)_[0-9]+$} $name -> group kind]
      || ![dict exists $spare_kinds $kind]} {
    lappend faults "group $name: name outside the spare convention"
    continue
  }
  if {![$inst isPlaced]} {
    lappend faults "group $name: not placed"
    continue
  }
  dict lappend groups $group $inst
}

set complete [dict create]
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set x_low  Inf
  set y_low  Inf
  set x_high -Inf
  set y_high -Inf
  set held [dict create]
  foreach inst $members {
    set box [$inst getBBox]
    set x_low  [expr {min($x_low, [$box xMin])}]
    set y_low  [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
    regexp {_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
    set master [[$inst getMaster] getName]
    if {$master ni [dict get $spare_kinds $kind]} {
      lappend faults "group [$inst getName]: $master, not [join [dict get $spare_kinds $kind] " or "]"
      continue
    }
    dict set held $kind 1
  }
  set whole 1
  foreach kind [dict keys $spare_kinds] {
    if {![dict exists $held $kind]} {
      lappend faults "group $group: no $kind"
      set whole 0
    }
  }
  dict set locations $group [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
  dict set sizes $group [llength $members]
  if {$whole} { dict set complete $group [dict get $locations $group] }
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# A spare tie feeds only its own group's spares, and fewer pins of them than
# the kit's fanout limit, so that a later change always finds a tie with room.
set tie_count 0
set most_pins -1
set most_tie  none
dict for {group members} $groups {
  foreach inst $members {
    if {![regexp {_tie(hi|lo)_[0-9]+$} [$inst getName]]} continue
    incr tie_count
    set pins 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach port [$net getBTerms] {
        incr pins
        lappend faults "tie [$inst getName]: drives port [$port getName]"
      }
      foreach sink [$net getITerms] {
        if {$sink eq $iterm} continue
        incr pins
        set load [[$sink getInst] getName]
        if {![string match ${group}_* $load]} {
          lappend faults "tie [$inst getName]: drives $load/[[$sink getMTerm] getName] outside its group"
        }
      }
    }
    if {$pins >= $tie_fanout} { lappend faults "tie [$inst getName]: drives $pins pins" }
    if {$pins > $most_pins} {
      set most_pins $pins
      set most_tie  [$inst getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# Every logic cell of the level must lie within the level's spacing of a
# complete group: the synthesised gates, the flops, the clock gates and the
# register copies, as flow/spares.tcl sites the groups. Ties and the
# buffers of the ports, the repair and the tree are not logic cells. The
# distance is Manhattan, from the cell's centre to the group's location.
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set cell   [$master getName]
  if {![$master isCore] || [string match spare_* $name] || [string match sg13g2_tie* $cell]} continue
  if {[string match sg13g2_sdf* $cell] || [string match *lgcp* $cell] ||
      [regexp {^_[0-9]+_$|\$|_clone[0-9]+(_inverter)?$} $name]} {
    lappend logic_cells $inst
  }
}

set worst_distance -1
set worst_cell  none
set worst_group none
if {[dict size $complete]} {
  foreach inst $logic_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    dict for {group location} $complete {
      set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst_cell  [$inst getName]
      set worst_group $nearest_group
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "spares of $design_top in $database"
puts [format "%-14s %10s %10s %6s  %s" group "x (um)" "y (um)" cells complete]
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $locations $group] x y
  puts [format "%-14s %10.2f %10.2f %6d  %s" $group [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [dict get $sizes $group] [expr {[dict exists $complete $group] ? "yes" : "no"}]]
}
foreach fault $faults { puts "fault $fault" }
puts [format "%-22s %d" "spare cells" $spare_count]
puts [format "%-22s %d" "groups" [dict size $groups]]
puts [format "%-22s %d" "complete groups" [dict size $complete]]
puts [format "%-22s %d" "spare ties" $tie_count]
if {$tie_count} {
  puts [format "%-22s %d %s" "most pins on a tie" $most_pins $most_tie]
} else {
  puts [format "%-22s none" "most pins on a tie"]
}
puts [format "%-22s %d" "logic cells" [llength $logic_cells]]
if {$worst_distance >= 0} {
  puts [format "%-22s %s %.2f um from %s" "farthest logic cell" $worst_cell [expr {$worst_distance / $dbu}] $worst_group]
} else {
  puts [format "%-22s none" "farthest logic cell"]
}
puts "end of spare report"
