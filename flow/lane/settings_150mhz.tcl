source [file join [file dirname [info script]] settings_compact.tcl]

# 150 MHZ GRADE
# The compact lane's outline and pins at a core period of 6.666 ns, with
# decap and spare cells as new base layers.

# SPARE CELLS
# About 2% of the standard-cell area at global placement, in groups over the
# lag units and over the control, the compare tree and the result path.
set spare_share        0.02
set spare_group_cells {
  sg13g2_inv_2 2 sg13g2_buf_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_sdfrbpq_1 2
}
set spare_regions {
  lag     {g_lag*}
  control {u_compare* window* word_history* lag_rank* kernel* center* start_* depth_* line_* load_*
           *_address read_count* seq_state* first_pipe* bank_full* u_result* result_word* beat_* derive* g_derive*}
}
set spare_clock        clk_core
set spare_tie_fanout   8          ;# the library's fanout limit

# DECAP
# One cycle's switched capacitance of the lane's logic, placed where the
# static drop is highest, before detailed routing. Each cell's value is its
# capacitance in the kit's device model at the typical corner with the
# supply across it.
set decap_cells        {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0178}
set decap_target       138.0      ;# pF

# CLOCK TREE
# The ECO sizes the latency trunk on the extracted wires and then routes the
# nets of the resized buffers again. With a buf_1 or buf_2 on the trunk the
# new route of the tree's root net moved the lane latency by 44 ps, so the
# trunk keeps to the stronger buffers.
set trunk_cells        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
