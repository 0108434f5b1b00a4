# Adds an area ratio limit, which the abstracts never carry, to clk_core,
# so scripts/lef_check.py must stop on it as an unknown statement. Apply it
# to a copy of either abstract:
#   sed -f tests/cases/lef_antenna_unknown_statement.sed build/fdg_tile/views/fdg_tile.lef
/PIN clk_core$/,/END clk_core$/s/^\(      ANTENNAGATEAREA .*\)$/\1\n      ANTENNAMAXAREACAR 200 LAYER Metal2 ;/
