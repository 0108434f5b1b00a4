# ============================================================================
# tile_view_check.tcl : tile Liberty view against the routed tile
# ============================================================================

# The view holds the late clock-to-output of each output over the chip's
# load, and scalar setup, hold and clock insertion, all without derates,
# driving cells or source latency. The routed tile is timed here the same
# way at each load, and every figure is compared with the view at that
# load.
#
# Tolerance. Every cell of the view's load index lies inside one of the
# tables of sg13g2_buf_4, which drives every output, so between the points
# the view follows the driving cell as the timer does. What remains is the
# bend of the port wire's delay and transition, at most 2.1 ps on run 17's
# tile, and steps in the timer's own delay calculation. One such step
# moved delay_data[22] by 9 ps between 280 and 285 fF at the fast corner
# and leaves the view 5.8 ps off at 280 fF. The tolerance is the 8 ps of
# the top's own timing models. The loads are the SDC's own, the view's
# points up to the kit's limit of 0.3 pF, and points between them, 280 fF
# among them, near the largest load that the top puts on a tile output.
set tolerance 0.008
set loads     {0.0010 0.0020 0.0300 0.0936 0.1200 0.1560 0.2000 0.2592 0.2800 0.3000}

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "tile_view_check: FAIL, $message"
  exit 1
}

set corner   [input TILE_VIEW_CORNER slow_1p08V_125C]
set view     [input TILE_VIEW        build/fdg_tile/views/fdg_tile_$corner.lib]
set database [input TILE_VIEW_DB     build/fdg_tile/7_final.odb]
set spef     [input TILE_VIEW_SPEF   build/fdg_tile/7_final_$corner.spef]
set sdc      [input TILE_VIEW_SDC    constraints/fdg_tile_flow.sdc]
set out      [input TILE_VIEW_OUT    build/checks/tile_views]

if {![info exists ::env(LEVEL)]} { set ::env(LEVEL) fdg_tile }
if {![info exists ::env(BUILD)]} { set ::env(BUILD) build/fdg_tile }
source flow/kit.tcl
source flow/fdg_tile/settings.tcl

set kit_libs [dict create \
  slow_1p08V_125C  $lib_slow \
  typ_1p20V_25C    $kit_cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast_1p32V_m40C  $lib_fast]
if {![dict exists $kit_libs $corner]} { fail "the tile has no view at $corner" }
set library [dict get $kit_libs $corner]
foreach file [list $view $database $spef $sdc $library] {
  if {![file exists $file]} { fail "missing file $file" }
}
file mkdir $out

# ============================================================================
# Liberty view
# ============================================================================
# Every line must be a group opening or end, or an attribute. A group or
# timing type outside these lists stops the check, because its arcs would
# go unjudged.
set known_groups {
  library lu_table_template type cell pin bus pg_pin timing
  cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint
}
set known_timing {related_pin timing_type timing_sense}
set arc_kinds {
  rising_edge         output
  setup_rising        setup
  hold_rising         hold
  min_clock_tree_path insertion_min
  max_clock_tree_path insertion_max
}

