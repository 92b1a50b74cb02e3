rtl/common/clock_gate.sv
rtl/top/fit_divider.sv
rtl/top/fit_unit.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tb/top_units/tb_fit.sv
