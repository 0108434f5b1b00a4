# ============================================================================
# finish.tcl : final database, netlist, parasitics and GDS of one level
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/6_route.odb
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# These are written ahead of extraction, which drops the router's patches
# from the database.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $fill_cells $build/7_final.v
write_verilog -include_pwr_gnd $build/7_final_power.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_final.spef

# The extraction rules are nominal. The kit's other rule sets spread by
# about 12% either way, so each corner's copy scales every capacitance
# through the unit line of the SPEF header.
set corner_spread [dict create \
  slow_1p08V_125C 1.12 \
  typ_1p20V_25C   1.00 \
  fast_1p32V_m40C 0.88]

set nominal [open $build/7_final.spef]
set text [read $nominal]
close $nominal
dict for {corner scale} $corner_spread {
  set scaled [open $build/7_final_$corner.spef w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $scaled
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set stream_args [list --def $build/7_final.def --top $design_top \
  --map $platform_dir/sg13g2.map --out $build/7_final.gds]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { lappend stream_args --lef $lef }
foreach gds [concat [list $cell_gds] $macro_gds] { lappend stream_args --gds $gds }
foreach gds $block_gds { lappend stream_args --block $gds }
puts [exec $::env(PYTHON_EXE) flow/gds.py {*}$stream_args 2>@1]
