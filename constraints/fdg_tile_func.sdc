# ============================================================================
# fdg_tile_func.sdc : distance tile, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan shift off, so that no shift path is timed at
# the functional clock.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode off.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clock, variation and port budgets
# ----------------------------------------------------------------------------
source constraints/fdg_tile_flow.sdc
