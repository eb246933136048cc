// Round-robin choice among programs, starting after the previous choice
module cpb_timing_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  input  logic [5:0]       previous,
  output logic             found,
  output logic [5:0]       choice
);

  logic             found_above;
  logic [5:0]       choice_above;
  logic             found_any;
  logic [5:0]       choice_any;

  always_comb begin
    found_above = 1'b0;
    choice_above = '0;
    found_any = 1'b0;
    choice_any = '0;
    for (int p = WIDTH - 1; p >= 0; p--) begin
      if (request[p]) begin
        found_any = 1'b1;
        choice_any = 6'(p);
        if (6'(p) > previous) begin
          found_above = 1'b1;
          choice_above = 6'(p);
        end
      end
    end
  end

  assign found = found_any;
  assign choice = found_above ? choice_above : choice_any;

endmodule
