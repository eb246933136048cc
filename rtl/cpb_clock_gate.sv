// Clock gate wrapper: ICG cell, opened by scan shift and by the domain's reset
module cpb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic in_reset,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable | in_reset),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
