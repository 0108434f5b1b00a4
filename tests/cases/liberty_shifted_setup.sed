# Moves one point of cmd_data[0]'s rising setup table by 24 ps, three
# times the tolerance of scripts/liberty_check.tcl: the point at a clock
# transition of 0.0966 ns and a data transition of 0.0186 ns, next to the
# sg13g2_buf_4 transitions at slow_1p08V_125C (0.111 and 0.031 ns), where
# it carries about 0.7 of the interpolated figure. The value is that of
# the run 13 view. Apply it to a copy of that late view:
#   sed -f tests/cases/liberty_shifted_setup.sed fdg_slow_1p08V_125C_func_late.lib
/pin ("cmd_data\[0\]")/,/timing_type : hold_rising/{
  s/"-1.84324, -1.83793,/"-1.84324, -1.81393,/
}
