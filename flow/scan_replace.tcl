# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

# A kit flop sg13g2_dfX has the twin sg13g2_sdfX with the extra pins SCD and
# SCE. The masters differ in pins, which swapMaster refuses, so each flop is
# rebuilt under its own name. This runs before the grid, so that the grid's
# global connections reach the new flops.

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_net  [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

set swapped 0
set kept    {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_df(\S+)$} $master_name -> flavour]} continue

  set twin [$db findMaster sg13g2_sdf$flavour]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_net
  incr swapped
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
puts "scan_replace: $swapped flops swapped for scan flops"
if {[llength $kept]} {
  utl::error FLW 1 "scan_replace: no scan twin for [join $kept {, }]"
}
