# ============================================================================
# report.tcl : timing and size of a stage in functional mode
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

set stage    $::env(STAGE)
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set mode_sdc constraints/${level}_$mode.sdc
set out      $reports/${stage}[expr {$mode eq "func" ? "" : "_$mode"}]

read_db $build/$stage.odb
read_corners
source flow/rc.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The final stage is timed on its extracted parasitics, each scene with its
# corner's copy, and earlier stages on placement estimates. From the tree
# on, the SDC's port budgets follow the clock arrival, so the parasitics
# come before the SDC.
regexp {^(\d+)_} $stage -> stage_number
set ::clock_tree_built [expr {$stage_number >= 5}]
if {$stage_number >= 7} {
  read_spef -corner slow $build/${stage}_slow_1p08V_125C.spef
  read_spef -corner fast $build/${stage}_fast_1p32V_m40C.spef
} else {
  estimate_parasitics -placement
}
read_sdc $mode_sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
tee -quiet -file ${out}_paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 20 \
    -fields {slew capacitance fanout} -digits 3
}
tee -quiet -file ${out}_hold.txt {
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3
}

set summary [open ${out}_summary.txt w]
puts $summary "$stage, [file tail $mode_sdc]"
foreach {label scene side} {
  "setup WNS, slow" slow max
  "setup WNS, fast" fast max
  "hold WNS, fast"  fast min
  "hold WNS, slow"  slow min
} {
  set scene_object [sta::find_scene $scene]
  set worst [expr {1e9 * [sta::worst_slack_scene $scene_object $side]}]
  set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene_object $side]}]
  puts $summary [format "%-18s %9.3f ns   TNS %9.3f ns" $label $worst $total]
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
puts $summary [format "%-18s %9d" "cells" $cells]
puts $summary [format "%-18s %9.0f um2" "cell area" $cell_area]
puts $summary [format "%-18s %9.1f %%" "utilisation" [expr {100.0 * $cell_area / $core_area}]]

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# Loads on each signal net, clocks aside, and the largest among them
set fanouts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$driver eq "" || [sta::is_clock [sta::find_pin [[lindex [$net getITerms] 0] getName]]]} continue
  lappend fanouts [list $loads [$net getName] $driver]
}
set fanouts [lsort -integer -decreasing -index 0 $fanouts]
puts $summary [format "%-18s %9d" "max fanout" [lindex $fanouts 0 0]]
close $summary

set listing [open ${out}_fanout.txt w]
foreach entry [lrange $fanouts 0 19] {
  lassign $entry loads name driver
  puts $listing [format "%4d  %-40s %s" $loads $name $driver]
}
close $listing

tee -quiet -file ${out}_cells.txt  {report_cell_usage}
tee -quiet -file ${out}_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file ${out}_setup.txt  {check_setup -verbose}
