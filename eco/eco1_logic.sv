// Logic that the SAD limit change adds to the routed top, alone.
module eco1_logic (
  // AHB DOMAIN
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,
  input  logic        scan_en,
  input  logic        config_held_clk,       // u_config.u_cg_held
  input  logic        mirror_capture_clk,    // u_status_mirror.u_handshake.u_cg_capture
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [9:0]  read_address,
  input  logic        mirror_arrive,
  input  logic [15:0] read_data_before,      // read data bits as released
  input  logic        pending_before,        // data pin, inverted
  input  logic        irq_before,
  output logic [15:0] read_data_after,
  output logic        pending_after,
  output logic        irq_after,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        copy_capture_clk,      // u_config.u_cg_capture
  input  logic        mirror_held_clk,       // u_status_mirror.u_handshake.u_cg_held
  input  logic        snapshot_taken,        // enable of the mirror's held data
  input  logic        disp_valid,
  input  logic        disp_ready,
  input  logic [15:0] disp_sad
);

  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_INT_STATUS = 10'h003;
  localparam logic [9:0] ADDR_INT_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_SAD_LIMIT  = 10'h009;

  // SAD_LIMIT
  logic        limit_write;
  logic [15:0] limit_next;
  logic        limit_clk;
  logic [15:0] sad_limit;

  assign limit_write = write_enable && write_address == ADDR_SAD_LIMIT;
  assign limit_next  = limit_write ? write_data : sad_limit;

  clock_gate u_cg_limit (
    .clk         (ahb_clk),
    .enable      (limit_write || !ahb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge ahb_rst_n)
    if (!ahb_rst_n)
      sad_limit <= 16'hFFFF;
    else
      sad_limit <= limit_next;

  // CONFIGURATION WORD, BITS 23:8
  logic [15:0] config_held;
  logic [15:0] core_limit;

  always_ff @(posedge config_held_clk)
    config_held <= sad_limit;

  always_ff @(posedge copy_capture_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_limit <= 16'hFFFF;
    else
      core_limit <= config_held;

  // EVENT AT THE EAST PORT
  logic sad_high;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      sad_high <= 1'b0;
    else
      sad_high <= disp_valid && disp_ready && disp_sad > core_limit;

  // MIRROR BIT 138
  logic event_held;
  logic mirror_held;
  logic mirror_event;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      event_held <= 1'b0;
    else if (snapshot_taken)
      event_held <= 1'b0;
    else
      event_held <= event_held | sad_high;

  always_ff @(posedge mirror_held_clk)
    mirror_held <= event_held | sad_high;

  always_ff @(posedge mirror_capture_clk or negedge ahb_rst_n)
    if (!ahb_rst_n)
      mirror_event <= 1'b0;
    else
      mirror_event <= mirror_held;

  // INTERRUPT BIT 2
  logic int_status_write;
  logic int_enable_write;
  logic int_status_next;
  logic int_enable_next;
  logic int_status;
  logic int_enable;

  assign int_status_write = write_enable && write_address == ADDR_INT_STATUS;
  assign int_enable_write = write_enable && write_address == ADDR_INT_ENABLE;
  assign int_status_next  = (int_status && !(int_status_write && write_data[2])) || (mirror_arrive && mirror_event);
  assign int_enable_next  = int_enable_write ? write_data[2] : int_enable;

  always_ff @(posedge ahb_clk or negedge ahb_rst_n)
    if (!ahb_rst_n) begin
      int_status <= 1'b0;
      int_enable <= 1'b0;
    end else begin
      int_status <= int_status_next;
      int_enable <= int_enable_next;
    end

  // CHANGED NEXT STATES
  // Each added term is 0 wherever the released function could be 1, so it
  // is ORed in front of the register's data pin.
  logic [15:0] limit_read;

  assign limit_read = read_address == ADDR_SAD_LIMIT ? limit_next : 16'd0;

  always_comb begin
    read_data_after    = read_data_before | limit_read;
    read_data_after[2] = read_data_before[2] | limit_read[2]
                         | (read_address == ADDR_INT_STATUS && int_status_next)
                         | (read_address == ADDR_INT_ENABLE && int_enable_next);
    read_data_after[8] = read_data_before[8] | limit_read[8] | (read_address == ADDR_STATUS && limit_write);
  end

  // pending resets to 1, so synthesis stores its complement and the data pin
  // takes the inverted next state.
  assign pending_after = pending_before && !limit_write;
  assign irq_after     = irq_before || (int_status && int_enable);

endmodule
