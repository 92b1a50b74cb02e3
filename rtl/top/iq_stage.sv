// One bare register stage of the IQ bus.
module iq_stage #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk)
    q <= d;

endmodule
