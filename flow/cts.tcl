# ============================================================================
# cts.tcl : clock tree and timing repair of one level
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

read_stage $build/4_place.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The clock gates of the RTL stay in the tree, each with a subtree of its
# own. Branch points get buffers, because a small gated subtree otherwise
# has its root drive all 16 of its leaf buffers, twice the fanout limit.
# Dummy loads are left out, since the tree builder finds no master for them
# with both corners loaded (CTS-0118).
#
# A hard block's clock pin carries its internal insertion delay in its
# timing view (max_clock_tree_path). The tree builder puts such pins, the
# SRAMs and the clock gates on a macro tree, the other registers on a
# register tree below it, and delays the earlier branches until every
# register, the blocks' own included, sees the clock at about the same
# time. The block pins therefore get the clock by about that insertion
# delay before the registers around them.
#
# Macros listed in cts_detached_masters (the SRAMs) are taken off the clock
# before the tree is built. On the macro tree they would share nets with
# the macro behind them, and at the top such a net runs across both macros
# of a column. Afterwards each gets a buffer of its own beside its clock
# pin, a twin of the nearest leaf buffer on the pin's side of the macro and
# fed from the same net, so that it sees the clock as that leaf's
# registers do.
set block    [ord::get_db_block]
set detached {}
if {[info exists cts_detached_masters]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cts_detached_masters} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      if {![sta::is_clock $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# The net that a clock net is buffered from, through buffers only
proc buffered_from {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set cell [get_cells [[$driver getInst] getName]]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} { return $net }
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set net [[sta::sta_to_db_pin $input] getNet]
  }
}

# A level with a clock plan builds its trunk and places its clock gates
# here, and the tree builder then buffers only the nets that the plan
# names (tree_net_names): the trunk's taps and the gated nets.
set tree_options {}
set tree_net_names {}
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
  lappend tree_options -clk_nets [join $tree_net_names]
}
if {[info exists cts_ndr]} { lappend tree_options -apply_ndr $cts_ndr }
if {[info exists cts_macro_cluster_diameter]} {
  lappend tree_options -macro_clustering_max_diameter $cts_macro_cluster_diameter
}

# A plan that builds every net itself leaves the tree builder out
if {![file exists flow/$level/clock.tcl] || [llength $tree_net_names]} {
  clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -branching_point_buffers_distance $cts_branch_distance \
    -dont_use_dummy_load \
    -repair_clock_nets \
    {*}$tree_options
}

# Leaf buffers of the tree: tree buffers whose nets reach only register
# clock pins, with the net that feeds each
set leaves {}
set feed_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set leaf   1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] in $cts_buffers} {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} continue
  set buffer [$driver getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
  }
  set loads 0
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  lappend leaves [list $buffer $feed]
  dict set feed_loads $feed $loads
}

set twins 0
foreach item $detached {
  lassign $item iterm source
  set pin   [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set below [expr {[$pin yMin] < ([$macro yMin] + [$macro yMax]) / 2}]
  set best  {}
  foreach entry $leaves {
    lassign $entry buffer feed
    if {[dict get $feed_loads $feed] >= $cts_cluster_size || [buffered_from $feed] ne $source} continue

    # Only a leaf on the macro's pin side, so that no wire crosses the macro
    set box [$buffer getBBox]
    if {$below ? [$box yMax] > [$macro yMin] : [$box yMin] < [$macro yMax]} continue
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $entry $distance] }
  }
  if {$best eq ""} { utl::error FLW 21 "cts: no leaf buffer for [[$iterm getInst] getName]" }
  lassign [lindex $best 0] buffer feed

  set master [$buffer getMaster]
  set twin   [odb::dbInst_create $block $master "clkbuf_macro_$twins"]
  set net    [odb::dbNet_create $block "clknet_macro_$twins"]
  $net setSigType CLOCK
  $twin setLocation [expr {[$pin xMin] - [$master getWidth] / 2}] \
    [expr {$below ? [$macro yMin] - [$master getHeight] : [$macro yMax]}]
  $twin setPlacementStatus PLACED
  foreach terminal [$twin getITerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    if {[$terminal isInputSignal]} { $terminal connect $feed } else { $terminal connect $net }
  }
  $iterm connect $net
  odb::dbStringProperty_create $twin twin_of [$buffer getName]
  dict incr feed_loads $feed
  puts [format "cts: %s from a twin of %s, %.1f um away" [[$iterm getInst] getName] [$buffer getName] \
    [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]]
  incr twins
}
global_connect

