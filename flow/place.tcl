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
# Spare cells
# ----------------------------------------------------------------------------
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Shared ties
# ----------------------------------------------------------------------------
source flow/tie_share.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A level with long nets sets max_wire_length, so that repair buffers them
# even where their slew stays inside the kit's limit.
set wire_limit {}
if {[info exists max_wire_length]} { set wire_limit [list -max_wire_length $max_wire_length] }

# A level may set place_setup_margin, the slack that every path is repaired
# to here. The tile uses it to even out its pipeline stages before routing
# adds delay, and the top to cover the derate on its deep clock tree, which
# the ideal clocks of this stage leave out.
set setup_repair [list -setup -repair_tns 100]
if {[info exists place_setup_margin]} { lappend setup_repair -setup_margin $place_setup_margin }

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design {*}$wire_limit
hold_scan_enables
repair_setup_unchained -placement {*}$setup_repair
free_scan_enables

# Timing repair rebuffers nets and can leave long ones over the slew
# limit again, so the design rules are repaired once more.
repair_design {*}$wire_limit

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# Legalisation moves cells by a few microns and costs about 0.1 ns, so the
# worst paths are repaired once more on legal positions.
hold_scan_enables
repair_setup_unchained -placement {*}$setup_repair
free_scan_enables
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

# Supply pins of the repair buffers
global_connect
write_db $build/4_place.odb
write_verilog $build/4_place.v
