# ============================================================================
# floorplan.tcl : distance tile outline, tracks and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is sized from the cell area after scan replacement and before
# any repair buffer, at the tile utilisation, and is wide along the block.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core_area   [expr {$cell_area / $core_utilisation}]
set rows        [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um (%d rows), utilisation %.1f%%" \
  $cell_area $core_width $core_height $rows [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Both axes of every layer follow the cell grid, the site width across and
# a ninth of the row height up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Inputs enter on the south edge from the top's drivers below the tile and
# outputs leave on the north edge to the collector. Lane 0 lies west of
# lane 1, the broadcast inputs and the clock sit in the middle, and each
# scan chain's pair of pins sits under the strip of flops that it stitches.
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend bits $bterm }
    }
    lappend found {*}[lsort -command compare_bits $bits]
  }
  return $found
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} [$a getName] -> name_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} [$b getName] -> name_b bit_b
  if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc lane_bits {bus lane width} {
  set found {}
  foreach bit [ports [list $bus*]] {
    if {[regexp "^$bus\\\[(\\d+)\\\]\$" [$bit getName] -> index] && $index / $width == $lane} {
      lappend found $bit
    }
  }
  return $found
}

# Pins on the cell grid, spread evenly along the core's width
proc place_edge {pins y_um} {
  set core    [$::block getCoreArea]
  set left_um [expr {double([$core xMin]) / $::dbu}]
  set pitch   [expr {double([$core xMax] - [$core xMin]) / $::dbu / [llength $pins]}]
  set index 0
  foreach bterm $pins {
    set x [expr {$::site_width * round(($left_um + ($index + 0.5) * $pitch) / $::site_width)}]
    place_pin -pin_name [$bterm getName] -layer $::pin_layer -location [list $x $y_um] \
      -pin_size {0.20 0.80} -force_to_die_boundary
    incr index
  }
}

# Bus widths and the lane count follow from the ports themselves
set coord_width [llength [ports {focus_x*}]]
set lanes       [expr {[llength [ports {elem_x*}]] / $coord_width}]
set lens_width  [expr {[llength [ports {elem_lens*}]] / $lanes}]
set delay_width [expr {[llength [ports {delay_data*}]] / $lanes}]

set south_west {}
set south_east {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach bus {elem_x elem_z elem_lens} width [list $coord_width $coord_width $lens_width] {
    if {$lane < $lanes / 2} {
      lappend south_west {*}[lane_bits $bus $lane $width]
    } else {
      lappend south_east {*}[lane_bits $bus $lane $width]
    }
  }
}
set south_middle [ports {focus_x* focus_z* txd_dist* tag_valid tag_slot* tag_group* rst_n scan_en test_mode}]
set south_data   [concat $south_west $south_middle $south_east]
set middle       [expr {[llength $south_data] / 2}]
set south_data   [linsert $south_data $middle [$block findBTerm clk_core]]

# Scan pins go to the slots nearest their strips, data pins fill the rest
set scan_in  [ports {scan_in*}]
set scan_out [ports {scan_out*}]
set chains   [llength $scan_in]
set slots    [expr {[llength $south_data] + 2 * $chains}]
set south    [lrepeat $slots {}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slot_in  [expr {int(($chain + 0.25) * $slots / $chains)}]
  set slot_out [expr {int(($chain + 0.75) * $slots / $chains)}]
  lset south $slot_in  [lindex $scan_in $chain]
  lset south $slot_out [lindex $scan_out $chain]
}
set next 0
for {set slot 0} {$slot < $slots} {incr slot} {
  if {[lindex $south $slot] ne ""} continue
  lset south $slot [lindex $south_data $next]
  incr next
}

set north [concat [lane_bits delay_data 0 $delay_width] [ports {tag_out_valid tag_out_slot* tag_out_group*}]]
for {set lane 1} {$lane < $lanes} {incr lane} {
  lappend north {*}[lane_bits delay_data $lane $delay_width]
}

set die [$block getDieArea]
place_edge $south [expr {double([$die yMin]) / $dbu + 0.40}]
place_edge $north [expr {double([$die yMax]) / $dbu - 0.40}]

# Every signal pin must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 2 "floorplan: pins without a place: [join $unplaced {, }]"
}
