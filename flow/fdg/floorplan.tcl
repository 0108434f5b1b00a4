# ============================================================================
# floorplan.tcl : top level outline, macros, tiles and pins
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} { expr {int(round($microns * $::dbu))} }
proc microns {value} { expr {double($value) / $::dbu} }

# Offsets from the core origin go on the cell grid
proc on_sites {microns} { expr {$::site_width * round($microns / $::site_width)} }
proc on_rows_up {microns} { expr {$::row_height * ceil($microns / $::row_height - 1e-6)} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Signal layers on the cell grid, as in the tile. TopMetal1 carries only
# the grid and keeps the kit's pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# ----------------------------------------------------------------------------
# Macros and tiles by query
# ----------------------------------------------------------------------------
set macros {}
set tiles  {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master && [regexp {u_bank(\d+)\.u_sram$} $name -> index]} {
    dict set macros bank$index $inst
  } elseif {$master eq $geom_master && [regexp {u_(rx|tx)geom\.u_sram$} $name -> kind]} {
    dict set macros ${kind}geom $inst
  } elseif {$master in $hard_blocks && [regexp {u_tile(\d+)$} $name -> index]} {
    dict set tiles $index $inst
  }
}

# Row A (south, R0) and row B (north, MX) of each column, west to east
set columns {
  {rxgeom bank1}
  {bank0  bank3}
  {bank2  bank5}
  {bank4  bank7}
  {bank6  txgeom}
}
foreach column $columns {
  foreach key $column {
    if {![dict exists $macros $key]} { utl::error FLW 10 "floorplan: no macro for $key" }
  }
}
if {[dict size $macros] != 10 || [dict size $tiles] != 4} {
  utl::error FLW 11 "floorplan: found [dict size $macros] macros and [dict size $tiles] tiles, want 10 and 4"
}

