# ============================================================================
# cts.tcl : clock tree and timing repair of one level
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

read_stage $build/4_place.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The clock gates of the RTL stay in the tree, each with a subtree of its
# own. Branch points get buffers, because a small gated subtree otherwise
# has its root drive all 16 of its leaf buffers, twice the fanout limit.
# Dummy loads are left out, since the tree builder finds no master for them
# with both corners loaded (CTS-0118).
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -branching_point_buffers_distance $cts_branch_distance \
  -dont_use_dummy_load \
  -repair_clock_nets

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# One report for each tee, because STA's key parser keeps the flags of the
# previous command when several run in one tee body.
set tree_report $reports/5_cts_tree.txt
tee -quiet -file $tree_report         {report_clock_skew -scenes slow -digits 3}
tee -quiet -append -file $tree_report {report_clock_skew -hold -scenes fast -digits 3}
tee -quiet -append -file $tree_report {report_clock_latency -scenes slow -digits 3}
tee -quiet -append -file $tree_report {report_clock_latency -scenes fast -digits 3}
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup binds at the slow corner and hold at the fast one, and repair
# works on both scenes at once.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/5_cts.odb
