// The four system time clocks count on stc_clk: a 9-bit extension from 0 to 299 and a 33-bit
// base that steps when the extension wraps. A load arrives from the register file once per
// STC_LOAD write. Each counter sends its base to the core copy after every step and every load,
// and sends it again whenever the core or the counter has left reset.
module cpb_stc (
  input  logic            scan_en,

  input  logic            hclk,
  input  logic            hclk_reset_n,
  input  logic            hclk_reset,
  input  logic            load_send,
  input  logic [3:0]      load_mask,
  input  logic [4*33-1:0] load_base,
  input  logic [4*9-1:0]  load_extension,
  output logic            load_ready,
  output logic            load_holding,
  output logic            stc_in_reset,

  input  logic            stc_clk,
  input  logic            stc_reset_n,
  input  logic            stc_reset,

  input  logic            core_clk,
  input  logic            core_reset_n,
  input  logic            core_reset,
  output logic [4*33-1:0] stc_base,
  output logic [3:0]      stc_arrived
);

  logic       hclk_in_reset_at_stc;
  logic       hclk_echo_in_reset;
  logic       load_received;
  logic [3:0] load_word;
  logic       load_done;

  logic       core_in_reset_at_stc;
  logic       stc_echo_in_reset;
  logic       stc_in_reset_at_core;

  // Load crossing from hclk
  cpb_cross_reset u_load_reset (
    .send_clk(hclk),
    .send_reset_n(hclk_reset_n),
    .receive_clk(stc_clk),
    .receive_reset_n(stc_reset_n),
    .sender_in_reset(hclk_in_reset_at_stc),
    .receiver_in_reset(stc_in_reset),
    .echo_in_reset(hclk_echo_in_reset)
  );

  // STC_BASE words stay unchanged in the register file while load_holding is high.
  cpb_cross_word #(
    .WIDTH(4)
  ) u_load_cross (
    .scan_en(scan_en),
    .send_clk(hclk),
    .send_reset(hclk_reset),
    .receiver_in_reset(stc_in_reset),
    .echo_in_reset(hclk_echo_in_reset),
    .send(load_send),
    .send_word(load_mask),
    .send_ready(load_ready),
    .send_holding(load_holding),
    .send_done(load_done),
    .receive_clk(stc_clk),
    .receive_reset(stc_reset),
    .sender_in_reset(hclk_in_reset_at_stc),
    .acknowledge(1'b1),
    .received(load_received),
    .received_word(load_word)
  );

  // Completion is seen by load_ready, not by this pulse.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_load_done;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_load_done = load_done;

  // Value crossings to the core
  cpb_cross_reset u_core_reset_flags (
    .send_clk(stc_clk),
    .send_reset_n(stc_reset_n),
    .receive_clk(core_clk),
    .receive_reset_n(core_reset_n),
    .sender_in_reset(stc_in_reset_at_core),
    .receiver_in_reset(core_in_reset_at_stc),
    .echo_in_reset(stc_echo_in_reset)
  );

  generate
    for (genvar n = 0; n < 4; n++) begin : g_stc
      logic [8:0]  extension;
      logic [32:0] base;
      logic        load;
      logic        wrap;
      logic        base_clk;
      logic        dirty;
      logic        value_ready;
      logic        value_received;
      logic [32:0] value_word;
      logic        copy_clk;
      logic [32:0] copy;
      logic        value_holding;
      logic        value_done;

      assign load = load_received & load_word[n];
      assign wrap = extension >= 9'd299;

      // Counter
      always_ff @(posedge stc_clk) begin
        if (stc_reset) begin
          extension <= '0;
        end else if (load) begin
          extension <= load_extension[9*n +: 9];
        end else if (wrap) begin
          extension <= '0;
        end else begin
          extension <= extension + 9'd1;
        end
      end

      cpb_clock_gate u_base_gate (
        .clk(stc_clk),
        .enable(load | wrap),
        .scan_en(scan_en),
        .in_reset(stc_reset),
        .gated_clk(base_clk)
      );

      always_ff @(posedge base_clk) begin
        if (stc_reset) begin
          base <= '0;
        end else if (load) begin
          base <= load_base[33*n +: 33];
        end else if (wrap) begin
          base <= base + 33'd1;
        end
      end

      // A step or load that meets a send in the same cycle keeps dirty set, so the newer base follows.
      always_ff @(posedge stc_clk) begin
        if (stc_reset || core_in_reset_at_stc || load || wrap) begin
          dirty <= 1'b1;
        end else if (value_ready) begin
          dirty <= 1'b0;
        end
      end

      cpb_cross_word #(
        .WIDTH(33)
      ) u_value_cross (
        .scan_en(scan_en),
        .send_clk(stc_clk),
        .send_reset(stc_reset),
        .receiver_in_reset(core_in_reset_at_stc),
        .echo_in_reset(stc_echo_in_reset),
        .send(dirty),
        .send_word(base),
        .send_ready(value_ready),
        .send_holding(value_holding),
        .send_done(value_done),
        .receive_clk(core_clk),
        .receive_reset(core_reset),
        .sender_in_reset(stc_in_reset_at_core),
        .acknowledge(1'b1),
        .received(value_received),
        .received_word(value_word)
      );

      // Completion is seen by value_ready, not by these.
      // verilator lint_off UNUSEDSIGNAL
      logic unused_value;
      // verilator lint_on UNUSEDSIGNAL

      assign unused_value = value_holding | value_done;

      // Core copy
      cpb_clock_gate u_copy_gate (
        .clk(core_clk),
        .enable(value_received),
        .scan_en(scan_en),
        .in_reset(core_reset),
        .gated_clk(copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        if (core_reset) begin
          copy <= '0;
        end else if (value_received) begin
          copy <= value_word;
        end
      end

      assign stc_base[33*n +: 33] = copy;

      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          stc_arrived[n] <= 1'b0;
        end else if (value_received) begin
          stc_arrived[n] <= 1'b1;
        end
      end
    end
  endgenerate

endmodule
