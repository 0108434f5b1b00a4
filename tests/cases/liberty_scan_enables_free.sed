# Frees scan_en and test_mode in a mode's constraints, as the implementation
# flow reads them. Func views written from the result carry setup and hold
# arcs from both enables and the scan-path checks, which the check must
# refuse, since mode func holds both enables at 0:
#   sed -f tests/cases/liberty_scan_enables_free.sed constraints/fdg_func.sdc > free.sdc
#   MODEL_SDC=free.sdc ... openroad ... flow/timing_model.tcl
1i set ::scan_enables_free 1
