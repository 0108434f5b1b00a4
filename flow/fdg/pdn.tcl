# ============================================================================
# pdn.tcl : top level grid, SRAM and tile connections
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# Metal1 and Metal5 both run east to west, so upright Metal4 straps join
# the rails and carry them to Metal5 straps, which TopMetal1 straps cross.
#
# At a local 50 mA/mm2, twice the top's estimated mean, the drop from
# TopMetal1 to a rail stays near 1.3 mV against the top's share of 18 mV
# (1.5% of 1.2 V): 0.07 mV along a rail fed every 100 um, 0.4 mV in its
# Metal1 to Metal4 stack, 0.15 mV along a Metal4 strap between Metal5
# straps 60 um apart, 0.5 mV in its Via4 array and 0.2 mV along Metal5
# between TopMetal1 straps 100 um apart. The pitches are therefore set by
# the tracks that the straps take (3% of Metal4, 7% of Metal5) and the
# widths by the kit's 2 mA/um with a tenfold margin, and TopMetal1 is wide
# so that the chip's feed above it has room to land.
set rail_width     0.44
set strap_width    1.60
set strap_pitch    100.0
set strap_offset   20.0
set cross_width    2.00
set cross_pitch    60.0
set cross_offset   15.0
set top_width      6.00
set top_pitch      100.0
set top_offset     30.0

# An SRAM's Metal4 supply pins stand in columns across its width. Some
# VDD! columns stop at 38.8 um from the pin edge and share their column
# with VDDARRAY!, which starts at 45.5 um. VDD stripes 10 and 54 um from
# the edge (and 98 um in a 256 x 64 macro) cross both parts in either
# orientation, with a VSS stripe between them, and leave about 89% of
# Metal5 over the macros to the top's signals.
set sram_width     2.00
set sram_pitch     44.0
set sram_offset    10.0

# The core grid keeps 1 um from each macro. A wider margin would overlap
# the back-to-back macro's own grid across the 2.18 um seam, and each grid
# would then lose its stripes there.
set grid_halo      1.0

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid top -layer Metal4    -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid top -layer Metal5    -width $cross_width -pitch $cross_pitch \
  -offset $cross_offset -spacing [expr {$cross_pitch / 2 - $cross_width}]
add_pdn_stripe -grid top -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset $top_offset -spacing [expr {$top_pitch / 2 - $top_width}]
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
define_pdn_grid -macro -name sram -cells [list $bank_master $geom_master] \
  -voltage_domains CORE -halo $grid_halo -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch \
  -offset $sram_offset -spacing [expr {$sram_pitch / 2 - $sram_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# A tile's supply pins are its Metal5 straps, joined from the TopMetal1
# straps that cross it.
define_pdn_grid -macro -name tile -cells $hard_blocks -voltage_domains CORE \
  -halo $grid_halo
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen
