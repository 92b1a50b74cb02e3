// Lane partition: ping-pong line banks, depth sequencer, lag array and result path.
module sad_lane #(
  parameter int LANE_LAGS = 17
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ld_valid,
  input  logic [95:0] ld_data,
  input  logic        ld_last,
  output logic        ld_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_ready,
  input  logic [6:0]  cfg_center_limit,
  output logic        sts_busy,
  output logic        sts_error,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int HALF           = LANE_LAGS / 2;
  localparam int HISTORY        = (LANE_LAGS + 5) / 4 + 1;   // words under one window position
  localparam int READS          = HISTORY + 15;              // reference reads a depth
  localparam int WINDOW         = LANE_LAGS + 3;             // samples of one window position
  localparam int WINDOW_BITS    = 12 * WINDOW;
  localparam int LEVELS         = $clog2(LANE_LAGS);
  localparam int COMPARE_STAGES = (LEVELS + 1) / 2;
  localparam int UPDATE_STAGE   = COMPARE_STAGES + 4;        // edges from the last read to the minimum
  localparam int LOOP_LIMIT     = 10;

  assign scan_out = 4'b0000;

  // LOAD PORT CAPTURE
  // The capture registers hold still while a beat waits for a free bank. At
  // most one beat can arrive after ld_ready falls, because ld_ready is a
  // register and is decided before the last beat of a line is seen.
  logic        beat_valid;
  logic        beat_last;
  logic        beat_offered;     // ld_ready as the top saw it with this beat
  logic [95:0] beat_data;
  logic [6:0]  beat_limit;
  logic        stall;
  logic        capture_clk;

  clock_gate u_cg_capture (
    .clk         (clk_core),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_data  <= ld_data;
    beat_limit <= cfg_center_limit;
  end

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      beat_valid   <= 1'b0;
      beat_last    <= 1'b0;
      beat_offered <= 1'b0;
    end else if (!stall) begin
      beat_valid   <= ld_valid;
      beat_last    <= ld_last;
      beat_offered <= ld_ready;
    end

  // LOAD CONTROL
  logic       load_open;         // a line is being written into load_bank
  logic       load_bank;
  logic [7:0] load_count;        // beat number, the word address
  logic [1:0] bank_full;         // holds a line that is waiting or in process
  logic       bank_release;      // last read of a line's last depth
  logic       proc_bank;

  logic       beat_fire;
  logic       can_write;
  logic       load_write;
  logic       line_end;
  logic       line_keep;
  logic       line_drop;

  assign beat_fire  = beat_valid && beat_offered;
  assign can_write  = load_open || !bank_full[load_bank];
  assign stall      = beat_fire && !can_write;
  assign load_write = beat_fire && can_write;
  assign line_end   = load_write && (beat_last || load_count == 8'd255);
  assign line_keep  = line_end && load_count >= 8'd31;
  assign line_drop  = line_end && load_count < 8'd31;

  logic [1:0] bank_full_next;
  logic       load_open_next;
  logic       load_bank_next;

  always_comb
    for (int b = 0; b < 2; b++)
      bank_full_next[b] = (bank_full[b] && !(bank_release && proc_bank == 1'(b)))
                       || (line_keep && load_bank == 1'(b));

  assign load_open_next = load_write ? !line_end : load_open;
  assign load_bank_next = line_keep ? !load_bank : load_bank;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      load_open <= 1'b0;
      load_bank <= 1'b0;
      bank_full <= 2'b00;
      ld_ready  <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      load_open <= load_open_next;
      load_bank <= load_bank_next;
      bank_full <= bank_full_next;
      ld_ready  <= load_open_next || !bank_full_next[load_bank_next];
      if (line_end)
        sts_error <= line_drop || !beat_last;
    end

  // Beat counter, rewound at every line end. Gates that feed reset flops
  // also open in reset, so that a simulator that sees no reset edge at time
  // zero still clears the counter.
  logic count_clk;

  clock_gate u_cg_count (
    .clk         (clk_core),
    .enable      (load_write || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_core_n)
    if (!rst_core_n)
      load_count <= 8'd0;
    else
      load_count <= line_end ? 8'd0 : load_count + 8'd1;

  // Center limit, taken with the first beat of a line
  logic [6:0] load_limit;
  logic       limit_clk;

  clock_gate u_cg_limit (
    .clk         (clk_core),
    .enable      (load_write && !load_open),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk)
    load_limit <= beat_limit;

  // Line size and limit of each bank
  logic [8:0] bank_beats [0:1];
  logic [6:0] bank_limit [0:1];

  for (genvar b = 0; b < 2; b++) begin : g_bank_info
    logic [8:0] beats;
    logic [6:0] limit;
    logic       info_clk;

    clock_gate u_cg_info (
      .clk         (clk_core),
      .enable      (line_keep && load_bank == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      beats <= {1'b0, load_count} + 9'd1;
      limit <= load_limit;
    end

    assign bank_beats[b] = beats;
    assign bank_limit[b] = limit;
  end

  // DEPTH SEQUENCER
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_READY,
    SEQ_READ,
    SEQ_LOOP
  } seq_state_t;

  seq_state_t seq_state;
  logic [4:0] read_count;        // index of the reference read in this cycle
  logic       result_full;       // result register waits on a full skid buffer
  logic [UPDATE_STAGE:0] last_pipe;

  logic read_fire;
  logic track_fire;
  logic last_read;
  logic update;                  // minimum known, next center and result this cycle
  logic depth_last;
  logic start_bank;
  logic line_start;

  assign read_fire  = (seq_state == SEQ_READY && !result_full) || seq_state == SEQ_READ;
  assign track_fire = read_fire && read_count >= 5'(HISTORY - 1);
  assign last_read  = read_fire && read_count == 5'(READS - 1);
  assign update     = last_pipe[UPDATE_STAGE];

  assign bank_release = last_read && depth_last;
  assign start_bank   = (seq_state == SEQ_IDLE) ? proc_bank : !proc_bank;
  assign line_start   = ((seq_state == SEQ_IDLE) || (update && depth_last)) && bank_full[start_bank];

  logic read_clk;

  clock_gate u_cg_read (
    .clk         (clk_core),
    .enable      (read_fire || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_core_n)
    if (!rst_core_n)
      read_count <= 5'd0;
    else
      read_count <= last_read ? 5'd0 : read_count + 5'd1;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      seq_state  <= SEQ_IDLE;
      proc_bank  <= 1'b0;
    end else begin
      case (seq_state)
        SEQ_IDLE:
          if (line_start)
            seq_state <= SEQ_READY;
        SEQ_READY:
          if (read_fire)
            seq_state <= SEQ_READ;
        SEQ_READ:
          if (last_read)
            seq_state <= SEQ_LOOP;
        default:
          if (update)
            seq_state <= (depth_last && !line_start) ? SEQ_IDLE : SEQ_READY;
      endcase

      if (update && depth_last)
        proc_bank <= !proc_bank;
    end

  // Read pipeline markers
  logic [3:0] kernel_pipe;
  logic [1:0] first_pipe;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      kernel_pipe <= '0;
      first_pipe  <= '0;
      last_pipe   <= '0;
    end else begin
      kernel_pipe <= {kernel_pipe[2:0], track_fire};
      first_pipe  <= {first_pipe[0], read_fire && read_count == 5'(HISTORY - 1)};
      last_pipe   <= {last_pipe[UPDATE_STAGE-1:0], last_read};
    end

  // LINE REGISTERS
  logic [6:0] line_limit;
  logic [8:0] line_beats;
  logic [9:0] line_span;         // last legal window start, N - W
  logic       line_clk;

  clock_gate u_cg_line (
    .clk         (clk_core),
    .enable      (line_start),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_limit <= bank_limit[start_bank];
    line_beats <= bank_beats[start_bank];
    line_span  <= 10'({bank_beats[start_bank], 2'b00} - 11'(63 + LANE_LAGS));
  end

  // DEPTH REGISTERS
  logic [7:0]        kernel_word;    // p / 4
  logic signed [7:0] center;
  logic [9:0]        window_start;
  logic [7:0]        reference_address;
  logic [7:0]        tracking_address;
  logic signed [7:0] center_next;
  logic [9:0]        window_start_next;
  logic              depth_load;
  logic              depth_clk;

  assign depth_load = line_start || (update && !depth_last);

  clock_gate u_cg_depth (
    .clk         (clk_core),
    .enable      (depth_load),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk)
    if (line_start) begin
      kernel_word  <= 8'd0;
      center       <= 8'sd0;
      window_start <= 10'd0;
    end else begin
      kernel_word  <= kernel_word + 8'd4;
      center       <= center_next;
      window_start <= window_start_next;
    end

  // Read addresses
  logic reference_clk;
  logic tracking_clk;

  clock_gate u_cg_reference (
    .clk         (clk_core),
    .enable      (depth_load || read_fire),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  clock_gate u_cg_tracking (
    .clk         (clk_core),
    .enable      (depth_load || track_fire),
    .test_enable (scan_en),
    .gated_clk   (tracking_clk)
  );

  always_ff @(posedge reference_clk)
    if (line_start)
      reference_address <= 8'd0;
    else if (depth_load)
      reference_address <= window_start_next[9:2];
    else
      reference_address <= reference_address + 8'd1;

  always_ff @(posedge tracking_clk)
    if (line_start)
      tracking_address <= 8'd0;
    else if (depth_load)
      tracking_address <= kernel_word + 8'd4;
    else
      tracking_address <= tracking_address + 8'd1;

  // PER-DEPTH TERMS
  // The next center and window start are clamps of base + j, where j is the
  // winning lag. Their bounds are turned into thresholds on j here, over
  // three cycles after the depth registers load, so that the update cycle
  // holds only small compares and adds.
  logic [2:0] derive;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      derive <= 3'b000;
    else
      derive <= {derive[1:0], depth_load};

  logic [2:0] derive_clk;

  for (genvar k = 0; k < 3; k++) begin : g_derive
    clock_gate u_cg_derive (
      .clk         (clk_core),
      .enable      (derive[k]),
      .test_enable (scan_en),
      .gated_clk   (derive_clk[k])
    );
  end

  // First step
  logic signed [10:0] depth_base;        // ws - p
  logic signed [11:0] start_base;        // ws + 16 - floor(LANE_LAGS/2)
  logic signed [11:0] start_low;         // next p - floor(LANE_LAGS/2) - limit
  logic signed [11:0] start_high;        // next p - floor(LANE_LAGS/2) + limit
  logic signed [11:0] center_low;        // lag below which the center is -limit
  logic signed [11:0] center_high;       // lag from which the center is +limit
  logic [4:0]         center_lag;        // lag of the current center, clamped to the array

  logic signed [11:0] position;
  logic signed [11:0] limit_wide;
  logic signed [11:0] base_wide;
  logic signed [11:0] center_offset;

  assign position      = $signed({2'b00, kernel_word, 2'b00});
  assign limit_wide    = $signed({5'b00000, line_limit});
  assign base_wide     = $signed({2'b00, window_start}) - position;
  assign center_offset = 12'(center) - base_wide;

  always_ff @(posedge derive_clk[0]) begin
    depth_base  <= base_wide[10:0];
    start_base  <= $signed({2'b00, window_start}) + 12'sd16 - 12'(HALF);
    start_low   <= position + 12'sd16 - 12'(HALF) - limit_wide;
    start_high  <= position + 12'sd16 - 12'(HALF) + limit_wide;
    center_low  <= -limit_wide - base_wide;
    center_high <= limit_wide - base_wide + 12'sd1;
    depth_last  <= {1'b0, kernel_word} + 9'd20 > line_beats;
    if (center_offset < 0)
      center_lag <= 5'd0;
    else if (center_offset > 12'(LANE_LAGS - 1))
      center_lag <= 5'(LANE_LAGS - 1);
    else
      center_lag <= center_offset[4:0];
  end

  // Second step
  logic [9:0]             start_min;     // window start bounds after both clamps
  logic [9:0]             start_max;
  logic [4:0]             center_low_lag;
  logic [4:0]             center_high_lag;
  logic [LANE_LAGS*5-1:0] lag_rank;      // distance of each lag from the center lag

  function automatic logic [4:0] lag_threshold(input logic signed [11:0] value);
    if (value < 0)
      return 5'd0;
    else if (value > 12'sd31)
      return 5'd31;
    else
      return value[4:0];
  endfunction

  always_ff @(posedge derive_clk[1]) begin
    if (start_low < 0)
      start_min <= 10'd0;
    else if (start_low > $signed({2'b00, line_span}))
      start_min <= line_span;
    else
      start_min <= start_low[9:0];
    start_max       <= (start_high > $signed({2'b00, line_span})) ? line_span : start_high[9:0];
    center_low_lag  <= lag_threshold(center_low);
    center_high_lag <= lag_threshold(center_high);
    for (int j = 0; j < LANE_LAGS; j++)
      lag_rank[5*j +: 5] <= (5'(j) >= center_lag) ? 5'(j) - center_lag : center_lag - 5'(j);
  end

  // Third step
  logic [4:0] start_low_lag;
  logic [4:0] start_high_lag;

  always_ff @(posedge derive_clk[2]) begin
    start_low_lag  <= lag_threshold($signed({2'b00, start_min}) - start_base);
    start_high_lag <= lag_threshold($signed({2'b00, start_max}) - start_base + 12'sd1);
  end

  // MEMORIES
  logic [47:0] reference_read [0:1];
  logic [47:0] tracking_read  [0:1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write;
    logic reference_read_enable;
    logic tracking_read_enable;

    assign write                 = load_write && load_bank == 1'(b);
    assign reference_read_enable = read_fire && proc_bank == 1'(b);
    assign tracking_read_enable  = track_fire && proc_bank == 1'(b);

    sram_256x48 u_reference (
      .clk        (clk_core),
      .enable     (write || reference_read_enable),
      .write      (write),
      .address    (write ? load_count : reference_address),
      .write_data (beat_data[47:0]),
      .read_data  (reference_read[b])
    );

    sram_256x48 u_tracking (
      .clk        (clk_core),
      .enable     (write || tracking_read_enable),
      .write      (write),
      .address    (write ? load_count : tracking_address),
      .write_data (beat_data[95:48]),
      .read_data  (tracking_read[b])
    );
  end

  // WINDOW REGISTER
  // Holds the reference samples from ws + 4i on, so that lag j reads its
  // four samples at offset j. The word history shifts every cycle.
  logic [47:0]          reference_word;
  logic [47:0]          word_history [0:HISTORY-2];
  logic [48*HISTORY-1:0] span;
  logic [WINDOW_BITS-1:0] window;
  logic [47:0]          kernel;

  assign reference_word = proc_bank ? reference_read[1] : reference_read[0];

  always_comb begin
    span[48*(HISTORY-1) +: 48] = reference_word;
    for (int k = 0; k < HISTORY - 1; k++)
      span[48*k +: 48] = word_history[k];
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < HISTORY - 2; k++)
      word_history[k] <= word_history[k+1];
    word_history[HISTORY-2] <= reference_word;
    window <= WINDOW_BITS'(span >> (12 * window_start[1:0]));
    kernel <= proc_bank ? tracking_read[1] : tracking_read[0];
  end

  // LAG ARRAY
  logic [LANE_LAGS*18-1:0] lag_sad;

  for (genvar j = 0; j < LANE_LAGS; j++) begin : g_lag
    lag_unit u_lag (
      .clk         (clk_core),
      .test_enable (scan_en),
      .reference   (window[12*j +: 48]),
      .tracking    (kernel),
      .accumulate  (kernel_pipe[3]),
      .clear_next  (first_pipe[1]),
      .sad         (lag_sad[18*j +: 18])
    );
  end

  // COMPARE TREE
  logic [17:0] min_sad;
  logic [4:0]  min_index;

  lane_compare #(
    .LAGS (LANE_LAGS)
  ) u_compare (
    .clk       (clk_core),
    .sad       (lag_sad),
    .rank      (lag_rank),
    .min_sad   (min_sad),
    .min_index (min_index)
  );

  // NEXT CENTER
  logic signed [10:0] displacement;
  logic signed [11:0] start_sum;

  assign displacement = depth_base + $signed({6'b000000, min_index});
  assign start_sum    = start_base + $signed({7'b0000000, min_index});

  always_comb begin
    if (min_index < center_low_lag)
      center_next = -$signed({1'b0, line_limit});
    else if (min_index >= center_high_lag)
      center_next = $signed({1'b0, line_limit});
    else
      center_next = displacement[7:0];

    if (min_index < start_low_lag)
      window_start_next = start_min;
    else if (min_index >= start_high_lag)
      window_start_next = start_max;
    else
      window_start_next = start_sum[9:0];
  end

  // RESULT PATH
  logic [17:0] sad_padded [0:63];        // lag j at j + 1, all ones around the array
  logic [64:0] result_word;
  logic        result_valid;
  logic        result_ready;
  logic        result_clk;
  logic        on_edge;

  always_comb begin
    for (int k = 0; k < 64; k++)
      sad_padded[k] = '1;
    for (int j = 0; j < LANE_LAGS; j++)
      sad_padded[j+1] = lag_sad[18*j +: 18];
  end

  assign on_edge     = min_index == 5'd0 || min_index == 5'(LANE_LAGS - 1);
  assign result_full = result_valid && !result_ready;

  clock_gate u_cg_result (
    .clk         (clk_core),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk)
    result_word <= {depth_last, sad_padded[{1'b0, min_index} + 6'd2], min_sad, sad_padded[{1'b0, min_index}], displacement[8:0], on_edge};

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      result_valid <= 1'b0;
    else if (update)
      result_valid <= 1'b1;
    else if (result_ready)
      result_valid <= 1'b0;

  skid_buffer #(
    .WIDTH (65)
  ) u_result (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_enable (scan_en),
    .in_valid    (result_valid),
    .in_ready    (result_ready),
    .in_data     (result_word),
    .out_valid   (res_valid),
    .out_ready   (res_ready),
    .out_data    ({res_last, res_data})
  );

  // STATUS
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      sts_busy <= 1'b0;
    else
      sts_busy <= load_open || bank_full != 2'b00 || seq_state != SEQ_IDLE || result_valid || res_valid;

  // CHECKS
  // The loop runs from the edge that samples a depth's last reference read
  // to the edge that samples the next depth's first, over cycles in which
  // the result path can take a result.
  logic [4:0] loop_cycles;
  logic       loop_open;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      loop_open   <= 1'b0;
      loop_cycles <= 5'd0;
    end else if (last_read && !depth_last) begin
      loop_open   <= 1'b1;
      loop_cycles <= 5'd0;
    end else if (loop_open) begin
      if (read_fire) begin
        loop_open <= 1'b0;
        assert (loop_cycles < 5'(LOOP_LIMIT))
          else $error("search-center loop took %0d cycles, limit %0d", loop_cycles + 1, LOOP_LIMIT);
      end else if (!result_full && loop_cycles != 5'd31) begin
        loop_cycles <= loop_cycles + 5'd1;
      end
    end

  always_ff @(posedge clk_core)
    if (rst_core_n)
      assert (!(load_write && read_fire && load_bank == proc_bank))
        else $error("bank %0d written and read in one cycle", load_bank);

endmodule