detailed_placement
estimate_parasitics -placement

# A level with a clock plan balances the groups of its tree here
if {[file exists flow/$level/clock_balance.tcl]} {
  source flow/$level/clock_balance.tcl
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# One report for each tee, because STA's key parser keeps the flags of the
# previous command when several run in one tee body.
set tree_report $reports/5_cts_tree.txt
tee -quiet -file $tree_report         {report_clock_skew -scenes slow -digits 3}
tee -quiet -append -file $tree_report {report_clock_skew -hold -scenes fast -digits 3}
tee -quiet -append -file $tree_report {report_clock_latency -scenes slow -digits 3}
tee -quiet -append -file $tree_report {report_clock_latency -scenes fast -digits 3}

# ----------------------------------------------------------------------------
# Skew at hard block edges
# ----------------------------------------------------------------------------
# Each block's registers see the clock at its pin arrival plus the
# insertion delay of its slow view. The registers that launch into the
# block and capture from it are compared with that, at the slow corner.
proc clock_spread {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  if {![llength $arrivals]} { return [list 0 0.0 0.0 0.0] }
  set total 0.0
  foreach arrival $arrivals { set total [expr {$total + $arrival}] }
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

if {[info exists hard_blocks] && [llength $hard_blocks]} {
  set register_clocks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
  }

  set edge_report [open $reports/5_cts_edges.txt w]
  puts $edge_report [format "%-10s %7s %8s  %-7s %5s %7s %7s %7s %8s" \
    block pin internal side regs min mean max "mean-int"]
  foreach master $hard_blocks {
    set insertion ""
    set pattern [string map [list @ $master] \
      {cell \("?@"?\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}]
    foreach lib $macro_libs_slow {
      set file [open $lib]
      set text [read $file]
      close $file
      if {[regexp $pattern $text -> insertion]} break
    }
    if {$insertion eq ""} { utl::error FLW 20 "cts: no clock insertion delay for $master in its slow view" }

    foreach cell [get_cells -filter "ref_name == $master"] {
      set name [get_full_name $cell]
      set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
      set pin_arrival [get_property $clock_pin arrival_max_rise]
      set internal [expr {$pin_arrival + $insertion}]

      set launch {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"] {
        foreach start [get_fanin -to $pin -flat -only_cells -startpoints_only] {
          set key [get_full_name $start]
          if {[dict exists $register_clocks $key]} { lappend launch [dict get $register_clocks $key] }
        }
      }
      set capture {}
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach end [get_fanout -from $pin -flat -only_cells -endpoints_only] {
          set key [get_full_name $end]
          if {[dict exists $register_clocks $key]} { lappend capture [dict get $register_clocks $key] }
        }
      }
      foreach side {launch capture} {
        lassign [clock_spread [lsort -unique [set $side]]] count low mean high
        puts $edge_report [format "%-10s %7.3f %8.3f  %-7s %5d %7.3f %7.3f %7.3f %+8.3f" \
          $name $pin_arrival $internal $side $count $low $mean $high [expr {$mean - $internal}]]
      }
    }
  }
  lassign [clock_spread [dict values $register_clocks]] count low mean high
  puts $edge_report [format "%-10s %7s %8s  %-7s %5d %7.3f %7.3f %7.3f" all "" "" "" $count $low $mean $high]
  close $edge_report
}

puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup binds at the slow corner and hold at the fast one, and repair
# works on both scenes at once.
hold_scan_enables
repair_setup_unchained -placement -setup -repair_tns 100
free_scan_enables
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/5_cts.odb
