# ============================================================================
# clock_report.tcl : clock arrival by group at one corner
# ============================================================================
#
# LEVEL=fdg BUILD=build/fdg CORNER=slow|fast [CLOCK_DB=odb] [CLOCK_SPEF=nominal spef]
#   openroad -exit scripts/clock_report.tcl
#
# Arrival of the clock at the registers, SRAMs and tile pins of the top,
# for the whole tree and by group, with one corner loaded and no derate,
# on the extracted parasitics of the routed top (the corner's copy of the
# SPEF).

source flow/kit.tcl
source flow/$level/settings.tcl

set report_corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set report_db   [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/7_final.odb"}]
set report_spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build/7_final.spef"}]
set report_libraries [dict create slow [concat [list $lib_slow] $macro_libs_slow] \
                           fast [concat [list $lib_fast] $macro_libs_fast]]
set spef_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
if {![dict exists $report_libraries $report_corner]} {
  puts "clock_report: FAIL, unknown corner $report_corner"
  exit 1
}
foreach file [list $report_db $report_spef] {
  if {![file exists $file]} {
    puts "clock_report: FAIL, missing file $file"
    exit 1
  }
}

# Tiles' insertion delay, read ahead of the design
set tile_insertion ""
set tile_view [lsearch -inline [dict get $report_libraries $report_corner] *fdg_tile_*]
if {$tile_view ne ""} {
  set file [open $tile_view]
  set text [read $file]
  close $file
  set key [expr {$report_corner eq "slow" ? "max_clock_tree_path" : "min_clock_tree_path"}]
  set pattern [string map [list @ $key] {@;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}]
  regexp $pattern $text -> tile_insertion
}
if {$tile_insertion eq ""} {
  puts "clock_report: FAIL, no insertion delay in the tile's view $tile_view"
  exit 1
}

read_db $report_db
define_corners $report_corner
foreach lib [dict get $report_libraries $report_corner] { read_liberty $lib }
set ::clock_tree_built 1
# The corner's copy that the final stage wrote is read as it is, so that
# this report never rewrites a file that another session may be reading
set copy "[file rootname $report_spef]_[dict get $spef_corner $report_corner].spef"
if {![file exists $copy]} { set copy [corner_spef $report_spef [dict get $spef_corner $report_corner]] }
read_spef $copy
read_flow_sdc
set_propagated_clock [all_clocks]
unset_timing_derate
hold_scan_enables

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The tiles' registers are counted at their pin arrival plus the insertion
# delay of the tile's view at this corner.
set core_pins {}
set cfg_pins  {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {[get_property [get_cells -of_objects $pin] ref_name] in $hard_blocks} continue
  if {$clock eq "clk_core"} { lappend core_pins $pin } elseif {$clock eq "clk_cfg"} { lappend cfg_pins $pin }
}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $hard_blocks 0]"] -filter "name == clk_core"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "name == A_CLK"]

proc matching {pins pattern} {
  lmap pin $pins { expr {[string match $pattern [get_full_name $pin]] ? $pin : [continue]} }
}

# Registers on port paths of the functional mode, by the port's clock. The
# clocks, resets and scan ports are left out: scan is held off in this
# mode and the resets are asynchronous inputs.
proc port_registers {clock_pins} {
  set cells [lmap pin $clock_pins { get_full_name [get_cells -of_objects $pin] }]
  set port_cells {}
  foreach port [get_ports -filter "direction == input"] {
    if {[regexp {^(clk_|rst_|scan_|test_mode)} [get_full_name $port]]} continue
    foreach cell [get_fanout -from $port -flat -only_cells -endpoints_only] { dict set port_cells [get_full_name $cell] 1 }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[regexp {^scan_} [get_full_name $port]]} continue
    foreach cell [get_fanin -to $port -flat -only_cells -startpoints_only] { dict set port_cells [get_full_name $cell] 1 }
  }
  set result {}
  foreach pin $clock_pins cell $cells {
    if {[dict exists $port_cells $cell]} { lappend result $pin }
  }
  return $result
}

# Clock pins behind the clock gates whose names match, through buffers
proc gated_by {pattern} {
  set sinks {}
  foreach gate [get_cells -quiet $pattern] {
    set waiting [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $waiting]} {
      set driver  [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          lappend waiting [get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend sinks $load
        }
      }
    }
  }
  return $sinks
}

proc arrivals {pins {offset 0.0}} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string is alpha $arrival]} continue
    lappend values [expr {$arrival + $offset}]
  }
  return $values
}

proc row {name values {reference ""}} {
  if {![llength $values]} {
    puts "clock_report: FAIL, group $name is empty"
    exit 1
  }
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  set mean [expr {$total / [llength $values]}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set worst ""
  if {$reference ne ""} {
    set worst [format "%6.3f" [expr {max($high - $reference, $reference - $low)}]]
  }
  puts [format "%-30s %6d %7.3f %7.3f %7.3f %7.3f  %s" $name [llength $values] $low $mean $high [expr {$high - $low}] $worst]
  return $mean
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "clock_report: $report_db at $report_corner, extracted, no derate"
puts [format "%-30s %6s %7s %7s %7s %7s  %s" group count min mean max span "from mean"]
set all_core [concat [arrivals $core_pins] [arrivals $tile_pins $tile_insertion] [arrivals $sram_pins]]
set core_mean [row "clk_core, all sinks" $all_core]
set cfg_mean  [row "clk_cfg, all registers" [arrivals $cfg_pins]]
row "top registers" [arrivals $core_pins] $core_mean
row "tile registers (pin + view)" [arrivals $tile_pins $tile_insertion] $core_mean
row "tile clock pins" [arrivals $tile_pins]
row "SRAM clock pins" [arrivals $sram_pins] $core_mean
row "sequencer registers" [arrivals [matching $core_pins u_seq.*]] $core_mean
row "bank address registers" [arrivals [matching $core_pins u_feed.u_bank*.address_q*]] $core_mean
row "port registers, clk_core" [arrivals [port_registers $core_pins]] $core_mean
row "port registers, clk_cfg" [arrivals [port_registers $cfg_pins]] $cfg_mean
row "command register" [arrivals [gated_by u_seq.u_command_gate.u_icg*]] $core_mean
row "register port request" [arrivals [gated_by u_regs.u_request_gate.u_icg*]] $core_mean
