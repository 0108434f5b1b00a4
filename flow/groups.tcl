# ============================================================================
# groups.tcl : groups of nearby pins along a Hilbert curve
# ============================================================================

# Points are {object x y} in database units. They are taken in the order of
# a Hilbert curve over their bounding square and cut greedily into groups
# of at most fanout points, each within reach of its group's centre. The
# curve is tried in its eight orientations and the cut with the fewest
# groups is kept.
proc hilbert_index {x y} {
  set side 65536
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc group_cut {ordered fanout reach} {
  set groups {}
  set group  {}
  foreach entry [lsort -integer -index 0 $ordered] {
    set point [lrange $entry 1 end]
    lassign $point iterm x y
    if {[llength $group]} {
      set low_x  [expr {min($low_x, $x)}]
      set high_x [expr {max($high_x, $x)}]
      set low_y  [expr {min($low_y, $y)}]
      set high_y [expr {max($high_y, $y)}]
      if {[llength $group] < $fanout && $high_x - $low_x + $high_y - $low_y <= 2 * $reach} {
        lappend group $point
        continue
      }
      lappend groups $group
    }
    set group [list $point]
    lassign [list $x $x $y $y] low_x high_x low_y high_y
  }
  lappend groups $group
  return $groups
}

proc point_groups {points fanout reach} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - $x0, [tcl::mathfunc::max {*}$ys] - $y0, 1)}]
  set best {}
  foreach orientation {0 1 2 3 4 5 6 7} {
    set ordered {}
    foreach point $points {
      lassign $point iterm x y
      set hx [expr {int(65535.0 * ($x - $x0) / $span)}]
      set hy [expr {int(65535.0 * ($y - $y0) / $span)}]
      if {$orientation & 1} { set hx [expr {65535 - $hx}] }
      if {$orientation & 2} { set hy [expr {65535 - $hy}] }
      if {$orientation & 4} { lassign [list $hy $hx] hx hy }
      lappend ordered [list [hilbert_index $hx $hy] {*}$point]
    }
    set groups [group_cut $ordered $fanout $reach]
    if {$best eq "" || [llength $groups] < [llength $best]} { set best $groups }
  }
  return $best
}