proc values_of {text} {
  set values {}
  foreach item [split [string map {\" ""} $text] ,] {
    set item [string trim $item]
    if {![string is double -strict $item]} { return "" }
    lappend values $item
  }
  return $values
}

# {pins capacitances supplies arcs}. An arc is keyed by {pin related kind
# table} and holds {index values}, with an empty index for a scalar.
proc read_view {view} {
  set channel [open $view]
  set text    [read $channel]
  close $channel

  set stack     {}
  set templates [dict create scalar {variable {} index {}}]
  set pins      [dict create]
  set caps      [dict create]
  set supplies  [dict create]
  set arcs      [dict create]
  set units     [dict create]
  set number    0
  foreach raw [split $text \n] {
    incr number
    set line  [string trim $raw]
    set where "line $number of [file tail $view]"
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} continue

    # Group opening
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      if {$group ni $::known_groups} { fail "unparsed group $group at $where" }
      lappend stack [list $group $argument]
      switch $group {
        pin               { set pin $argument; dict set pins $pin {} }
        pg_pin            { dict set supplies $argument 1 }
        timing            { set timing [dict create tables {}] }
        lu_table_template { set template $argument; dict set templates $template {variable {} index {}} }
        cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
          if {![dict exists $templates $argument]} { fail "unknown table template $argument at $where" }
          set table [dict create template $argument index {} values {}]
        }
      }
      continue
    }

    # Group end
    if {$line eq "\}"} {
      if {![llength $stack]} { fail "unbalanced brace at $where" }
      lassign [lindex $stack end] group argument
      set stack [lrange $stack 0 end-1]
      switch $group {
        cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
          set template [dict get $table template]
          if {$template eq "scalar"} {
            if {[llength [dict get $table values]] != 1} { fail "scalar $group with several values at $where" }
          } else {
            if {[dict get $templates $template variable] ne "total_output_net_capacitance"} {
              fail "$group indexed by [dict get $templates $template variable] at $where"
            }
            if {![llength [dict get $table index]]} { dict set table index [dict get $templates $template index] }
            if {[llength [dict get $table values]] != [llength [dict get $table index]]} {
              fail "$group with [llength [dict get $table values]] values on an index of [llength [dict get $table index]] at $where"
            }
          }
          dict set timing tables $group [list [dict get $table index] [dict get $table values]]
        }
        timing {
          if {![dict exists $timing timing_type]} { fail "timing group without a type at $where" }
          set type [dict get $timing timing_type]
          if {![dict exists $::arc_kinds $type]} { fail "unparsed timing type $type of $pin at $where" }
          set kind    [dict get $::arc_kinds $type]
          set related $pin
          if {[dict exists $timing related_pin]} { set related [dict get $timing related_pin] }
          dict for {name table} [dict get $timing tables] {
            set scalar [expr {![llength [lindex $table 0]]}]
            if {$scalar != ($kind ne "output")} { fail "$kind table $name of $pin has the wrong shape at $where" }
            dict set arcs [list $pin $related $kind $name] $table
          }
        }
      }
      continue
    }

    # Simple attribute, whose semicolon the writer sometimes leaves out
    if {[regexp {^(\w+)\s*:\s*(.*)$} $line -> name value]} {
      regsub {\s*;\s*$} $value "" value
      set value [string trim [string map {\" ""} $value]]
      switch [lindex $stack end 0] {
        pin {
          if {$name eq "direction"} { dict set pins $pin $value }
          if {$name eq "capacitance"} {
            if {![string is double -strict $value]} { fail "unparsed capacitance at $where" }
            dict set caps $pin $value
          }
        }
        timing {
          if {$name ni $::known_timing} { fail "unparsed timing attribute $name of $pin at $where" }
          dict set timing $name $value
        }
        lu_table_template {
          if {$name ne "variable_1"} { fail "template $template has a second variable at $where" }
          dict set templates $template variable $value
        }
        library {
          if {$name eq "time_unit"} { dict set units time $value }
        }
      }
      continue
    }

    # Complex attribute, name (values)
    if {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> name value]} {
      switch -glob [lindex $stack end 0],$name {
        lu_table_template,index_1 {
          set values [values_of $value]
          if {![llength $values]} { fail "unparsed index at $where" }
          dict set templates $template index $values
        }
        *,index_1 {
          set values [values_of $value]
          if {![llength $values]} { fail "unparsed index at $where" }
          dict set table index $values
        }
        *,values {
          set values [values_of $value]
          if {![llength $values]} { fail "unparsed values at $where" }
          dict set table values $values
        }
        library,capacitive_load_unit {
          dict set units capacitance [string tolower [string map {" " ""} $value]]
        }
        *,index_* {
          fail "table indexed by more than one variable at $where"
        }
      }
      continue
    }

    fail "unparsed $where: $line"
  }

  if {[llength $stack]} { fail "[llength $stack] groups of $view are not closed" }
  if {![dict exists $units time] || [dict get $units time] ne "1ns"} { fail "time unit of $view is not 1ns" }
  if {![dict exists $units capacitance] || [dict get $units capacitance] ne "1,pf"} {
    fail "capacitance unit of $view is not 1 pF"
  }
  return [list $pins $caps $supplies $arcs]
}

lassign [read_view $view] pins caps supplies arcs

# Linear between the points of the index and beyond its ends
proc interpolate {table {load ""}} {
  lassign $table index values
  if {![llength $index]} { return [lindex $values 0] }
  set low 0
  while {$low < [llength $index] - 2 && $load > [lindex $index [expr {$low + 1}]]} { incr low }
  set x0 [lindex $index $low]
  set x1 [lindex $index [expr {$low + 1}]]
  set f0 [lindex $values $low]
  set f1 [lindex $values [expr {$low + 1}]]
  expr {$f0 + ($load - $x0) / ($x1 - $x0) * ($f1 - $f0)}
}

# ============================================================================
# Routed tile
# ============================================================================
read_db $database
read_liberty $library

# Port budgets, loads, driving cells and derates are left out, as the
# view is written without them.
set filtered $out/tile_$corner.sdc
set source   [open $sdc]
set copy     [open $filtered w]
set sdc_load ""
while {[gets $source line] >= 0} {
  regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $line -> sdc_load
  if {[regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|set_timing_derate)\M} $line]} continue
  puts $copy $line
}
close $source
close $copy
if {$sdc_load eq ""} { fail "no set_load on all_outputs in $sdc" }

