// Ingress port and FIFO. Every beat is registered straight off the pins, checked
// for framing, tag and sync byte, and written to the FIFO as it arrives, but the
// reader only sees a packet once its last beat is in, and a dropped packet is
// undone by moving the write pointer back. The reader issues a read of the head
// entry every cycle, so a held front pipeline simply re-reads the same entry and
// the macro's read latency costs no bubble and no skid register.
module cpb_ingress
  import cpb_pkg::ingress_beat_t;
#(
  parameter int PROGRAMS = 32
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [5:0]    in_program,
  input  logic [127:0]  in_data,
  input  logic          front_advance,
  output ingress_beat_t ingress_beat,
  output logic          drop_tag,
  output logic          drop_sync,
  output logic          drop_framing
);

  // Port registers
  logic         port_valid;
  logic         port_ready;
  logic         port_sop;
  logic         port_eop;
  logic [5:0]   port_program;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_sop <= in_sop;
    port_eop <= in_eop;
    port_program <= in_program;
    port_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= in_ready;
    end
  end

  // Framing state
  logic       packet_open;
  logic       packet_drop;
  logic       stray;
  logic [3:0] beat_count;
  logic [7:0] write_pointer;
  logic [7:0] commit_pointer;
  logic [7:0] read_pointer;

  logic         accept;
  logic         tag_bad;
  logic         sync_bad;
  logic         last_beat;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic         framing_error;
  logic         tag_error;
  logic         sync_error;
  logic         next_open;
  logic         next_drop;
  logic         next_stray;
  logic [3:0]   next_count;
  logic [7:0]   next_write_pointer;
  logic [7:0]   next_commit_pointer;

  assign accept = port_valid & port_ready;
  assign tag_bad = port_program >= 6'(PROGRAMS);
  assign sync_bad = port_data[7:0] != 8'h47;
  assign last_beat = beat_count == 4'd11;

  // The tag takes the place of the sync byte, which is known to be 0x47
  assign write_data = port_sop ? {port_data[127:8], 2'b00, port_program} : port_data;
  assign write_address = port_sop ? commit_pointer[6:0] : write_pointer[6:0];

  // Framing checks
  always_comb begin
    framing_error = 1'b0;
    tag_error = 1'b0;
    sync_error = 1'b0;
    write_enable = 1'b0;
    next_open = packet_open;
    next_drop = packet_drop;
    next_stray = stray;
    next_count = beat_count;
    next_write_pointer = write_pointer;
    next_commit_pointer = commit_pointer;

    // A start of packet discards whatever packet is open and begins a new one
    if (accept && port_sop) begin
      framing_error = packet_open | port_eop;
      tag_error = tag_bad;
      sync_error = !tag_bad & sync_bad;
      write_enable = !(tag_bad | sync_bad | port_eop);
      next_write_pointer = commit_pointer + 8'(write_enable);
      next_open = !port_eop;
      next_drop = tag_bad | sync_bad;
      next_stray = port_eop;
      next_count = 4'd1;
    end else if (accept && !packet_open) begin
      // A run of stray beats counts as one framing drop, and as none when it
      // follows a framing error that already closed the packet.
      framing_error = !stray;
      next_stray = 1'b1;
    end else if (accept && (port_eop != last_beat)) begin
      framing_error = 1'b1;
      next_write_pointer = commit_pointer;
      next_open = 1'b0;
      next_stray = 1'b1;
    end else if (accept) begin
      write_enable = !packet_drop;
      next_write_pointer = write_pointer + 8'(write_enable);
      next_count = beat_count + 4'd1;
      next_open = !last_beat;
      next_commit_pointer = last_beat ? next_write_pointer : commit_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
      packet_drop <= 1'b0;
      stray <= 1'b0;
      beat_count <= 4'd0;
      write_pointer <= 8'd0;
      commit_pointer <= 8'd0;
      drop_tag <= 1'b0;
      drop_sync <= 1'b0;
      drop_framing <= 1'b0;
    end else begin
      packet_open <= next_open;
      packet_drop <= next_drop;
      stray <= next_stray;
      beat_count <= next_count;
      write_pointer <= next_write_pointer;
      commit_pointer <= next_commit_pointer;
      drop_tag <= tag_error;
      drop_sync <= sync_error;
      drop_framing <= framing_error;
    end
  end

  // Ready with room for three beats in flight
  // A beat taken while in_ready is high reaches the FIFO two cycles later, and
  // in_ready itself acts a cycle late, so we stop at 125 of 128 entries.
  logic [7:0] fill;

  assign fill = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= fill <= 8'd125;
    end
  end

  // Reader
  logic         read_pending;
  logic         load_beat;
  logic [7:0]   read_next;
  logic         read_issue;
  logic [3:0]   read_index;
  logic [127:0] read_data;
  logic         beat_valid;
  logic [5:0]   beat_program;
  logic [3:0]   beat_index;
  logic [127:0] beat_data;

  assign load_beat = read_pending & (!beat_valid | front_advance);
  assign read_next = read_pointer + 8'(load_beat);
  assign read_issue = read_next != commit_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 8'd0;
      read_pending <= 1'b0;
      read_index <= 4'd0;
      beat_valid <= 1'b0;
    end else begin
      read_pointer <= read_next;
      read_pending <= read_issue;
      if (load_beat) begin
        read_index <= (read_index == 4'd11) ? 4'd0 : read_index + 4'd1;
      end
      beat_valid <= load_beat | (beat_valid & !front_advance);
    end
  end

  // FIFO macros, low and high halves of the beat
  for (genvar k = 0; k < 2; k++) begin : g_ram
    cpb_rf_128x64 u_ram (
      .clk(clk),
      .read_enable(read_issue),
      .read_address(read_next[6:0]),
      .read_data(read_data[64*k +: 64]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[64*k +: 64])
    );
  end

  // Output beat
  logic beat_clk;

  cpb_clock_gate u_beat_gate (
    .clk(clk),
    .enable(load_beat),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_index <= read_index;
    beat_data <= read_data;
    if (read_index == 4'd0) begin
      beat_program <= read_data[5:0];
    end
  end

  assign ingress_beat.valid = beat_valid;
  assign ingress_beat.program_id = beat_program;
  assign ingress_beat.index = beat_index;
  assign ingress_beat.data = beat_data;

  // Checks start one cycle after the first synchronized reset, because a random start state is not one the
  // logic can reach
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
    @(posedge clk iff reset === 1'b1);
    @(posedge clk);
    checks_armed = 1'b1;
  end

  // FIFO bounds
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) fill <= 8'd128);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) (commit_pointer - read_pointer) <= fill);

endmodule
