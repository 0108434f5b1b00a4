# ============================================================================
# scan_stitch.tcl : scan chains by location
# ============================================================================

# Chain k runs from scan_in[k] to scan_out[k]. The flops of one clock
# domain are cut into strips by x, one strip a chain, and each chain runs
# north through the west half of its strip and back south through the east
# half, so that both ends lie near its pins on the south edge.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
# The domain of a flop is the clock port that its clock pin traces back to,
# through clock gates, buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst   [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} { set source [$inst findITerm A] }
    if {$source eq "NULL"} { return "" }
    set net [$source getNet]
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 3 "scan_stitch: [$inst getName] has no clock from a port"
  }
  dict lappend domains $root $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc by_y {a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }

# A port whose net already has loads feeds a hard block's own chain and is
# left to it. The other ports are used in index order.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
  lappend chain_ports $port
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
set flop_count  0
dict for {root flops} $domains { incr flop_count [llength $flops] }

# Chains are shared among domains by their flop counts
set chains {}
set assigned 0
set domain_names [lsort [dict keys $domains]]
foreach root $domain_names {
  set flops [lsort -command by_x [dict get $domains $root]]
  set count [llength $flops]
  if {$root eq [lindex $domain_names end]} {
    set share [expr {$chain_count - $assigned}]
  } else {
    set share [expr {max(1, int(round(double($chain_count) * $count / $flop_count)))}]
  }
  if {$share < 1 || $count > $share * $scan_chain_limit} {
    utl::error FLW 4 "scan_stitch: $count flops on $root do not fit $share chains of $scan_chain_limit"
  }
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {$strip * $count / $share}]
    set last  [expr {($strip + 1) * $count / $share - 1}]
    set members [lrange $flops $first $last]
    set half  [expr {[llength $members] / 2}]
    set west  [lsort -command by_y [lrange $members 0 [expr {$half - 1}]]]
    set east  [lsort -decreasing -command by_y [lrange $members $half end]]
    set order [concat $west $east]

    # A synchroniser's first stage never ends a chain
    if {[string match $scan_sync_first [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
    lappend chains [list $root $order]
  }
  incr assigned $share
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set list_file [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain root order
  set port     [lindex $chain_ports $index]
  set port_in  [$block findBTerm "scan_in\[$port\]"]
  set port_out [$block findBTerm "scan_out\[$port\]"]

  set in_net [$port_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $port_in connect $in_net
  }
  set previous $in_net
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }

  # The RTL ties each scan output low. The tie and its net go, and the port
  # joins the last flop's output.
  set old_net [$port_out getNet]
  $port_out disconnect
  $port_out connect $previous
  if {$old_net ne "NULL" && $old_net ne $previous} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  puts $list_file "chain $port $root [llength $order] flops scan_in\[$port\] to scan_out\[$port\]"
  foreach flop $order { puts $list_file "  [string map {\\ {}} [$flop getName]]" }
  puts "scan_stitch: chain $port on $root, [llength $order] flops"
  incr index
}
close $list_file
