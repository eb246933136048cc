// The core's saturating status counters and the read path behind the core registers.
// Event pulses are registered once and then counted, global drops in four counters and
// per-program events in one clock-gated group per program. A read takes three cycles:
// address, local select with the packer and descriptor lookups in flight, and the final
// word, which stays unchanged until the next read.
module cpb_counters #(
  parameter int PROGRAMS = 32
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            drop_tag,
  input  logic            drop_sync,
  input  logic            drop_framing,
  input  logic            drop_disabled,
  input  logic            cc_error_valid,
  input  logic [5:0]      cc_error_program,
  input  logic            au_done_valid,
  input  logic [5:0]      au_done_program,
  input  logic            overflow_valid,
  input  logic [5:0]      overflow_program,
  input  logic            underflow_valid,
  input  logic [5:0]      underflow_program,

  input  logic [4*33-1:0] stc_base,
  input  logic [3:0]      stc_arrived,

  output logic [5:0]      offset_query_program,
  input  logic [31:0]     offset_query_value,
  output logic [5:0]      held_query_program,
  input  logic [10:0]     held_query_value,

  input  logic            read_valid,
  input  logic [8:0]      read_address,
  output logic            read_done,
  output logic [31:0]     read_data
);

  logic [3:0]  drop_pulse;
  logic        cc_error_pulse;
  logic [5:0]  cc_error_index;
  logic        au_done_pulse;
  logic [5:0]  au_done_index;
  logic        overflow_pulse;
  logic [5:0]  overflow_index;
  logic        underflow_pulse;
  logic [5:0]  underflow_index;

  logic [15:0]            drop_count [4];
  logic [40*PROGRAMS-1:0] program_counts;

  logic        address_valid;
  logic [8:0]  address;
  logic [39:0] program_word;
  logic [32:0] stc_word;
  logic [31:0] local_word;
  logic        local_clk;
  logic        select_valid;
  logic        select_lookup;
  logic        select_offset;
  logic [31:0] select_word;
  logic        data_clk;

  // Event registers
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_pulse <= '0;
      cc_error_pulse <= 1'b0;
      au_done_pulse <= 1'b0;
      overflow_pulse <= 1'b0;
      underflow_pulse <= 1'b0;
    end else begin
      drop_pulse <= {drop_disabled, drop_framing, drop_sync, drop_tag};
      cc_error_pulse <= cc_error_valid;
      au_done_pulse <= au_done_valid;
      overflow_pulse <= overflow_valid;
      underflow_pulse <= underflow_valid;
    end
  end

  always_ff @(posedge clk) begin
    cc_error_index <= cc_error_program;
    au_done_index <= au_done_program;
    overflow_index <= overflow_program;
    underflow_index <= underflow_program;
  end

  // Drop counters: DROP_TAG, DROP_SYNC, DROP_FRAMING, DROP_DISABLED
  generate
    for (genvar i = 0; i < 4; i++) begin : g_drop
      logic        count_clk;
      logic [7:0]  count_low;
      logic [7:0]  count_high;
      logic        count_low_full;

      cpb_clock_gate u_gate (
        .clk(clk),
        .enable(drop_pulse[i]),
        .scan_en(scan_en),
        .in_reset(reset),
        .gated_clk(count_clk)
      );

      // Two bytes with a registered carry keep the increment chain short at 851 ps.
      always_ff @(posedge count_clk) begin
        if (reset) begin
          count_low <= '0;
          count_high <= '0;
          count_low_full <= 1'b0;
        end else if (drop_pulse[i] && !count_low_full) begin
          count_low <= count_low + 8'd1;
          count_low_full <= count_low == 8'hFE;
        end else if (drop_pulse[i] && count_high != 8'hFF) begin
          count_low <= '0;
          count_high <= count_high + 8'd1;
          count_low_full <= 1'b0;
        end
      end

      assign drop_count[i] = {count_high, count_low};
    end
  endgenerate

  // Per-program counters
  generate
    for (genvar p = 0; p < PROGRAMS; p++) begin : g_program
      logic        au_hit;
      logic        cc_error_hit;
      logic        overflow_hit;
      logic        underflow_hit;
      logic        count_clk;
      logic [7:0]  aus_low;
      logic [7:0]  aus_high;
      logic        aus_low_full;
      logic [7:0]  cc_errors;
      logic [7:0]  overflows;
      logic [7:0]  underflows;
      logic [8:0]  cc_errors_next;
      logic [8:0]  overflows_next;
      logic [8:0]  underflows_next;

      assign au_hit = au_done_pulse & (au_done_index == 6'(p));
      assign cc_error_hit = cc_error_pulse & (cc_error_index == 6'(p));
      assign overflow_hit = overflow_pulse & (overflow_index == 6'(p));
      assign underflow_hit = underflow_pulse & (underflow_index == 6'(p));

      cpb_clock_gate u_gate (
        .clk(clk),
        .enable(au_hit | cc_error_hit | overflow_hit | underflow_hit),
        .scan_en(scan_en),
        .in_reset(reset),
        .gated_clk(count_clk)
      );

      // The carry out of each increment marks a full counter, so one chain serves both.
      assign cc_errors_next = {1'b0, cc_errors} + 9'd1;
      assign overflows_next = {1'b0, overflows} + 9'd1;
      assign underflows_next = {1'b0, underflows} + 9'd1;

      always_ff @(posedge count_clk) begin
        if (reset) begin
          aus_low <= '0;
          aus_high <= '0;
          aus_low_full <= 1'b0;
          cc_errors <= '0;
          overflows <= '0;
          underflows <= '0;
        end else begin
          // AUs count in two bytes as the drops do.
          if (au_hit && !aus_low_full) begin
            aus_low <= aus_low + 8'd1;
            aus_low_full <= aus_low == 8'hFE;
          end else if (au_hit && aus_high != 8'hFF) begin
            aus_low <= '0;
            aus_high <= aus_high + 8'd1;
            aus_low_full <= 1'b0;
          end
          if (cc_error_hit && !cc_errors_next[8]) begin
            cc_errors <= cc_errors_next[7:0];
          end
          if (overflow_hit && !overflows_next[8]) begin
            overflows <= overflows_next[7:0];
          end
          if (underflow_hit && !underflows_next[8]) begin
            underflows <= underflows_next[7:0];
          end
        end
      end

      assign program_counts[40*p +: 40] = {underflows, overflows, cc_errors, aus_high, aus_low};
    end
  endgenerate

  // Read, first stage: address
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address <= '0;
    end else if (read_valid) begin
      address <= read_address;
    end
  end

  assign offset_query_program = address[7:2];
  assign held_query_program = address[7:2];

  // Read, second stage: local select while the lookups answer
  always_comb begin
    program_word = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (address[7:2] == 6'(p)) begin
        program_word = program_counts[40*p +: 40];
      end
    end
  end

  assign stc_word = stc_base[33*address[2:1] +: 33];

  // Word addresses: 0x018 to 0x01F STC_NOW, 0x020 to 0x023 drops, 0x100 and up per program
  always_comb begin
    if (address[8]) begin
      if (address[0]) begin
        local_word = {8'd0, program_word[39:16]};
      end else begin
        local_word = {16'd0, program_word[15:0]};
      end
    end else if (address[5]) begin
      local_word = {16'd0, drop_count[address[1:0]]};
    end else if (address[0]) begin
      local_word = {stc_arrived[address[2:1]], 30'd0, stc_word[32]};
    end else begin
      local_word = stc_word[31:0];
    end
  end

  cpb_clock_gate u_local_gate (
    .clk(clk),
    .enable(address_valid),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(local_clk)
  );

  always_ff @(posedge local_clk) begin
    if (address_valid) begin
      select_word <= local_word;
      select_lookup <= address[8] & address[1];
      select_offset <= address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= address_valid;
    end
  end

  // Read, third stage: the word that crosses to hclk
  cpb_clock_gate u_data_gate (
    .clk(clk),
    .enable(select_valid),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(data_clk)
  );

  // The word is held through reset: hclk may be about to take it.
  always_ff @(posedge data_clk) begin
    if (select_valid) begin
      if (!select_lookup) begin
        read_data <= select_word;
      end else if (select_offset) begin
        read_data <= offset_query_value;
      end else begin
        read_data <= {21'd0, held_query_value};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= select_valid;
    end
  end

endmodule
