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

# ----------------------------------------------------------------------------
# Clock to output at each load
# ----------------------------------------------------------------------------
# write_timing_model builds each output's table from its driving cell's
# own Liberty table, so the port wire's resistance never sees the load.
# On run 17's tile that left the late clock-to-output up to 12.3 ps early
# at 259 fF. The tables are measured here instead, without derates as in
# the model, and the parasitics are read again after every set_load
# because the timer keeps the reduced model of its first timing. Each
# table then counts the chip's load alone, so the output pins'
# capacitance, the level's own port wire, is written as 0.
#
# The loads keep the points of sg13g2_buf_4's tables, which drives every
# output, and add 10, 20, 56.8 and 300 fF. Between 259.2 and 432 fF the
# tile's figures left a straight line by up to 7.5 ps, and the top loads
# its scan outputs with up to 278 fF.
set output_loads {0.0010 0.0100 0.0200 0.0568 0.0936 0.1560 0.2592 0.3000 0.4320 0.7200 1.2000}
unset_timing_derate
if {$stage >= 6} {
  proc refresh_parasitics {} { read_spef -corner slow $::spef }
} else {
  proc refresh_parasitics {} { estimate_parasitics -placement }
}

proc group_end {text start} {
  set depth 0
  for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $at } }
    }
  }
  utl::error FLW 36 "views: unbalanced group at $start in the model"
}

set clock_names [lmap clock [all_clocks] { get_name $clock }]
set table_pattern {(\n\s*@table\(\w+\)\s*\{\s*index_1\(")[^"]+("\);\s*values\(")[^"]+("\);)}
set outputs [all_outputs]
foreach port $outputs {
  set name  [get_full_name $port]
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} { utl::error FLW 37 "views: output $name not found in the model" }
  set block [string range $text $start [group_end $text $start]]
  if {[regexp -all {timing\(\)} $block] != 1 || ![regexp {related_pin : "([^"]+)";\s*timing_type : rising_edge;} $block -> related]
      || $related ni $clock_names} {
    utl::error FLW 38 "views: $name has other arcs than one clock-to-output"
  }
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    if {![regexp [string map [list @table $table] $table_pattern] $block]} {
      utl::error FLW 39 "views: no $table table of $name in the model"
    }
  }
}

# The scene fast has no parasitics here, so arrivals and slews are read
# from the scene slow alone.
set slow_scene [list [sta::find_scene slow]]
set measured   [dict create]
foreach load $output_loads {
  set_load $load $outputs
  refresh_parasitics
  sta::find_timing
  foreach port $outputs {
    set name   [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) [v^]max (\S+) ([v^]) } [$path tag] -> scene clock mark]} continue
        if {$scene ne "slow"} continue
        if {$mark ne "^"} { utl::error FLW 58 "views: $name is launched on a falling edge of $clock" }
        set key [list $name $edge [format %.6f $load]]
        set arrival [expr {[$path arrival] * 1e9}]
        set slew    [sta::Vertex_slew_scenes_string $vertex $edge $slow_scene max 0 6]
        if {![string is double -strict $slew]} { utl::error FLW 61 "views: no slew at $name" }
        if {![dict exists $measured $key] || $arrival > [lindex [dict get $measured $key] 0]} {
          dict set measured $key [list $arrival $slew]
        }
      }
      $paths finish
    }
  }
}

set load_index [join [lmap load $output_loads { format %.5f $load }] ", "]
foreach port $outputs {
  set name  [get_full_name $port]
  set start [string first "pin(\"$name\") \{" $text]
  set end   [group_end $text $start]
  set block [string range $text $start $end]
  regsub {(\n\s*capacitance :) [0-9.]+;} $block "\\1 0.0000;" block
  foreach {table edge field} {cell_rise rise 0 rise_transition rise 1 cell_fall fall 0 fall_transition fall 1} {
    set values {}
    foreach load $output_loads {
      set key [list $name $edge [format %.6f $load]]
      if {![dict exists $measured $key]} { utl::error FLW 59 "views: no $edge arrival at $name at $load pF" }
      lappend values [format %.5f [lindex [dict get $measured $key] $field]]
    }
    regsub [string map [list @table $table] $table_pattern] $block "\\1$load_index\\2[join $values ,]\\3" block
  }
  set text [string replace $text $start $end $block]
}
regsub -all {(lu_table_template\(\w+\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*index_1\(")[^"]+} \
  $text "\\1$load_index" text
puts "views: [llength $outputs] outputs measured at [llength $output_loads] loads from [lindex $output_loads 0] to [lindex $output_loads end] pF"

set file [open $model w]
puts -nonewline $file $text
close $file

puts "views: $design_top at $view_corner from [file tail $source_db]"
