# FLOORPLAN
set channel_width      40.0       ;# between the two lanes of a row, um
set spine_height       300.0      ;# least spine between the lane rows, um
set die_aspect         1.6        ;# width over height; the spine grows to reach it
set edge_margin_x      45.0       ;# die edge to the lanes at west and east, um
set edge_margin_y      35.0       ;# die edge to the lanes at north and south, um
set core_margin        4.8        ;# west and east die edges to core, um

# LANE SLOTS
# North lanes are R0 with their pin edge down, south lanes MX with it up, so
# every lane's pins face the spine.
set lane_master        sad_lane
set lane_slots {
  u_lane0 north_west
  u_lane1 north_east
  u_lane2 south_west
  u_lane3 south_east
}

# MERGER SRAMS
# R0 with pins down, one on each side of the north channel's mouth, in name order.
set sram_master        RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_channel_gap   40.0       ;# north channel edge to the SRAM, um
set sram_top_gap       20.0       ;# SRAM top to the north lanes, um
set sram_halo          10.0       ;# rows kept clear around an SRAM, um
set lane_halo          {2.4 7.56} ;# rows kept clear around a lane, x and y, um

# PLACEMENT GUIDES
# Each group's cells are held in a region sized from their area. A group is
# named by instance patterns, or by the clock port of its registers.
set guide_density      0.55
set guide_groups {
  iq_west  {names {u_iq_west.*}}
  iq_east  {names {u_iq_east.*}}
  ahb      {clock clk_ahb names {u_ahb_slave.* u_ahb_regs.*}}
  merger   {names {u_fit_arbiter.* u_fit_unit.* u_merger.*}}
}
set iq_stage_depth     30.0       ;# least IQ stage region, die edge inwards, um
set channel_mouth      25.0       ;# repeater-only spine at each channel's mouth, um
set iq_band_margin     20.0       ;# IQ stage region beyond the IQ pins, north and south, um
set port_buffer_regions {}        ;# regions that take the port buffers of their cells

# TRACKS
set track_x_pitch      0.48
set track_y_pitch      0.42
set track_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}

# PINS
# Neighbouring pins alternate between the two layers of their edge.
set pin_layers_ew      {Metal3 Metal5}
set pin_layers_ns      {Metal2 Metal4}
set pin_step_ew        0.84       ;# west and east edges, four tracks a layer, um
set pin_step_ahb       0.48       ;# north edge, two tracks a layer, um
set pin_step_south     0.96       ;# south edge, um

# POWER GRID
# TopMetal2 straps over 5 um wide must keep 5 um apart (the kit's TM2.bR).
# At 10 um wide and 25 um apart, centre to centre, they keep 15 um.
set rail_width         0.44
set tm1_strap_width    4.0
set tm1_strap_pitch    75.0
set tm1_pair_spacing   16.0       ;# power to ground in one pair, centre to centre
set tm2_strap_width    10.0
set tm2_strap_pitch    50.0
set sram_m5_width      2.0
set sram_m5_pitch      15.12
set tm2_feed_inset     5.0        ;# supply sources from the west and east die edges, um

# SCAN
set scan_core_chains   {16 17 18} ;# scan_in and scan_out bits of the core domain
set scan_ahb_chains    {19}
set scan_band          15.12      ;# column width of the chain order, um
set scan_no_end        {*stage1*}
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# PLACEMENT
set signal_layers      Metal2-TopMetal1
set place_density      0.55
set place_seed         1

# LANE CLOCK
# The lane's latency from its clock pin to the mean of its sinks. The slow
# value is the budget, and the fast one is what the routed lane measures. The
# placed lane has no tree, so the top's views of it take these values, with
# the typical one scaled from the slow by the kit's buffer delays.
set lane_latency       {slow 1.6 typ 1.1 fast 0.7}

# CLOCK TREE
# The core trunk runs from the south pin up the channel to a hub at the
# spine's center. There it splits into two lane branches, each ending in a tap
# between the clock pins of a north and a south lane, and the top's own
# branch, which passes a delay line before the tree of the top's sinks.
set trunk_buffer       sg13g2_buf_16
set trunk_step         250.0      ;# between trunk buffers, um
set delay_cells        {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set delay_step         10.0       ;# between delay line cells, um
set level_offset_limit 0.02       ;# aim for the lane pins against the top's mean, ns
set cts_cluster_size   8
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Routing moves the top's sinks up to 0.1 ns further apart than the tree
# builder left them, so its bound keeps that much room inside the 0.35 ns
# that each level's sinks may spread. At 0.25 and 0.20 a routed sink fell
# 0.21 and 0.17 ns from the mean, and a merger SRAM led its read registers
# by up to 0.15 ns.
set cts_max_skew       0.10
set cts_even_skew      0.10

# TIMING REPAIR
set setup_margin       0.05
set hold_margin        0.1        ;# the SRAM inputs need it at the fast corner
set hold_buffer_percent 8

# ROUTING
# The AHB nets come down the 40 um north channel, the IQ stages take 129 bits
# each at the die edges, and the clock hub, its three branches and the fit
# and merger logic meet at the spine's center. The router ended a track over
# at each of these with the physical tracks free, so every layer keeps most
# of its tracks for global routing.
set route_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.05}
set antenna_diode      sg13g2_antennanp
set antenna_margin     10

# FILL
# Plain fillers only, because the decap cells break the Metal1 spacing rule
# M1.b beside the rails.
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# A hold margin just under zero keeps the repair from padding ends that meet
# hold narrowly, which cost setup on the long port runs once their nets were
# routed again. Setup keeps 0.05 ns in hand for the same reason: the lane
# scan outputs to the ports lost that much when the nets beside them were
# routed again.
set eco_setup_margin   0.05
set eco_hold_margin    -0.001
set lane_branch_cells  {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