# Keep-outs: a hard blockage stops every cell, a soft one only the global
# placer, so repair buffers can still sit there.
proc keep_out {x0 y0 x1 y1 {soft 0}} {
  set blockage [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  if {$soft} { $blockage setSoft }
  return $blockage
}

proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macro double row
# ----------------------------------------------------------------------------
# Row A sits on the south channel with its pins facing south, and row B
# stands on it back to back with its pins facing north into the logic band.
# Row B starts on the next row boundary, which leaves 2.18 or 3.68 um
# between the two macros so that their edge shapes keep their spacing.
set macro_y     [expr {$core_y0 + ($south_rows + $macro_halo_rows) * $row_height}]
set column_x    [expr {$core_x0 + $column_end}]
set stack_top   $macro_y
set column_boxes {}

foreach column $columns {
  lassign $column key_a key_b
  set inst_a [dict get $macros $key_a]
  set inst_b [dict get $macros $key_b]
  set width  [microns [[$inst_a getMaster] getWidth]]
  set height_a [microns [[$inst_a getMaster] getHeight]]
  set height_b [microns [[$inst_b getMaster] getHeight]]

  set x   [expr {$core_x0 + [on_sites [expr {$column_x - $core_x0}]]}]
  set y_b [expr {$macro_y + [on_rows_up $height_a]}]
  place_block $inst_a $x $macro_y R0
  place_block $inst_b $x $y_b     MX

  # Halo on the pin edges, a narrow one on the sides
  foreach inst [list $inst_a $inst_b] {
    odb::dbBox_create $inst [dbu $macro_side_halo] [dbu $macro_halo] [dbu $macro_side_halo] [dbu $macro_halo]
  }
  set top [expr {$y_b + $height_b}]
  keep_out [expr {$x - $macro_side_halo}] [expr {$macro_y - $macro_halo}] \
           [expr {$x + $width + $macro_side_halo}] [expr {$top + $macro_halo}]
  lappend column_boxes [list $x [expr {$x + $width}] $top]

  set stack_top [expr {max($stack_top, $top)}]
  set column_x  [expr {$x + $width + $column_gap}]
}

if {$column_x - $column_gap + $column_end > $core_x1 + 0.5 * $site_width} {
  utl::error FLW 12 "floorplan: macro row needs [expr {$column_x - $column_gap + $column_end}] um, core ends at $core_x1"
}

# The gaps between columns carry row A's pins north. Cells placed there
# crowd the mouths of the gaps, so the placer is kept out.
for {set gap 0} {$gap < [llength $column_boxes] - 1} {incr gap} {
  set west_edge [lindex $column_boxes $gap 1]
  set west_top  [lindex $column_boxes $gap 2]
  set east_edge [lindex $column_boxes [expr {$gap + 1}] 0]
  set east_top  [lindex $column_boxes [expr {$gap + 1}] 2]
  keep_out [expr {$west_edge + $macro_side_halo}] $macro_y \
           [expr {$east_edge - $macro_side_halo}] [expr {min($west_top, $east_top)}] 1
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The Metal1 rails follow the rows, and the SRAMs and tiles close Metal1 over
# their whole area, so the rows are cut a row short of every macro and,
# once they stand, of every tile. Pieces narrower than a strap pitch, in the
# gaps, at the ends of the macro row and between the tiles, go too, since no
# strap would feed their rails. A row that already holds a fixed cell is
# left whole, so the rows are cut before the flops below are placed.
cut_rows -halo_width_x $macro_side_halo -halo_width_y $tile_halo -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Flops at the macro pins
# ----------------------------------------------------------------------------
# The read data leaves a macro 5.2 ns after the clock at the slow corner,
# which leaves about 1.1 ns of wire, and the placer pulls the capture
# flops towards the logic that they feed. Each capture flop is therefore
# fixed in the first rows beyond the halo, straight across from its data
# pin, and the address and control flops likewise opposite their pins.
# Each keeps two spare sites on its east side, since repair may size it up
# and the legaliser cannot move a fixed cell that has grown into the next.
proc is_flop {inst} { regexp {^sg13g2_s?df} [[$inst getMaster] getName] }

proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Flops in rows growing away from the macro, each as near its pin as the
# flops already placed in that row allow
proc place_by_pins {flops_at first_row step} {
  set ends {}
  set done {}
  foreach entry [lsort -integer -index 0 $flops_at] {
    lassign $entry x flop
    if {[dict exists $done $flop] || [$flop getPlacementStatus] eq "FIRM"} continue
    dict set done $flop 1
    set width [[$flop getMaster] getWidth]
    set best {}
    for {set row 0} {$row < 4} {incr row} {
      set end   [expr {[dict exists $ends $row] ? [dict get $ends $row] : -1}]
      set left  [expr {max($x - $width / 2, $end)}]
      set cost  [expr {($left - ($x - $width / 2)) + $row * [dbu $::row_height]}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $left] }
    }
    set row  [lindex $best 1]
    set left [lindex $best 2]
    set origin [dbu $::core_x0]
    set site   [dbu $::site_width]
    set left   [expr {$origin + $site * int(ceil(double($left - $origin) / $site))}]
    set y      [dbu [expr {$first_row + $step * $row * $::row_height}]]
    $flop setOrient [dict get $::row_orients $y]
    $flop setLocation $left $y
    $flop setPlacementStatus FIRM
    dict set ends $row [expr {$left + $width + 2 * $site}]
  }
}

set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

dict for {key inst} $macros {
  set capture {}
  set control {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop eq $inst || ![is_flop $flop]} continue
      if {[string match A_DOUT* $pin] && [$other isInputSignal]} {
        lappend capture [list [pin_x $iterm] $flop]
      } elseif {[regexp {^A_(ADDR|MEN|WEN|REN)} $pin] && [$other isOutputSignal]} {
        lappend control [list [pin_x $iterm] $flop]
      }
    }
  }

  # Rows beyond the halo on the pin edge: south of row A, north of row B
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set first [expr {[microns [$box yMin]] - $macro_halo - $row_height}]
    set first [expr {$core_y0 + $row_height * floor(($first - $core_y0) / $row_height + 1e-6)}]
    set step  -1
  } else {
    set first [expr {$core_y0 + [on_rows_up [expr {[microns [$box yMax]] + $macro_halo - $core_y0}]]}]
    set step  1
  }
  place_by_pins [concat $capture $control] $first $step
}

set fixed_flops 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [is_flop $inst]} { incr fixed_flops }
}
puts "floorplan: $fixed_flops capture, address and control flops fixed at their macro pins"

# ----------------------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------------------
set band_y  [expr {$core_y0 + [on_rows_up [expr {$stack_top - $core_y0}]] + $macro_halo_rows * $row_height}]
set tile_y  [expr {$band_y + $logic_rows * $row_height}]

set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tile_step   [on_sites [expr {$tile_width + $tile_channel}]]
set tile_count  [dict size $tiles]
set row_width   [expr {$tile_count * $tile_step - ($tile_step - $tile_width)}]
set tile_x      [expr {$core_x0 + [on_sites [expr {($core_x1 - $core_x0 - $row_width) / 2}]]}]

if {$tile_y + $tile_height + $north_rows * $row_height > $core_y1 + 1e-3} {
  utl::error FLW 13 "floorplan: tile row ends at [expr {$tile_y + $tile_height}] um, leaving under $north_rows rows below $core_y1"
}
if {$tile_step - $tile_width > 25.0} {
  utl::error FLW 14 "floorplan: channel of [expr {$tile_step - $tile_width}] um between tiles"
}

