# ============================================================================
# gate.tcl : constraint and supply gate on a placed level
# ============================================================================

# Fails the flow on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin. Each sign-off mode
# file is read in a session of its own (GATE_MODE), since each mode must
# stand alone. The caller also rejects the log on any STA-0363 to STA-0369
# or STA-0471 warning, which is how OpenSTA reports an object that matched
# nothing.

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

set database [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$build/4_place.odb"}]
read_db $database
read_corners
source flow/rc.tcl

set failures 0
proc gate {name passed detail} {
  puts [format "GATE %-14s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} { incr ::failures }
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
set mode $::env(GATE_MODE)
set sdc  constraints/${level}_${mode}.sdc
if {![file exists $sdc]} {
  gate constraints/$mode 0 "$sdc is missing"
} else {
  read_sdc $sdc
  sta::redirect_string_begin
  check_setup -verbose -no_clock -no_output_delay -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  set first [lindex [split $text "\n"] 0]
  gate constraints/$mode [expr {$text eq ""}] \
    [expr {$text eq "" ? "check_setup clean" : "check_setup: $first"}]

  # The level's asynchronous inputs have no input delay, since the SDC
  # bounds them by set_max_delay, and so neither have the synchroniser
  # stages that they alone feed. Every other input and endpoint must.
  set allowed [expr {[info exists asynchronous_inputs] ? $asynchronous_inputs : {}}]
  foreach {item option} {inputs -no_input_delay endpoints -unconstrained_endpoints} {
    sta::redirect_string_begin
    check_setup -verbose $option
    set listed [lrange [split [string trim [sta::redirect_string_end]] "\n"] 1 end]
    set missing {}
    foreach line $listed {
      set name [string trim $line]
      if {$name eq ""} continue
      if {$item eq "inputs"} {
        set sources [list $name]
      } else {
        set sources {}
        foreach start [get_fanin -to [get_pins $name] -startpoints_only -flat] {
          lappend sources [get_full_name $start]
        }
      }
      foreach source $sources {
        if {[lsearch -exact $allowed $source] < 0} { lappend missing $name; break }
      }
    }
    gate $item/$mode [expr {![llength $missing]}] \
      [expr {[llength $missing] ? "unconstrained: [lrange $missing 0 4]" : "constrained, asynchronous inputs aside"}]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside} { lappend bad [$inst getName] }
}
gate macros [expr {![llength $bad]}] \
  [expr {[llength $bad] ? "not fixed inside the core: [lrange $bad 0 4]" : "every macro fixed inside the core"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
gate supplies [expr {![llength $open]}] \
  [expr {[llength $open] ? "[llength $open] supply pins unconnected, first [lindex $open 0]" : "every supply pin connected"}]

if {$failures} {
  puts "GATE FAIL: $failures"
  exit 1
}
puts "GATE PASS"
