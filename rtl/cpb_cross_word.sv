// A word crosses from the sending clock to the receiving clock held in the sender's register
// and qualified by a toggle. The receiver flips its acknowledge toggle back once it has used
// the word, and only then may the sender load a new one. While either side is in reset the
// receiver holds its edge detector and reloads it on release, so a cleared toggle is never taken
// for a transfer.
module cpb_cross_word #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             send_clk,
  input  logic             send_reset,
  input  logic             receiver_in_reset,
  input  logic             echo_in_reset,
  input  logic             send,
  input  logic [WIDTH-1:0] send_word,
  output logic             send_ready,
  output logic             send_holding,
  output logic             send_done,

  input  logic             receive_clk,
  input  logic             receive_reset,
  input  logic             sender_in_reset,
  input  logic             acknowledge,
  output logic             received,
  output logic [WIDTH-1:0] received_word
);

  logic             toggle;
  logic             in_flight;
  logic             acknowledged;
  logic [WIDTH-1:0] word;
  logic             clear;
  logic             accept;

  logic             toggle_seen;
  logic             edge_seen;
  logic             acknowledge_toggle;
  logic             frozen;
  logic             frozen_last;

  // Sending side
  assign clear = receiver_in_reset | (send_reset & echo_in_reset);
  assign send_ready = ~send_reset & ~receiver_in_reset & ~echo_in_reset & ~in_flight & (acknowledged == toggle);
  assign accept = send & send_ready;
  assign send_done = in_flight & (acknowledged == toggle);
  assign send_holding = in_flight;

  // In its own reset the sender keeps the toggle and the word until the echo shows that the receiver is frozen.
  always_ff @(posedge send_clk) begin
    if (clear) begin
      toggle <= 1'b0;
      in_flight <= 1'b0;
    end else if (accept) begin
      toggle <= ~toggle;
      in_flight <= 1'b1;
    end else if (send_done) begin
      in_flight <= 1'b0;
    end
  end

  // Held word
  generate
    if (WIDTH >= 16) begin : g_gated
      logic gated_clk;

      cpb_clock_gate u_gate (
        .clk(send_clk),
        .enable(accept),
        .scan_en(scan_en),
        .in_reset(send_reset),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (accept) begin
          word <= send_word;
        end
      end
    end else begin : g_plain
      // A narrow word needs no clock gate, so scan_en has no load here.
      // verilator lint_off UNUSEDSIGNAL
      logic unused_scan_en;
      // verilator lint_on UNUSEDSIGNAL

      assign unused_scan_en = scan_en;

      always_ff @(posedge send_clk) begin
        if (accept) begin
          word <= send_word;
        end
      end
    end
  endgenerate

  cpb_sync u_acknowledge_sync (
    .clk(send_clk),
    .d(acknowledge_toggle),
    .q(acknowledged)
  );

  // Receiving side
  cpb_sync u_toggle_sync (
    .clk(receive_clk),
    .d(toggle),
    .q(toggle_seen)
  );

  assign frozen = receive_reset | sender_in_reset;
  assign received = ~frozen & ~frozen_last & (toggle_seen != edge_seen);
  assign received_word = word;

  always_ff @(posedge receive_clk) begin
    frozen_last <= frozen;
  end

  // Frozen: hold. First cycle after: reload without capturing. Otherwise follow the toggle.
  always_ff @(posedge receive_clk) begin
    if (!frozen && frozen_last) begin
      edge_seen <= toggle_seen;
      acknowledge_toggle <= toggle_seen;
    end else if (!frozen) begin
      edge_seen <= toggle_seen;
      if (acknowledge) begin
        acknowledge_toggle <= edge_seen;
      end
    end
  end

endmodule