set ::clock_tree_built 1
read_sdc $filtered
set_clock_latency -source 0 [all_clocks]

set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
set data_inputs [all_inputs -no_clocks]
set outputs     [all_outputs]

read_spef $spef

# A driver without parasitics fails the check unless it drives nothing
set annotation $out/annotation_$corner.txt
tee -quiet -file $annotation {report_parasitic_annotation -report_unannotated}
set channel [open $annotation]
set unannotated {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated $name
    continue
  }
  if {$net in {"" NULL}} continue
  set receivers [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                        [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {[llength $receivers]} { lappend unannotated $name }
}
close $channel
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

proc ns {seconds} { expr {$seconds * 1e9} }

proc vertex_of {pin} { lindex [$pin vertices] 0 }

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# results holds, for each group of figures, the count and the worst
# difference with its arc, and misses every difference over the tolerance.
set results  [dict create]
set compared 0
proc compare {group arc figure expected} {
  set error [expr {$figure - $expected}]
  incr ::compared
  if {![dict exists $::results groups $group]} { dict set ::results groups $group [list 0 0.0 ""] }
  lassign [dict get $::results groups $group] count worst at
  incr count
  if {$at eq "" || abs($error) > abs($worst)} {
    set worst $error
    set at    "[lindex $arc 0] [lindex $arc 3]"
  }
  dict set ::results groups $group [list $count $worst $at]
  if {abs($error) > $::tolerance} {
    dict lappend ::results misses [format "%s %s (%s): view %.4f, tile %.4f ns, off by %+.4f" \
      [lindex $arc 0] [lindex $arc 3] $group $expected $figure $error]
  }
  dict set ::results seen $arc 1
}

# ----------------------------------------------------------------------------
# Clock to output at each load
# ----------------------------------------------------------------------------
# The timer reduces each net's parasitics to a driving-point model with
# the port loads of its first timing and keeps that model when set_load
# changes them, so the parasitics are read again after every load.
#
# A timer that reads the view counts the output pin's capacitance, which
# is the tile's own port wire, into the load of the arc, so each table is
# read at the load plus that capacitance. The view's one table is the late
# arrival. The early one is listed beside it and not judged.
dict for {name direction} $pins {
  if {$direction eq "output" && ![dict exists $caps $name]} { fail "output $name has no capacitance in the view" }
}
set early_gap [dict create]
foreach load [lsort -real -unique [concat $loads $sdc_load]] {
  set_load $load $outputs
  read_spef $spef
  sta::find_timing
  set label [format "%.1f fF" [expr {$load * 1e3}]]
  if {$load == $sdc_load} { append label " (SDC)" }
  foreach port $outputs {
    set name   [get_full_name $port]
    set vertex [vertex_of [sta::get_port_pin $port]]
    foreach edge {rise fall} {
      set found [dict create]
      foreach side {max min} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          if {$mark ne "^"} { fail "$name is launched on a falling edge of $clock" }
          set arrival [ns [$path arrival]]
          set slew    [ns [sta::Vertex_slew $vertex $edge $side]]
          if {[dict exists $found $clock $side]} {
            lassign [dict get $found $clock $side] worst worst_slew
            set arrival [tcl::mathfunc::$side $worst $arrival]
            set slew    [tcl::mathfunc::$side $worst_slew $slew]
          }
          dict set found $clock $side [list $arrival $slew]
        }
        $paths finish
      }
      dict for {clock sides} $found {
        foreach {table figure} [list cell_$edge 0 ${edge}_transition 1] {
          set arc [list $name $clock output $table]
          if {![dict exists $arcs $arc]} {
            dict lappend results missing "[join $arc] is timed in the tile and missing from the view"
            continue
          }
          set expected [interpolate [dict get $arcs $arc] [expr {$load + [dict get $caps $name]}]]
          compare "[expr {$figure ? "transition" : "clock-to-output"}] $label" $arc \
            [lindex [dict get $sides max] $figure] $expected
          if {$table eq "cell_$edge" && [dict exists $sides min]} {
            set gap [expr {[lindex [dict get $sides min] 0] - $expected}]
            if {![dict exists $early_gap $label] || $gap < [lindex [dict get $early_gap $label] 0]} {
              dict set early_gap $label [list $gap $name]
            }
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Setup, hold and clock insertion
# ----------------------------------------------------------------------------
# Port loads do not reach these, so they are timed once at the SDC's load.
# Setup is the late data delay from the port less the early capture
# clock, plus the setup time, and hold the late capture clock less the
# early data delay, plus the hold time. Each is the largest over the
# endpoints, as in the view.
set_load $sdc_load $outputs
read_spef $spef
foreach port $data_inputs {
  foreach clock $clocks { set_input_delay 0 -clock $clock -add_delay $port }
}
set feedthrough [find_timing_paths -from $data_inputs -to $outputs -group_path_count 1]
if {[llength $feedthrough]} {
  fail "[get_full_name [[lindex $feedthrough 0] pin]] has a combinational path from an input, which the view lacks"
}

foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set found [dict create]
    set ends [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 10000000 \
      -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_output_delay] || [$end is_unconstrained]} continue
      set side    [$end min_max]
      set capture [get_name [sta::path_end_property $end endpoint_clock]]
      set delay   [ns [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
      if {$side eq "max"} {
        set margin [expr {$delay - [ns [$end target_clk_delay]] + [ns [$end margin]]}]
      } else {
        set margin [expr {[ns [$end target_clk_delay]] - $delay + [ns [$end margin]]}]
      }
      set key [list $capture [expr {$side eq "max" ? "setup" : "hold"}]]
      if {![dict exists $found $key] || $margin > [dict get $found $key]} { dict set found $key $margin }
    }
    dict for {key margin} $found {
      lassign $key clock kind
      set arc [list $name $clock $kind ${edge}_constraint]
      if {![dict exists $arcs $arc]} {
        dict lappend results missing "[join $arc] is timed in the tile and missing from the view"
        continue
      }
      compare $kind $arc $margin [interpolate [dict get $arcs $arc]]
    }
  }
}

sta::find_timing
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set offset   [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
    set earliest ""
    set latest   ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set vertex [vertex_of $pin]
      set early  [sta::vertex_worst_arrival_path_rf $vertex $edge min]
      set late   [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$early eq "NULL" || $late eq "NULL"} continue
      set early [expr {[ns [$early arrival]] - $offset}]
      set late  [expr {[ns [$late arrival]] - $offset}]
      if {$earliest eq "" || $early < $earliest} { set earliest $early }
      if {$latest eq "" || $late > $latest} { set latest $late }
    }
    if {$earliest eq ""} { fail "no register clock pin of $clock has an arrival" }
    foreach {kind figure} [list insertion_min $earliest insertion_max $latest] {
      set arc [list $clock $clock $kind cell_$edge]
      if {![dict exists $arcs $arc]} {
        dict lappend results missing "[join $arc] is timed in the tile and missing from the view"
        continue
      }
      compare insertion $arc $figure [interpolate [dict get $arcs $arc]]
    }
  }
}

# ============================================================================
# Report
# ============================================================================
set failures {}

# Ports on both sides, with the same direction
set directions [dict create INPUT input OUTPUT output INOUT inout]
set block_ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {![dict exists $supplies $name]} { lappend failures "supply $name is not in the view" }
    continue
  }
  dict set block_ports $name [dict get $directions [$bterm getIoType]]
  if {![dict exists $pins $name]} {
    lappend failures "port $name is not in the view"
  } elseif {[dict get $pins $name] ne [dict get $block_ports $name]} {
    lappend failures "port $name is [dict get $block_ports $name] in the tile and [dict get $pins $name] in the view"
  }
}
dict for {name direction} $pins {
  if {![dict exists $block_ports $name]} { lappend failures "view pin $name is not a port of the tile" }
}

