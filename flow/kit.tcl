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
set port_buffer sg13g2_buf_4

# Clock gates come only from the RTL's own instances, and the bus keeper
# has no place in a netlist.
set dont_use    {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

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

proc read_stage {odb} {
  read_db $odb
  read_corners
  read_sdc $::flow_sdc
  source flow/rc.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers
}
