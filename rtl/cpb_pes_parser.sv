// TS and PES parser. The first stage decodes the TS header of beat 0, checks the
// program's continuity counter and keeps the packet's payload start for the other
// beats. The second stage picks the PES header bytes out of each beat at their
// offsets from the payload start, saving them as they pass, and from them marks
// the ES payload lanes and reports the timestamps on the first ES beat.
module cpb_pes_parser
  import cpb_pkg::ingress_beat_t;
  import cpb_pkg::pes_beat_t;
#(
  parameter int PROGRAMS = 32
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                front_advance,
  input  logic [PROGRAMS-1:0] cfg_enable,
  input  ingress_beat_t       ingress_beat,
  output pes_beat_t           pes_beat,
  output logic                drop_disabled,
  output logic                cc_error_valid,
  output logic [5:0]          cc_error_program
);

  // Program state lookup
  logic [PROGRAMS-1:0] program_select;
  logic [PROGRAMS-1:0] cc_known;
  logic [3:0]          last_cc [PROGRAMS];
  logic                enabled;
  logic                known;
  logic [3:0]          expected_cc;

  always_comb begin
    expected_cc = 4'd0;
    for (int p = 0; p < PROGRAMS; p++) begin
      program_select[p] = ingress_beat.program_id == 6'(p);
      expected_cc = expected_cc | (last_cc[p] & {4{program_select[p]}});
    end
    expected_cc = expected_cc + 4'd1;
  end

  assign enabled = |(program_select & cfg_enable);
  assign known = |(program_select & cc_known);

  // TS header of beat 0
  logic       error_indicator;
  logic       pusi;
  logic [1:0] adaptation_control;
  logic [3:0] continuity;
  logic [7:0] adaptation_length;
  logic       discontinuity_flag;
  logic       has_payload;
  logic [7:0] payload_start;
  logic       cc_error;
  logic       first_beat;

  assign error_indicator = ingress_beat.data[15];
  assign pusi = ingress_beat.data[14];
  assign adaptation_control = ingress_beat.data[29:28];
  assign continuity = ingress_beat.data[27:24];
  assign adaptation_length = ingress_beat.data[39:32];
  assign discontinuity_flag = adaptation_control[1] & (adaptation_length != 8'd0) & ingress_beat.data[47];

  // An adaptation field of 183 bytes or more leaves no room for payload
  assign has_payload = adaptation_control[0] & (!adaptation_control[1] | (adaptation_length <= 8'd182));
  assign payload_start = adaptation_control[1] ? adaptation_length + 8'd5 : 8'd4;

  assign cc_error = enabled & known & has_payload & !error_indicator & !discontinuity_flag
                  & (continuity != expected_cc);
  assign first_beat = front_advance & ingress_beat.valid & (ingress_beat.index == 4'd0);

  // Continuity state per program
  // A packet with TEI set makes the counter unknown, as do reset and a disabled
  // program. The next packet with payload sets it without a check and counts as a
  // discontinuity, so bytes from before a disable never join those after it.
  for (genvar p = 0; p < PROGRAMS; p++) begin : g_program
    logic update;

    assign update = first_beat & program_select[p] & cfg_enable[p];

    always_ff @(posedge clk) begin
      if (reset) begin
        cc_known[p] <= 1'b0;
      end else if (update & (error_indicator | has_payload)) begin
        cc_known[p] <= cfg_enable[p] & !error_indicator;
      end else begin
        cc_known[p] <= cfg_enable[p] & cc_known[p];
      end
    end

    always_ff @(posedge clk) begin
      if (update & has_payload & !error_indicator) begin
        last_cc[p] <= continuity;
      end
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_disabled <= 1'b0;
      cc_error_valid <= 1'b0;
    end else begin
      drop_disabled <= first_beat & !enabled;
      cc_error_valid <= first_beat & cc_error;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat & cc_error) begin
      cc_error_program <= ingress_beat.program_id;
    end
  end

  // Stage 1 registers
  logic         stage1_valid;
  logic [5:0]   stage1_program;
  logic [3:0]   stage1_index;
  logic [127:0] stage1_data;
  logic         packet_enabled;
  logic         packet_payload;
  logic         packet_pusi;
  logic [7:0]   packet_start;
  logic         packet_discontinuity;
  logic [4:0]   packet_length_beat;
  logic [15:0]  packet_length_lane;
  logic [9:0]   packet_es_base;
  logic [9:0]   packet_es_room;
  logic [9:0]   packet_es_wrap;
  logic         stage1_clk;

  // Where the PES header length byte lies, and the ES start before that length is
  // added, worked out at beat 0 so that later beats only select and compare
  logic [8:0] length_position;
  logic [9:0] es_base;

  assign length_position = {1'b0, payload_start} + 9'd8;
  assign es_base = {2'b00, payload_start} + 10'd9;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (front_advance) begin
      stage1_valid <= ingress_beat.valid;
    end
  end

  cpb_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(front_advance & ingress_beat.valid),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_program <= ingress_beat.program_id;
    stage1_index <= ingress_beat.index;
    stage1_data <= ingress_beat.data;
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      packet_enabled <= enabled;
      packet_payload <= has_payload & !error_indicator;
      packet_pusi <= pusi;
      packet_start <= payload_start;
      packet_discontinuity <= error_indicator | cc_error | (enabled & has_payload & !known);
      packet_length_beat <= length_position[8:4];
      packet_length_lane <= 16'd1 << length_position[3:0];
      packet_es_base <= es_base;
      packet_es_room <= 10'd188 - es_base;
      packet_es_wrap <= 10'd512 - es_base;
    end
  end

  // PES header bytes
  // Offsets from the payload start of the bytes we read: the start code prefix,
  // the timestamp flags, the header length, then five PTS and five DTS bytes.
  localparam int FIELDS = 15;
  localparam int OFFSETS [FIELDS] = '{0, 1, 2, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18};

  logic [7:0] field [FIELDS];
  logic [7:0] saved [FIELDS];

  logic [7:0] length_byte;
  logic [7:0] header_length;

  always_comb begin
    length_byte = '0;
    for (int lane = 0; lane < 16; lane++) begin
      length_byte = length_byte | (stage1_data[8*lane +: 8] & {8{packet_length_lane[lane]}});
    end
  end

  assign header_length = (packet_length_beat == {1'b0, stage1_index}) ? length_byte : saved[4];

  for (genvar m = 0; m < FIELDS; m++) begin : g_field
    if (m == 4) begin : g_length
      assign field[m] = header_length;
    end else begin : g_byte
      logic [8:0] position;
      logic [3:0] lane;

      assign position = {1'b0, packet_start} + 9'(OFFSETS[m]);
      assign lane = position[3:0];
      assign field[m] = (position[8:4] == {1'b0, stage1_index}) ? stage1_data[8*lane +: 8] : saved[m];
    end
  end

  // Compare from the top bit down, with each bit's term formed in parallel
  function automatic logic less(input logic [9:0] first, input logic [9:0] second);
    logic [9:0] above_equal;
    less = 1'b0;
    for (int i = 0; i < 10; i++) begin
      above_equal[i] = &(~(first ^ second) | ~(10'h3FF << i + 1));
      less = less | (!first[i] && second[i] && above_equal[i]);
    end
  endfunction

  logic        prefix_ok;
  logic [1:0]  timestamp_flags;
  logic [9:0]  length_wide;
  logic [9:0]  beat_low;
  logic [9:0]  beat_high;
  logic        wrapped;
  logic        es_fits;
  logic        es_at_end;
  logic [3:0]  es_lane;
  logic        lengths_ok;
  logic        header_ok;
  logic        es_beat;
  logic        after_es_beat;
  logic [32:0] pts;
  logic [32:0] dts;

  assign prefix_ok = (field[0] == 8'h00) & (field[1] == 8'h00) & (field[2] == 8'h01);
  assign timestamp_flags = field[3][7:6];
  assign lengths_ok = !(timestamp_flags[1] & (header_length < 8'd5))
                    & !((timestamp_flags == 2'b11) & (header_length < 8'd10));

  // The ES start is the base plus the header length. Rather than adding, we compare
  // the length with limits kept in flops: the first offset of this beat and of the
  // next, 188, and 512. The start is a 9-bit sum, which wraps at 512 only in packets
  // whose adaptation field leaves no payload.
  assign length_wide = {2'b00, header_length};
  assign beat_low = {2'b00, stage1_index, 4'b0000} - packet_es_base;
  assign beat_high = {2'b00, stage1_index, 4'b0000} + 10'd16 - packet_es_base;
  assign wrapped = !less(length_wide, packet_es_wrap);
  assign es_fits = wrapped | (!packet_es_room[9] & !less(packet_es_room, length_wide));
  assign es_at_end = !wrapped & (length_wide == packet_es_room);
  assign es_lane = packet_es_base[3:0] + header_length[3:0];
  assign header_ok = prefix_ok & es_fits & lengths_ok;

  // Before the header length byte has passed, the saved copy is stale, but any
  // value puts the ES start past the current beat, so no lane is marked early.
  always_comb begin
    if (wrapped) begin
      after_es_beat = stage1_index != 4'd0;
      es_beat = stage1_index == 4'd0;
    end else begin
      after_es_beat = !beat_low[9] & less(length_wide, beat_low);
      es_beat = !after_es_beat & !beat_high[9] & less(length_wide, beat_high);
    end
  end

  assign pts = {field[5][3:1], field[6], field[7][7:1], field[8], field[9][7:1]};
  assign dts = {field[10][3:1], field[11], field[12][7:1], field[13], field[14][7:1]};

  // ES payload lanes
  logic       payload_valid;
  logic [3:0] payload_first;
  logic       payload_beat;
  logic       last_index;
  logic       discontinuity;
  logic       pes_start;

  assign payload_beat = stage1_index == packet_start[7:4];
  assign last_index = stage1_index == 4'd11;

  always_comb begin
    if (packet_pusi) begin
      payload_valid = packet_payload & header_ok & (after_es_beat | (es_beat & !es_at_end));
      payload_first = es_beat ? es_lane : 4'd0;
    end else begin
      payload_valid = packet_payload & (stage1_index >= packet_start[7:4]);
      payload_first = payload_beat ? packet_start[3:0] : 4'd0;
    end
  end

  // A bad PES header drops the whole payload, so its discontinuity goes on beat 11
  assign discontinuity = (stage1_index == 4'd0) ? packet_discontinuity
                       : last_index & packet_pusi & packet_payload & !header_ok & !packet_discontinuity;
  assign pes_start = packet_pusi & packet_payload & header_ok & es_beat;

  // Stage 2 registers
  logic        stage2_valid;
  logic [5:0]  stage2_program;
  logic [3:0]  stage2_index;
  logic [127:0] stage2_data;
  logic        stage2_payload_valid;
  logic [3:0]  stage2_payload_first;
  logic [3:0]  stage2_payload_last;
  logic        stage2_discontinuity;
  logic        stage2_pes_start;
  logic        stage2_pts_valid;
  logic [32:0] stage2_pts;
  logic [32:0] stage2_dts;
  logic        stage2_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else if (front_advance) begin
      stage2_valid <= stage1_valid & packet_enabled;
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
    stage2_program <= stage1_program;
    stage2_index <= stage1_index;
    stage2_data <= stage1_data;
    stage2_payload_valid <= payload_valid;
    stage2_payload_first <= payload_first;
    stage2_payload_last <= last_index ? 4'd11 : 4'd15;
    stage2_discontinuity <= discontinuity;
    stage2_pes_start <= pes_start;
    stage2_pts_valid <= timestamp_flags[1];
    stage2_pts <= pts;
    stage2_dts <= timestamp_flags[0] ? dts : pts;
  end

  // Saved header bytes
  // The header length is reset so that the early beats of the first packet
  // never compare against an unknown value in four-state simulation.
  for (genvar m = 0; m < FIELDS; m++) begin : g_saved
    if (m == 4) begin : g_length
      always_ff @(posedge stage2_clk) begin
        if (reset) begin
          saved[m] <= 8'd0;
        end else begin
          saved[m] <= field[m];
        end
      end
    end else begin : g_byte
      always_ff @(posedge stage2_clk) begin
        saved[m] <= field[m];
      end
    end
  end

  // PTS alone stands in for the DTS
  assign pes_beat.valid = stage2_valid;
  assign pes_beat.program_id = stage2_program;
  assign pes_beat.index = stage2_index;
  assign pes_beat.data = stage2_data;
  assign pes_beat.payload_valid = stage2_payload_valid;
  assign pes_beat.payload_first = stage2_payload_first;
  assign pes_beat.payload_last = stage2_payload_last;
  assign pes_beat.discontinuity = stage2_discontinuity;
  assign pes_beat.pes_start = stage2_pes_start;
  assign pes_beat.pts_valid = stage2_pts_valid;
  assign pes_beat.pts = stage2_pts;
  assign pes_beat.dts_valid = stage2_pts_valid;
  assign pes_beat.dts = stage2_dts;

endmodule
