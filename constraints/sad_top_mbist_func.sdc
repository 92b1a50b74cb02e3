# 150 MHZ GRADE WITH MEMORY TEST
set core_period 6.666
source constraints/sad_top_func.sdc

# MEMORY TEST
set bist_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"] \
  -filter "name == A_BIST_EN"]

# The merger macros' BIST enable has no timing check in their Liberty. The
# controller changes it only in a cycle with no access on either port, so it
# must settle within that cycle.
set_max_delay [expr {$core_period - 0.225}] -to $bist_enables
