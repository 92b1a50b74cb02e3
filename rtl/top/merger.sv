// Two line buffers that restore line order and drain results to the output.
module merger (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            claim_valid,
  input  logic            claim_buffer,
  input  logic [1:0]      claim_lane,
  output logic [1:0][3:0] slot_free,     // [buffer][lane]

  input  logic            write_valid,
  input  logic            write_buffer,
  input  logic [1:0]      write_lane,
  input  logic [5:0]      write_depth,
  input  logic            write_last,
  input  logic [31:0]     write_data,

  output logic            out_valid,
  input  logic            out_ready,
  output logic [31:0]     out_data,
  output logic            out_last
);

  localparam int FIFO_DEPTH = 4;

  // SLOT STATE
  // A slot is line 4k+i of lane i in buffer k mod 2. Its word count and
  // completion flag live in flops, and the drain follows the count, so a
  // line streams out while it is still being written.
  logic [1:0][3:0]      slot_used;
  logic [1:0][3:0]      slot_done;
  logic [1:0][3:0][6:0] slot_count;

  // DRAIN POINTER
  logic       drain_buffer;
  logic [1:0] drain_lane;
  logic [5:0] drain_depth;
  logic [6:0] drain_count;
  logic       drain_ready;
  logic       drain_final;
  logic       write_blocks;
  logic       credit;
  logic       issue;

  assign drain_count  = slot_count[drain_buffer][drain_lane];
  assign drain_ready  = 7'(drain_depth) < drain_count;
  assign drain_final  = slot_done[drain_buffer][drain_lane] && 7'(drain_depth) + 7'd1 == drain_count;
  assign write_blocks = write_valid && write_buffer == drain_buffer;
  assign issue        = drain_ready && credit && !write_blocks;

  assign slot_free = ~slot_used;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_used <= '0;
      slot_done <= '0;
    end else begin
      if (claim_valid)
        slot_used[claim_buffer][claim_lane] <= 1'b1;
      if (write_valid && write_last)
        slot_done[write_buffer][write_lane] <= 1'b1;
      if (issue && drain_final) begin
        slot_used[drain_buffer][drain_lane] <= 1'b0;
        slot_done[drain_buffer][drain_lane] <= 1'b0;
      end
    end

  // Gates that feed reset flops also open in reset, so that a simulator
  // that sees no reset edge at time zero still clears the bank.
  for (genvar b = 0; b < 2; b++) begin : gen_slot_buffer
    for (genvar i = 0; i < 4; i++) begin : gen_slot_lane
      logic slot_write;
      logic slot_release;
      logic count_clk;

      assign slot_write   = write_valid && write_buffer == 1'(b) && write_lane == 2'(i);
      assign slot_release = issue && drain_final && drain_buffer == 1'(b) && drain_lane == 2'(i);

      clock_gate u_cg_count (
        .clk         (clk),
        .enable      (slot_write || slot_release || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n)
        if (!rst_n)
          slot_count[b][i] <= '0;
        else if (slot_write)
          slot_count[b][i] <= 7'(write_depth) + 7'd1;
        else
          slot_count[b][i] <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drain_buffer <= 1'b0;
      drain_lane   <= '0;
    end else if (issue && drain_final) begin
      {drain_buffer, drain_lane} <= {drain_buffer, drain_lane} + 3'd1;
    end

  logic drain_clk;

  clock_gate u_cg_drain (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n)
    if (!rst_n)
      drain_depth <= '0;
    else if (drain_final)
      drain_depth <= '0;
    else
      drain_depth <= drain_depth + 6'd1;

  // LINE BUFFERS
  // A write takes the buffer in its cycle; a read of the same buffer waits.
  logic [1:0][31:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    logic       take_write;
    logic       take_read;
    logic [7:0] address;

    assign take_write = write_valid && write_buffer == 1'(b);
    assign take_read  = issue && drain_buffer == 1'(b);
    assign address    = take_write ? {write_lane, write_depth} : {drain_lane, drain_depth};

    sram_256x32 u_sram (
      .clk        (clk),
      .enable     (take_write || take_read),
      .write      (take_write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[b])
    );
  end

  // READ RETURN
  // Read data reaches the wrapper's register two edges after the address, so
  // the buffer and last flag follow in two stages beside it.
  logic       return1_valid;
  logic       return1_buffer;
  logic       return1_last;
  logic       return2_valid;
  logic       return2_buffer;
  logic       return2_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= issue;
      return2_valid <= return1_valid;
    end

  always_ff @(posedge clk) begin
    return1_buffer <= drain_buffer;
    return1_last   <= drain_final;
    return2_buffer <= return1_buffer;
    return2_last   <= return1_last;
  end

  // OUTPUT FIFO
  // Reads are issued only against free FIFO entries, counting those in
  // flight, so that the drain streams one word a cycle without overflow.
  logic [FIFO_DEPTH-1:0][32:0] fifo_entry;
  logic [1:0]                  fifo_write;
  logic [1:0]                  fifo_read;
  logic [2:0]                  fifo_count;
  logic                        fifo_push;
  logic                        fifo_pop;
  logic                        skid_in_ready;
  logic [2:0]                  committed;

  assign fifo_push = return2_valid;
  assign fifo_pop  = fifo_count != '0 && skid_in_ready;
  assign committed = fifo_count + 3'(return1_valid) + 3'(return2_valid);
  assign credit    = committed < 3'(FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_write <= fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : gen_fifo
    logic entry_clk;

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (fifo_push && fifo_write == 2'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      fifo_entry[e] <= {return2_last, read_data[return2_buffer]};
  end

  // OUTPUT STAGE
  skid_buffer #(.WIDTH(33)) u_out_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (fifo_count != '0),
    .in_ready    (skid_in_ready),
    .in_data     (fifo_entry[fifo_read]),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    ({out_last, out_data})
  );

  // CHECKS
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(fifo_push && !fifo_pop && fifo_count == 3'(FIFO_DEPTH)))
      else $error("merger output FIFO overflow");
      assert (!(claim_valid && slot_used[claim_buffer][claim_lane]))
      else $error("merger slot claimed twice");
      assert (!(write_valid && !slot_used[write_buffer][write_lane]))
      else $error("merger write to an unclaimed slot");
    end

endmodule
