// Start-code scanner. The first stage reads the program's last three ES bytes,
// which a PES start or a discontinuity clears, and writes back the last three ES
// bytes of this beat, so the next beat of the program sees them at once. The
// second stage looks for 00 00 01 followed by an access unit delimiter in the
// carry and the beat's ES lanes, and marks the first one with the start code's
// first byte as the boundary.
module cpb_scanner
  import cpb_pkg::pes_beat_t;
  import cpb_pkg::scan_beat_t;
#(
  parameter int PROGRAMS = 32
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                front_advance,
  input  logic [PROGRAMS-1:0] cfg_codec,
  input  pes_beat_t           pes_beat,
  output scan_beat_t          scan_beat
);

  // Carry lookup
  // A cleared carry holds 0xFF bytes, which can never be part of a start code.
  logic [PROGRAMS-1:0]    program_select;
  logic [24*PROGRAMS-1:0] carry;
  logic [23:0]            carry_read;
  logic                   codec;
  logic                   clear;
  logic [23:0]            carry_in;

  always_comb begin
    carry_read = 24'd0;
    for (int p = 0; p < PROGRAMS; p++) begin
      program_select[p] = pes_beat.program_id == 6'(p);
      carry_read = carry_read | (carry[24*p +: 24] & {24{program_select[p]}});
    end
  end

  assign codec = |(program_select & cfg_codec);
  assign clear = pes_beat.pes_start | pes_beat.discontinuity;
  assign carry_in = clear ? 24'hFF_FFFF : carry_read;

  // Last three ES bytes after this beat, oldest in the top byte
  logic [3:0]  last;
  logic [3:0]  span;
  logic [7:0]  byte_last;
  logic [7:0]  byte_before;
  logic [7:0]  byte_third;
  logic [3:0]  lane_before;
  logic [3:0]  lane_third;
  logic [23:0] carry_out;

  assign last = pes_beat.payload_last;
  assign span = pes_beat.payload_last - pes_beat.payload_first;
  assign byte_last = pes_beat.data[8*last +: 8];
  // The lanes wrap within the beat, so a short span reads a defined byte that is not used
  assign lane_before = last - 4'd1;
  assign lane_third = last - 4'd2;
  assign byte_before = pes_beat.data[8*lane_before +: 8];
  assign byte_third = pes_beat.data[8*lane_third +: 8];

  always_comb begin
    if (!pes_beat.payload_valid) begin
      carry_out = carry_in;
    end else if (span == 4'd0) begin
      carry_out = {carry_in[15:0], byte_last};
    end else if (span == 4'd1) begin
      carry_out = {carry_in[7:0], byte_before, byte_last};
    end else begin
      carry_out = {byte_third, byte_before, byte_last};
    end
  end

  // Carry per program
  for (genvar p = 0; p < PROGRAMS; p++) begin : g_program
    logic        carry_clk;
    logic [23:0] value;

    cpb_clock_gate u_carry_gate (
      .clk(clk),
      .enable(front_advance & pes_beat.valid & (pes_beat.payload_valid | clear) & program_select[p]),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      if (reset) begin
        value <= 24'hFF_FFFF;
      end else begin
        value <= carry_out;
      end
    end

    assign carry[24*p +: 24] = value;
  end

  // Stage 1 registers
  logic       stage1_valid;
  pes_beat_t  stage1_beat;
  logic       stage1_codec;
  logic [2:0] carry_zero;
  logic       carry_one;
  logic       stage1_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (front_advance) begin
      stage1_valid <= pes_beat.valid;
    end
  end

  cpb_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(front_advance & pes_beat.valid),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_beat <= pes_beat;
    stage1_codec <= codec;
    carry_zero[2] <= carry_in[23:16] == 8'h00;
    carry_zero[1] <= carry_in[15:8] == 8'h00;
    carry_zero[0] <= carry_in[7:0] == 8'h00;
    carry_one <= carry_in[7:0] == 8'h01;
  end

  // Byte classes per lane
  // Only lanes up to 13 can start a start code, and lane 15 only ends one.
  logic [13:0] lane_zero;
  logic [14:0] lane_one;
  logic [15:0] lane_delimiter;
  logic [15:0] lane_payload;

  assign lane_payload = {16{stage1_beat.payload_valid}}
                      & (16'hFFFF << stage1_beat.payload_first)
                      & (16'hFFFF >> (4'd15 - stage1_beat.payload_last));

  for (genvar x = 0; x < 16; x++) begin : g_lane
    assign lane_delimiter[x] = stage1_codec ? (stage1_beat.data[8*x+1 +: 6] == 6'd35)
                                            : (stage1_beat.data[8*x +: 5] == 5'd9);
    if (x < 15) begin : g_one
      assign lane_one[x] = stage1_beat.data[8*x +: 8] == 8'h01;
    end
    if (x < 14) begin : g_zero
      assign lane_zero[x] = stage1_beat.data[8*x +: 8] == 8'h00;
    end
  end

  // Stream window
  // Window position i stands for lane i - 3: the lane itself from the first ES
  // lane on, and the carried bytes in the three places before it. The distance
  // counts the places from position i up to the first ES lane.
  logic [16:0] window_zero;
  logic [17:2] window_one;

  for (genvar i = 0; i < 17; i++) begin : g_window_zero
    logic [5:0] distance;
    logic       carried;

    assign distance = {2'b00, stage1_beat.payload_first} + 6'd3 - 6'(i);
    assign carried = ((distance == 6'd1) & carry_zero[0])
                   | ((distance == 6'd2) & carry_zero[1])
                   | ((distance == 6'd3) & carry_zero[2]);
    if (i < 3) begin : g_carried
      assign window_zero[i] = carried;
    end else begin : g_lane
      assign window_zero[i] = (distance[5] | (distance == 6'd0)) ? lane_zero[i - 3] : carried;
    end
  end

  for (genvar i = 2; i < 18; i++) begin : g_window_one
    logic [5:0] distance;
    logic       carried;

    assign distance = {2'b00, stage1_beat.payload_first} + 6'd3 - 6'(i);
    assign carried = (distance == 6'd1) & carry_one;
    if (i < 3) begin : g_carried
      assign window_one[i] = carried;
    end else begin : g_lane
      assign window_one[i] = (distance[5] | (distance == 6'd0)) ? lane_one[i - 3] : carried;
    end
  end

  // First delimiter of the beat
  logic [15:0] match;
  logic [3:0]  match_lane;
  logic [3:0]  match_rank;
  logic [1:0]  unit_back;

  for (genvar x = 0; x < 16; x++) begin : g_match
    assign match[x] = lane_payload[x] & lane_delimiter[x] & window_one[x + 2] & window_zero[x + 1] & window_zero[x];
  end

  always_comb begin
    match_lane = 4'd0;
    for (int x = 15; x >= 0; x--) begin
      if (match[x]) begin
        match_lane = 4'(x);
      end
    end
  end

  assign match_rank = match_lane - stage1_beat.payload_first;
  assign unit_back = (match_rank < 4'd3) ? 2'(4'd3 - match_rank) : 2'd0;

  // Stage 2 registers
  logic       stage2_valid;
  // verilator lint_off UNUSEDSIGNAL
  // Its valid bit is unused, because stage2_valid is the reset copy
  pes_beat_t  stage2_beat;
  // verilator lint_on UNUSEDSIGNAL
  logic       stage2_unit_start;
  logic [1:0] stage2_unit_back;
  logic [3:0] stage2_unit_lane;
  logic       stage2_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else if (front_advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  cpb_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(front_advance & stage1_valid),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_beat <= stage1_beat;
    stage2_unit_start <= |match;
    stage2_unit_back <= unit_back;
    stage2_unit_lane <= match_lane - 4'd3;
  end

  assign scan_beat.valid = stage2_valid;
  assign scan_beat.program_id = stage2_beat.program_id;
  assign scan_beat.index = stage2_beat.index;
  assign scan_beat.data = stage2_beat.data;
  assign scan_beat.payload_valid = stage2_beat.payload_valid;
  assign scan_beat.payload_first = stage2_beat.payload_first;
  assign scan_beat.payload_last = stage2_beat.payload_last;
  assign scan_beat.discontinuity = stage2_beat.discontinuity;
  assign scan_beat.pes_start = stage2_beat.pes_start;
  assign scan_beat.pts_valid = stage2_beat.pts_valid;
  assign scan_beat.pts = stage2_beat.pts;
  assign scan_beat.dts_valid = stage2_beat.dts_valid;
  assign scan_beat.dts = stage2_beat.dts;
  assign scan_beat.unit_start = stage2_unit_start;
  assign scan_beat.unit_back = stage2_unit_back;
  assign scan_beat.unit_lane = stage2_unit_lane;

endmodule
