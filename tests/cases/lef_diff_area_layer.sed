# Moves the diffusion area of dly_valid in the top's abstract from its pin
# layer (Metal4) to Metal2, which scripts/lef_check.py must refuse. Apply it
# to a copy:
#   sed -f tests/cases/lef_diff_area_layer.sed build/handoff/fdg.lef
/PIN dly_valid$/,/END dly_valid$/s/\(ANTENNADIFFAREA [0-9.]*\) LAYER Metal4 ;/\1 LAYER Metal2 ;/
