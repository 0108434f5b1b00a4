# ============================================================================
# floorplan_check.tcl : floorplan and scan rules on the placed top
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top_db_file       [input TOP_DB        build/fdg/4_place.odb]
set tile_db_file      [input TILE_DB       build/fdg_tile/2_floorplan.odb]
set top_settings      [input TOP_SETTINGS  flow/fdg/settings.tcl]
set tile_settings     [input TILE_SETTINGS flow/fdg_tile/settings.tcl]
set top_chains_file   [input TOP_CHAINS    build/fdg/scan_chains.txt]
set tile_chains_file  [input TILE_CHAINS   build/fdg_tile/scan_chains.txt]

# Limits of the specification
set tile_utilisation  58.0
set utilisation_slack 1.0
set channel_limit     25.0
set capture_limit     100.0
set chain_limit       250
set top_layer_limit   Metal5
set tile_layer_limit  Metal4

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set failures 0

proc verdict {rule passed detail} {
  if {$passed} {
    puts [format "PASS  %-22s %s" $rule $detail]
  } else {
    puts [format "FAIL  %-22s %s" $rule $detail]
    incr ::failures
  }
}

proc finish {} {
  puts "floorplan_check: $::failures rules failed"
  exit [expr {$::failures > 0}]
}

# Settings are read in an interpreter of their own, so that the two
# levels' values never mix.
proc read_settings {file} {
  set reader [interp create]
  $reader eval [list source $file]
  return $reader
}

proc open_db {file} {
  if {![file exists $file]} { return NULL }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return $db
}

proc microns {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }

foreach file [list $top_settings $tile_settings] {
  if {![file exists $file]} {
    verdict settings 0 "$file is missing"
    finish
  }
}
set top  [read_settings $top_settings]
set tile [read_settings $tile_settings]

