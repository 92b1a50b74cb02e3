// Core reset synchronizer with asynchronous assertion and a two-flop release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_release (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan needs direct control of every reset, so the synchronizer is bypassed.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
