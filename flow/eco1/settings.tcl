# CHANGE PORTS
# Nets of the routed top that the change's inputs take. q is the output of
# the named register, port an input port after its buffer, source the
# register behind an output port, pin the net on a cell's pin. data takes
# the net on a register's data pin, which the named output of the change
# then drives instead. A bus takes bit k of the named one, plus the offset.
set eco1_bindings {
  write_enable     {q u_ahb_slave.write_enable}
  write_address    {q u_ahb_slave.write_address}
  write_data       {port ahb_hwdata 0}
  read_address     {port ahb_haddr 2}
  mirror_arrive    {q u_status_mirror.u_handshake.dst_arrive}
  read_data_before {data u_ahb_slave.ahb_hrdata read_data_after}
  pending_before   {data u_ahb_regs.pending pending_after}
  irq_before       {data u_ahb_regs.irq irq_after}
  snapshot_taken   {pin u_status_mirror.u_handshake.u_cg_held.u_cell GATE}
  disp_valid       {source disp_valid}
  disp_ready       {port disp_ready}
  disp_sad         {source disp_data 0}
}

set eco1_port_buffer   sg13g2_buf_2  ;# on an input that the released top left unread

# CLOCKS
# A new register joins the tree of its clock port, or of the clock gate whose
# bank it extends, on the nearest leaf with room. A bank that grows by more
# than a few registers gets a copy of its gate with leaves of its own.
set eco1_clocks {
  ahb_clk            {root clk_ahb}
  core_clk           {root clk_core}
  config_held_clk    {gate u_config.u_cg_held.u_cell}
  mirror_capture_clk {gate u_status_mirror.u_handshake.u_cg_capture.u_cell}
  copy_capture_clk   {gate u_config.u_cg_capture.u_cell}
  mirror_held_clk    {gate u_status_mirror.u_handshake.u_cg_held.u_cell}
}
set eco1_leaf_loads    8          ;# the Liberty fanout limit
set eco1_leaf_buffer   sg13g2_buf_8
set eco1_leaf_joins    2          ;# most new registers on a released gate's own leaves
set eco1_leaf_sizes    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# RESETS AND SCAN ENABLE
# A new register takes the reset net of its nearest released register of the
# same kind, named here by one of them. Registers without a reset have their
# reset pin tied high, as the released ones do.
set eco1_resets {
  ahb_rst_n  u_ahb_regs.int_status[0]
  core_rst_n u_config.dst_data[1]
  tie        u_config.held_data[0]
}
set eco1_net_loads     12         ;# most loads on a reset or scan enable net
