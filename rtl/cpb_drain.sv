// Drain engine. A round-robin pick chooses a program whose copy of the write
// offset WO shows bytes beyond its drain offset D, and the issue stage reads up
// to eight words of it, one bank read a cycle, with the packer's rewind reads
// first. Read data is gathered into one register at the east end three cycles
// after a bank takes the request, then goes through the drain FIFO, or past it
// when it is empty, to the port. A rewind that moves D back holds the program
// until every word issued before it has left the port.
module cpb_drain
  import cpb_pkg::BANKS;
#(
  parameter int PROGRAMS = 32
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Packer
  input  logic                    wo_update_valid,
  input  logic [5:0]              wo_update_program,
  input  logic [31:0]             wo_update_offset,
  input  logic                    rewind_valid,
  input  logic [5:0]              rewind_program,
  input  logic [31:0]             rewind_offset,
  input  logic                    rewind_read_valid,
  input  logic [3:0]              rewind_read_bank,
  input  logic [7:0]              rewind_read_row,
  output logic                    rewind_read_ready,
  output logic                    rewind_data_valid,
  output logic [127:0]            rewind_data,
  input  logic                    word_hold_valid,
  input  logic [5:0]              word_hold_program,
  output logic                    release_valid,
  output logic [5:0]              release_program,
  output logic [9:0]              release_word,

  // Bank read ports
  output logic [BANKS-1:0]        read_valid,
  output logic [7:0]              read_row,
  input  logic [BANKS-1:0]        read_ready,
  input  logic [BANKS-1:0]        read_data_valid,
  input  logic [BANKS*128-1:0]    read_data,

  // Timing manager
  output logic                    acked_valid,
  output logic [5:0]              acked_program,
  input  logic [5:0]              acked_query_program,
  output logic [31:0]             acked_query_offset,

  // Drain link
  output logic                    drain_valid,
  input  logic                    drain_ready,
  output logic [5:0]              drain_program,
  output logic [27:0]             drain_offset,
  output logic [3:0]              drain_first,
  output logic [3:0]              drain_last,
  output logic [127:0]            drain_data
);

  localparam int ROWS = 256 / PROGRAMS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam bit ROWS_POWER2 = (ROWS & (ROWS - 1)) == 0;
  localparam int BURST = 8;
  localparam int ENTRIES = 16;

  typedef struct packed {
    logic        rewind;
    logic [7:0]  row;
    logic [5:0]  program_id;
    logic [27:0] offset;
    logic [3:0]  first;
    logic [3:0]  last;
    logic        cont;
  } request_t;

  typedef struct packed {
    logic [5:0]  program_id;
    logic [27:0] offset;
    logic [3:0]  first;
    logic [3:0]  last;
    logic        cont;
  } side_t;

  // Rewind, taken the cycle after the packer makes it
  logic                rewind_taken;
  logic [PROGRAMS-1:0] rewind_taken_program;
  logic [31:0]         rewind_taken_offset;
  logic                rewind_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      rewind_taken <= 1'b0;
    end else begin
      rewind_taken <= rewind_valid;
    end
  end

  cpb_clock_gate u_rewind_gate (
    .clk(clk),
    .enable(rewind_valid),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(rewind_clk)
  );

  always_ff @(posedge rewind_clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      rewind_taken_program[p] <= rewind_program == 6'(p);
    end
    rewind_taken_offset <= rewind_offset;
  end

  // Per-program offsets: WO copy, D, and the ring row of D
  logic [31:0]         write_offset [PROGRAMS];
  logic [31:0]         read_offset [PROGRAMS];
  logic [ROW_BITS-1:0] ring_row [PROGRAMS];
  logic [PROGRAMS-1:0] same_word;
  logic [PROGRAMS-1:0] eligible;
  logic [PROGRAMS-1:0] held;
  logic [PROGRAMS-1:0] blocked;
  logic [PROGRAMS-1:0] hold_end;
  logic [PROGRAMS-1:0] row_stale;
  logic [PROGRAMS-1:0] move_hit;
  logic [PROGRAMS-1:0] recover_hit;
  logic [PROGRAMS*32-1:0] read_offsets;

  // Word counts: issued, taken at the port, and still between issue and gather
  logic [6:0] issue_count;
  logic [6:0] accept_count;
  logic [6:0] outstanding;
  logic [2:0] pipe_words;
  logic [4:0] bursts_queued;
  logic       issue;
  logic       accept;
  logic       gather_drain;

  assign outstanding = issue_count - accept_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count <= '0;
      accept_count <= '0;
      pipe_words <= '0;
    end else begin
      issue_count <= issue_count + 7'(issue);
      accept_count <= accept_count + 7'(accept);
      pipe_words <= pipe_words + 3'(issue) - 3'(gather_drain);
    end
  end

  // Issue stage signals used by the per-program registers
  logic [31:0]         offset_issue_next;
  logic [ROW_BITS-1:0] row_issue_next;
  logic [PROGRAMS-1:0] current;
  logic                moving;
  logic [PROGRAMS-1:0] moving_program;
  logic [31:0]         moving_offset;
  logic [ROW_BITS-1:0] recover_row;

  for (genvar p = 0; p < PROGRAMS; p++) begin : g_program
    logic                wo_enable;
    logic                wo_clk;
    logic [31:0]         written;
    logic                read_enable;
    logic                read_clk;
    logic [31:0]         offset;
    logic [ROW_BITS-1:0] row;

    // WO copy. The packer sends a rewind together with a WO update that
    // already counts it, so the rewind itself leaves WO alone.
    assign wo_enable = wo_update_valid && wo_update_program == 6'(p);

    cpb_clock_gate u_wo_gate (
      .clk(clk),
      .enable(wo_enable),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(wo_clk)
    );

    always_ff @(posedge wo_clk) begin
      if (reset) begin
        written <= '0;
      end else begin
        written <= wo_update_offset;
      end
    end

    assign write_offset[p] = written;

    // D and its ring row
    assign move_hit[p] = moving && moving_program[p];
    assign read_enable = move_hit[p] || recover_hit[p] || (issue && current[p]);

    cpb_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_enable),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (reset) begin
        offset <= '0;
        row <= '0;
      end else if (move_hit[p]) begin
        offset <= moving_offset;
        if (ROWS_POWER2) begin
          row <= moving_offset[8 +: ROW_BITS];
        end
      end else if (recover_hit[p]) begin
        row <= recover_row;
      end else begin
        offset <= offset_issue_next;
        row <= row_issue_next;
      end
    end

    assign read_offset[p] = offset;
    assign ring_row[p] = row;
    assign read_offsets[p*32 +: 32] = offset;

    // Bytes to send: WO beyond D, and D known to be final
    assign same_word[p] = write_offset[p][31:4] == read_offset[p][31:4];
    assign eligible[p] = !(same_word[p] && write_offset[p][3:0] == read_offset[p][3:0]) && !blocked[p]
                         && !row_stale[p];
  end

  // Hold after a rewind that moved D back, until the port has taken every
  // word issued before it. Those words may carry bytes at or past the new D.
  logic [6:0] hold_until [PROGRAMS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      if (reset) begin
        held[p] <= 1'b0;
      end else if (move_hit[p]) begin
        held[p] <= 1'b1;
      end else if (hold_end[p]) begin
        held[p] <= 1'b0;
      end
      if (move_hit[p]) begin
        hold_until[p] <= issue_count;
      end
    end
  end

  // A program issues nothing while it is held, nor while the packer holds a
  // word of it that filled before its lanes below S came back. The packer's
  // hold arrives here together with the first WO update beyond that word.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      if (reset) begin
        blocked[p] <= 1'b0;
      end else begin
        blocked[p] <= move_hit[p] || (held[p] && !hold_end[p]) || (word_hold_valid && word_hold_program == 6'(p));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PROGRAMS; p++) begin
      hold_end[p] = held[p] && accept_count == hold_until[p];
    end
  end

  // Round-robin pick, refreshed whenever its program stops being eligible
  logic                pick_valid;
  logic [PROGRAMS-1:0] pick;
  logic [PROGRAMS-1:0] pick_last;
  logic [PROGRAMS-1:0] grant;
  logic                take;
  logic                pick_load;

  cpb_drain_arbiter #(
    .WIDTH(PROGRAMS)
  ) u_pick_arbiter (
    .request(eligible),
    .last(pick_last),
    .grant(grant)
  );

  assign pick_load = !pick_valid || take || (pick & eligible) == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick <= '0;
      pick_last <= '0;
    end else if (pick_load) begin
      pick_valid <= eligible != '0;
      pick <= grant;
      if (eligible != '0) begin
        pick_last <= grant;
      end
    end
  end

  // Issue stage: the program of the current burst
  logic       current_valid;
  logic [2:0] current_count;
  logic       burst_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      current <= '0;
      current_count <= '0;
    end else if (take) begin
      current_valid <= 1'b1;
      current <= pick;
      current_count <= '0;
    end else if (burst_end) begin
      current_valid <= 1'b0;
    end else if (issue) begin
      current_count <= current_count + 3'd1;
    end
  end

  // The D multiplexer serves, in order, a rewind, a row recovery and the burst
  logic                recover_start;
  logic                recover_go;
  logic [PROGRAMS-1:0] recover_pick;
  logic [PROGRAMS-1:0] offset_select;
  logic [31:0]         offset_selected;
  logic                borrow;

  assign borrow = rewind_taken || recover_start;
  assign recover_start = recover_go && !rewind_taken;
  assign offset_select = rewind_taken ? rewind_taken_program : (recover_go ? recover_pick : current);

  always_comb begin
    offset_selected = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      offset_selected = offset_selected | (offset_select[p] ? read_offset[p] : '0);
    end
  end

  logic                current_eligible;
  logic                current_same_word;
  logic [3:0]          current_wo_lane;
  logic [ROW_BITS-1:0] current_ring_row;
  logic [7:0]          current_base_row;
  logic [5:0]          current_program;

  always_comb begin
    current_wo_lane = '0;
    current_ring_row = '0;
    current_base_row = '0;
    current_program = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      current_wo_lane = current_wo_lane | (current[p] ? write_offset[p][3:0] : 4'd0);
      current_ring_row = current_ring_row | (current[p] ? ring_row[p] : '0);
      current_base_row = current_base_row | (current[p] ? 8'(p * ROWS) : 8'd0);
      current_program = current_program | (current[p] ? 6'(p) : 6'd0);
    end
  end

  assign current_eligible = (current & eligible) != '0;
  assign current_same_word = (current & same_word) != '0;

  // Rewind: D moves back to S if it was ahead. The move is registered and
  // made a cycle later, and a rewind right behind it compares against it.
  logic [31:0] move_base;
  logic [31:0] move_distance;
  logic        move;
  logic        moving_clk;

  assign move_base = moving && (moving_program & rewind_taken_program) != '0 ? moving_offset : offset_selected;
  assign move_distance = move_base - rewind_taken_offset;
  assign move = rewind_taken && move_distance != '0 && !move_distance[31];

  always_ff @(posedge clk) begin
    if (reset) begin
      moving <= 1'b0;
    end else begin
      moving <= move;
    end
  end

  cpb_clock_gate u_moving_gate (
    .clk(clk),
    .enable(move),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(moving_clk)
  );

  always_ff @(posedge moving_clk) begin
    moving_program <= rewind_taken_program;
    moving_offset <= rewind_taken_offset;
  end

  // Rewind reads wait here for the request register
  logic       rewind_read_pending;
  logic [3:0] rewind_read_pending_bank;
  logic [7:0] rewind_read_pending_row;
  logic       rewind_read_go;
  logic       request2_valid;

  assign rewind_read_ready = !rewind_read_pending;
  assign rewind_read_go = rewind_read_pending && !request2_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      rewind_read_pending <= 1'b0;
    end else if (rewind_read_valid && !rewind_read_pending) begin
      rewind_read_pending <= 1'b1;
    end else if (rewind_read_go) begin
      rewind_read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rewind_read_valid && !rewind_read_pending) begin
      rewind_read_pending_bank <= rewind_read_bank;
      rewind_read_pending_row <= rewind_read_row;
    end
  end

  // Issue of the burst's next word
  logic [3:0]  last_lane;
  logic [4:0]  space_used;
  logic        space;
  logic        last_word;

  assign space_used = 5'(pipe_words) + bursts_queued;
  assign space = !outstanding[6] && space_used < 5'(ENTRIES);
  assign issue = current_valid && current_eligible && !borrow && !(moving && (current & moving_program) != '0)
                 && !rewind_read_go && !request2_valid && space;
  assign last_lane = current_same_word ? current_wo_lane - 4'd1 : 4'd15;
  assign last_word = last_lane != 4'd15 || current_count == 3'(BURST - 1);
  assign burst_end = current_valid && (!current_eligible || (issue && last_word));
  assign take = pick_valid && (!current_valid || burst_end);

  always_comb begin
    if (current_same_word) begin
      offset_issue_next = {offset_selected[31:4], current_wo_lane};
    end else begin
      offset_issue_next = {offset_selected[31:4] + 28'd1, 4'd0};
    end
    row_issue_next = current_ring_row;
    if (!current_same_word && offset_selected[7:4] == 4'd15) begin
      row_issue_next = current_ring_row == ROW_BITS'(ROWS - 1) ? '0 : current_ring_row + ROW_BITS'(1);
    end
  end

  // Request register, presented to the banks, and a second one behind it
  // that takes the next request while a refused one is retried. The late
  // read_ready only steers these two.
  request_t        new_request;
  logic [3:0]      new_bank;
  logic            new_valid;
  request_t        request;
  logic            request_valid;
  request_t        request2;
  logic [3:0]      request2_bank;
  logic            request_accept;
  logic            head_free;
  logic            head_load;
  logic            head_clk;
  logic            request2_clk;
  request_t        head_next;

  always_comb begin
    new_request = '0;
    if (rewind_read_go) begin
      new_bank = rewind_read_pending_bank;
      new_request.rewind = 1'b1;
      new_request.row = rewind_read_pending_row;
    end else begin
      new_bank = offset_selected[7:4];
      new_request.row = current_base_row + 8'(current_ring_row);
      new_request.program_id = current_program;
      new_request.offset = offset_selected[31:4];
      new_request.first = offset_selected[3:0];
      new_request.last = last_lane;
      new_request.cont = current_count != 3'd0;
    end
  end

  assign new_valid = rewind_read_go || issue;
  assign request_accept = (read_valid & read_ready) != '0;
  assign head_free = !request_valid || request_accept;
  assign head_load = head_free && (request2_valid || new_valid);
  assign head_next = request2_valid ? request2 : new_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      read_valid <= '0;
      request2_valid <= 1'b0;
    end else begin
      if (head_free) begin
        request_valid <= request2_valid || new_valid;
        for (int b = 0; b < BANKS; b++) begin
          read_valid[b] <= request2_valid ? request2_bank == 4'(b) : new_valid && new_bank == 4'(b);
        end
        request2_valid <= 1'b0;
      end else if (new_valid) begin
        request2_valid <= 1'b1;
      end
    end
  end

  cpb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(head_clk)
  );

  cpb_clock_gate u_request2_gate (
    .clk(clk),
    .enable(!head_free && new_valid),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(request2_clk)
  );

  always_ff @(posedge head_clk) begin
    request <= head_next;
  end

  always_ff @(posedge request2_clk) begin
    request2 <= new_request;
    request2_bank <= new_bank;
  end

  assign read_row = request.row;

  // Sideband beside the bank pipeline: request stage, SRAM, bank output
  logic  stage1_drain;
  logic  stage1_rewind;
  side_t stage1_side;
  logic  stage2_drain;
  logic  stage2_rewind;
  side_t stage2_side;
  logic  stage1_clk;
  logic  stage2_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_drain <= 1'b0;
      stage1_rewind <= 1'b0;
      stage2_drain <= 1'b0;
      stage2_rewind <= 1'b0;
    end else begin
      stage1_drain <= request_accept && !request.rewind;
      stage1_rewind <= request_accept && request.rewind;
      stage2_drain <= stage1_drain;
      stage2_rewind <= stage1_rewind;
    end
  end

  cpb_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(request_accept),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(stage1_clk)
  );

  cpb_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_drain || stage1_rewind),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_side <= '{program_id: request.program_id, offset: request.offset, first: request.first, last: request.last, cont: request.cont};
  end

  always_ff @(posedge stage2_clk) begin
    stage2_side <= stage1_side;
  end

  // Gather register at the east end
  logic [127:0] gathered;
  logic         gather_rewind;
  side_t        gather_side;
  logic [127:0] gather_data;
  logic         gather_clk;

  always_comb begin
    gathered = '0;
    for (int b = 0; b < BANKS; b++) begin
      gathered = gathered | (read_data_valid[b] ? read_data[b*128 +: 128] : 128'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_drain <= 1'b0;
      gather_rewind <= 1'b0;
    end else begin
      gather_drain <= stage2_drain;
      gather_rewind <= stage2_rewind;
    end
  end

  cpb_clock_gate u_gather_gate (
    .clk(clk),
    .enable(stage2_drain || stage2_rewind),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_side <= stage2_side;
    gather_data <= gathered;
  end

  assign rewind_data_valid = gather_rewind;
  assign rewind_data = gather_data;

  // Release to the packer once the word is captured. Words of a program
  // whose D has just moved back are stale and release nothing.
  logic gather_stale;

  always_comb begin
    gather_stale = 1'b0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (gather_side.program_id == 6'(p)) begin
        gather_stale = held[p] || (rewind_valid && rewind_program == 6'(p)) || (rewind_taken && rewind_taken_program[p]) || move_hit[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= gather_drain && !gather_stale;
    end
  end

  always_ff @(posedge clk) begin
    release_program <= gather_side.program_id;
    release_word <= gather_side.offset[9:0] + 10'(gather_side.last == 4'd15);
  end

  // Drain FIFO and port
  logic         ram_write_enable;
  logic [5:0]   ram_write_address;
  logic [127:0] ram_write_data;
  logic         ram_read_enable;
  logic [5:0]   ram_read_address;
  logic [127:0] ram_read_data;

  cpb_drain_fifo #(
    .ENTRIES(ENTRIES)
  ) u_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .word_valid(gather_drain),
    .word_cont(gather_side.cont),
    .word_program(gather_side.program_id),
    .word_offset(gather_side.offset),
    .word_first(gather_side.first),
    .word_last(gather_side.last),
    .word_data(gather_data),
    .bursts_queued(bursts_queued),
    .ram_write_enable(ram_write_enable),
    .ram_write_address(ram_write_address),
    .ram_write_data(ram_write_data),
    .ram_read_enable(ram_read_enable),
    .ram_read_address(ram_read_address),
    .ram_read_data(ram_read_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_program(drain_program),
    .drain_offset(drain_offset),
    .drain_first(drain_first),
    .drain_last(drain_last),
    .drain_data(drain_data),
    .accept(accept)
  );

  for (genvar k = 0; k < 2; k++) begin : g_ram
    cpb_rf_64x64 u_ram (
      .clk(clk),
      .read_enable(ram_read_enable),
      .read_address(ram_read_address),
      .read_data(ram_read_data[k*64 +: 64]),
      .write_enable(ram_write_enable),
      .write_address(ram_write_address),
      .write_data(ram_write_data[k*64 +: 64]),
      .write_mask({64{1'b1}})
    );
  end

  // Acked offsets
  cpb_drain_acked #(
    .PROGRAMS(PROGRAMS)
  ) u_acked (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .accept(accept),
    .accept_program(drain_program),
    .accept_offset(drain_offset),
    .accept_last(drain_last),
    .held(held),
    .hold_end(hold_end),
    .drain_offsets(read_offsets),
    .rewind_move(moving),
    .rewind_program(moving_program),
    .rewind_offset(moving_offset),
    .acked_valid(acked_valid),
    .acked_program(acked_program),
    .query_program(acked_query_program),
    .query_offset(acked_query_offset)
  );

  // Ring row after a rewind. With a power-of-two ring it is a field of the
  // offset; otherwise a divider finds it while the program waits.
  if (ROWS_POWER2) begin : g_row_field
    assign row_stale = '0;
    assign recover_go = 1'b0;
    assign recover_pick = '0;
    assign recover_hit = '0;
    assign recover_row = '0;
  end else begin : g_row_divide
    logic                recover_busy;
    logic                recover_done;
    logic [5:0]          recover_done_program;
    logic [5:0]          recover_pick_program;
    logic [PROGRAMS-1:0] stale;

    // The start is decided a cycle ahead, so that the D multiplexer's select
    // comes from flops. A rewind in that cycle defers it.
    always_ff @(posedge clk) begin
      if (reset) begin
        recover_go <= 1'b0;
        recover_pick <= '0;
      end else begin
        recover_go <= !recover_busy && !recover_start && row_stale != '0;
        recover_pick <= row_stale & (~row_stale + PROGRAMS'(1));
      end
    end

    always_comb begin
      recover_pick_program = '0;
      for (int p = 0; p < PROGRAMS; p++) begin
        recover_pick_program = recover_pick_program | (recover_pick[p] ? 6'(p) : 6'd0);
        recover_hit[p] = recover_done && recover_done_program == 6'(p);
      end
    end

    cpb_drain_recover #(
      .ROWS(ROWS),
      .ROW_BITS(ROW_BITS)
    ) u_recover (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .start(recover_start),
      .start_program(recover_pick_program),
      .start_value(offset_selected[31:8]),
      .busy(recover_busy),
      .done(recover_done),
      .done_program(recover_done_program),
      .done_row(recover_row)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        stale <= '0;
      end else begin
        stale <= (stale | move_hit) & ~recover_hit;
      end
    end

    assign row_stale = stale;
  end

  // Checks start one cycle after the first synchronized reset, because a random start state is not one the
  // logic can reach
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
    @(posedge clk iff reset === 1'b1);
    @(posedge clk);
    checks_armed = 1'b1;
  end

  // Checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) rewind_valid |-> wo_update_valid && wo_update_program == rewind_program);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) (read_data_valid != '0) == (stage2_drain || stage2_rewind));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) $onehot0(read_data_valid));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(gather_drain && gather_side.cont && gather_side.first != 4'd0));

  // Uncontended latency: a drain read taken with no other word outstanding
  // reaches the port within nine cycles, counting the request cycle as one.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    $past(request_accept && !request.rewind && outstanding == 7'd1, 8)
    |-> drain_valid || $past(drain_valid, 1) || $past(drain_valid, 2) || $past(drain_valid, 3)
        || $past(drain_valid, 4) || $past(drain_valid, 5) || $past(drain_valid, 6) || $past(drain_valid, 7));

endmodule
