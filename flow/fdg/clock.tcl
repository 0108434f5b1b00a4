# ============================================================================
# clock.tcl : planned clock distribution of the top
# ============================================================================

set clock_block [ord::get_db_block]
set clock_dbu   [$clock_block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::clock_dbu)}] }
proc in_um {value} { return [expr {$value / double($::clock_dbu)}] }

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Landmarks
# ----------------------------------------------------------------------------
# The trunk runs along the middle of the logic band, which lies between the
# SRAM rows and the tile row.
set core       [$clock_block getCoreArea]
set macro_top  0
set tile_south {}
set tile_pins  {}
foreach inst [$clock_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $cts_detached_masters} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  } elseif {$master in $hard_blocks} {
    lappend tile_south [[$inst getBBox] yMin]
    lappend tile_pins [$inst findITerm clk_core]
  }
}
set tile_south [tcl::mathfunc::min {*}$tile_south]
set trunk_y    [expr {($macro_top + $tile_south) / 2}]
set centre_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set clock_taps [expr {1 << $clock_tap_levels}]
set region_width [expr {$core_width / $clock_taps}]

# Zones of the sinks: the south channel under the SRAM rows, the logic band
# and the north strip above the tiles
set south_zone [expr {$macro_top - [um 190]}]
set north_zone [expr {$tile_south + [um 400]}]

proc zone_of {y} {
  if {$y < $::south_zone} { return south }
  if {$y > $::north_zone} { return north }
  return band
}

proc region_of {x} {
  set region [expr {int(($x - [$::core xMin]) / $::region_width)}]
  return [expr {min(max($region, 0), $::clock_taps - 1)}]
}

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------
# A gate's registers are grouped by region and zone. The largest group keeps
# the gate, each other group gets a copy of it with the same clock, enable
# and scan enable, and every gate is placed at the middle of its registers.
# No gated net then leaves its region.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates       {}
set copies      0
foreach inst [$clock_block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  lappend gates $inst
}

foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre_of [$iterm getInst]] x y
    dict lappend groups "[region_of $x] [zone_of $y]" [list $x $y $iterm]
  }
  if {![dict size $groups]} continue

  set order [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
  }}} [lmap key [dict keys $groups] { list $key [dict get $groups $key] }]]

  set index 0
  foreach entry $order {
    lassign $entry key members
    if {$index == 0} {
      set owner $gate
    } else {
      set owner [odb::dbInst_create $clock_block $gate_master "[$gate getName]_copy$index"]
      set net   [odb::dbNet_create $clock_block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        set net_in [[$gate findITerm $pin] getNet]
        if {$net_in ne "NULL"} { [$owner findITerm $pin] connect $net_in }
      }
      [$owner findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set master [$owner getMaster]
    $owner setLocation [expr {$sum_x / [llength $members] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $members] - [$master getHeight] / 2}]
    $owner setPlacementStatus PLACED
    incr index
  }
}
puts "clock: [llength $gates] clock gates, $copies copies added by region"

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_count  0

proc trunk_buffer {input x y} {
  set name   "clktrunk_$::trunk_count"
  set master $::trunk_master
  set inst   [odb::dbInst_create $::clock_block $master $name]
  set output [odb::dbNet_create $::clock_block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr ::trunk_count
  return $output
}

# Repeaters at equal steps from (x0 y0) to (x1 y1), the last at (x1 y1),
# first along x and then along y
proc trunk_wire {input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps  [expr {max(1, int(ceil($length / double([um $::clock_repeater_step]))))}]
  set net    $input
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set net [trunk_buffer $net $x $y]
  }
  return $net
}

