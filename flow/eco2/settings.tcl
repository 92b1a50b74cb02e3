# PARTS OF THE CHANGE
# Each part takes its cells from one spare group, the group nearest the
# registers that it joins that still has every cell that it needs unused.
set eco2_parts {
  run {cells {sdfrbpq_1 mux2_1 nor2_1 and2_1} joins {sad_high$_DFF_PP0_ result_out$_DFF_PP0_ u_disp_skid.out_flags$_DFF_PP0_}}
  id  {cells {or2_1} joins {u_ahb_slave.ahb_hrdata\[0\]$_DFF_PN0_}}
}

# REGISTERS THAT THE CHANGE READS OR DRIVES
set eco2_sad_high   {sad_high$_DFF_PP0_}     ;# its D pin takes the run rule
set eco2_accept     {result_out$_DFF_PP0_}   ;# its D net is disp_valid && disp_ready
set eco2_last       {u_disp_skid.out_flags$_DFF_PP0_}  ;# its Q drives disp_last
set eco2_read_data  {u_ahb_slave.ahb_hrdata\[0\]$_DFF_PN0_}

set eco2_net_loads  8      ;# the Liberty fanout limit, on a reset or scan enable net
