// Release 1.6's 256x48 wrapper beside a mutated copy, on the same inputs.
module sram_bist_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_data_code,
  input  logic [1:0]  bist_mask_code,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect_code,
  input  logic        bist_clear,
  input  logic [47:0] array_word     // the array's word at the selected address
);

  logic [47:0] released_read_data, mutant_read_data;
  logic        released_bist_fail, mutant_bist_fail;

  sram_256x48 u_released (
    .clk, .rst_n, .test_enable, .test_mode, .enable, .write, .address, .write_data,
    .bist_enable, .bist_access, .bist_write, .bist_address, .bist_data_code, .bist_mask_code,
    .bist_compare, .bist_expect_code, .bist_clear,
    .read_data (released_read_data),
    .bist_fail (released_bist_fail)
  );

  sram_256x48_mutant #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk, .rst_n, .test_enable, .test_mode, .enable, .write, .address, .write_data,
    .bist_enable, .bist_access, .bist_write, .bist_address, .bist_data_code, .bist_mask_code,
    .bist_compare, .bist_expect_code, .bist_clear,
    .read_data (mutant_read_data),
    .bist_fail (mutant_bist_fail)
  );

  // Both macros take the same pins but a read enable, which does not reach
  // the kit's array, so their arrays stay equal and one word serves both.
  assign u_released.u_macro.array_word = array_word;
  assign u_mutant.u_macro.array_word   = array_word;

  logic first;

  initial_step u_initial_step (.first);

  // START
  // Both copies power up alike, at free values.
`define SAME(path) (u_released.path == u_mutant.path)

  always_comb
    if (first)
      assume (`SAME(read_data) && `SAME(read_done) && `SAME(u_macro.word) &&
              `SAME(u_cg_register.u_cell.state) && `SAME(u_cg_compare.u_cell.state) &&
              `SAME(compare_first) && `SAME(compare_second) && `SAME(expect_first) &&
              `SAME(expect_second) && `SAME(bist_fail));

  // FUNCTIONAL MODE
  // test_enable is the lane's scan_en, 1 only while a chain shifts, and
  // test_mode is 1 only in the scan modes.
  always_comb
    assume (!test_mode);

`ifdef FUNCTIONAL_MODE
  always_comb
    assume (!test_enable);
`endif

  // PORT RULE
  // A BIST access only with the BIST enable high, and a functional access
  // only with it low. The controller gives the first. The top gives the
  // second, since it starts a test only with the block idle and holds
  // rf_ready low until the test ends.
`ifdef PORT_RULE
  always_comb
    assume ((!bist_access || bist_enable) && (!enable || !bist_enable));
`endif

  // PORTS
  always_comb begin
    assert (released_read_data == mutant_read_data);
    assert (released_bist_fail == mutant_bist_fail);
  end

endmodule
