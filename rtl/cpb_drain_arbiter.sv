// Round-robin pick: the lowest request above the last grant, else the lowest request
module cpb_drain_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] choice;

  // Positions above the one-hot last grant; none when last is zero
  assign above = ~((last << 1) - WIDTH'(1));
  assign masked = request & above;
  assign choice = masked != '0 ? masked : request;
  assign grant = choice & (~choice + WIDTH'(1));

endmodule
