// The released 256x48 wrapper beside a mutated copy, on the same inputs.
module sram_miter (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic [47:0] array_word     // the array's word at address
);

  logic [47:0] released_read_data, mutant_read_data;

  sram_256x48 u_released (
    .clk, .test_enable, .enable, .write, .address, .write_data,
    .read_data (released_read_data)
  );

  sram_256x48_mutant #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk, .test_enable, .enable, .write, .address, .write_data,
    .read_data (mutant_read_data)
  );

  // Both macros take the same pins but A_REN, and A_REN does not reach the
  // kit's array, so their arrays stay equal and one word serves both.
  assign u_released.u_macro.array_word = array_word;
  assign u_mutant.u_macro.array_word   = array_word;

  logic first;

  initial_step u_initial_step (.first);

  // START
  // Nothing in the wrapper is reset. Both copies power up alike.
`define SAME(path) (u_released.path == u_mutant.path)

  always_comb
    if (first)
      assume (`SAME(read_data) && `SAME(read_done) && `SAME(u_macro.word) && `SAME(u_cg_register.u_cell.state));

  // FUNCTIONAL MODE
  // The lane ties test_enable to scan_en, which is 1 only while a chain
  // shifts.
`ifdef FUNCTIONAL_MODE
  always_comb
    assume (!test_enable);
`endif

  // PORTS
  always_comb
    assert (released_read_data == mutant_read_data);

  // MACRO PINS
  always_comb begin
    assert (!u_released.u_macro.A_BIST_EN && !u_mutant.u_macro.A_BIST_EN);
    assert (u_released.u_macro.A_BM == '1 && u_mutant.u_macro.A_BM == '1);
  end

endmodule
