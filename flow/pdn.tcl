# ============================================================================
# pdn.tcl : power grid of one level
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
source flow/$level/pdn.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}

write_db $build/3_pdn.odb
