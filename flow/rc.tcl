# ============================================================================
# rc.tcl : wire parasitics for estimates before extraction
# ============================================================================

# Values of the OpenROAD flow's IHP SG13G2 platform (setRC.tcl), correlated
# against extraction. Metal1 has a tiny positive capacitance there because
# the fitted value came out negative.
#
# Each value is set for a named corner. Without -corner, set_layer_rc also
# overwrites the layer resistance of the technology in the database (Metal1
# then reads 1.37 instead of 0.135 ohm a square), and that database would
# carry it on into every later stage and grid analysis.

#
# A level that sets corner_estimates scales each corner's capacitance by the
# factor that its corner copy of the SPEF carries (corner_spread in kit.tcl),
# so that repair ahead of extraction sees the slow corner's long wires as
# sign-off does.

# A level may correct a layer's capacitance (layer_capacitance, pF/um),
# where its routed wires are extracted far above the platform's value.
set layer_capacitance [dict create \
  Metal2 1.69121e-04 \
  Metal3 1.82832e-04 \
  Metal4 1.66454e-04 \
  Metal5 8.57431e-05]
if {[info exists ::layer_capacitance_override]} {
  set layer_capacitance [dict merge $layer_capacitance $::layer_capacitance_override]
}

foreach {corner library_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set scale 1.0
  if {[info exists ::corner_estimates] && $::corner_estimates} {
    set scale [dict get $::corner_spread $library_corner]
  }

  # Layers, kohm/um and pF/um
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576e-03 -capacitance 1.0e-10
  set_layer_rc -corner $corner -layer Metal2 -resistance 2.53519e-03 -capacitance [expr {$scale * [dict get $layer_capacitance Metal2]}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 1.54329e-03 -capacitance [expr {$scale * [dict get $layer_capacitance Metal3]}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 6.31424e-04 -capacitance [expr {$scale * [dict get $layer_capacitance Metal4]}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 6.84051e-04 -capacitance [expr {$scale * [dict get $layer_capacitance Metal5]}]

  # Vias, kohm per cut
  set_layer_rc -corner $corner -via Via1 -resistance 2.0e-03
  set_layer_rc -corner $corner -via Via2 -resistance 2.0e-03
  set_layer_rc -corner $corner -via Via3 -resistance 2.0e-03
  set_layer_rc -corner $corner -via Via4 -resistance 2.0e-03

  # Estimates before global routing
  set signal_capacitance [expr {[info exists ::signal_wire_capacitance] ? $::signal_wire_capacitance : 1.73072e-04}]
  set_wire_rc -corner $corner -signal -resistance 2.07259e-03 -capacitance [expr {$scale * $signal_capacitance}]
  set clock_resistance  [expr {[info exists ::clock_wire_resistance] ? $::clock_wire_resistance : 2.48603e-03}]
  set clock_capacitance [expr {[info exists ::clock_wire_capacitance] ? $::clock_wire_capacitance : 1.44812e-04}]
  set_wire_rc -corner $corner -clock -resistance $clock_resistance -capacitance [expr {$scale * $clock_capacitance}]
}
