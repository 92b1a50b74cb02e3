`timescale 1ns/1ps
// Read data in which a later release may differ from its reference, judged from the AHB inputs.
module read_mask #(
  parameter logic [31:0] REF_ID     = 32'h5AD0_0101,
  parameter logic [31:0] NEW_ID     = 32'h5AD0_0102,
  parameter int          ENABLE_BIT = 3
) (
  input  logic        clk,               // clk_ahb
  input  logic        rst_n,             // rst_ahb_n
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] ref_data,
  input  logic [31:0] new_data,
  output logic        id_excused,
  output logic        enable_excused
);

  localparam logic [9:0] ID_WORD         = 10'h000;
  localparam logic [9:0] INT_ENABLE_WORD = 10'h004;
  localparam logic [2:0] SIZE_WORD       = 3'b010;

  // BUS MODEL
  // The read data register loads at the end of a read's address phase and
  // holds until the next read, so a read's data stays on ahb_hrdata past its
  // data phase. The flags follow that register, not the data phase alone.
  logic selected;
  logic enable_write = 1'b0;             // data phase of a word write to INT_ENABLE
  logic enable_set   = 1'b0;             // INT_ENABLE[ENABLE_BIT] as the bus last wrote it
  logic enable_next;
  logic id_held      = 1'b0;             // ahb_hrdata holds a read of ID
  logic enable_held  = 1'b0;             // ahb_hrdata holds a read of INT_ENABLE with the bit set

  assign selected    = hsel && htrans[1] && hready;
  assign enable_next = enable_write ? hwdata[ENABLE_BIT] : enable_set;

  // The flags change with nonblocking assignments, so that a comparison at
  // the same clk_ahb edge still sees those of the cycle that the edge ends.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable_write <= 1'b0;
      enable_set   <= 1'b0;
      id_held      <= 1'b0;
      enable_held  <= 1'b0;
    end else begin
      enable_write <= selected && hwrite && hsize == SIZE_WORD && haddr[11:2] == INT_ENABLE_WORD;
      enable_set   <= enable_next;
      if (selected && !hwrite) begin
        id_held     <= haddr[11:2] == ID_WORD;
        enable_held <= haddr[11:2] == INT_ENABLE_WORD && enable_next;
      end
    end

  // EXCUSED VALUES
  // Only the exact pair is excused. Any other bit that differs in a masked
  // read is a difference like any other.
  assign id_excused     = id_held && ref_data === REF_ID && new_data === NEW_ID;
  assign enable_excused = enable_held && ref_data[ENABLE_BIT] === 1'b0
                          && new_data === (ref_data | (32'h1 << ENABLE_BIT));

endmodule
