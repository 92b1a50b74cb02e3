// The released memory test controller beside a mutated copy, on the same inputs.
module controller_miter (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic start
);

  logic first;

  initial_step u_initial_step (.first);

`define OUTPUTS(copy) \
  logic       copy``_busy, copy``_bist_enable, copy``_access, copy``_write, copy``_compare, copy``_clear; \
  logic [7:0] copy``_address; \
  logic [1:0] copy``_data_code, copy``_mask_code, copy``_expect_code;

  `OUTPUTS(released)
  `OUTPUTS(mutant)

`define PORTS(copy) \
    .clk, .rst_n, .test_enable, .start, \
    .busy        (copy``_busy), \
    .bist_enable (copy``_bist_enable), \
    .access      (copy``_access), \
    .write       (copy``_write), \
    .address     (copy``_address), \
    .data_code   (copy``_data_code), \
    .mask_code   (copy``_mask_code), \
    .compare     (copy``_compare), \
    .expect_code (copy``_expect_code), \
    .clear       (copy``_clear)

  mbist_controller u_released (`PORTS(released));

  mbist_controller_mutant u_mutant (`PORTS(mutant));

  // START
  // Every register has a reset. Only the gate latches power up free, alike
  // in both copies.
  always_comb
    if (first) begin
      assume (!rst_n);
      assume (u_released.u_cg_sequence.u_cell.state == u_mutant.u_cg_sequence.u_cell.state);
    end

  // PORTS
  always_comb begin
    assert (released_busy == mutant_busy);
    assert (released_bist_enable == mutant_bist_enable);
    assert (released_access == mutant_access);
    assert (released_write == mutant_write);
    assert (released_address == mutant_address);
    assert (released_data_code == mutant_data_code);
    assert (released_mask_code == mutant_mask_code);
    assert (released_compare == mutant_compare);
    assert (released_expect_code == mutant_expect_code);
    assert (released_clear == mutant_clear);
  end

endmodule