# Every arc of the view must have been compared
dict for {arc table} $arcs {
  if {![dict exists $results seen $arc]} { lappend failures "[join $arc] is in the view and has no path in the tile" }
}
if {[dict exists $results missing]} { set failures [concat $failures [dict get $results missing]] }
if {[dict exists $results misses]} { set failures [concat $failures [dict get $results misses]] }

puts "tile_view_check: [file tail $view] against [file tail $database] with [file tail $spef], parasitics read again at each load"
puts [format "%-36s %6s %12s   %s" "figure" arcs "worst (ns)" "at"]
foreach group [dict keys [dict get $results groups]] {
  lassign [dict get $results groups $group] count error port
  puts [format "%-36s %6d %+12.4f   %s" $group $count $error $port]
}
dict for {label gap} $early_gap {
  puts [format "%-36s %6s %+12.4f   %s (not judged)" "early clock-to-output $label" "" {*}$gap]
}

foreach failure [lrange $failures 0 19] { puts "  $failure" }
if {[llength $failures] > 20} { puts "  and [expr {[llength $failures] - 20}] more" }
if {[llength $failures]} {
  puts [format "tile_view_check: FAIL, %d misses among %d comparisons at %s (tolerance %.4f ns)" \
    [llength $failures] $compared $corner $tolerance]
  exit 1
}
puts [format "tile_view_check: PASS, %d comparisons within %.4f ns at %s" $compared $tolerance $corner]
exit 0
