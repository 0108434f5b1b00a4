# ============================================================================
# stage_balance.tcl : worst path of each tile pipeline stage
# ============================================================================

# Registers of stage k carry the prefix t<k>_ in their own name, at the
# start or after the instance path. Stage k is the logic between stage k-1
# and stage k registers, so only paths that start at a register count, and
# the port registers of stage 1 are held by the port budgets instead.

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

set database [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$build/4_place.odb"}]
set mode_sdc [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : "constraints/${level}_func.sdc"}]

read_db $database
read_corners
read_sdc $mode_sdc
source flow/rc.tcl

# A routed tile is judged on its extracted parasitics, a placed one on
# estimates from placement
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef -corner slow $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# The limit is a tenth of the core clock period unless one is given
set period [get_property [get_clocks clk_core] period]
set limit  [expr {[info exists ::env(BALANCE_LIMIT)] ? $::env(BALANCE_LIMIT) : 0.1 * $period}]

# ----------------------------------------------------------------------------
# Registers by stage
# ----------------------------------------------------------------------------
set stages [dict create]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set name [get_full_name $pin]
  if {[regexp {(?:^|[./])t(\d+)_[^./]*/D$} $name -> stage]} {
    dict lappend stages $stage $pin
  }
}
if {[dict size $stages] == 0} {
  puts "stage_balance: no register named t<k>_ in $database"
  exit 1
}

# ----------------------------------------------------------------------------
# Worst path of each stage, slow corner
# ----------------------------------------------------------------------------
set starts [all_registers -cells]
set rows {}
foreach stage [lsort -integer [dict keys $stages]] {
  set pins  [dict get $stages $stage]
  set paths [find_timing_paths -from $starts -to $pins -path_delay max -scenes slow \
               -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    lappend rows [list $stage [llength $pins] {} {} {} {}]
    continue
  }
  set path    [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  lappend rows [list $stage [llength $pins] $arrival [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set worst 0.0
foreach row $rows {
  set arrival [lindex $row 2]
  if {$arrival ne "" && $arrival > $worst} { set worst $arrival }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set parasitics [expr {[info exists ::env(STAGE_SPEF)] ? "extracted parasitics" : "placement estimates"}]
puts [format "stage balance of %s, %s, slow corner, %s, limit %.3f ns" $database [file tail $mode_sdc] $parasitics $limit]
puts [format "%-6s %6s %9s %8s %8s  %s" stage regs "arrival" slack "gap" "worst path"]
set failed 0
foreach row $rows {
  lassign $row stage count arrival slack start end
  if {$arrival eq ""} {
    puts [format "%-6s %6d %9s %8s %8s  %s" t$stage $count - - - "port paths only, held by the port budget"]
    continue
  }
  set gap [expr {$worst - $arrival}]
  set verdict ""
  if {$gap > $limit} {
    set verdict "  FAIL"
    set failed 1
  }
  puts [format "%-6s %6d %9.3f %8.3f %8.3f  %s -> %s%s" t$stage $count $arrival $slack $gap $start $end $verdict]
}

if {$failed} {
  puts [format "stage_balance: FAIL, a stage lies more than %.3f ns below the worst" $limit]
  exit 1
}
puts [format "stage_balance: PASS, every stage within %.3f ns of the worst" $limit]
