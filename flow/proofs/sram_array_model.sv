// Array model of the merger's SRAM macro, for checkers that compare registers.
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

  // The BIST port is tied off by the wrapper, so only the functional port
  // is modelled.
  logic [31:0] array [256];
  logic [31:0] word;
  logic [31:0] written;

  assign written = (array[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK)
    if (A_MEN && A_WEN) begin
      array[A_ADDR] <= written;
      if (A_REN)
        word <= written;
    end else if (A_MEN && A_REN) begin
      word <= array[A_ADDR];
    end

  assign A_DOUT = word;

endmodule
