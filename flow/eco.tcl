# ============================================================================
# eco.tcl : repair on extracted parasitics, changed nets rerouted
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/6_route.odb
remove_fillers
read_corners
source flow/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_flow_sdc

proc read_extracted {spef} {
  foreach {scene corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $scene [corner_spef $spef $corner]
  }
}

proc timing_line {label} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  hold_scan_enables
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set hold  [expr {1e9 * [sta::worst_slack_cmd min]}]
  set tns   [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  free_scan_enables
  puts [format "eco: %-28s setup %+.3f ns  TNS %+.2f ns  hold %+.3f ns" $label $setup $tns $hold]
}

read_extracted $build/6_route.spef
timing_line "before, extracted"

# ----------------------------------------------------------------------------
# Global routes of the routed database
# ----------------------------------------------------------------------------
# The global router keeps no routes in the database, and resizing calls
# back into it for every net that a cell touches, which crashed in
# GlobalRouter::addDirtyNet on a router without routes. The nets are
# therefore routed globally once first, which writes guides only and keeps
# the detailed wires.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion

# ----------------------------------------------------------------------------
# Snapshot of every signal net
# ----------------------------------------------------------------------------
# A net is routed again when its pins changed: a pin added or removed, or
# its cell moved or resized.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Drivers of macro pins
# ----------------------------------------------------------------------------
# The SRAMs' pins lie on one long edge. A buffer that repair placed beyond
# a macro's end reaches its pin only around the macro, which took 1.6 mm of
# wire for 0.5 mm of distance on run 11 and broke the SRAM's input slew
# limit. A buffer that drives nothing but a macro pin over its slew limit
# is therefore moved to the first row beyond the halo opposite the pin, so
# that the long way falls to the net into the buffer, against a standard
# cell's limit.
set block      [ord::get_db_block]
set um         [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved      [dict create]
hold_scan_enables
with_output_to_variable slew_report { report_check_types -max_slew -violators }
free_scan_enables
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set macro [$iterm getInst]
  set net   [$iterm getNet]
  if {![[$macro getMaster] isBlock] || [llength [$net getITerms]] != 2} continue
  set driver [lindex [lsearch -all -inline -not -exact [$net getITerms] $iterm] 0]
  set cell   [$driver getInst]
  if {![string match sg13g2_buf_* [[$cell getMaster] getName]] || [$cell getPlacementStatus] ne "PLACED"} continue

  set pin_box   [$iterm getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$cell getMaster] getWidth] / 2}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - int($macro_halo * $um) - $row_height}]
  } else {
    set y [expr {[$macro_box yMax] + int($macro_halo * $um)}]
  }
  $cell setLocation $x $y
  dict set moved [$cell getName] 1
  puts "eco: [$cell getName] moved beside $name"
}

# ----------------------------------------------------------------------------
# Weak drivers of long wires
# ----------------------------------------------------------------------------
# Setup repair here only resizes, so a gate that has no stronger size in
# the kit keeps driving a long wire into a lone repair buffer that stands
# at the far end. On run 16 an sg13g2_xor2_1 drove 74 fF over 265 um at
# 1.0 ns on bank 1's address path, the worst path of the top. On the paths
# below the repair margin, such a buffer is moved beside its driver, so
# that the buffer drives the wire.
hold_scan_enables
set weak_moves 0
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(sg13g2_\w+?)_([0-9]+)$} $master -> family strength]} continue
    if {$family in {sg13g2_buf sg13g2_inv} || [string match *dly* $family]} continue
    if {[llength [get_lib_cells -quiet */${family}_[expr {2 * $strength}]]]} continue

    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $moved [$buffer getName]]} continue
    lassign [$driver getLocation] x y
    lassign [$buffer getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($um)}]
    if {$distance < $weak_driver_reach} continue

    $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    dict set moved [$buffer getName] 1
    incr weak_moves
    puts [format "eco: %s moved beside %s (%s), %.0f um" [$buffer getName] [$driver getName] $master $distance]
  }
}
free_scan_enables
puts "eco: $weak_moves buffers moved beside weak drivers"

