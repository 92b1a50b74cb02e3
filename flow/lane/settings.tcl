# FLOORPLAN
set lane_outline       {1542.72 699.30} ;# die in um, fixed from the 17-lag netlist at 54%; empty derives it
set lane_utilization   0.54       ;# cells and SRAMs over the core
set core_margin        4.8        ;# die edge to core, um
set sram_halo          20.0       ;# rows kept clear around an SRAM, um
set pin_corridor       300.0      ;# south edge between the two south SRAMs' halos, um

# SRAM SLOTS
# Each slot takes the first SRAM, in name order, whose name matches its
# pattern. North slots are R0 with pins down, south slots MX with pins up. A
# bank's reference and tracking SRAMs share a row, so a line is read from one
# row while the other row loads.
set sram_slots {
  north_west *bank*0*reference*
  north_east *bank*0*tracking*
  south_west *bank*1*reference*
  south_east *bank*1*tracking*
}

# TRACKS
set track_x_pitch      0.48
set track_y_pitch      0.42
set track_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}

# PINS
set pin_layers         {Metal2 Metal4}
set pin_tracks         3          ;# tracks between neighbouring pins
set pin_clock          clk_core
set pin_groups {
  load    ld_*
  result  res_*
  control cfg_*,sts_*,rst_core_n
  scan    scan_*,test_mode
}
set pin_west_groups    {load}     ;# west of the clock pin; the rest go east

# POWER GRID
# Every strap is 5 um wide or less, so the wide-metal spacing rule never
# applies between straps.
set rail_width         0.44
set m5_strap_width     2.0
set m5_strap_pitch     37.8       ;# ten rows
set tm1_strap_width    4.0
set tm1_strap_pitch    50.0
set sram_m5_width      2.0
set sram_m5_pitch      15.12      ;# four rows, so every SRAM supply pin range is crossed

# SCAN
set scan_chains        4
set scan_band          15.12      ;# height of a band in the chain order, um
set scan_no_end        {*stage1*}        ;# first stages of sync_2ff, never a chain's last flop
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# PLACEMENT
set signal_layers      Metal2-Metal5
set place_density      0.60

# CLOCK TREE
set cts_cluster_size   8
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew       0.1
set lane_latency       1.6        ;# clock pin to the mean of the sinks, slow corner, ns
set trunk_buffer       sg13g2_buf_4
set trunk_limit        12         ;# buffers at most
set trunk_cells        {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1}
set sram_lead_aim      0.03       ;# lead of an SRAM over its read registers that gets a clock buffer, ns
set sram_clock_cells   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# TIMING REPAIR
set setup_margin       0.05
set hold_margin        0.1        ;# the SRAM inputs need it at the fast corner
set hold_buffer_percent 8

# ROUTING
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_diode      sg13g2_antennanp
set antenna_margin     10

# FILL
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco_setup_margin   0.02
set eco_hold_margin    0.05
