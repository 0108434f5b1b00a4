# Gives the 20 fF column of cfg_ack's rising clock-to-output table the
# values of the 93.6 fF column, about 0.1 ns later at slow_1p08V_125C and
# many times the tolerance of scripts/liberty_check.tcl. The check reads
# this arc at the SDC's load of 20 fF. Apply it to a copy of a late view:
#   sed -f tests/cases/liberty_shifted_point.sed fdg_slow_1p08V_125C_func_late.lib
/pin ("cfg_ack")/,/pin ("cfg_rdata\[31\]")/{
  /cell_rise/,/);/s/"\([^,]*\), \([^,]*\), \([^,]*\), \([^,]*\), \([^,]*\),/"\1, \2, \5, \4, \5,/
}
