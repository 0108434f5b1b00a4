# ============================================================================
# views.tcl : Liberty view of one level at one corner
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Source and corner
# ----------------------------------------------------------------------------
set source_db   $build/$::env(VIEW_SOURCE)
set view_corner $::env(VIEW_CORNER)
set views       $build/views
file mkdir $views

set kit_libs [dict create \
  slow_1p08V_125C  $lib_slow \
  typ_1p20V_25C    $kit_cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast_1p32V_m40C  $lib_fast]
if {![dict exists $kit_libs $view_corner]} {
  utl::error FLW 30 "views: unknown corner $view_corner"
}

# A level with macros needs their view at the same corner
set macro_libs {}
switch -glob $view_corner {
  slow_* { set macro_libs $macro_libs_slow }
  fast_* { set macro_libs $macro_libs_fast }
  default {
    if {[llength $macro_lefs]} { utl::error FLW 31 "views: no typical views of the macros of $level" }
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# One corner only in this session. With several loaded, every view gets
# the slow corner's clock-to-output, which hides hold misses at the top.
# The wire values in rc.tcl are set for the scenes slow and fast, so both
# names exist here and both hold this corner's libraries.
read_db $source_db
define_corners slow fast
foreach scene {slow fast} {
  read_liberty -corner $scene [dict get $kit_libs $view_corner]
  foreach lib $macro_libs { read_liberty -corner $scene $lib }
}

# The clock port's driving cell would be counted into every arc of the
# model, so the views are timed from the flow's constraints without it.
set constraints [open $flow_sdc]
set views_sdc   [open $views/views.sdc w]
while {[gets $constraints line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  puts $views_sdc $line
}
close $constraints
close $views_sdc

# Stages from the clock tree on have a real tree to propagate
regexp {^(\d+)_} [file tail $source_db] -> stage
set ::clock_tree_built [expr {$stage >= 5}]
read_sdc $views/views.sdc
source flow/rc.tcl

# The model would otherwise carry the clock's source latency in its arcs
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed level is read with its extracted parasitics for this corner,
# and a placed one is estimated from the placement.
if {$stage >= 6} {
  set spef $build/[file rootname [file tail $source_db]]_$view_corner.spef
  if {![file exists $spef]} { utl::error FLW 32 "views: routed $level has no $spef" }
  read_spef -corner slow $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set model $views/${design_top}_$view_corner.lib
write_timing_model -scene slow -library_name ${design_top}_$view_corner -cell_name $design_top $model

# The model lists the supply pins as plain inputs. They are rewritten as
# supply pins with the corner's voltages, so that no reader takes them
# for signal inputs.
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply_volts
set voltages ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER  { set type primary_power;  set volts $supply_volts }
    GROUND { set type primary_ground; set volts 0.0 }
    default continue
  }
  append voltages "  voltage_map ($name, $volts);\n"
  set supply_pin "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {![regsub "    pin\\(\"$name\"\\) \{\[^\}\]*\}" $text $supply_pin text]} {
    utl::error FLW 33 "views: supply pin $name not found in the model"
  }
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$voltages" text

# Leakage of the level at this corner, from its power analysis, so that a
# view of the top counts the level's cells in
set leakage_watts [lindex [sta::design_power [sta::cmd_scene]] 2]
if {![regexp {leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?} $text -> unit]} {
  utl::error FLW 34 "views: the model gives no leakage power unit"
}
set leakage [expr {$leakage_watts / [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3} $unit]}]
set cell_start [string first "cell (\"$design_top\") \{\n" $text]
if {$cell_start < 0} { utl::error FLW 35 "views: cell $design_top not found in the model" }
set line_end [string first "\n" $text $cell_start]
set text [string replace $text $line_end $line_end \
  "\n    cell_leakage_power : [format %.3f $leakage];\n"]
set file [open $model w]
puts -nonewline $file $text
close $file

puts "views: $design_top at $view_corner from [file tail $source_db]"
