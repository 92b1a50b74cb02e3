// High in the step where rst_n rises with no rising clk edge since it fell.
module reset_edge (
  input  clk,
  input  rst_n,
  output early
);

  reg clk_before   = 1'b1;
  reg rst_n_before = 1'b0;
  reg seen         = 1'b0;   // a rising clk edge inside the present reset

  wire rose = clk && !clk_before;

  always @($global_clock) begin
    clk_before   <= clk;
    rst_n_before <= rst_n;
    seen         <= !rst_n && (seen || (rose && !rst_n_before));
  end

  assign early = rst_n && !rst_n_before && !seen;

endmodule
