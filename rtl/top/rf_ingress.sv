// RF stream input: beat counting, line length checks and steering to the lanes.
module rf_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             rf_valid,
  output logic             rf_ready,
  input  logic [95:0]      rf_data,
  input  logic             rf_last,

  input  logic             cfg_valid,
  input  logic             cfg_enable,

  output logic [3:0]       lane_valid,
  input  logic [3:0]       lane_ready,
  output logic [96:0]      lane_beat,     // {last, data}, shared by all lanes

  output logic             line_given,    // 32nd beat of a line accepted
  output logic             line_error     // a short or long line was seen
);

  localparam int MIN_BEATS = 32;
  localparam int MAX_BEATS = 256;

  // BEAT CLASSES
  // Each accepted beat is classed at the port and carries its class through
  // the input register: the last beat to forward, a beat to drop, and whether
  // the line takes a lane turn.
  logic       port_fire;
  logic [8:0] port_count;
  logic       beat_final;
  logic       beat_drop;
  logic       beat_turn;
  logic       short_line;
  logic       long_line;

  assign port_fire  = rf_valid && rf_ready;
  assign beat_drop  = port_count[8];
  assign beat_final = !beat_drop && (rf_last || port_count == 9'(MAX_BEATS - 1));
  assign short_line = rf_last && port_count < 9'(MIN_BEATS - 1);
  assign long_line  = !rf_last && port_count == 9'(MAX_BEATS - 1);
  assign beat_turn  = beat_final && !short_line;

  // The count stops at 256, past which every beat up to rf_last is dropped.
  // Gates that feed reset flops also open in reset, so that a simulator
  // that sees no reset edge at time zero still clears the bank.
  logic count_clk;

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (port_fire && (rf_last || !beat_drop) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n)
    if (!rst_n)
      port_count <= '0;
    else if (rf_last)
      port_count <= '0;
    else
      port_count <= port_count + 9'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      line_given <= 1'b0;
      line_error <= 1'b0;
    end else begin
      line_given <= port_fire && port_count == 9'(MIN_BEATS - 1);
      line_error <= port_fire && (short_line || long_line);
    end

  // INPUT REGISTER
  // Two entries, head and spare, as in a skid buffer. rf_ready is a register
  // of its own that folds in the admission, so the port sees a plain flop.
  logic        in_line;
  logic        in_line_next;
  logic        head_valid;
  logic        head_ready;
  logic [98:0] head_beat;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [98:0] spare_beat;
  logic [98:0] port_beat;
  logic        spare_load;
  logic        head_load;

  assign port_beat    = {beat_turn, beat_drop, beat_final, rf_data};
  assign in_line_next = port_fire ? !rf_last : in_line;
  assign spare_load   = port_fire && head_valid && !head_ready;
  assign head_load    = (head_ready || !head_valid) && (spare_valid || port_fire);

  always_comb
    if (spare_load)
      spare_valid_next = 1'b1;
    else if (head_ready)
      spare_valid_next = 1'b0;
    else
      spare_valid_next = spare_valid;

  // The enable is taken only between lines, from the core copy of CTRL.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_line     <= 1'b0;
      spare_valid <= 1'b0;
      head_valid  <= 1'b0;
      rf_ready    <= 1'b0;
    end else begin
      in_line     <= in_line_next;
      spare_valid <= spare_valid_next;
      if (head_ready || !head_valid)
        head_valid <= spare_valid || port_fire;
      rf_ready    <= !spare_valid_next && cfg_valid && (in_line_next || cfg_enable);
    end

  logic spare_clk;
  logic head_clk;

  clock_gate u_cg_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge spare_clk)
    spare_beat <= port_beat;

  always_ff @(posedge head_clk)
    head_beat <= spare_valid ? spare_beat : port_beat;

  // STEERING
  logic [1:0] turn;
  logic       head_turn;
  logic       head_drop;
  logic       head_final;

  assign {head_turn, head_drop, head_final} = head_beat[98:96];

  assign head_ready = head_drop || lane_ready[turn];
  assign lane_beat  = {head_final, head_beat[95:0]};

  always_comb begin
    lane_valid       = '0;
    lane_valid[turn] = head_valid && !head_drop;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      turn <= '0;
    else if (head_valid && head_ready && head_turn)
      turn <= turn + 2'd1;

  // CHECKS
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(port_fire && spare_valid))
      else $error("RF beat accepted with both input entries full");

endmodule
