// Proof models of the kit cells that release 1.6's lane instantiates.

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
// The kit's port behaviour with both ports and the array left out. A_BIST_EN
// selects the pins of one port, as in the kit's model. A read loads the word
// that the harness gives as the array's word at the selected address, a
// write with the read enable high loads the written word merged under the
// mask, and otherwise the output holds.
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

  // PORT SELECT
  logic        port_clk;
  logic        men;
  logic        wen;
  logic        ren;
  logic [47:0] din;
  logic [47:0] bm;

  assign port_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men      = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen      = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren      = A_BIST_EN ? A_BIST_REN : A_REN;
  assign din      = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm       = A_BIST_EN ? A_BIST_BM : A_BM;

  // OUTPUT
  always_ff @(posedge port_clk)
    if (men && wen) begin
      if (ren)
        word <= (array_word & ~bm) | (din & bm);
    end else if (men && ren) begin
      word <= array_word;
    end

  assign A_DOUT = word;

endmodule
