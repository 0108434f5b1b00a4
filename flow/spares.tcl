# ============================================================================
# spares.tcl : spare cell groups of one level
# ============================================================================

# Groups are placed after global placement, so that their sites follow the
# placed logic, and ahead of the scan stitch, which chains their flops.
# Every cell is named spare_g<group>_<kind>_<index>.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc in_um {value} { return [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------------
# Group layout
# ----------------------------------------------------------------------------
set spare_masters [dict create \
  inv   sg13g2_inv_1 \
  nand2 sg13g2_nand2_1 \
  nor2  sg13g2_nor2_1 \
  aoi21 sg13g2_a21oi_1 \
  oai21 sg13g2_o21ai_1 \
  mux2  sg13g2_mux2_1 \
  xor2  sg13g2_xor2_1 \
  buf   sg13g2_buf_1 \
  flop  sg13g2_sdfrbpq_2 \
  diode sg13g2_antennanp \
  tiehi sg13g2_tiehi \
  tielo sg13g2_tielo]

# One cell of each kind and two tie-lows, since the 19 tied pins need three
# ties of at most seven pins, so that each tie can take another pin. The
# flop, the ties and the diode lie in the lower row, the logic above.
set lower_row {flop_0 tiehi_0 tielo_0 tielo_1 diode_0}
set upper_row {inv_0 nand2_0 nor2_0 aoi21_0 oai21_0 mux2_0 xor2_0 buf_0}
set tie_loads {
  tiehi_0 {flop_0 RESET_B nand2_0 A nand2_0 B oai21_0 A1 oai21_0 A2 oai21_0 B1}
  tielo_0 {flop_0 D inv_0 A nor2_0 A nor2_0 B aoi21_0 A1 aoi21_0 A2 aoi21_0 B1}
  tielo_1 {mux2_0 A0 mux2_0 A1 mux2_0 S xor2_0 A xor2_0 B buf_0 A}
}

proc row_width {row} {
  set width 0
  foreach entry $row {
    set master [[ord::get_db] findMaster [dict get $::spare_masters [lindex [split $entry _] 0]]]
    incr width [$master getWidth]
  }
  return $width
}
set spare_width [in_um [expr {max([row_width $lower_row], [row_width $upper_row])}]]

# ----------------------------------------------------------------------------
# Plan for the site search
# ----------------------------------------------------------------------------
# The logic cells are the cells that a logic change would touch: the
# synthesised gates, the flops, the clock gates and the register copies.
# Ties, buffers of the repair and the tree are left out.
set spare_plan  $build/spare_plan.txt
set spare_sites $build/spare_sites.txt
set plan [open $spare_plan w]

set core [$block getCoreArea]
puts $plan "core [in_um [$core xMin]] [in_um [$core yMin]] [in_um [$core xMax]] [in_um [$core yMax]]"
puts $plan "radius [expr {$spare_spacing - $spare_margin}]"
puts $plan "footprint $spare_width [expr {2 * $row_height}]"
puts $plan "step $spare_step 3"
puts $plan "row_height $row_height"

foreach row [$block getRows] {
  set box [$row getBBox]
  puts $plan "row [in_um [$box xMin]] [in_um [$box yMin]] [in_um [$box xMax]] [in_um [$box yMax]]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $plan "block [in_um [$box xMin]] [in_um [$box yMin]] [in_um [$box xMax]] [in_um [$box yMax]]"
}

set logic_count 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  # Cells fixed at the floorplan (the SRAMs' capture registers) are logic
  # to cover as well as sites to avoid
  if {[$master isBlock] || [$inst isFixed]} {
    puts $plan "block [in_um [$box xMin]] [in_um [$box yMin]] [in_um [$box xMax]] [in_um [$box yMax]]"
    if {[$master isBlock]} continue
  }
  set cell [$master getName]
  set name [$inst getName]
  set is_flop [string match sg13g2_sdf* $cell]
  if {$is_flop} { lappend flops $inst }
  if {[string match sg13g2_tie* $cell]} continue
  if {$is_flop || [string match *lgcp* $cell] || [regexp {^_[0-9]+_$|\$|_clone[0-9]+(_inverter)?$} $name]} {
    puts $plan "cell [in_um [expr {([$box xMin] + [$box xMax]) / 2}]] [in_um [expr {([$box yMin] + [$box yMax]) / 2}]]"
    incr logic_count
  }
}
close $plan