# ----------------------------------------------------------------------------
# Clock groups on extracted parasitics
# ----------------------------------------------------------------------------
# A level that sets clock_trim_span delays every clock group whose earliest
# register comes more than that span before the latest register of the
# clock, by one delay cell ahead of the group's input, as long as the
# group's latest register stays within that latest one. The tree was
# balanced on estimates, and extraction moves the groups by -0.07 to +0.28
# ns against them (run record 14).
if {[info exists clock_trim_span]} {
  hold_scan_enables
  proc trim_sinks_below {pin} {
    set sinks   {}
    set waiting [list $pin]
    while {[llength $waiting]} {
      set driver  [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction==input"] {
        set cell   [get_cells -of_objects $load]
        set master [get_lib_cells -quiet -of_objects $cell]
        if {$master ne "" && [get_property $master is_buffer]} {
          lappend waiting [get_pins -of_objects $cell -filter "direction==output"]
        } else {
          lappend sinks [get_property $load arrival_max_rise]
        }
      }
    }
    return [lsearch -all -inline -regexp $sinks {^[0-9.]+$}]
  }

  set trim_groups {}
  foreach cell [get_cells -filter "ref_name == $clock_gate_cell"] {
    set input [get_pins -of_objects $cell -filter "name==CLK"]
    if {[get_name [lindex [get_property $input clocks] 0]] ne $clock_port} continue
    lappend trim_groups [list $input [trim_sinks_below [get_pins -of_objects $cell -filter "name==GCLK"]]]
  }
  foreach cell [get_cells -quiet clkgroup_*] {
    lappend trim_groups [list [get_pins -of_objects $cell -filter "direction==input"] \
      [trim_sinks_below [get_pins -of_objects $cell -filter "direction==output"]]]
  }
  set latest 0.0
  foreach group $trim_groups {
    foreach arrival [lindex $group 1] { set latest [expr {max($latest, $arrival)}] }
  }
  set floor [expr {$latest - $clock_trim_span}]
  set trims 0
  foreach group $trim_groups {
    lassign $group input arrivals
    if {![llength $arrivals]} continue
    set gap  [expr {$floor - [tcl::mathfunc::min {*}$arrivals]}]
    set room [expr {$latest - [tcl::mathfunc::max {*}$arrivals]}]
    if {$gap <= 0} continue
    set choice ""
    foreach {master delay} $clock_pad_cells {
      if {$delay <= $room && ($choice eq "" || abs($gap - $delay) < abs($gap - $best))} {
        set choice $master
        set best   $delay
      }
    }
    if {$choice eq ""} continue
    lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
    insert_buffer -buffer_cell $choice -net [get_full_name [get_nets -of_objects $input]] -load_pins [with_twins $input] \
      -location [list [expr {$x / double($um)}] [expr {$y / double($um)}]] \
      -buffer_name "clktrim_$trims" -net_name "clktrim_net_$trims"
    incr trims
  }
  free_scan_enables
  puts [format "eco: %d clock groups delayed, latest register at %.3f ns" $trims $latest]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Design rules first, with no wire length limit and no margins, so that
# only the nets that break a limit once extracted get buffers or new sizes
# (run 09 had two drivers over the fanout limit of 8 and no slew or
# capacitance miss).
#
# Sign-off counts an antenna diode as capacitance and not as fanout, while
# the resizer counts it as a load. The diodes are therefore taken off their
# nets while the design rules are repaired: a net of eight loads and a
# diode was split on run 16, and its old buf_1 was left driving the far
# diode, 348 fF once rerouted on a copy of that top (limit 300 fF). Spare
# cells (spare_*) keep their open pins.
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $antenna_diode || [string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend diodes [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
repair_design
foreach item $diodes {
  lassign $item iterm net
  $iterm connect $net
}
puts "eco: [llength $diodes] antenna diodes left out of the fanout repair"

# The buffers that repair_design adds here drive new nets, which have no
# extracted parasitics, so they were sized for no wire. Each is sized up
# for the half perimeter of its net at eco_wire_capacitance: a buf_1 for
# twelve loads over 2 mm drove 0.47 pF once routed, against 0.3 pF.
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> strength]} continue
  set output [[$inst findITerm X] getNet]
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($um)}]
  set load [expr {$length * $eco_wire_capacitance + ([llength $xs] - 1) * 0.005}]
  set size [expr {$load < 0.06 ? 2 : ($load < 0.12 ? 4 : 8)}]
  if {$size > $strength} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
    puts [format "eco: %s sized up to sg13g2_buf_%d for %.0f um" [$inst getName] $size $length]
  }
}

# New nets have no extracted parasitics and are timed on wire load models
# (EST-0027), so setup is repaired by sizing and pin swaps alone, which add
# no net. Buffers that repair_design put on long wires here were sized for
# no wire at all (a buf_1 came to drive 0.52 pF once routed), and with
# buffering, setup repair on the extracted top had not finished its first
# pass after 45 minutes. Hold buffers go on short local nets.
hold_scan_enables
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
  -skip_last_gasp
free_scan_enables
repair_timing -hold -hold_margin $hold_margin

# Only the new, resized and moved cells move in legalisation
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict exists $moved $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

set after   [net_pins]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr changed
}
puts "eco: $changed nets changed and routed again"

# The global router keeps no routes in the database, so incremental routing
# of a database read from disk has nothing to start from (GRT-0703), and
# ending an incremental route begun in this session ran for over 25 minutes
# on one core. Every net is therefore routed globally afresh, which only
# writes guides: the detailed router keeps the wires of the nets that have
# them and routes the others. The guides may overflow where the detailed
# wires already fill a cell more than the derated capacity allows, as the
# detailed router works on the real tracks.
global_route -congestion_iterations 50 -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
route_in_detail 6_eco

write_db $build/6_eco.odb

# ----------------------------------------------------------------------------
# Timing again on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_eco.spef
read_extracted $build/6_eco.spef
timing_line "after, extracted"
