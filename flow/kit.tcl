# ============================================================================
# kit.tcl : IHP SG13G2 views and corners for every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set kit_cells   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set tech_lef    $kit_cells/lef/sg13g2_tech.lef
set cell_lef    $kit_cells/lef/sg13g2_stdcell.lef
set lib_slow    $kit_cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set lib_fast    $kit_cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Macro views, extended by a level's settings
set macro_lefs      {}
set macro_libs_slow {}
set macro_libs_fast {}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set site_name   CoreSite
set site_width  0.48
set row_height  3.78
set tie_high    {sg13g2_tiehi L_HI}
set tie_low     {sg13g2_tielo L_LO}

# Shared ties. The kit's fanout limit of 8 holds on tie nets as well. A
# tie's pull-up is as wide as inv_1's, whose slow rise at the 0.3 pF
# capacitance limit is 1.87 ns, inside the 2.51 ns slew limit, so the
# capacitance binds. Eight pins of 4.8 fF leave 0.26 pF, or 1.2 mm of wire
# at 0.21 fF/um, which a star from the tie to eight pins at the full reach
# of 150 um (40 rows) just meets.
set tie_fanout  8
set tie_reach   150.0
set port_buffer sg13g2_buf_4

# Clock gates come only from the RTL's own instances, and the bus keeper
# has no place in a netlist.
set dont_use    {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The Liberty fanout limit of 8 holds on clock nets as well, so a leaf
# cluster never has more than 8 sinks.
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_8
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set cts_branch_distance  50
set hold_margin          0.03

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
# Global route capacity left free on each layer. Metal2 holds the cell pin
# escapes, and a crowded Metal2 is what slows detailed routing here.
set route_adjustments    {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_setup_floor    -0.30
set antenna_diode        sg13g2_antennanp
set antenna_iterations   5

# Decap cells are left out because they break the kit's M1.b rule.
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Extraction and stream
# ----------------------------------------------------------------------------
set platform_dir         $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rcx_rules            $platform_dir/IHP_rcx_patterns.rules
set cell_gds             $kit_cells/gds/sg13g2_stdcell.gds
set macro_gds            {}
set block_gds            {}

# The extraction rules are nominal. The kit's other rule sets spread by
# about 12% either way, so each corner's copy of a SPEF scales every
# capacitance through the unit line of its header.
set corner_spread [dict create \
  slow_1p08V_125C 1.12 \
  typ_1p20V_25C   1.00 \
  fast_1p32V_m40C 0.88]

proc corner_spef {nominal corner} {
  set file [open $nominal]
  set text [read $file]
  close $file
  set scale  [dict get $::corner_spread $corner]
  set copy   "[file rootname $nominal]_$corner.spef"
  set file   [open $copy w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  return $copy
}

# ----------------------------------------------------------------------------
# Stage environment
# ----------------------------------------------------------------------------
set level       $::env(LEVEL)
set build       $::env(BUILD)
set reports     $build/reports
file mkdir $reports

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
  read_corners
}

# Setup is repaired at the slow corner and hold at the fast one.
proc read_corners {} {
  define_corners slow fast
  read_liberty -corner slow $::lib_slow
  read_liberty -corner fast $::lib_fast
  foreach lib $::macro_libs_slow { read_liberty -corner slow $lib }
  foreach lib $::macro_libs_fast { read_liberty -corner fast $lib }
}

# A level that frees its scan enables in the flow (flow_scan_enables_free) lists
# them in scan_enables. They are held off while setup is repaired, as in
# the functional mode that sign-off times, because the shift mode runs at
# 25 MHz and a free enable is otherwise timed into the other clock's
# registers through the crossing bound. Hold is repaired with them free,
# so that the shift paths get their hold repair too.
proc hold_scan_enables {} {
  if {[info exists ::scan_enables]} { set_case_analysis 0 [get_ports $::scan_enables] }
}

proc free_scan_enables {} {
  if {[info exists ::scan_enables]} { unset_case_analysis [get_ports $::scan_enables] }
}

# Setup repair can string rebuffer cells one after another, each driving
# only the next: run 14's top came out of placement with chains of 35, 13
# and 8 such buffers on the paths from the sequencer's frame counter, 4.1
# ns of buffer delay on one path, and missed its route floor at bank 1's
# address registers. No database that passed sign-off had a chain longer
# than 5. Chains of chain_limit cells or more are taken out, and setup is
# repaired again by sizing and pin swaps alone, which adds no buffer.
# estimate names the stage's parasitics (-placement or -global_routing).
set chain_limit 6

proc buffer_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set fed  [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    dict set next $name ""
    if {$out eq "" || $out eq "NULL" || [llength [$out getBTerms]]} continue
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![string match rebuffer* [$load getName]]} continue
    if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    dict set next $name [$load getName]
    dict set fed [$load getName] 1
  }
  set chains {}
  dict for {name follower} $next {
    if {[dict exists $fed $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]] && [dict get $next [lindex $chain end]] ne ""} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

proc repair_setup_unchained {estimate args} {
  repair_timing {*}$args
  set cut {}
  set longest 0
  set count 0
  foreach chain [buffer_chains] {
    set length [llength $chain]
    if {$length > $longest} { set longest $length }
    if {$length < $::chain_limit} continue
    incr count
    lappend cut {*}$chain
  }
  puts "chains: longest $longest, $count of $::chain_limit or more with [llength $cut] buffers taken out"
  if {![llength $cut]} return
  remove_buffers {*}$cut
  estimate_parasitics $estimate
  puts [format "chains: setup %.3f ns with the chains taken out" [expr {1e9 * [sta::worst_slack_cmd max]}]]
  repair_timing {*}$args -skip_buffering
}

# An SRAM's clock buffer is a twin of a leaf and hangs on the leaf's input
# net (flow/cts.tcl). A delay cell put ahead of a leaf that is also a group
# root must take the twins along, or their SRAMs see the clock early: bank
# 2's clock pin came 0.79 ns before the mean on a top whose balance padded
# only its twin's leaf. The pin is returned with the input pins of the
# twins of its cell.
proc with_twins {pin} {
  set pins [list $pin]
  set leaf [get_full_name [get_cells -of_objects $pin]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} continue
    set property [odb::dbStringProperty_find $inst twin_of]
    if {$property eq "NULL" || [$property getValue] ne $leaf} continue
    lappend pins [get_pins [$inst getName]/A]
  }
  return $pins
}