if {[catch {exec python3 flow/spare_sites.py $spare_plan $spare_sites} message]} {
  utl::error FLW 60 "spares: $message"
}
puts $message

# ----------------------------------------------------------------------------
# Clock of each group
# ----------------------------------------------------------------------------
# A spare flop takes the clock port of the nearest flop, traced back through
# its clock gate, and the group nearest the middle of each clock's flops
# takes that clock, so that every clock has a spare flop (clk_cfg beside
# the register port). The port's net is ungated, so a later change can use
# the flop anywhere in that clock's logic.
proc clock_port_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} { set source [[$driver getInst] findITerm A] }
    if {$source eq "NULL"} { return NULL }
    set net [$source getNet]
  }
  return NULL
}

set sites_file [open $spare_sites]
set sites [split [string trim [read $sites_file]] \n]
close $sites_file
set centres [lmap line $sites {
  lassign $line keyword site_x site_y
  list [expr {round(($site_x + $spare_width / 2) * $dbu)}] [expr {round(($site_y + $row_height) * $dbu)}]
}]

set domains [dict create]
set group_clocks [lrepeat [llength $centres] NULL]
set group_distances [lrepeat [llength $centres] -1]
foreach flop $flops {
  set net [clock_port_net $flop]
  if {$net eq "NULL"} { utl::error FLW 63 "spares: [$flop getName] has no clock from a port" }
  lassign [$flop getLocation] x y
  dict lappend domains $net [list $x $y]
  set index 0
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {[lindex $group_distances $index] < 0 || $distance < [lindex $group_distances $index]} {
      lset group_distances $index $distance
      lset group_clocks $index $net
    }
    incr index
  }
}
set by_size [lsort -integer -decreasing -index 0 [lmap net [dict keys $domains] {
  list [llength [dict get $domains $net]] $net
}]]
foreach entry $by_size {
  set net [lindex $entry 1]
  set sum_x 0
  set sum_y 0
  foreach point [dict get $domains $net] {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set middle_x [expr {$sum_x / [lindex $entry 0]}]
  set middle_y [expr {$sum_y / [lindex $entry 0]}]
  set nearest -1
  set index 0
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $middle_x) + abs([lindex $centre 1] - $middle_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  lset group_clocks $nearest $net
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} { utl::error FLW 61 "spares: scan_en drives no net" }

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc row_orient {y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
  }
  utl::error FLW 62 "spares: no row at y [in_um $y]"
}

set group 0
set clocks [dict create]
set kept {}
foreach line $sites {
  lassign $line keyword site_x site_y
  set x0 [expr {round($site_x * $dbu)}]
  set y0 [expr {round($site_y * $dbu)}]
  set prefix [format spare_g%02d $group]

  set cells [dict create]
  foreach row [list $lower_row $upper_row] y [list $y0 [expr {$y0 + round($row_height * $dbu)}]] {
    set orient [row_orient $y]
    set x $x0
    foreach entry $row {
      set kind [lindex [split $entry _] 0]
      set master [[ord::get_db] findMaster [dict get $spare_masters $kind]]
      set inst [odb::dbInst_create $block $master ${prefix}_$entry]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set cells $entry $inst
      incr x [$master getWidth]
    }
  }

  # Ties
  foreach {tie loads} $tie_loads {
    set inst [dict get $cells $tie]
    set net  [odb::dbNet_create $block ${prefix}_${tie}_net]
    [$inst findITerm [expr {[string match tiehi* $tie] ? "L_HI" : "L_LO"}]] connect $net
    foreach {entry pin} $loads { [[dict get $cells $entry] findITerm $pin] connect $net }
  }

  # Flop
  set flop [dict get $cells flop_0]
  set clock_net [lindex $group_clocks $group]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SCE] connect $scan_enable_net
  dict incr clocks [$clock_net getName]

  dict for {entry inst} $cells {
    if {$entry ne "flop_0"} { lappend kept $inst }
  }

  incr group
}

# Supplies first, since global_connect skips a dont_touch cell. The flops
# stay free, because the tree builder stops on a dont_touch sink and repair
# cannot buffer a net with a dont_touch load (RSZ-3006 on scan_en). The
# flop is the larger of its two sizes, so that a resize never overlaps a
# neighbour on the fixed sites.
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }

set group_cells [expr {[llength $lower_row] + [llength $upper_row]}]
set spare_count [expr {$group * $group_cells}]
puts [format "spares: %d groups of %d cells, %d cells beside %d logic cells, flops on %s" \
  $group $group_cells $spare_count $logic_count $clocks]
