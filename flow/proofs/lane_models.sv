// Proof models of the kit cells that the lane instantiates.

// CLOCK GATE
// The kit's latch is open while CLK is low, and GCLK is CLK gated by it.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic state;

  always_latch
    if (!CLK)
      state = GATE || SCE;

  assign GCLK = CLK && state;

endmodule

// SRAM MACRO
// The kit's port behaviour with the array left out: a read loads the word
// that the harness gives as the array's word at A_ADDR, a write with A_REN
// high loads the written word, and otherwise the output holds.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  logic [47:0] array_word;   // driven by the harness
  logic [47:0] word;

  always_ff @(posedge A_CLK)
    if (A_MEN && A_WEN) begin
      if (A_REN)
        word <= (array_word & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      word <= array_word;
    end

  assign A_DOUT = word;

endmodule
