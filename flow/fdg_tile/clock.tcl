# ============================================================================
# clock.tcl : clock tree of the tile
# ============================================================================

source flow/clock_tree.tcl

# ----------------------------------------------------------------------------
# Gated subtrees
# ----------------------------------------------------------------------------
# Every gate with more than eight registers gets leaves and middles
# (flow/clock_tree.tcl). The gate's own output is weak, so the buffers that
# would load it above clock_gate_load are placed beside it.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gated_nets  0
foreach gate [$clock_block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  incr gated_nets [clock_subtree $gated $x $y $clock_leaf_buffer $clock_leaf_reach $clock_gate_load]
}
set gated_buffers $clock_count

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------
# The port drives one root buffer beside it. The clock gates and the
# ungated registers hang in separate groups of up to eight on the root, so
# that the balance can delay either kind alone.
set port     [$clock_block findBTerm $clock_port]
set port_net [$port getNet]
set gate_loads     {}
set register_loads {}
set spare_loads    {}
foreach load [clock_loads $port_net] {
  set inst [[lindex $load 0] getInst]
  if {[$inst getMaster] eq $gate_master} {
    lappend gate_loads $load
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spare_loads $load
  } else {
    lappend register_loads $load
  }
  [lindex $load 0] disconnect
}
set box [$port getBBox]
set root [clock_buffer $port_net $clock_root_buffer \
  [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] clkroot]
set root_inputs {}
foreach loads [list $gate_loads $register_loads] {
  if {![llength $loads]} continue
  lappend root_inputs {*}[clock_level $loads $clock_middle_buffer $clock_middle_reach clkgroup]
}

# The spare flops hang in groups of eight under one buffer of their own on
# the root, so that no clock cell of the design drives them and the
# balance delays them as one group.
if {[llength $spare_loads]} {
  set spare_inputs [clock_level $spare_loads $clock_middle_buffer $clock_middle_reach clkgroup]
  set die [$clock_block getDieArea]
  set whole_tile [expr {([$die dx] + [$die dy]) / double($clock_dbu)}]
  lappend root_inputs {*}[clock_level $spare_inputs $clock_middle_buffer $whole_tile clkgroup]
}
while {[llength $root_inputs] > $clock_leaf_fanout} {
  set root_inputs [clock_level $root_inputs $clock_middle_buffer $clock_middle_reach clkroot]
}
foreach input $root_inputs { [lindex $input 0] connect $root }

global_connect
puts "clock: $gated_nets gated nets, $gated_buffers buffers below their gates, [expr {$clock_count - $gated_buffers}] in the root"

# Every net of the tree is built here
set tree_net_names {}