set top_db [open_db $top_db_file]
if {$top_db eq "NULL"} {
  verdict database 0 "$top_db_file is missing"
  finish
}
set block [[$top_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set grid  [[$top_db getTech] getManufacturingGrid]

# ----------------------------------------------------------------------------
# Tile utilisation
# ----------------------------------------------------------------------------
# The tile is sized at its floorplan, from the cells after scan and before
# repair, so that figure is the one held to the specification.
set tile_db [open_db $tile_db_file]
if {$tile_db eq "NULL"} {
  verdict tile_utilisation 0 "$tile_db_file is missing"
} else {
  set tile_block [[$tile_db getChip] getBlock]
  set cell_area 0.0
  foreach inst [$tile_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$tile_block getCoreArea]
  set percent [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
  verdict tile_utilisation [expr {abs($percent - $tile_utilisation) <= $utilisation_slack}] \
    [format "%.1f%% of the core, limit %.0f +- %.0f%%" $percent $tile_utilisation $utilisation_slack]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [$top eval {set hard_blocks}]} { lappend tiles $inst }
}
proc by_west {a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }
set tiles [lsort -command by_west $tiles]

set widest 0.0
set row_y  {}
set orients {}
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
  set west [[lindex $tiles $index] getBBox]
  set east [[lindex $tiles [expr {$index + 1}]] getBBox]
  set widest [expr {max($widest, [microns $block [expr {[$east xMin] - [$west xMax]}]])}]
}
foreach inst $tiles {
  lappend row_y [[$inst getBBox] yMin]
  lappend orients [$inst getOrient]
}
set planned [$top eval {set tile_channel}]
verdict tile_channels [expr {[llength $tiles] == 4 && $widest <= $channel_limit && $planned <= $channel_limit}] \
  [format "%d tiles, widest channel %.2f um placed and %.2f um set, limit %.0f um" \
    [llength $tiles] $widest $planned $channel_limit]
verdict tile_row [expr {[llength [lsort -unique $row_y]] == 1 && [lsort -unique $orients] eq "R0"}] \
  "tiles in one row, orientation [join [lsort -unique $orients] {, }]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Row A (R0) under row B (MX) in each column, from west to east
set columns {
  {u_seq.u_rxgeom.u_sram  u_feed.u_bank1.u_sram}
  {u_feed.u_bank0.u_sram  u_feed.u_bank3.u_sram}
  {u_feed.u_bank2.u_sram  u_feed.u_bank5.u_sram}
  {u_feed.u_bank4.u_sram  u_feed.u_bank7.u_sram}
  {u_feed.u_bank6.u_sram  u_seq.u_txgeom.u_sram}
}
set halo_edge [expr {int(round([$top eval {set macro_halo}] * $dbu))}]

set misses {}
set previous_east -1
set srams {}
foreach column $columns {
  lassign $column name_a name_b
  set inst_a [$block findInst $name_a]
  set inst_b [$block findInst $name_b]
  if {$inst_a eq "NULL" || $inst_b eq "NULL"} {
    lappend misses "$name_a or $name_b not found"
    continue
  }
  lappend srams $inst_a $inst_b
  foreach inst [list $inst_a $inst_b] want {R0 MX} {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $want} { lappend misses "$name is [$inst getOrient], not $want" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend misses "$name leaves the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend misses "$name at ($x, $y) is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend misses "$name is [$inst getPlacementStatus]" }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo yMin] < $halo_edge || [$halo yMax] < $halo_edge} {
      lappend misses "$name has no halo of [$top eval {set macro_halo}] um on its pin edge"
    }
  }
  set box_a [$inst_a getBBox]
  set box_b [$inst_b getBBox]
  if {[$box_b yMin] < [$box_a yMax] || [$box_a xMin] != [$box_b xMin]} {
    lappend misses "$name_b does not stand on $name_a"
  }
  if {[$box_a xMin] <= $previous_east} { lappend misses "$name_a is not east of the column before" }
  set previous_east [$box_a xMax]
}
verdict macros [expr {[llength $misses] == 0}] \
  [expr {[llength $misses] ? [join $misses {; }] : "[llength $srams] macros in 5 columns, row A R0 under row B MX, on the grid with halos"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No standard cell inside a macro, a tile or their halos
set boxes {}
foreach inst [concat $srams $tiles] {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  } else {
    lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach keep $boxes {
    lassign $keep x0 y0 x1 y1 owner
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders "[$inst getName] in $owner"
    }
  }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell inside [llength $boxes] macro and tile halos"}]

# ----------------------------------------------------------------------------
# Read capture
# ----------------------------------------------------------------------------
# The first flops behind each macro's read data, through buffers at most
proc capture_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[capture_flops [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set worst 0.0
set worst_name ""
set without {}
set flop_count 0
foreach inst $srams {
  set box  [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend flops {*}[capture_flops [$iterm getNet] 3]
  }
  if {![llength $flops]} { lappend without [$inst getName] }
  foreach flop [lsort -unique $flops] {
    incr flop_count
    set cell [$flop getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set across [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set distance [microns $block [expr {abs($y - $edge) + $across}]]
    if {$distance > $worst} {
      set worst $distance
      set worst_name "[$flop getName] of [$inst getName]"
    }
  }
}
verdict read_capture [expr {$worst <= $capture_limit && [llength $without] == 0 && $flop_count > 0}] \
  [expr {[llength $without] ? "no capture flops found for [join $without {, }]" : \
    [format "%d flops, farthest %.1f um from its pin edge (%s), limit %.0f um" $flop_count $worst $worst_name $capture_limit]}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set sides {
  north {dly_*}
  south {cmd_*}
  west  {cfg_* clk_core clk_cfg rst_core_n rst_cfg_n scan_en test_mode scan_in* scan_out*}
}
set layers {north {Metal2 Metal4} south {Metal2 Metal4} west {Metal3}}

proc pin_side {block box} {
  set die [$block getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set wrong {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set side  [pin_side $block $box]
      set layer [[$box getTechLayer] getName]
      if {$side ne $want} { lappend wrong "$name on $side, not $want" }
      if {$want ne "" && $layer ni [dict get $layers $want]} { lappend wrong "$name on $layer" }
    }
  }
}

# Each tile's delays straight above it, the tags above tile 0's west end
set delay_bits 0
foreach bterm [$block getBTerms] {
  if {[string match dly_data* [$bterm getName]]} { incr delay_bits }
}
set per_tile [expr {max(1, $delay_bits / max(1, [llength $tiles]))}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set over -1
  if {[regexp {^dly_data\[(\d+)\]$} $name -> bit]} {
    set over [expr {$bit / $per_tile}]
  } elseif {[string match dly_* $name]} {
    set over 0
  }
  if {$over < 0 || $over >= [llength $tiles]} continue
  set tile_box [[lindex $tiles $over] getBBox]
  set x [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]
  if {$x < [$tile_box xMin] || $x > [$tile_box xMax]} { lappend wrong "$name not above tile $over" }
  if {![string match dly_data* $name] && $x > ([$tile_box xMin] + [$tile_box xMax]) / 2} {
    lappend wrong "$name not above tile 0's west end"
  }
}

# Line commands in the middle fifth of the south edge
foreach bterm [$block getBTerms] {
  if {![string match cmd_* [$bterm getName]]} continue
  set x [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]
  if {abs($x - [$die xMax] / 2.0) > [$die xMax] / 10.0} { lappend wrong "[$bterm getName] not in the middle of the south edge" }
}
verdict pins [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] misses, first: [join [lrange $wrong 0 4] {; }]" : "$pin_count pins on their sides and layers"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
proc top_of {layers} { lindex [split $layers -] end }
set top_layer  [top_of [$top eval {set signal_layers}]]
set tile_layer [top_of [$tile eval {set signal_layers}]]
set closed {}
foreach obstruction [$block getObstructions] {
  lappend closed [[[$obstruction getBBox] getTechLayer] getName]
}
set tile_closed [expr {[llength [lsearch -all $closed $top_layer]] >= [llength $tiles]}]

# Wires of a routed database must stay on the signal layers. They are read
# from the DEF written beside it (the NETS section, not SPECIALNETS).
set tech [$top_db getTech]
set limit_level [[$tech findLayer $top_layer_limit] getRoutingLevel]
set high {}
set routed_def "[file rootname $top_db_file].def"
if {[string match *7_final* $top_db_file]} {
  if {![file exists $routed_def]} {
    puts "floorplan_check: missing file $routed_def"
    exit 1
  }
  set file [open $routed_def]
  set in_nets 0
  set levels {}
  while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} break
    if {$in_nets && [regexp {(?:ROUTED|NEW) (\w+)} $line -> layer]} { dict set levels $layer 1 }
  }
  close $file
  foreach layer [dict keys $levels] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $limit_level} { lappend high $layer }
  }
}
verdict routing_layers [expr {$top_layer eq $top_layer_limit && $tile_layer eq $tile_layer_limit && $tile_closed && [llength $high] == 0}] \
  "top signals up to $top_layer (limit $top_layer_limit), tile up to $tile_layer (limit $tile_layer_limit), $top_layer closed over every tile: [expr {$tile_closed ? "yes" : "no"}], wires above the limit: [llength $high]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A level whose database holds scan flops must have its chain list.
proc check_chains {rule file db_file} {
  set db [open_db $db_file]
  set scan_flops 0
  if {$db ne "NULL"} {
    foreach inst [[[$db getChip] getBlock] getInsts] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
    }
  }
  if {![file exists $file]} {
    verdict $rule [expr {$scan_flops == 0}] "$file is missing, $scan_flops scan flops in [file tail $db_file]"
    return
  }
  set chains {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\S+) \S+ (\d+) flops} $line -> name count]} {
      dict set chains $name $count
    }
  }
  close $channel
  set longest 0
  dict for {name count} $chains { set longest [expr {max($longest, $count)}] }
  verdict $rule [expr {[dict size $chains] > 0 && $longest <= $::chain_limit}] \
    "[dict size $chains] chains, longest $longest flops, limit $::chain_limit"
}

check_chains top_scan_chains  $top_chains_file  $top_db_file
check_chains tile_scan_chains $tile_chains_file [input TILE_PLACED_DB build/fdg_tile/4_place.odb]

finish
