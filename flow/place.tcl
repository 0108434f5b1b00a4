# ============================================================================
# place.tcl : placement, scan stitch and repair of one level
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

read_stage $build/3_pdn.odb

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
source flow/clone.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# Legalisation moves cells by a few microns and costs about 0.1 ns, so the
# worst paths are repaired once more on legal positions.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
# Scan enables are free in this session. flow/report.tcl times the database
# again in functional mode.
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build/4_place.odb
write_verilog $build/4_place.v