# Detailed route, then diodes where the routed wires still need them, with
# the nets rerouted, and fill
proc route_in_detail {stage} {
  set drc $::reports/${stage}_drc.rpt
  detailed_route -output_drc $drc -verbose 1
  for {set round 1} {$round <= $::antenna_iterations} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas $::antenna_diode
    global_connect
    detailed_route -output_drc $drc -verbose 1
  }
  check_antennas -report_file $::reports/${stage}_antennas.rpt

  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
}

# From the clock tree on, the port budgets in the SDC follow the mean clock
# arrival, so the wires are estimated before the SDC is read.
# The flow SDC as the implementation reads it. A level that sets
# flow_scan_enables_free has the mode file leave its scan enables free for
# this read alone, since ::scan_enables_free is cleared again after it.
# Sign-off modes, views and checks read their mode files with read_sdc,
# which holds the enables as the mode states.
proc read_flow_sdc {} {
  set ::scan_enables_free [expr {[info exists ::flow_scan_enables_free] && $::flow_scan_enables_free}]
  set failed [catch {read_sdc $::flow_sdc} message options]
  unset ::scan_enables_free
  if {$failed} { return -options $options $message }
}

proc read_stage {odb} {
  read_db $odb
  read_corners
  source flow/rc.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_flow_sdc
}
