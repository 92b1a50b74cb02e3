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

  output logic             line_given,    // a line of 32 beats or more took a lane turn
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
  logic [1:0] turn;
  logic [8:0] beat_count;
  logic       dropping;
  logic       forward;
  logic       head_fire;
  logic       final_beat;
  logic       beat_limit;
  logic       short_line;
  logic       long_line;

  assign forward    = head_valid && !dropping;
  assign head_ready = dropping || lane_ready[turn];
  assign head_fire  = head_valid && head_ready;

  assign beat_limit = beat_count == 9'(MAX_BEATS - 1);
  assign final_beat = head_last || beat_limit;
  assign short_line = head_last && beat_count < 9'(MIN_BEATS - 1);
  assign long_line  = beat_limit && !head_last;

  always_comb begin
    lane_valid       = '0;
    lane_valid[turn] = forward;
  end

  assign lane_beat = {final_beat, head_data};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      turn       <= '0;
      dropping   <= 1'b0;
      line_given <= 1'b0;
      line_error <= 1'b0;
    end else begin
      line_given <= 1'b0;
      line_error <= 1'b0;
      if (head_fire && dropping) begin
        if (head_last)
          dropping <= 1'b0;
      end else if (head_fire && final_beat) begin
        if (!short_line) begin
          turn       <= turn + 2'd1;
          line_given <= 1'b1;
        end
        line_error <= short_line || long_line;
        dropping   <= long_line;
      end
    end

  // BEAT COUNTER
  logic count_clk;

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (head_fire && !dropping),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n)
    if (!rst_n)
      beat_count <= '0;
    else if (final_beat)
      beat_count <= '0;
    else
      beat_count <= beat_count + 9'd1;

endmodule
