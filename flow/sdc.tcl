# ============================================================================
# sdc.tcl : constraints of one mode for the chip
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

set mode  $::env(MODE)
set views $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# Routed level
# ----------------------------------------------------------------------------
read_db $build/7_final.odb
read_corners
read_spef -corner slow $build/7_final_slow_1p08V_125C.spef
read_spef -corner fast $build/7_final_fast_1p32V_m40C.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode file measures the mean clock arrival on the built tree and
# refers the port budgets to a register clock pin. The written copy holds
# those references as plain commands, so that it reads without the
# project's helper procedures.
set ::clock_tree_built  1
read_sdc constraints/${level}_$mode.sdc
write_sdc -digits 4 $views/${design_top}_$mode.sdc

puts "sdc: $design_top in mode $mode"
