// Top level of the SAD displacement tracker with its four lane partitions.
module sad_top (
  input  logic         clk_core,
  input  logic         clk_ahb,
  input  logic         rst_core_n,
  input  logic         rst_ahb_n,

  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic [95:0]  rf_data,
  input  logic         rf_last,

  input  logic [128:0] iq_in,
  output logic [128:0] iq_out,

  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [31:0]  disp_data,
  output logic         disp_last,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  output logic         irq
);

  // RESET
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // IQ BUS
  logic [128:0] iq_middle;

  iq_stage #(.WIDTH(129)) u_iq_west (
    .clk (clk_core),
    .d   (iq_in),
    .q   (iq_middle)
  );

  iq_stage #(.WIDTH(129)) u_iq_east (
    .clk (clk_core),
    .d   (iq_middle),
    .q   (iq_out)
  );

  // CONFIGURATION CROSSING
  logic [7:0] ctrl_value;
  logic       config_send;
  logic       config_start;
  logic       config_waiting;
  logic       config_core_valid;
  logic [7:0] core_config;
  logic       core_config_valid;

  cdc_handshake #(.WIDTH(8), .RESET_VALUE({7'd32, 1'b1})) u_config (
    .src_clk         (clk_ahb),
    .src_rst_n       (rst_ahb_n),
    .src_test_enable (scan_en),
    .src_send        (config_send),
    .src_data        (ctrl_value),
    .src_start       (config_start),
    .src_waiting     (config_waiting),
    .src_dst_valid   (config_core_valid),
    .dst_clk         (clk_core),
    .dst_rst_n       (core_rst_n),
    .dst_test_enable (scan_en),
    .dst_data        (core_config),
    .dst_valid       (core_config_valid),
    .dst_arrive      ()
  );

  // RF INGRESS
  logic [3:0]  load_valid;
  logic [3:0]  load_ready;
  logic [96:0] load_beat;
  logic        line_given;
  logic        line_error;

  rf_ingress u_ingress (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .rf_valid    (rf_valid),
    .rf_ready    (rf_ready),
    .rf_data     (rf_data),
    .rf_last     (rf_last),
    .cfg_valid   (core_config_valid),
    .cfg_enable  (core_config[0]),
    .lane_valid  (load_valid),
    .lane_ready  (load_ready),
    .lane_beat   (load_beat),
    .line_given  (line_given),
    .line_error  (line_error)
  );

  // LANE PORT REGISTERS
  // Every net to or from a lane starts or ends in one of these registers,
  // placed beside that lane's pins.
  logic [3:0]        ld_valid;
  logic [3:0]        ld_ready;
  logic [3:0][95:0]  ld_data;
  logic [3:0]        ld_last;
  logic [3:0]        res_valid;
  logic [3:0]        res_ready;
  logic [3:0][63:0]  res_data;
  logic [3:0]        res_last;
  logic [3:0][6:0]   cfg_center_limit;
  logic [3:0]        sts_busy;
  logic [3:0]        sts_error;
  logic [3:0]        lane_busy;
  logic [3:0]        lane_error;
  logic [3:0]        result_valid;
  logic [3:0]        result_ready;
  logic [3:0][63:0]  result_data;
  logic [3:0]        result_last;

  for (genvar i = 0; i < 4; i++) begin : gen_port
    skid_buffer #(.WIDTH(97)) u_load_skid (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .in_valid    (load_valid[i]),
      .in_ready    (load_ready[i]),
      .in_data     (load_beat),
      .out_valid   (ld_valid[i]),
      .out_ready   (ld_ready[i]),
      .out_data    ({ld_last[i], ld_data[i]})
    );

    skid_buffer #(.WIDTH(65)) u_result_skid (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .in_valid    (res_valid[i]),
      .in_ready    (res_ready[i]),
      .in_data     ({res_last[i], res_data[i]}),
      .out_valid   (result_valid[i]),
      .out_ready   (result_ready[i]),
      .out_data    ({result_last[i], result_data[i]})
    );

    always_ff @(posedge clk_core or negedge core_rst_n)
      if (!core_rst_n) begin
        cfg_center_limit[i] <= 7'd32;
        lane_busy[i]        <= 1'b0;
        lane_error[i]       <= 1'b0;
      end else begin
        cfg_center_limit[i] <= core_config[7:1];
        lane_busy[i]        <= sts_busy[i];
        lane_error[i]       <= sts_error[i];
      end
  end

  // LANES
  sad_lane u_lane0 (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .ld_valid         (ld_valid[0]),
    .ld_data          (ld_data[0]),
    .ld_last          (ld_last[0]),
    .ld_ready         (ld_ready[0]),
    .res_valid        (res_valid[0]),
    .res_data         (res_data[0]),
    .res_last         (res_last[0]),
    .res_ready        (res_ready[0]),
    .cfg_center_limit (cfg_center_limit[0]),
    .sts_busy         (sts_busy[0]),
    .sts_error        (sts_error[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  sad_lane u_lane1 (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .ld_valid         (ld_valid[1]),
    .ld_data          (ld_data[1]),
    .ld_last          (ld_last[1]),
    .ld_ready         (ld_ready[1]),
    .res_valid        (res_valid[1]),
    .res_data         (res_data[1]),
    .res_last         (res_last[1]),
    .res_ready        (res_ready[1]),
    .cfg_center_limit (cfg_center_limit[1]),
    .sts_busy         (sts_busy[1]),
    .sts_error        (sts_error[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  sad_lane u_lane2 (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .ld_valid         (ld_valid[2]),
    .ld_data          (ld_data[2]),
    .ld_last          (ld_last[2]),
    .ld_ready         (ld_ready[2]),
    .res_valid        (res_valid[2]),
    .res_data         (res_data[2]),
    .res_last         (res_last[2]),
    .res_ready        (res_ready[2]),
    .cfg_center_limit (cfg_center_limit[2]),
    .sts_busy         (sts_busy[2]),
    .sts_error        (sts_error[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  sad_lane u_lane3 (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .ld_valid         (ld_valid[3]),
    .ld_data          (ld_data[3]),
    .ld_last          (ld_last[3]),
    .ld_ready         (ld_ready[3]),
    .res_valid        (res_valid[3]),
    .res_data         (res_data[3]),
    .res_last         (res_last[3]),
    .res_ready        (res_ready[3]),
    .cfg_center_limit (cfg_center_limit[3]),
    .sts_busy         (sts_busy[3]),
    .sts_error        (sts_error[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[19:16] = 4'b0000;

  // FIT
  logic            claim_valid;
  logic            claim_buffer;
  logic [1:0]      claim_lane;
  logic [1:0][3:0] slot_free;
  logic            grant_valid;
  logic            grant_ready;
  logic [63:0]     grant_result;
  logic [1:0]      grant_lane;
  logic [5:0]      grant_depth;
  logic            grant_buffer;
  logic            grant_last;

  fit_arbiter u_fit_arbiter (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .res_valid    (result_valid),
    .res_ready    (result_ready),
    .res_data     (result_data),
    .res_last     (result_last),
    .slot_free    (slot_free),
    .claim_valid  (claim_valid),
    .claim_buffer (claim_buffer),
    .claim_lane   (claim_lane),
    .grant_valid  (grant_valid),
    .grant_ready  (grant_ready),
    .grant_result (grant_result),
    .grant_lane   (grant_lane),
    .grant_depth  (grant_depth),
    .grant_buffer (grant_buffer),
    .grant_last   (grant_last)
  );

  logic        write_valid;
  logic        write_buffer;
  logic [1:0]  write_lane;
  logic [5:0]  write_depth;
  logic        write_last;
  logic [31:0] write_data;

  fit_unit u_fit_unit (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .in_valid     (grant_valid),
    .in_ready     (grant_ready),
    .in_result    (grant_result),
    .in_lane      (grant_lane),
    .in_depth     (grant_depth),
    .in_buffer    (grant_buffer),
    .in_last      (grant_last),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_lane   (write_lane),
    .write_depth  (write_depth),
    .write_last   (write_last),
    .write_data   (write_data)
  );

  // MERGER
  logic        merged_valid;
  logic        merged_ready;
  logic [31:0] merged_data;
  logic        merged_last;

  merger u_merger (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .claim_valid  (claim_valid),
    .claim_buffer (claim_buffer),
    .claim_lane   (claim_lane),
    .slot_free    (slot_free),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_lane   (write_lane),
    .write_depth  (write_depth),
    .write_last   (write_last),
    .write_data   (write_data),
    .out_valid    (merged_valid),
    .out_ready    (merged_ready),
    .out_data     (merged_data),
    .out_last     (merged_last)
  );

  // EAST OUTPUT STAGE
  skid_buffer #(.WIDTH(33)) u_disp_skid (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .in_valid    (merged_valid),
    .in_ready    (merged_ready),
    .in_data     ({merged_last, merged_data}),
    .out_valid   (disp_valid),
    .out_ready   (disp_ready),
    .out_data    ({disp_last, disp_data})
  );

  logic result_out;
  logic line_out;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      result_out <= 1'b0;
      line_out   <= 1'b0;
    end else begin
      result_out <= disp_valid && disp_ready;
      line_out   <= disp_valid && disp_ready && disp_last;
    end

  // STATUS MIRROR
  logic [3:0]  mirror_busy;
  logic [3:0]  mirror_error;
  logic [31:0] mirror_lines_in;
  logic [31:0] mirror_lines_out;
  logic [31:0] mirror_results;
  logic [31:0] mirror_errors;
  logic [1:0]  mirror_events;

  status_mirror u_status_mirror (
    .core_clk         (clk_core),
    .core_rst_n       (core_rst_n),
    .ahb_clk          (clk_ahb),
    .ahb_rst_n        (rst_ahb_n),
    .test_enable      (scan_en),
    .lane_busy        (lane_busy),
    .lane_error       (lane_error),
    .line_given       (line_given),
    .line_error       (line_error),
    .result_out       (result_out),
    .line_out         (line_out),
    .mirror_busy      (mirror_busy),
    .mirror_error     (mirror_error),
    .mirror_lines_in  (mirror_lines_in),
    .mirror_lines_out (mirror_lines_out),
    .mirror_results   (mirror_results),
    .mirror_errors    (mirror_errors),
    .mirror_events    (mirror_events)
  );

  // AHB
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] register_write_data;

  ahb_slave u_ahb_slave (
    .clk           (clk_ahb),
    .rst_n         (rst_ahb_n),
    .test_enable   (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (register_write_data)
  );

  ahb_regs u_ahb_regs (
    .clk               (clk_ahb),
    .rst_n             (rst_ahb_n),
    .test_enable       (scan_en),
    .read_address      (read_address),
    .read_data         (read_data),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (register_write_data),
    .ctrl_value        (ctrl_value),
    .config_send       (config_send),
    .config_start      (config_start),
    .config_waiting    (config_waiting),
    .config_core_valid (config_core_valid),
    .mirror_busy       (mirror_busy),
    .mirror_error      (mirror_error),
    .mirror_lines_in   (mirror_lines_in),
    .mirror_lines_out  (mirror_lines_out),
    .mirror_results    (mirror_results),
    .mirror_errors     (mirror_errors),
    .mirror_events     (mirror_events),
    .irq               (irq)
  );

endmodule