# Halves of a span, each fed from the middle of its parent, down to the taps
proc trunk_split {input x width levels} {
  if {$levels == 0} { return [list [list $input $x]] }
  set taps {}
  foreach side {-1 1} {
    set child [expr {$x + $side * $width / 4}]
    set net   [trunk_wire $input $x $::trunk_y $child $::trunk_y]
    lappend taps {*}[trunk_split $net $child [expr {$width / 2}] [expr {$levels - 1}]]
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Trunk of the core clock
# ----------------------------------------------------------------------------
# The port's sinks are taken off first, and hung on the taps afterwards.
set port     [$clock_block findBTerm $clock_port]
set port_net [$port getNet]
set sinks    {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $hard_blocks} continue
  lappend sinks $iterm
  $iterm disconnect
}
foreach iterm $tile_pins { $iterm disconnect }

# The port drives one buffer beside it rather than the first hop's wire
lassign [centre_of $port] port_x port_y
set port_root [trunk_buffer $port_net [expr {$port_x + [um 10]}] $port_y]
set centre [trunk_wire $port_root $port_x $trunk_y $centre_x $trunk_y]

# Tiles: a branch of their own from the middle, halved twice, so that each
# tile pin is the same distance from it
set tile_xs  [lsort -integer [lmap iterm $tile_pins { lindex [centre_of $iterm] 0 }]]
set tile_mid [expr {([lindex $tile_xs 0] + [lindex $tile_xs end]) / 2}]
set tile_span [expr {([lindex $tile_xs end] - [lindex $tile_xs 0]) * 4 / 3}]
set tile_root [trunk_buffer $centre $centre_x $trunk_y]
set tile_root_inst [$clock_block findInst "clktrunk_[expr {$trunk_count - 1}]"]
set tile_taps [trunk_split $tile_root $tile_mid $tile_span 2]
foreach iterm $tile_pins {
  lassign [centre_of $iterm] x y
  set best ""
  foreach tap $tile_taps {
    lassign $tap net tap_x
    if {$best eq "" || abs($tap_x - $x) < abs([lindex $best 1] - $x)} { set best $tap }
  }
  lassign $best net tap_x
  set net [trunk_wire $net $tap_x $trunk_y $x [expr {$tile_south - [um 8]}]]
  $iterm connect $net
  set tile_feed([[$iterm getInst] getName]) $net
}

# Registers: their own branch from the middle, halved down to one tap for
# each region
set register_root [trunk_buffer $centre $centre_x $trunk_y]
set register_taps [trunk_split $register_root $centre_x $core_width $clock_tap_levels]

# Each tap drives the clock gates of its region and one group root for the
# region's ungated registers in each zone. Every group then has a root of
# its own, at which the balance below can delay it.
set group_master [[ord::get_db] findMaster $clock_group_buffer]
set ungated      [dict create]
foreach iterm $sinks {
  lassign [centre_of [$iterm getInst]] x y
  set region [region_of $x]
  set tap    [lindex $register_taps $region 0]
  if {[$iterm getInst] ne "NULL" && [[$iterm getInst] getMaster] eq $gate_master} {
    $iterm connect $tap
  } else {
    dict lappend ungated "$region [zone_of $y]" [list $x $y $iterm]
  }
}
set group_roots {}
dict for {key members} $ungated {
  lassign $key region zone
  set name "clkgroup_${region}_$zone"
  set root [odb::dbInst_create $clock_block $group_master $name]
  set net  [odb::dbNet_create $clock_block "${name}_net"]
  $net setSigType CLOCK
  [$root findITerm A] connect [lindex $register_taps $region 0]
  [$root findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member x y iterm
    incr sum_x $x
    incr sum_y $y
    $iterm connect $net
  }
  $root setLocation [expr {$sum_x / [llength $members] - [$group_master getWidth] / 2}] \
    [expr {$sum_y / [llength $members] - [$group_master getHeight] / 2}]
  $root setPlacementStatus PLACED
  lappend group_roots $root
}
set tap_nets [lmap tap $register_taps { lindex $tap 0 }]
puts "clock: trunk of $trunk_count buffers, [llength $tap_nets] register taps, [llength $group_roots] roots of ungated registers, trunk at y [in_um $trunk_y] um"

# ----------------------------------------------------------------------------
# Subtrees
# ----------------------------------------------------------------------------
# Every gated net, every ungated group and every tap gets leaves and
# middles from groups of its sinks (flow/clock_tree.tcl), in place of the
# tree builder's H-trees, which took four or five levels where one or two
# serve.
source flow/clock_tree.tcl
set subtrees 0
foreach inst [$clock_block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  lassign [[$inst findITerm GCLK] getAvgXY] found x y
  incr subtrees [clock_subtree $net $x $y $clock_leaf_buffer $clock_leaf_reach $clock_gate_load 0 0 \
    $clock_gate_direct_load]
}

# The SRAMs' clock buffers are added later as twins of the ungated leaves
# beside them (flow/cts.tcl), and a group root with eight registers or
# fewer is such a leaf, so every net above the ungated registers keeps a
# place.
set upper_fanout [expr {$clock_leaf_fanout - 1}]
foreach root $group_roots {
  lassign [[$root findITerm X] getAvgXY] found x y
  incr subtrees [clock_subtree [[$root findITerm X] getNet] $x $y $clock_leaf_buffer $clock_leaf_reach \
    $clock_branch_load $upper_fanout]
}
foreach tap $register_taps {
  lassign $tap net x
  incr subtrees [clock_subtree $net $x $trunk_y $clock_middle_buffer $clock_middle_reach $clock_branch_load \
    $upper_fanout $upper_fanout]
}
global_connect
puts "clock: $subtrees subtrees of $clock_count buffers"

# The tree builder buffers only the other clocks from their ports
set tree_net_names [lmap name $clock_other_ports { [[$clock_block findBTerm $name] getNet] getName }]