# The top routes no signal over a tile, so every layer above the tile's
# own signal layers and up to the top's is closed over it.
set tile_top_layer [lindex [split $tile_layers -] end]
set top_layer      [lindex [split $signal_layers -] end]
set closed_layers  {}
set first [expr {[[$tech findLayer $tile_top_layer] getRoutingLevel] + 1}]
set last  [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $first && $level <= $last} { lappend closed_layers $layer }
}

set tile_boxes {}
for {set index 0} {$index < $tile_count} {incr index} {
  set inst [dict get $tiles $index]
  set x    [expr {$tile_x + $index * $tile_step}]
  place_block $inst $x $tile_y R0
  odb::dbBox_create $inst [dbu $tile_halo] [dbu $tile_halo] [dbu $tile_halo] [dbu $tile_halo]
  keep_out [expr {$x - $tile_halo}] [expr {$tile_y - $tile_halo}] \
           [expr {$x + $tile_width + $tile_halo}] [expr {$tile_y + $tile_height + $tile_halo}]
  foreach layer $closed_layers {
    odb::dbObstruction_create $block $layer [dbu $x] [dbu $tile_y] \
      [dbu [expr {$x + $tile_width}]] [dbu [expr {$tile_y + $tile_height}]]
  }
  lappend tile_boxes [list $x [expr {$x + $tile_width}]]
}

# Channels between tiles stay free for the wires to the north strip
for {set index 0} {$index < $tile_count - 1} {incr index} {
  set west_end [lindex $tile_boxes $index 1]
  set east_end [lindex $tile_boxes [expr {$index + 1}] 0]
  keep_out [expr {$west_end + $tile_halo}] [expr {$tile_y - $tile_halo}] \
           [expr {$east_end - $tile_halo}] [expr {$tile_y + $tile_height + $tile_halo}] 1
}

cut_rows -halo_width_x $macro_side_halo -halo_width_y $tile_halo -row_min_width $row_min_width

puts [format "floorplan: die %.2f x %.2f um, macro row %.2f to %.2f um, logic band %.2f to %.2f um, tiles %.2f to %.2f um" \
  $die_width $die_height $macro_y $stack_top $band_y $tile_y $tile_y [expr {$tile_y + $tile_height}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} [$a getName] -> name_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} [$b getName] -> name_b bit_b
  if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# Ports by name pattern, each bus in bit order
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

# Pins spread evenly along a stretch of one edge, on the layer's track
# grid, each 0.8 um deep from the die edge
proc place_along {pins edge from to layer} {
  set count [llength $pins]
  if {$count == 0} return
  set pitch [expr {($to - $from) / $count}]
  set index 0
  foreach bterm $pins {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      north { set location [list [on_sites $along] [expr {$::die_height - 0.40}]]; set size {0.20 0.80} }
      south { set location [list [on_sites $along] 0.40];                           set size {0.20 0.80} }
      west  { set location [list 0.40 [expr {0.42 * round($along / 0.42)}]];        set size {0.80 0.20} }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# North: each tile's delays straight above it, the tags above tile 0's west end
set delay_bits [ports {dly_data*}]
set per_tile   [expr {[llength $delay_bits] / $tile_count}]
for {set index 0} {$index < $tile_count} {incr index} {
  lassign [lindex $tile_boxes $index] x0 x1
  set pins [lrange $delay_bits [expr {$index * $per_tile}] [expr {($index + 1) * $per_tile - 1}]]
  if {$index == 0} { set pins [concat [ports {dly_valid dly_slot* dly_group*}] $pins] }
  place_along $pins north $x0 $x1 $north_pin_layer
}

# South: the line commands in the middle of the edge
set command_pins [ports {cmd_valid cmd_ready cmd_data*}]
set span [expr {[llength $command_pins] * $command_pin_pitch}]
place_along $command_pins south [expr {($die_width - $span) / 2}] [expr {($die_width + $span) / 2}] $south_pin_layer

# West: scan beside the tile row, the register port, clocks and resets
# beside the logic band where the port logic and the clock entry sit
set scan_pins {}
foreach scan_in [ports {scan_in*}] scan_out [ports {scan_out*}] {
  lappend scan_pins $scan_in $scan_out
}
set scan_pins [concat [ports {scan_en test_mode}] $scan_pins]
place_along [lreverse $scan_pins] west $tile_y [expr {$tile_y + $tile_height}] $west_pin_layer

set port_pins [ports {cfg_rdata* rst_core_n clk_core clk_cfg rst_cfg_n cfg_wdata* cfg_addr* cfg_write cfg_ack cfg_req}]
place_along $port_pins west $band_y $tile_y $west_pin_layer

# Every signal pin must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 15 "floorplan: pins without a place: [join $unplaced {, }]"
}
