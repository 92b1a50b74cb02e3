source [file join [file dirname [info script]] settings_compact.tcl]

# 150 MHZ GRADE
# Release 1.2's outline and pins at a core period of 6.666 ns, with decap and
# spare cells as new base layers.

# SPARE CELLS
# About 2% of the standard-cell area at global placement, in groups over the
# spine's logic: the lane ports, fit, merger, ingress, output and registers.
set spare_share        0.02
set spare_group_cells {
  sg13g2_inv_2 2 sg13g2_buf_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_sdfrbpq_1 2
}
set spare_regions {
  spine   {gen_port* u_status_mirror* u_merger* u_fit* u_ingress* u_disp_skid* u_config* u_ahb*}
}
set spare_clock        clk_core
set spare_tie_fanout   8          ;# the library's fanout limit

# DECAP
# One cycle's switched capacitance of the top's logic, placed where the
# static drop is highest, before detailed routing.
set decap_cells        {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0178}
set decap_target       87.0       ;# pF

# CLOCK TREE
# Gated branches whose sinks end further than this from the top's mean after
# routing get their buffers sized again in the ECO.
set clock_branch_limit 0.10       ;# ns
set clock_branch_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ROUTING
# The grade's spine ended global routing about 100 tracks over, in a stripe
# 60 um east of the die's middle, on Metal3 and Metal5 across it and Metal4
# along it, where the IQ bus, the spine's east-west traffic and the AHB
# wires meet. With more of those layers' tracks given to global routing it
# ended 5 tracks over (a lower placement density had left 88).
set route_adjustments {Metal2 0.3 Metal3 0.05 Metal4 0.05 Metal5 0.0}
