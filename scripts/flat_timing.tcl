# ============================================================================
# flat_timing.tcl : setup and hold across the top and its tiles
# ============================================================================

# The top is linked with the tile's own netlist under u_tile0 to u_tile3, so
# that paths through the tile ports are timed register to register rather
# than against the tile's timing views. Each mode and corner runs in a
# session of its own, as sign-off does, because an SDC that measures clock
# arrivals mixes corners when several are loaded.
#
# FLAT_TRIAL=1 times the placed netlists with ideal clocks, and without
# parasitics unless FLAT_TOP_SPEF and FLAT_TILE_SPEF name folders of
# estimated ones. Its figures show only that the script and constraints
# hold together, never a sign-off result.

set script   [info script]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set trial    [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL)}]
set tiles    {u_tile0 u_tile1 u_tile2 u_tile3}
set modes    {func constraints/fdg_func.sdc shift constraints/fdg_shift.sdc}
set corners  {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set timeout  [expr {[info exists ::env(FLAT_TIMEOUT)] ? $::env(FLAT_TIMEOUT) : 1800}]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

if {$trial} {
  set top_netlist  [setting FLAT_TOP_NETLIST  build/fdg/4_place.v]
  set tile_netlist [setting FLAT_TILE_NETLIST build/fdg_tile/4_place.v]
} else {
  set top_netlist  [setting FLAT_TOP_NETLIST  build/signoff/fdg/layout/final.v]
  set tile_netlist [setting FLAT_TILE_NETLIST build/signoff/fdg_tile/layout/final.v]
}
set top_spef_dir  [setting FLAT_TOP_SPEF  build/signoff/fdg/parasitics]
set tile_spef_dir [setting FLAT_TILE_SPEF build/signoff/fdg_tile/parasitics]
set parasitics    [expr {!$trial || [info exists ::env(FLAT_TOP_SPEF)] || [info exists ::env(FLAT_TILE_SPEF)]}]

# Views by corner. The SRAMs have no -40 C view, so the fast corner takes
# their -55 C one.
set cell_lib(slow_1p08V_125C) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ_1p20V_25C)   $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast_1p32V_m40C) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow_1p08V_125C) slow_1p08V_125C
set sram_corner(typ_1p20V_25C)   typ_1p20V_25C
set sram_corner(fast_1p32V_m40C) fast_1p32V_m55C
set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

proc libraries {corner} {
  set files [list $::cell_lib($corner)]
  foreach sram $::srams {
    lappend files $::kit/sg13g2_sram/lib/${sram}_$::sram_corner($corner).lib
  }
  return $files
}

proc spef_files {corner} {
  if {!$::parasitics} { return {} }
  return [list $::top_spef_dir/$corner.spef $::tile_spef_dir/$corner.spef]
}

# ============================================================================
# One mode and corner
# ============================================================================
if {[info exists ::env(FLAT_CASE)]} {
  lassign $::env(FLAT_CASE) mode sdc corner

  foreach lib [libraries $corner] { read_liberty $lib }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  if {![link_design -no_black_boxes fdg]} {
    puts "CASE $mode $corner ERROR link failed"
    exit 1
  }

  # Each tile copy takes the tile's parasitics under its own path
  if {$parasitics} {
    lassign [spef_files $corner] top_spef tile_spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $top_spef] 1]
    read_spef $top_spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $tile_spef] 1]
    foreach tile $tiles { read_spef -path $tile $tile_spef }
    sta::set_path_divider /
  }

  set ::clock_tree_built [expr {!$trial}]
  read_sdc $sdc

  # The SDC places the port budgets at the mean clock arrival of the
  # registers, and linked flat that mean takes in the tiles' registers too,
  # about 1 ns earlier than the top's own. The budgets are judged by the
  # top's sign-off against its own registers, so only register-to-register
  # paths are timed here.
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to   [all_outputs]

  # Figures in ns
  set results {}
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    append results [format " %s %.3f %.3f" $check $worst $total]
  }
  puts "CASE $mode $corner$results"

  # A driver whose net has no load (the open outputs of the spare cells)
  # has no wire to annotate, so only drivers with a load are counted.
  if {$parasitics} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set section ""
    set counts [dict create unannotated 0 partially 0 unloaded 0]
    foreach row [split $annotation \n] {
      if {[regexp {^Found \d+ (partially )?unannotated drivers} $row -> partial]} {
        set section [expr {$partial ne "" ? "partially" : "unannotated"}]
        continue
      }
      set name [string trim $row]
      if {$section eq "" || $name eq ""} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts "CASE $mode $corner ERROR unparsed annotation line '$row'"
        exit 1
      }
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"]
      if {[llength $loads]} { dict incr counts $section } else { dict incr counts unloaded }
    }
    puts "Found [dict get $counts unannotated] unannotated drivers."
    puts "Found [dict get $counts partially] partially unannotated drivers."
    puts "Left out [dict get $counts unloaded] unannotated drivers without a load."
  }
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
  exit 0
}

