# Removes every antenna line of cfg_addr[0] from the top's abstract, so the
# pin loses its gate area and its metal on Metal3, which
# scripts/lef_check.py must refuse. Apply it to a copy:
#   sed -f tests/cases/lef_antenna_lines_removed.sed build/handoff/fdg.lef
/PIN cfg_addr\[0\]$/,/END cfg_addr\[0\]$/{/ANTENNA/d}
