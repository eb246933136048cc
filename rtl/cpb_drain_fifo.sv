// Drain FIFO and drain port. Words that find the port and its two spill
// registers free, with nothing stored ahead of them, go straight to the port.
// The rest are written to the two register files, with their program, offset and
// byte range kept once per burst in a small queue. A burst is a run of words of
// one program at consecutive offsets, full but for the first and last. The files
// are read only when the port registers can surely take the word a cycle later,
// so drain_ready steers the port registers and nothing else.
module cpb_drain_fifo #(
  parameter int ENTRIES = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Gathered word
  input  logic         word_valid,
  input  logic         word_cont,
  input  logic [5:0]   word_program,
  input  logic [27:0]  word_offset,
  input  logic [3:0]   word_first,
  input  logic [3:0]   word_last,
  input  logic [127:0] word_data,
  output logic [4:0]   bursts_queued,

  // Register files
  output logic         ram_write_enable,
  output logic [5:0]   ram_write_address,
  output logic [127:0] ram_write_data,
  output logic         ram_read_enable,
  output logic [5:0]   ram_read_address,
  input  logic [127:0] ram_read_data,

  // Drain port
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [5:0]   drain_program,
  output logic [27:0]  drain_offset,
  output logic [3:0]   drain_first,
  output logic [3:0]   drain_last,
  output logic [127:0] drain_data,
  output logic         accept
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  typedef struct packed {
    logic [5:0]  program_id;
    logic [27:0] offset;
    logic [3:0]  first;
    logic [3:0]  last;
  } side_t;

  typedef struct packed {
    side_t        side;
    logic [127:0] data;
  } word_t;

  typedef struct packed {
    side_t      side;
    logic [3:0] count;
  } burst_t;

  side_t word_side;

  assign word_side = '{program_id: word_program, offset: word_offset, first: word_first, last: word_last};

  // Port and spill registers, in order port, spill 0, spill 1
  logic  port_valid;
  logic  spill0_valid;
  logic  spill1_valid;
  word_t port_word;
  word_t spill0_word;
  word_t spill1_word;
  logic  [1:0] held;

  assign held = 2'(port_valid) + 2'(spill0_valid) + 2'(spill1_valid);

  // Register file state
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored;
  logic       read_valid;
  side_t      read_side;

  // Burst queue and the burst being read out
  burst_t                burst [ENTRIES];
  logic [INDEX_BITS-1:0] queue_head;
  logic [INDEX_BITS-1:0] queue_tail;
  logic [INDEX_BITS:0]   queue_used;
  logic                  tail_open;
  logic [3:0]            tail_count;
  logic                  current_valid;
  burst_t                current;

  // Where the gathered word goes
  logic bypass;
  logic store;
  logic merge;
  logic read;
  logic current_done;
  logic current_load;

  assign bypass = word_valid && stored == 7'd0 && !read_valid && held != 2'd3;
  assign store = word_valid && !bypass;
  assign read = stored != 7'd0 && current_valid && 3'(held) + 3'(read_valid) <= 3'd2;
  assign current_done = read && current.count == 4'd1;
  assign current_load = (!current_valid || current_done) && queue_used != '0;
  assign merge = store && word_cont && tail_open && !(current_load && queue_used == (INDEX_BITS + 1)'(1));

  assign ram_write_enable = store;
  assign ram_write_address = write_pointer;
  assign ram_write_data = word_data;
  assign ram_read_enable = read;
  assign ram_read_address = read_pointer;
  assign bursts_queued = 5'(queue_used);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(store);
      read_pointer <= read_pointer + 6'(read);
      stored <= stored + 7'(store) - 7'(read);
      read_valid <= read;
    end
  end

  // Burst queue. A continuing word joins the burst at the tail while that
  // burst is still queued and ended on lane 15.
  logic [INDEX_BITS-1:0] tail_index;

  assign tail_index = queue_tail - INDEX_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
      tail_open <= 1'b0;
      tail_count <= '0;
    end else begin
      queue_head <= queue_head + INDEX_BITS'(current_load);
      queue_tail <= queue_tail + INDEX_BITS'(store && !merge);
      queue_used <= queue_used + (INDEX_BITS + 1)'(store && !merge) - (INDEX_BITS + 1)'(current_load);
      if (store) begin
        tail_open <= word_last == 4'd15;
        tail_count <= merge ? tail_count + 4'd1 : 4'd1;
      end else if (word_valid || (current_load && queue_used == (INDEX_BITS + 1)'(1))) begin
        tail_open <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_burst
    logic   push_here;
    logic   merge_here;
    logic   burst_clk;
    burst_t entry;

    assign push_here = store && !merge && queue_tail == INDEX_BITS'(e);
    assign merge_here = merge && tail_index == INDEX_BITS'(e);

    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(push_here || merge_here),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(burst_clk)
    );

    always_ff @(posedge burst_clk) begin
      if (merge_here) begin
        entry.side.last <= word_last;
        entry.count <= tail_count + 4'd1;
      end else begin
        entry <= '{side: word_side, count: 4'd1};
      end
    end

    assign burst[e] = entry;
  end

  // Burst being read out, one word per read
  logic current_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else if (current_load) begin
      current_valid <= 1'b1;
    end else if (current_done) begin
      current_valid <= 1'b0;
    end
  end

  cpb_clock_gate u_current_gate (
    .clk(clk),
    .enable(current_load || read),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (current_load) begin
      current <= burst[queue_head];
    end else begin
      current.side.offset <= current.side.offset + 28'd1;
      current.side.first <= 4'd0;
      current.count <= current.count - 4'd1;
    end
  end

  logic read_side_clk;

  cpb_clock_gate u_read_side_gate (
    .clk(clk),
    .enable(read),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(read_side_clk)
  );

  always_ff @(posedge read_side_clk) begin
    read_side <= current.side;
    if (current.count != 4'd1) begin
      read_side.last <= 4'd15;
    end
  end

  // Word arriving at the port registers this cycle
  logic  incoming_valid;
  word_t incoming;

  assign incoming_valid = read_valid || bypass;
  assign incoming = read_valid ? '{side: read_side, data: ram_read_data} : '{side: word_side, data: word_data};

  // Port registers
  logic move;
  logic port_load;
  logic spill0_load;
  logic spill1_load;
  logic port_clk;
  logic spill0_clk;
  logic spill1_clk;

  assign accept = port_valid && drain_ready;
  assign move = !port_valid || drain_ready;
  assign port_load = move && (spill0_valid || incoming_valid);
  assign spill0_load = accept ? spill0_valid && (spill1_valid || incoming_valid) : port_valid && !spill0_valid && incoming_valid;
  assign spill1_load = accept ? spill1_valid && incoming_valid : spill0_valid && !spill1_valid && incoming_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      spill0_valid <= 1'b0;
      spill1_valid <= 1'b0;
    end else begin
      if (move) begin
        port_valid <= spill0_valid || incoming_valid;
      end
      if (accept) begin
        if (spill0_valid) begin
          spill0_valid <= spill1_valid || incoming_valid;
        end
        if (spill1_valid) begin
          spill1_valid <= incoming_valid;
        end
      end else begin
        if (port_valid && !spill0_valid) begin
          spill0_valid <= incoming_valid;
        end
        if (spill0_valid && !spill1_valid) begin
          spill1_valid <= incoming_valid;
        end
      end
    end
  end

  cpb_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(port_clk)
  );

  cpb_clock_gate u_spill0_gate (
    .clk(clk),
    .enable(spill0_load),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(spill0_clk)
  );

  cpb_clock_gate u_spill1_gate (
    .clk(clk),
    .enable(spill1_load),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(spill1_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= spill0_valid ? spill0_word : incoming;
  end

  always_ff @(posedge spill0_clk) begin
    spill0_word <= accept && spill1_valid ? spill1_word : incoming;
  end

  always_ff @(posedge spill1_clk) begin
    spill1_word <= incoming;
  end

  assign drain_valid = port_valid;
  assign drain_program = port_word.side.program_id;
  assign drain_offset = port_word.side.offset;
  assign drain_first = port_word.side.first;
  assign drain_last = port_word.side.last;
  assign drain_data = port_word.data;

  // Checks start one cycle after the first synchronized reset, because a random start state is not one the
  // logic can reach
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
    @(posedge clk iff reset === 1'b1);
    @(posedge clk);
    checks_armed = 1'b1;
  end

  // Space checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(incoming_valid && held == 2'd3 && !drain_ready));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(store && stored == 7'd64));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(store && !merge && queue_used == (INDEX_BITS + 1)'(ENTRIES)));

endmodule
