// Ring row of a rewound drain offset, (offset / 256) mod ROWS, three bits a cycle
module cpb_drain_recover #(
  parameter int ROWS = 21,
  parameter int ROW_BITS = 5
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                start,
  input  logic [5:0]          start_program,
  input  logic [23:0]         start_value,
  output logic                busy,
  output logic                done,
  output logic [5:0]          done_program,
  output logic [ROW_BITS-1:0] done_row
);

  localparam int STEPS = 3;
  localparam int CYCLES = 24 / STEPS;

  logic [23:0]         value;
  logic [3:0]          cycles_left;
  logic [ROW_BITS-1:0] remainder;
  logic [ROW_BITS-1:0] remainder_next;
  logic [ROW_BITS:0]   partial;
  logic                step;
  logic                work_clk;

  // Long division by the constant, most significant bit first
  always_comb begin
    remainder_next = remainder;
    for (int i = 0; i < STEPS; i++) begin
      partial = {remainder_next, value[23 - i]};
      if (partial >= (ROW_BITS + 1)'(ROWS)) begin
        partial = partial - (ROW_BITS + 1)'(ROWS);
      end
      remainder_next = partial[ROW_BITS-1:0];
    end
  end

  assign step = busy && cycles_left != 4'd0;
  assign done = busy && cycles_left == 4'd0;
  assign done_row = remainder;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  cpb_clock_gate u_gate (
    .clk(clk),
    .enable(start || step),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (start) begin
      value <= start_value;
      remainder <= '0;
      cycles_left <= 4'(CYCLES);
      done_program <= start_program;
    end else begin
      value <= value << STEPS;
      remainder <= remainder_next;
      cycles_left <= cycles_left - 4'd1;
    end
  end

endmodule
