# ============================================================================
# pdn.tcl : distance tile grid, Metal1 rails to Metal5 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# Metal1 and Metal5 both run east to west here, so upright Metal4 straps
# join the rails and carry them to the Metal5 straps that form the pins.
#
# At the placed tile's 48 mW (44 mA, 20% input activity, slow corner), each
# 3-cut stack of 20 ohm vias feeds 90 um of rail (1.5 mV), the rail between
# stacks adds 0.3 mV and each Metal4 strap 0.1 mV over 36 um to an 8-cut Via4
# array (0.9 mV), about 3 mV against the tile's 16 mV (1.5% of 1.08 V), and
# the grid analysis finds 8.8 mV at the worst cell. Closer straps would save
# under 1 mV, so they stay narrow and 90 um apart and leave 97% of Metal4 to
# signals.
set rail_width    0.44
set strap_width   1.20
set strap_pitch   90.0
set strap_offset  20.0
set pin_width     2.00
set pin_pitch     36.0
set pin_offset    10.0

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid tile -layer Metal5 -width $pin_width -pitch $pin_pitch \
  -offset $pin_offset -spacing [expr {$pin_pitch / 2 - $pin_width}]
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen
