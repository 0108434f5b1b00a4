# ============================================================================
# synth.tcl : Yosys synthesis of one level
# ============================================================================

yosys -import
source flow/kit.tcl
source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
if {[file exists $design_json]} {
  set rtl_files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $design_json]
} else {
  set rtl_files [lsort [glob rtl/*.sv]]
}

# A hard block comes in as the black box of its timing view, so its own
# RTL file (named after its module) stays out. Slang's black-box option
# fails on the tile's generate blocks.
if {[info exists hard_blocks]} {
  foreach name $hard_blocks {
    set rtl_files [lsearch -all -inline -not -glob $rtl_files */$name.sv]
  }
}

# The kit Liberty is read as a library, so that the clock gate cells
# instantiated in the RTL stay black boxes through synthesis.
read_liberty -lib $lib_slow
foreach lib $macro_libs_slow { read_liberty -lib $lib }
read_slang --top $design_top {*}$rtl_files
hierarchy -check -top $design_top

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Registers are split into single-bit flops while each still drives its own
# register, and take that register's name. Named later, a flop that drives a
# port or an alias takes that name instead and loses its stage prefix
# (t1_ to t11_).
yosys proc
flatten
simplemap {t:$*dff*}
yosys rename -wire {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -flatten -top $design_top -noabc
chformal -remove
opt_clean -purge

# Flops that optimisation rebuilt are named after the wire they drive
yosys rename -wire {t:$_*DFF*}
splitnets

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty $lib_slow {*}$dont_use_args
opt -purge
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load $abc_load_ff"
close $constraints

# ABC's stock script for a Liberty maps for area, and the tile then placed
# 0.7 ns slower, so this mapping follows the delay target and sizes for it.
set abc_script "+strash;dch,-f;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-p"
abc -liberty $lib_slow {*}$dont_use_args -constr $build/abc.constr -D $abc_delay_ps -script $abc_script

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
tee -q -o $reports/synth_stat.txt stat -liberty $lib_slow
tee -q -o $reports/synth_stat_no_buffers.txt stat -liberty $lib_slow t:* t:sg13g2_buf_* %d
tee -q -o $reports/synth_check.txt check

proc count {selection} {
  set found [string trim [tee -q -s result.string select -list {*}$selection]]
  return [expr {$found eq "" ? 0 : [llength [split $found "\n"]]}]
}
set summary [open $reports/synth_cells.txt w]
puts $summary [format "%-34s %7d" "cells" [count {t:*}]]
puts $summary [format "%-34s %7d" "cells without mapping buffers" [count {t:* t:sg13g2_buf_* %d}]]
puts $summary [format "%-34s %7d" "mapping buffers" [count {t:sg13g2_buf_*}]]
puts $summary [format "%-34s %7d" "flops" [count {t:sg13g2_df*}]]
puts $summary [format "%-34s %7d" "clock gates" [count {t:sg13g2_slgcp_1}]]
close $summary

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
