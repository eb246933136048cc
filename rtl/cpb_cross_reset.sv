// Reset flags of one crossing: each side's view of the other's reset, and the sender's echo
module cpb_cross_reset (
  input  logic send_clk,
  input  logic send_reset_n,
  input  logic receive_clk,
  input  logic receive_reset_n,
  output logic sender_in_reset,
  output logic receiver_in_reset,
  output logic echo_in_reset
);

  logic send_reset_n_seen;
  logic receive_reset_n_seen;
  logic echo_reset_n;

  // Sender's reset at the receiver
  cpb_sync u_sender_seen (
    .clk(receive_clk),
    .d(send_reset_n),
    .q(send_reset_n_seen)
  );

  // Receiver's reset at the sender
  cpb_sync u_receiver_seen (
    .clk(send_clk),
    .d(receive_reset_n),
    .q(receive_reset_n_seen)
  );

  // The echo starts from the receiver's own flag, so it falls only after the receiver has seen the sender leave reset.
  cpb_sync u_echo (
    .clk(send_clk),
    .d(send_reset_n_seen),
    .q(echo_reset_n)
  );

  assign sender_in_reset = ~send_reset_n_seen;
  assign receiver_in_reset = ~receive_reset_n_seen;
  assign echo_in_reset = ~echo_reset_n;

endmodule
