# Sets the Metal2 area of clk_core in the tile's abstract to 30 um2, which
# no longer matches the wiring of its net in the GDS, so
# scripts/lef_check.py must refuse it. Apply it to a copy:
#   sed -f tests/cases/lef_metal_area_changed.sed build/fdg_tile/views/fdg_tile.lef
/PIN clk_core$/,/END clk_core$/s/ANTENNAPARTIALMETALAREA [0-9.]* LAYER Metal2 ;/ANTENNAPARTIALMETALAREA 30.0000 LAYER Metal2 ;/
