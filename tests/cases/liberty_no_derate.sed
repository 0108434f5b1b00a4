# Drops the derates from a mode's constraints. Views written from the
# result carry the block's underated timing, which the check must refuse
# when one of them stands in for the late view:
#   sed -f tests/cases/liberty_no_derate.sed constraints/fdg_func.sdc > nominal.sdc
#   MODEL_SDC=nominal.sdc ... openroad ... flow/timing_model.tcl
/^[[:space:]]*set_timing_derate[[:space:]]/d
