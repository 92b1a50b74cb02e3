// Proof models of the kit cells that the merger instantiates.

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
// The output register's next value is chosen by the miter from the pins of
// both copies, so the array itself is not modelled.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] next_word;    // driven by the miter
  logic [31:0] word;

  always_ff @(posedge A_CLK)
    word <= next_word;

  assign A_DOUT = word;

endmodule
