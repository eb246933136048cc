// Acked offsets of the drain port, their change notices and the lookup port.
// Every word the memory writer takes moves its program's acked offset to the end
// of the word, unless the program is held after a rewind, whose stale words leave
// it alone until the last of them is gone and it moves to the drain offset. A
// rewind that moves the drain offset back caps acked at the AU start. Changed
// programs are flagged and reported one a cycle, round robin.
module cpb_drain_acked #(
  parameter int PROGRAMS = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   accept,
  input  logic [5:0]             accept_program,
  input  logic [27:0]            accept_offset,
  input  logic [3:0]             accept_last,
  input  logic [PROGRAMS-1:0]    held,
  input  logic [PROGRAMS-1:0]    hold_end,
  input  logic [PROGRAMS*32-1:0] drain_offsets,
  input  logic                   rewind_move,
  input  logic [PROGRAMS-1:0]    rewind_program,
  input  logic [31:0]            rewind_offset,
  output logic                   acked_valid,
  output logic [5:0]             acked_program,
  input  logic [5:0]             query_program,
  output logic [31:0]            query_offset
);

  // Word taken by the memory writer
  logic        taken_valid;
  logic [5:0]  taken_program;
  logic [31:0] taken_last_byte;
  logic [31:0] taken_end;
  logic        taken_clk;

  cpb_clock_gate u_taken_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(taken_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= accept;
    end
  end

  always_ff @(posedge taken_clk) begin
    taken_program <= accept_program;
    taken_last_byte <= {accept_offset, accept_last};
  end

  assign taken_end = taken_last_byte + 32'd1;

  // Acked offsets
  logic [31:0]         acked [PROGRAMS];
  logic [PROGRAMS-1:0] taken_hit;
  logic [PROGRAMS-1:0] change;
  logic [31:0]         rewind_acked;
  logic [31:0]         rewind_base;
  logic [31:0]         rewind_distance;
  logic [31:0]         rewind_capped;

  always_comb begin
    for (int p = 0; p < PROGRAMS; p++) begin
      taken_hit[p] = taken_valid && taken_program == 6'(p) && !held[p];
    end
  end

  always_comb begin
    rewind_acked = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      rewind_acked = rewind_acked | (rewind_program[p] ? acked[p] : '0);
    end
  end

  // A word taken last cycle counts before the cap
  assign rewind_base = (taken_hit & rewind_program) != '0 ? taken_end : rewind_acked;
  assign rewind_distance = rewind_base - rewind_offset;
  assign rewind_capped = rewind_distance != '0 && !rewind_distance[31] ? rewind_offset : rewind_base;

  for (genvar p = 0; p < PROGRAMS; p++) begin : g_program
    logic        rewind_hit;
    logic        acked_clk;
    logic [31:0] offset;

    assign rewind_hit = rewind_move && rewind_program[p];
    assign change[p] = rewind_hit || hold_end[p] || taken_hit[p];

    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(change[p]),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(acked_clk)
    );

    always_ff @(posedge acked_clk) begin
      if (reset) begin
        offset <= '0;
      end else if (rewind_hit) begin
        offset <= rewind_capped;
      end else if (hold_end[p]) begin
        offset <= drain_offsets[p*32 +: 32];
      end else begin
        offset <= taken_end;
      end
    end

    assign acked[p] = offset;
  end

  // Change notices
  logic [PROGRAMS-1:0] pending;
  logic [PROGRAMS-1:0] last_notice;
  logic [PROGRAMS-1:0] notice;
  logic [5:0]          notice_program;

  cpb_drain_arbiter #(
    .WIDTH(PROGRAMS)
  ) u_notice_arbiter (
    .request(pending),
    .last(last_notice),
    .grant(notice)
  );

  always_comb begin
    notice_program = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      notice_program = notice_program | (notice[p] ? 6'(p) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      last_notice <= '0;
      acked_valid <= 1'b0;
      acked_program <= '0;
    end else begin
      pending <= (pending & ~notice) | change;
      acked_valid <= pending != '0;
      if (pending != '0) begin
        last_notice <= notice;
        acked_program <= notice_program;
      end
    end
  end

  // Lookup
  always_ff @(posedge clk) begin
    query_offset <= '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (query_program == 6'(p)) begin
        query_offset <= acked[p];
      end
    end
  end

endmodule
