# ============================================================================
# tie_share.tcl : shared tie cells for placed loads
# ============================================================================

# The floorplan gives every tied pin a tie cell of its own, so that global
# placement keeps ties beside their loads. Here the loads of each tie kind
# are grouped (flow/groups.tcl) and each group gets one tie at its centre.
# Legalisation then moves the new ties onto rows.
source flow/groups.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set tie_reach_dbu [expr {round($tie_reach * $dbu)}]

foreach tie [list $tie_high $tie_low] {
  lassign $tie master_name port_name
  set master [[ord::get_db] findMaster $master_name]

  # Loads of every tie of this kind, with the pins' positions
  set points {}
  set old_ties 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    # Spare groups keep their own ties
    if {[string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm $port_name] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} continue
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend points [list $iterm $x $y]
      }
      foreach iterm [$net getITerms] { $iterm disconnect }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr old_ties
  }
  if {![llength $points]} continue

  # One tie a group, at the group's centre
  set index 0
  set farthest 0
  foreach group [point_groups $points $tie_fanout $tie_reach_dbu] {
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]

    set cell [odb::dbInst_create $block $master "tie_${master_name}_$index"]
    set net  [odb::dbNet_create $block "tie_${master_name}_net_$index"]
    [$cell findITerm $port_name] connect $net
    foreach point $group {
      [lindex $point 0] connect $net
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance > $farthest} { set farthest $distance }
    }
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    incr index
  }
  puts [format "tie_share: %s %d loads, %d ties in place of %d, farthest load %.1f um" \
    $master_name [llength $points] $index $old_ties [expr {$farthest / double($dbu)}]]
}
