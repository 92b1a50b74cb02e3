-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/common/clock_gate.sv
rtl/common/skid_buffer.sv
rtl/common/sram_256x48.sv
rtl/common/sram_256x32.sv
rtl/common/sync_2ff.sv
rtl/lane/lag_unit.sv
rtl/lane/lane_compare.sv
rtl/lane/sad_lane.sv
rtl/top/ahb_regs.sv
rtl/top/ahb_slave.sv
rtl/top/cdc_handshake.sv
rtl/top/fit_arbiter.sv
rtl/top/fit_divider.sv
rtl/top/fit_unit.sv
rtl/top/iq_stage.sv
rtl/top/merger.sv
rtl/top/reset_sync.sv
rtl/top/rf_ingress.sv
rtl/top/status_mirror.sv
rtl/top/sad_top.sv
tb/sad_ref_pkg.sv
tb/sad_tb.sv