# ============================================================================
# Every mode and corner
# ============================================================================
set out build/checks/flat_timing
file mkdir $out

set missing {}
foreach corner $corners {
  foreach file [concat $top_netlist $tile_netlist [libraries $corner] [spef_files $corner] [dict values $modes]] {
    if {![file exists $file] && $file ni $missing} { lappend missing $file }
  }
}
if {[llength $missing]} {
  foreach file $missing { puts "flat_timing: missing file $file" }
  puts "flat_timing: FAIL, [llength $missing] inputs missing"
  exit 1
}

if {!$trial} {
  set label "final netlists, extracted parasitics, propagated clocks, register to register"
} elseif {$parasitics} {
  set label "TRIAL, ideal clocks, parasitics from $top_spef_dir and $tile_spef_dir"
} else {
  set label "TRIAL, ideal clocks, no parasitics"
}
puts "flat timing of $top_netlist with $tile_netlist under [join $tiles {, }]: $label"
puts [format "%-6s %-16s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]

set failed 0
foreach {mode sdc} $modes {
  foreach corner $corners {
    set log $out/${mode}_$corner.log
    set ::env(FLAT_CASE) [list $mode $sdc $corner]
    if {[catch {exec timeout $timeout sta -no_init -no_splash -exit -threads 2 $script >& $log} error]} {
      puts [format "%-6s %-16s  ERROR, see %s" $mode $corner $log]
      set failed 1
      continue
    }
    set channel [open $log]
    set text    [read $channel]
    close $channel
    set line ""
    foreach row [split $text \n] {
      if {[string match "CASE *" $row]} { set line $row }
    }
    if {![regexp {^CASE \S+ \S+ setup (\S+) (\S+) hold (\S+) (\S+)$} $line -> setup_wns setup_tns hold_wns hold_tns]} {
      puts [format "%-6s %-16s  ERROR, no result in %s" $mode $corner $log]
      set failed 1
      continue
    }
    set verdict ""
    if {$setup_wns < 0 || $hold_wns < 0} {
      append verdict "  negative slack"
      set failed 1
    }

    # Every driver must carry parasitics once they are read
    if {$parasitics} {
      set open 0
      foreach {-> count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $text] {
        incr open $count
      }
      if {$open} {
        append verdict "  $open drivers without parasitics"
        if {!$trial} { set failed 1 }
      }
    }
    puts [format "%-6s %-16s %10.3f %10.3f %10.3f %10.3f%s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
  }
}
unset ::env(FLAT_CASE)

if {$trial} {
  puts "flat_timing: TRIAL [expr {$failed ? "FAIL" : "complete"}], not a sign-off result"
  exit $failed
}
if {$failed} {
  puts "flat_timing: FAIL, negative slack or a case that did not run"
  exit 1
}
puts "flat_timing: PASS, no negative slack in any mode or corner"
