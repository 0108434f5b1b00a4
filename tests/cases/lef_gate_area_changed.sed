# Sets the gate area behind focus_x[0] of the tile's abstract to 0.01 um2,
# which scripts/lef_check.py must refuse against the tile's netlist. Apply
# it to a copy:
#   sed -f tests/cases/lef_gate_area_changed.sed build/fdg_tile/views/fdg_tile.lef
/PIN focus_x\[0\]$/,/END focus_x\[0\]$/s/ANTENNAGATEAREA [0-9.]* /ANTENNAGATEAREA 0.0100 /
