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

  output logic             line_given,    // 32nd beat of a line forwarded
  output logic             line_error     // a short or long line was seen
);

  localparam int MIN_BEATS = 32;
  localparam int MAX_BEATS = 256;

  // PORT ADMISSION
  logic in_line;
  logic admit;
  logic skid_in_ready;
  logic port_fire;

  assign admit     = cfg_valid && (in_line || cfg_enable);
  assign rf_ready  = skid_in_ready && admit;
  assign port_fire = rf_valid && rf_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_line <= 1'b0;
    else if (port_fire)
      in_line <= !rf_last;

  // INPUT REGISTER
  logic        head_valid;
  logic        head_ready;
  logic [95:0] head_data;
  logic        head_last;

  skid_buffer #(.WIDTH(97)) u_input_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (rf_valid && admit),
    .in_ready    (skid_in_ready),
    .in_data     ({rf_last, rf_data}),
    .out_valid   (head_valid),
    .out_ready   (head_ready),
    .out_data    ({head_last, head_data})
  );

  // STEERING
  // A long line reaches its lane as 256 beats without a last flag, and the
  // lane ends it there itself.
  logic [1:0] turn;
  logic [8:0] beat_count;
  logic       dropping;
  logic       forward;
  logic       head_fire;
  logic       beat_limit;
  logic       line_end;
  logic       short_line;
  logic       counted;
  logic       long_seen;

  assign forward    = head_valid && !dropping;
  assign head_ready = dropping || lane_ready[turn];
  assign head_fire  = head_valid && head_ready;

  assign beat_limit = beat_count == 9'(MAX_BEATS - 1);
  assign line_end   = head_last || beat_limit;
  assign short_line = head_last && beat_count < 9'(MIN_BEATS - 1);
  assign counted    = beat_count == 9'(MIN_BEATS - 1);
  assign long_seen  = dropping && beat_count[8];

  always_comb begin
    lane_valid       = '0;
    lane_valid[turn] = forward;
  end

  assign lane_beat = {head_last, head_data};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      turn       <= '0;
      dropping   <= 1'b0;
      line_given <= 1'b0;
      line_error <= 1'b0;
    end else begin
      line_given <= head_fire && !dropping && counted;
      line_error <= head_fire && (short_line && !dropping || long_seen);
      if (head_fire && dropping) begin
        if (head_last)
          dropping <= 1'b0;
      end else if (head_fire && line_end) begin
        if (!short_line)
          turn <= turn + 2'd1;
        dropping <= !head_last;
      end
    end

  // BEAT COUNTER
  // The count stops at 256 while the rest of a long line is dropped, and the
  // first dropped beat (the 257th) reports the error.
  logic count_clk;

  // Gates that feed reset flops also open in reset, so that a simulator
  // that sees no reset edge at time zero still clears the bank.
  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (head_fire && (!dropping || beat_count[8]) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n)
    if (!rst_n)
      beat_count <= '0;
    else if (head_last || long_seen)
      beat_count <= '0;
    else
      beat_count <= beat_count + 9'd1;

endmodule
