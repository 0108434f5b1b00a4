# ============================================================================
# abstract.tcl : LEF abstract of one level
# ============================================================================

source flow/kit.tcl
source flow/$level/settings.tcl

set views $build/views
file mkdir $views
read_db $build/$::env(VIEW_SOURCE)

# Every layer that the level uses is closed whole, because a placed level
# has no wires yet and its free tracks would otherwise invite the top's
# router. antenna_lef.py then adds each pin's antenna figures.
write_abstract_lef -bloat_occupied_layers $views/${design_top}_bare.lef

puts "abstract: $design_top from $::env(VIEW_SOURCE)"
