// High in the first step of a proof.
module initial_step (
  output first
);

  assign first = $initstate;

endmodule
