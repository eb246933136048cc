// Reset synchronizer of one clock domain, built on plain flops
module cpb_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset,
  output logic reset_n
);

  // Both edges of the pin are taken on the clock, so every clock must run during reset.
  cpb_sync u_sync (
    .clk(clk),
    .d(reset_pin_n),
    .q(reset_n)
  );

  assign reset = ~reset_n;

endmodule
