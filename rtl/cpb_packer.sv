// The packer merges each beat's ES bytes into the program's open word at
// WO mod 16, sends a word that fills on write bus A and sends the open word on
// bus B at every packet end. Idle programs keep their open word and AU start
// in the partial-word memory, while the program in the merge stage keeps them
// in registers, so back-to-back packets of one program never read an older
// copy. A discard rewinds WO to the AU start and drops bytes up to the next
// boundary. When the word that holds the AU start must be read back, merging
// goes on at one pass a cycle, and the returned lanes below S are patched into
// the program's copy of that word wherever it is, or into the word itself if
// it filled meanwhile and is held back from the bank.
module cpb_packer
  import cpb_pkg::*;
#(
  parameter int PROGRAMS = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  scan_beat_t   scan_beat,
  output logic         front_advance,
  output bank_write_t  write_a,
  output bank_write_t  write_b,
  output logic         wo_update_valid,
  output logic [5:0]   wo_update_program,
  output logic [31:0]  wo_update_offset,
  output logic         rewind_valid,
  output logic [5:0]   rewind_program,
  output logic [31:0]  rewind_offset,
  output logic         rewind_read_valid,
  output logic [3:0]   rewind_read_bank,
  output logic [7:0]   rewind_read_row,
  input  logic         rewind_read_ready,
  input  logic         rewind_data_valid,
  input  logic [127:0] rewind_data,
  output logic         word_hold_valid,
  output logic [5:0]   word_hold_program,
  input  logic         release_valid,
  input  logic [5:0]   release_program,
  input  logic [9:0]   release_word,
  output unit_event_t  unit_event,
  input  logic [5:0]   offset_query_program,
  output logic [31:0]  offset_query_value
);

  localparam int ROWS_PER_PROGRAM = BANK_ROWS / PROGRAMS;
  localparam int RING_WORDS = BANKS * ROWS_PER_PROGRAM;
  localparam int ROW_BITS = 8;
  localparam logic [3:0] LAST_BEAT = 4'(PACKET_BEATS - 1);

  // Rows are bank rows, held whole so that a bus word needs no sum; each program's
  // ring runs from its first to its last row and then wraps
  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row, input logic [ROW_BITS-1:0] first,
                                                   input logic [ROW_BITS-1:0] last);
    return row == last ? first : row + 1'b1;
  endfunction

  function automatic logic [ROW_BITS-1:0] previous_row(input logic [ROW_BITS-1:0] row,
                                                       input logic [ROW_BITS-1:0] first,
                                                       input logic [ROW_BITS-1:0] last);
    return row == first ? last : row - 1'b1;
  endfunction

  // Decisions of a merge pass
  typedef struct packed {
    logic [3:0] fill_low;
    logic       full;
    logic       double;
    logic       overflow;
    logic       rewind;
    logic       restart;
    logic       restart_overflow;
  } pass_control_t;

  // Ring full is checked on the word of the pass's last byte. The released
  // word is pulled back one cycle after a rewind, so until then it can lie
  // ahead of the open word. That reads as a negative count and never as full.
  function automatic pass_control_t pass_control(
    input logic [3:0] fill,
    input logic       discarding,
    input logic [9:0] word,
    input logic [9:0] start_word,
    input logic [9:0] released,
    input logic       discontinuity,
    input logic [1:0] unit_back,
    input logic [4:0] kept_count,
    input logic [4:0] all_count,
    input logic       restart_beat
  );
    logic       discard_now;
    logic       restarting;
    logic       keeping;
    logic [5:0] kept_sum;
    logic [5:0] all_sum;
    logic       two_word;
    logic       third_word;
    logic       third_spill;
    logic       bytes;
    logic [5:0] fill_sum;
    logic       spills;
    logic [9:0] used_open;
    logic [9:0] used_start;
    logic       ring_full;
    logic       start_full;
    logic       start_overflow;

    // A discard whose beat starts the next AU takes its bytes at S in the same
    // pass, with the fill at S, so its ring check is made on the word of S.
    // If the beat does not fit there, it is dropped and the discard is
    // reported as an overflow of length 0 at S.
    discard_now = discontinuity && !discarding;
    restarting = discard_now && restart_beat;
    keeping = discarding || restarting;
    used_open = word - released;
    used_start = start_word - released;

    // The fill plus each byte count a pass can take, side by side, so that the
    // choice of count comes after the sums
    kept_sum = 6'(fill) + 6'(kept_count);
    all_sum = 6'(fill) + 6'(all_count);
    // Only the last three lanes can reach a third word, so these tests compare
    // the byte count alone and leave the sum out
    third_word = (fill == 4'd13 && kept_count >= 5'd19) || (fill == 4'd14 && kept_count >= 5'd18)
                 || (fill == 4'd15 && kept_count >= 5'd17);
    third_spill = (fill == 4'd14 && kept_count >= 5'd19) || (fill == 4'd15 && kept_count >= 5'd18);
    two_word = keeping && unit_back != 2'd0 && third_word;
    if (keeping) begin
      fill_sum = kept_sum;
      bytes = kept_count != 5'd0;
    end else if (discard_now) begin
      fill_sum = 6'(fill);
      bytes = 1'b0;
    end else begin
      fill_sum = all_sum;
      bytes = all_count != 5'd0;
    end

    spills = fill_sum > 6'd16;
    ring_full = !used_open[9] && (spills ? used_open >= 10'(RING_WORDS - 1) : used_open >= 10'(RING_WORDS));

    // A beat whose restored start code makes it reach a third word fills two
    // words at once. It is checked on its last byte, up to two words on, so
    // that a beat that cannot be stored is dropped whole.
    if (two_word) begin
      ring_full = !used_open[9]
                  && (third_spill ? used_open >= 10'(RING_WORDS - 2) : used_open >= 10'(RING_WORDS - 1));
    end

    // The same check from S, with the kept bytes, made beside the other so
    // that the choice between them comes last
    if (unit_back != 2'd0 && third_word) begin
      start_full = !used_start[9]
                   && (third_spill ? used_start >= 10'(RING_WORDS - 2) : used_start >= 10'(RING_WORDS - 1));
    end else begin
      start_full = !used_start[9]
                   && (kept_sum > 6'd16 ? used_start >= 10'(RING_WORDS - 1) : used_start >= 10'(RING_WORDS));
    end
    start_overflow = kept_count != 5'd0 && start_full;

    // A beat that does not fit at S stores nothing, so the pass leaves WO at S
    pass_control.fill_low = restarting && start_overflow ? fill : fill_sum[3:0];
    pass_control.full = fill_sum >= 6'd16 && !(restarting && start_overflow);
    pass_control.double = two_word && !(restarting && start_overflow);
    pass_control.overflow = restarting ? start_overflow : bytes && ring_full;
    pass_control.rewind = discard_now || (pass_control.overflow && !discarding);
    pass_control.restart = restarting;
    pass_control.restart_overflow = restarting && start_overflow;
  endfunction

  // Front hold and skid entry
  logic       scan_taken;
  logic       scan_available;
  logic       skid_valid;
  logic [3:0] skid_select;
  logic       skid_load;
  logic       skid_valid_next;
  logic       skid_clk;
  scan_beat_t skid_beat;
  logic       incoming_valid;
  // verilator lint_off UNUSEDSIGNAL
  // The valid bit is replaced by the skid and taken flags
  scan_beat_t incoming;
  // verilator lint_on UNUSEDSIGNAL
  logic       incoming_bypass;

  // Merge stage register
  logic                stage_valid;
  logic                stage_load;
  logic                stage_clk;
  logic                stage_bypass;
  logic [3:0]          bypass_select;
  logic [5:0]          stage_program;
  logic                stage_last;
  logic                stage_discontinuity;
  logic                stage_pes_start;
  logic                stage_pts_valid;
  logic [32:0]         stage_pts;
  logic                stage_dts_valid;
  logic [32:0]         stage_dts;
  logic                stage_unit_start;
  logic [1:0]          stage_unit_back;
  logic [127:0]        stage_all_bytes;
  logic [4:0]          stage_all_count;
  logic [151:0]        stage_kept_bytes;
  logic [4:0]          stage_kept_count;
  logic [4:0]          stage_delta;
  logic [7:0]          stage_row_base;
  logic [7:0]          stage_row_last;
  logic [31:0]         stage_wo;
  logic                stage_discarding;
  logic                stage_stored;
  logic [3:0]          stage_fill;
  logic [9:0]          stage_start_word;
  logic [9:0]          start_word;
  logic                stage_restart;
  logic                restart_incoming;

  // Alignment of the incoming beat
  logic [127:0] align_all_bytes;
  logic [4:0]   align_all_count;
  logic [151:0] align_kept_bytes;
  logic [4:0]   align_kept_count;
  logic [4:0]   align_delta;
  logic [31:0]  fetch_offset;
  logic         fetch_discarding;
  logic         fetch_stored;
  logic [13:0]  fetch_start;

  // Live program: the last one merged
  logic                live_valid;
  logic                live_changed;
  logic                live_update;
  logic                live_clk;
  logic                live_valid_next;
  logic [5:0]          live_program_next;
  logic [5:0]          live_program;
  logic [31:0]         live_wo;
  logic [31:0]         live_committed;
  logic                live_discarding;
  logic [127:0]        live_word;
  logic [31:0]         live_s;
  logic [ROW_BITS-1:0] live_s_row;
  logic [ROW_BITS-1:0] live_wo_row;
  logic [31:0]         live_distance;
  logic                live_start_behind;
  logic                live_start_split;

  // Partial-word memory
  logic         memory_read;
  logic [5:0]   memory_read_program;
  logic [63:0]  memory_read_data [3];
  logic [63:0]  memory_write_data [3];
  logic         writeback;
  logic [127:0] memory_word;
  logic [127:0] memory_mask;
  logic [5:0]   memory_write_program;
  logic         read_clean;
  logic         read_clean_q;
  logic [5:0]   read_program_q;

  // Merge context
  localparam int CONTEXT_BITS = 128 + 3 * 32 + 1 + 2 * ROW_BITS + 2;
  logic [CONTEXT_BITS-1:0] live_context;
  logic [CONTEXT_BITS-1:0] idle_context;
  logic [CONTEXT_BITS-1:0] merge_context;
  logic [ROW_BITS-1:0]     idle_row;
  logic                merge_active;
  logic                waiting;
  logic [127:0]        context_word;
  logic [31:0]         ctx_wo;
  logic [31:0]         ctx_committed;
  logic                ctx_discarding;
  logic [127:0]        ctx_word;
  logic [31:0]         ctx_s;
  logic [ROW_BITS-1:0] ctx_s_row;
  logic [ROW_BITS-1:0] ctx_wo_row;
  logic                ctx_start_split;
  logic                ctx_start_behind;
  logic [9:0]          ctx_released;

  // Merge results
  pass_control_t       control;
  logic [3:0]          fill;
  logic [3:0]          live_fill;
  logic                restart;
  logic [3:0]          open_bank;
  logic [ROW_BITS-1:0] open_row;
  logic [ROW_BITS-1:0] open_row_after;
  logic [ROW_BITS-1:0] open_row_second;
  logic [27:0]         start_after;
  logic [27:0]         start_second;
  logic                start_turns;
  logic [31:0]         restart_sum;
  logic                full;
  logic [151:0]        merge_bytes;
  logic [127:0]        low_word;
  logic [127:0]        high_word;
  logic [15:0]         third_bytes;
  logic                double;
  logic [27:0]         word_second;
  logic [27:0]         word_here;
  logic [27:0]         word_after;
  logic [27:0]         word_before;
  logic [31:0]         offset_sum;
  logic [7:0]          row_here;
  logic [7:0]          row_after;
  logic [7:0]          row_start;
  logic                row_turns;
  logic                overflow;
  logic                rewind;
  logic                read_back;
  logic [9:0]          start_distance;
  logic                start_released;
  logic [31:0]         boundary_offset;
  logic signed [6:0]   boundary_lane;
  logic [ROW_BITS-1:0] boundary_row;
  logic [31:0]         next_wo;
  logic [ROW_BITS-1:0] next_wo_row;
  logic                next_discarding;
  logic [31:0]         next_s;
  logic [ROW_BITS-1:0] next_s_row;
  logic [127:0]        next_word;
  logic [31:0]         committed_middle;
  logic [31:0]         next_committed;
  logic                block_write;

  // Read-backs. A slot holds a read from its rewind until its word is
  // placed, and the rebuilt register takes one returned word, or one word
  // that filled before its read came back.
  localparam int SLOTS = 4;

  logic [SLOTS-1:0]    slot_valid;
  logic [SLOTS-1:0]    slot_sent;
  logic [5:0]          slot_program [SLOTS];
  logic [13:0]         slot_start [SLOTS];
  logic [7:0]          slot_row [SLOTS];
  logic [SLOTS-1:0]    slot_tied;
  logic [SLOTS-1:0]    slot_blocked;
  logic [SLOTS-1:0]    slot_ready;
  logic [SLOTS-1:0]    slot_stage;
  logic [SLOTS-1:0]    slot_target;
  logic                slots_full;
  logic [1:0]          free_slot;
  logic [1:0]          send_slot;
  logic [1:0]          target_slot;
  logic                target_hit;
  logic                send;
  logic [1:0]          flight_slot [SLOTS];
  logic [1:0]          flight_head;
  logic [1:0]          next_head;
  logic [1:0]          flight_tail;
  logic [1:0]          return_slot;
  logic                allocate;
  logic [1:0]          allocate_slot;
  logic                allocate_sent;
  logic                own;
  logic                convert;

  logic                rebuilt_landed;
  logic                rebuilt_deferred;
  logic [1:0]          rebuilt_slot;
  logic [5:0]          held_program;
  logic [13:0]         held_start;
  logic [7:0]          held_row;
  logic [5:0]          landing_program;
  logic [3:0]          landing_lane;
  logic [3:0]          split_lane;
  logic [127:0]        rebuilt_word;
  logic                rebuilt_ready;
  logic                rebuilt_landing;
  logic                stage_rebuilt;
  logic                rebuilt_used;
  logic                rebuilt_live;
  logic                rebuilt_written;
  logic                rebuilt_flush;
  logic                flush_ready;
  logic                slots_wait;
  logic                landing_placed;
  logic                landing_dropped;
  logic                land_own;
  logic                land_new;
  logic                land;
  logic                return_tied;
  logic [3:0]          return_lane;
  logic                pass_pending;
  logic                open_pending;
  logic [1:0]          defer_slot;
  logic                defer_now;
  logic                capture_late;
  logic                defer_go;
  logic [3:0]          defer_bank;
  logic                stage_slot_pending;
  logic                may_fill;
  logic                own_early;
  logic [13:0]         start_early;
  logic                restart_early;
  logic                settle;
  logic                held_wait;

  // Output staging
  bank_write_t write_a_next;
  bank_write_t write_b_next;
  unit_event_t event_next;
  logic        write_a_valid;
  logic        write_b_valid;
  logic        event_valid;
  bank_write_t write_a_word;
  bank_write_t write_b_word;
  unit_event_t event_payload;
  logic        write_a_clk;
  logic        write_b_clk;
  logic        event_clk;
  logic        update_next;
  logic        update_clk;
  logic        rewind_next;
  logic        rewind_clk;

  // Front hold and skid entry. front_advance is a flop, so the scanner moves
  // one more beat after the merge stage stops; that beat waits in the skid
  // entry, and front_advance stays low while the entry is full.
  assign scan_available = scan_beat.valid && !scan_taken;
  assign incoming_valid = skid_valid || scan_available;

  // The skid and bypass selects each come from four equal flops, every one
  // driving a quarter of the mux, because a single flop would drive a few
  // hundred loads in the alignment and merge paths.
  for (genvar i = 0; i < $bits(scan_beat_t); i++) begin : g_incoming
    assign incoming[i] = skid_select[i % 4] ? skid_beat[i] : scan_beat[i];
  end

  // The merge stage waits only while the rebuilt register holds a word that
  // filled early and a pass could fill another such word, while every read
  // slot is taken and a pass could rewind, and for the cycle after a held
  // word or a returned word is placed during such a wait. Each test is made on
  // the stage beat alone, before the pass decides anything, so
  // it takes in more passes than need it. A discard that starts the next AU
  // at the S of its own held word reuses the register. For an idle program
  // the fill of such a beat is the lane of S.
  assign stage_slot_pending = (slot_stage & ~slot_tied) != '0;
  assign slots_wait = stage_valid && slots_full && !ctx_discarding;
  assign restart_early = stage_restart && stage_discontinuity && !ctx_discarding;
  assign may_fill = stage_kept_count != 5'd0 || (!ctx_discarding && stage_all_count != 5'd0);
  assign start_early = stage_bypass ? live_s[13:0] : {stage_start_word, stage_fill};
  assign own_early = stage_program == held_program && start_early == held_start;
  assign held_wait = rebuilt_deferred && may_fill && (stage_slot_pending || (restart_early && !own_early));
  assign waiting = stage_valid && (held_wait || slots_wait || settle);
  assign merge_active = stage_valid && !waiting;
  assign stage_load = incoming_valid && (!stage_valid || merge_active);
  assign skid_load = !skid_valid && scan_available && front_advance && !stage_load;
  assign skid_valid_next = skid_valid ? !stage_load : skid_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_select <= '0;
      scan_taken <= 1'b0;
      front_advance <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_select <= {4{skid_valid_next}};
      scan_taken <= !front_advance && (scan_taken || (scan_available && !skid_valid && stage_load));
      front_advance <= !skid_valid_next;
      stage_valid <= stage_load || (stage_valid && !merge_active);
    end
  end

  cpb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= scan_beat;
  end

  // Alignment
  cpb_packer_align u_align (
    .data(incoming.data),
    .payload_valid(incoming.payload_valid),
    .payload_first(incoming.payload_first),
    .payload_last(incoming.payload_last),
    .unit_start(incoming.unit_start),
    .unit_back(incoming.unit_back),
    .unit_lane(incoming.unit_lane),
    .all_bytes(align_all_bytes),
    .all_count(align_all_count),
    .kept_bytes(align_kept_bytes),
    .kept_count(align_kept_count),
    .boundary_delta(align_delta)
  );

  // Merge stage register
  assign live_valid_next = live_valid || merge_active;
  assign live_program_next = merge_active ? stage_program : live_program;
  assign incoming_bypass = live_valid_next && live_program_next == incoming.program_id;

  cpb_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_program <= incoming.program_id;
    stage_last <= incoming.index == LAST_BEAT;
    stage_discontinuity <= incoming.discontinuity;
    stage_pes_start <= incoming.pes_start;
    stage_pts_valid <= incoming.pts_valid;
    stage_pts <= incoming.pts;
    stage_dts_valid <= incoming.dts_valid;
    stage_dts <= incoming.dts;
    stage_unit_start <= incoming.unit_start;
    stage_unit_back <= incoming.unit_back;
    stage_all_bytes <= align_all_bytes;
    stage_all_count <= align_all_count;
    stage_kept_bytes <= align_kept_bytes;
    stage_kept_count <= align_kept_count;
    stage_delta <= align_delta;
    stage_row_base <= 8'(incoming.program_id * ROWS_PER_PROGRAM);
    stage_row_last <= 8'(incoming.program_id * ROWS_PER_PROGRAM + ROWS_PER_PROGRAM - 1);
    stage_wo <= fetch_offset;
    stage_discarding <= fetch_discarding;
    stage_stored <= fetch_stored;
    stage_fill <= restart_incoming && !fetch_discarding ? fetch_start[3:0] : fetch_offset[3:0];
    stage_start_word <= fetch_start[13:4];
  end

  assign restart_incoming = incoming.discontinuity && incoming.unit_start;

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_bypass <= incoming_bypass;
      bypass_select <= {4{incoming_bypass}};
      stage_restart <= restart_incoming;
    end
  end

  // Partial-word memory: open word, AU start, the rows of both and two
  // compares of the AU start. The compares are made here from the live
  // registers, because the memory's read data arrives too late in the cycle
  // for a 32-bit compare behind it.
  assign live_distance = live_committed - live_s;
  assign live_start_behind = live_distance != '0 && !live_distance[31];
  assign live_start_split = live_s[31:4] != live_wo[31:4];

  assign memory_read_program = stage_valid && !merge_active ? stage_program : incoming.program_id;
  assign memory_read = stage_valid && !merge_active ? !stage_bypass : incoming_valid && !incoming_bypass;

  // Returned lanes go to memory in place of the live copy's, which are stale.
  // An idle program's entry takes them alone, under the write mask. The choice
  // uses no late signal, since the flush cannot meet a writeback.
  for (genvar lane = 0; lane < 16; lane++) begin : g_memory_word
    logic patched;

    assign patched = rebuilt_landing && 4'(lane) < landing_lane
                     && (flush_ready || live_program == landing_program);
    assign memory_word[8*lane +: 8] = patched ? rebuilt_word[8*lane +: 8] : live_word[8*lane +: 8];
    assign memory_mask[8*lane +: 8] = {8{!flush_ready || 4'(lane) < landing_lane}};
  end

  assign memory_write_data[0] = memory_word[63:0];
  assign memory_write_data[1] = memory_word[127:64];
  assign memory_write_data[2] = {14'd0, live_start_split, live_start_behind, live_wo_row, live_s_row, live_s};
  assign memory_write_program = flush_ready ? landing_program : live_program;

  for (genvar k = 0; k < 3; k++) begin : g_ram
    cpb_rf_64x64 u_ram (
      .clk(clk),
      .read_enable(memory_read),
      .read_address(memory_read_program),
      .read_data(memory_read_data[k]),
      .write_enable(k < 2 ? writeback || rebuilt_flush : writeback),
      .write_address(memory_write_program),
      .write_data(memory_write_data[k]),
      .write_mask(k < 2 ? memory_mask[64 * (k % 2) +: 64] : {64{1'b1}})
    );
  end

  // Merge context: the live registers, or the flops and memory of an idle
  // program. A program never stored is still at offset 0 and dropping, so
  // only its row needs a known value, the first of its ring.
  assign live_context = {live_word, live_s, live_wo, live_committed, live_discarding, live_s_row, live_wo_row,
                         live_start_split, live_start_behind};
  assign idle_row = stage_stored ? memory_read_data[2][32 + ROW_BITS +: ROW_BITS] : stage_row_base;
  assign idle_context = {memory_read_data[1], memory_read_data[0], memory_read_data[2][31:0], stage_wo, stage_wo,
                         stage_discarding, memory_read_data[2][32 +: ROW_BITS], idle_row,
                         memory_read_data[2][32 + 2 * ROW_BITS +: 2]};

  for (genvar i = 0; i < CONTEXT_BITS; i++) begin : g_context
    assign merge_context[i] = bypass_select[i % 4] ? live_context[i] : idle_context[i];
  end

  assign {context_word, ctx_s, ctx_wo, ctx_committed, ctx_discarding, ctx_s_row, ctx_wo_row, ctx_start_split,
          ctx_start_behind} = merge_context;

  // Returned lanes stand in for the program's own copy below S until they
  // are placed
  for (genvar lane = 0; lane < 16; lane++) begin : g_context_word
    assign ctx_word[8*lane +: 8] = stage_rebuilt && 4'(lane) < landing_lane
                                   ? rebuilt_word[8*lane +: 8] : context_word[8*lane +: 8];
  end

  // Fill of this pass: the AU start's lane in a discard that starts the next AU,
  // else the write offset's. The idle program's choice was made at the stage
  // load, so only the live program's adds a mux ahead of the context select.
  assign live_fill = stage_restart && !live_discarding ? live_s[3:0] : live_wo[3:0];

  for (genvar i = 0; i < 4; i++) begin : g_fill
    assign fill[i] = bypass_select[i] ? live_fill[i] : stage_fill[i];
  end

  // Byte count and decisions of this pass
  // The word of S comes from flops, because the memory's copy arrives too late
  // for the ring check behind it
  assign start_word = bypass_select[1] ? live_s[13:4] : stage_start_word;
  assign control = pass_control(fill, ctx_discarding, ctx_wo[13:4], start_word, ctx_released, stage_discontinuity,
                                stage_unit_back, stage_kept_count, stage_all_count, stage_restart);
  assign restart = control.restart;
  assign full = control.full;
  assign overflow = control.overflow;
  assign rewind = control.rewind;
  assign double = control.double && !overflow;
  assign merge_bytes = ctx_discarding || stage_restart ? stage_kept_bytes : {24'd0, stage_all_bytes};

  cpb_packer_merge u_merge (
    .open_word(ctx_word),
    .fill(fill),
    .bytes(merge_bytes),
    .low_word(low_word),
    .high_word(high_word),
    .third_bytes(third_bytes)
  );

  // The bytes below S matter only while the drain has still to read them. Once
  // it has released the word holding S, the open word's lanes below S are never
  // sent again, so that word need not be read back.
  assign start_distance = ctx_released - ctx_s[13:4];
  assign start_released = start_distance != 10'd0 && !start_distance[9];
  assign read_back = rewind && ctx_s[3:0] != 4'd0 && ctx_start_split && !start_released;

  // Index of the open word and of its neighbours, from the context alone, so
  // that the offsets of a pass only pick among them
  assign word_here = ctx_wo[31:4];
  assign word_after = ctx_wo[31:4] + 28'd1;
  assign word_before = ctx_wo[31:4] - 28'd1;
  assign word_second = ctx_wo[31:4] + 28'd2;

  always_comb begin
    if (control.double) begin
      offset_sum = {word_second, control.fill_low};
    end else if (full) begin
      offset_sum = {word_after, control.fill_low};
    end else begin
      offset_sum = {word_here, control.fill_low};
    end
  end

  // Boundary offset and the ring row of its word. The boundary lies from three
  // bytes before the open word to the end of the word after it.
  assign boundary_lane = 7'(fill) + 7'(signed'(stage_delta));

  always_comb begin
    if (ctx_discarding) begin
      boundary_offset = ctx_wo;
    end else if (restart) begin
      boundary_offset = ctx_s;
    end else if (boundary_lane >= 7'sd16) begin
      boundary_offset = {word_after, boundary_lane[3:0]};
    end else if (boundary_lane < 7'sd0) begin
      boundary_offset = {word_before, boundary_lane[3:0]};
    end else begin
      boundary_offset = {word_here, boundary_lane[3:0]};
    end
  end

  always_comb begin
    if (ctx_discarding) begin
      boundary_row = ctx_wo_row;
    end else if (restart) begin
      boundary_row = ctx_s_row;
    end else if (boundary_lane >= 7'sd16 && ctx_wo[7:4] == 4'd15) begin
      boundary_row = next_row(ctx_wo_row, stage_row_base, stage_row_last);
    end else if (boundary_lane < 7'sd0 && ctx_wo[7:4] == 4'd0) begin
      boundary_row = previous_row(ctx_wo_row, stage_row_base, stage_row_last);
    end else begin
      boundary_row = ctx_wo_row;
    end
  end

  // Bank rows of the open word, of the word after it and of the AU start
  assign row_here = ctx_wo_row;
  assign row_after = next_row(ctx_wo_row, stage_row_base, stage_row_last);
  assign row_start = ctx_s_row;
  assign row_turns = !rewind && !overflow && full
                     && (ctx_wo[7:4] == 4'd15 || (control.double && ctx_wo[7:4] == 4'd14));

  // Words, banks and rows from the AU start, for a discard that starts the next AU in the same pass
  assign start_after = ctx_s[31:4] + 28'd1;
  assign start_second = ctx_s[31:4] + 28'd2;
  assign start_turns = full && (ctx_s[7:4] == 4'd15 || (control.double && ctx_s[7:4] == 4'd14));

  always_comb begin
    if (control.double) begin
      restart_sum = {start_second, control.fill_low};
    end else if (full) begin
      restart_sum = {start_after, control.fill_low};
    end else begin
      restart_sum = {ctx_s[31:4], control.fill_low};
    end
  end

  assign open_bank = restart ? ctx_s[7:4] : ctx_wo[7:4];
  assign open_row = restart ? ctx_s_row : ctx_wo_row;
  assign open_row_after = next_row(open_row, stage_row_base, stage_row_last);
  assign open_row_second = open_bank == 4'd15 ? open_row_after : open_row;

  // Next state of the program
  always_comb begin
    next_wo = ctx_wo;
    next_wo_row = ctx_wo_row;
    next_discarding = ctx_discarding;
    next_s = ctx_s;
    next_s_row = ctx_s_row;
    next_word = ctx_word;
    committed_middle = ctx_committed;
    if (restart) begin
      next_wo = restart_sum;
      next_wo_row = start_turns ? open_row_after : ctx_s_row;
      next_discarding = control.restart_overflow;
      committed_middle = ctx_start_behind ? ctx_s : ctx_committed;
      if (control.double) begin
        next_word = {112'd0, third_bytes};
        committed_middle = {start_second, 4'd0};
      end else if (full) begin
        next_word = high_word;
        committed_middle = {start_after, 4'd0};
      end else begin
        next_word = low_word;
      end
    end else if (rewind) begin
      next_wo = ctx_s;
      next_wo_row = ctx_s_row;
      next_discarding = 1'b1;
      committed_middle = ctx_start_behind ? ctx_s : ctx_committed;
    end else if (!overflow) begin
      next_wo = offset_sum;
      if (row_turns) begin
        next_wo_row = row_after;
      end
      if (stage_unit_start) begin
        next_discarding = 1'b0;
        next_s = boundary_offset;
        next_s_row = boundary_row;
      end
      if (control.double) begin
        next_word = {112'd0, third_bytes};
        committed_middle = {word_second, 4'd0};
      end else if (full) begin
        next_word = high_word;
        committed_middle = {word_after, 4'd0};
      end else begin
        next_word = low_word;
      end
    end
  end

  // The open word goes to its bank at a packet end, except after a rewind to
  // another word and while its lanes below S are still to come back. The bank
  // already holds the bytes below S, and the drain's committed offset is back
  // at S, so nothing is lost. The test leaves out the drain's released word,
  // which is late here.
  assign block_write = stage_last && next_wo[3:0] != 4'd0 && !(rewind && ctx_start_split) && !open_pending;
  assign next_committed = block_write ? next_wo : committed_middle;

  // Bus words and stream events of this pass
  always_comb begin
    write_a_next.valid = merge_active && full && !overflow && !defer_now;
    write_a_next.bank = open_bank;
    write_a_next.row = open_row;
    write_a_next.data = low_word;

    // A beat that fills two words sends the second on bus B, to the next bank.
    // It never ends a packet, whose last beat holds at most 12 bytes.
    write_b_next.valid = (merge_active && (block_write || double)) || defer_go;
    if (defer_go) begin
      write_b_next.bank = defer_bank;
      write_b_next.row = held_row;
      write_b_next.data = rebuilt_word;
    end else if (double) begin
      write_b_next.bank = open_bank + 4'd1;
      write_b_next.row = open_row_second;
      write_b_next.data = high_word;
    end else begin
      write_b_next.bank = next_wo[7:4];
      if (rewind) begin
        write_b_next.row = row_start;
      end else if (row_turns) begin
        write_b_next.row = row_after;
      end else begin
        write_b_next.row = row_here;
      end
      write_b_next.data = next_word;
    end

    event_next.valid = merge_active && (rewind || overflow || stage_pes_start || stage_unit_start);
    event_next.program_id = stage_program;
    event_next.discard = rewind || overflow;
    event_next.discard_overflow = overflow;
    event_next.discard_end = control.restart_overflow ? ctx_s : ctx_wo;
    event_next.timestamps = stage_pes_start;
    event_next.pts_valid = stage_pts_valid;
    event_next.pts = stage_pts;
    event_next.dts_valid = stage_dts_valid;
    event_next.dts = stage_dts;
    event_next.boundary = !overflow && stage_unit_start;
    event_next.boundary_offset = boundary_offset;
  end

  assign update_next = merge_active && (rewind || write_a_next.valid || block_write || double);
  assign rewind_next = merge_active && rewind;

  // Output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_a_valid <= 1'b0;
      write_b_valid <= 1'b0;
      event_valid <= 1'b0;
      wo_update_valid <= 1'b0;
      rewind_valid <= 1'b0;
    end else begin
      write_a_valid <= write_a_next.valid;
      write_b_valid <= write_b_next.valid;
      event_valid <= event_next.valid;
      wo_update_valid <= update_next;
      rewind_valid <= rewind_next;
    end
  end

  // The output registers load on every pass that could send, so that their
  // gates need none of the pass's late decisions. The valid flops alone say
  // what was sent. A held word is loaded too, for the rebuilt word to copy.
  cpb_clock_gate u_write_a_gate (
    .clk(clk),
    .enable(merge_active && full),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(write_a_clk)
  );

  always_ff @(posedge write_a_clk) begin
    write_a_word <= write_a_next;
  end

  cpb_clock_gate u_write_b_gate (
    .clk(clk),
    .enable((merge_active && (stage_last || stage_unit_back != 2'd0)) || defer_go),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(write_b_clk)
  );

  always_ff @(posedge write_b_clk) begin
    write_b_word <= write_b_next;
  end

  cpb_clock_gate u_event_gate (
    .clk(clk),
    .enable(merge_active),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_payload <= event_next;
  end

  always_comb begin
    write_a = write_a_word;
    write_a.valid = write_a_valid;
    write_b = write_b_word;
    write_b.valid = write_b_valid;
    unit_event = event_payload;
    unit_event.valid = event_valid;
  end

  cpb_clock_gate u_update_gate (
    .clk(clk),
    .enable(merge_active),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    wo_update_program <= stage_program;
    wo_update_offset <= next_committed;
  end

  cpb_clock_gate u_rewind_gate (
    .clk(clk),
    .enable(merge_active),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(rewind_clk)
  );

  always_ff @(posedge rewind_clk) begin
    rewind_program <= stage_program;
    rewind_offset <= ctx_s;
  end

  // Read-backs. Every rewind that needs the word holding S takes a slot, and
  // slots go to the drain as it takes them, so several reads can be out. A
  // returned word lands in the rebuilt register, and its lanes below S are
  // patched into the program's open word wherever that is: the live
  // registers, the merge's copy, or the partial-word memory under its write
  // mask. A word that fills before its lanes come back is held there instead
  // and goes out on bus B once whole, while the drain holds that program. A
  // word that returns while the register is taken is read again later.
  for (genvar r = 0; r < SLOTS; r++) begin : g_slot_match
    assign slot_tied[r] = rebuilt_deferred && !rebuilt_landed && rebuilt_slot == 2'(r);
    assign slot_stage[r] = slot_valid[r] && slot_program[r] == stage_program;
    assign slot_target[r] = slot_stage[r] && !slot_tied[r];
    assign slot_blocked[r] = rebuilt_deferred && !slot_tied[r] && held_program == slot_program[r]
                             && held_start[13:4] == slot_start[r][13:4];
    assign slot_ready[r] = slot_valid[r] && !slot_sent[r] && !slot_blocked[r];
  end

  assign slots_full = slot_valid == '1;

  always_comb begin
    free_slot = '0;
    for (int r = SLOTS - 1; r >= 0; r--) begin
      if (!slot_valid[r]) begin
        free_slot = 2'(r);
      end
    end
    send_slot = '0;
    for (int r = SLOTS - 1; r >= 0; r--) begin
      if (slot_ready[r]) begin
        send_slot = 2'(r);
      end
    end
    target_slot = '0;
    for (int r = SLOTS - 1; r >= 0; r--) begin
      if (slot_target[r]) begin
        target_slot = 2'(r);
      end
    end
  end

  assign rewind_read_valid = slot_ready != '0;
  assign rewind_read_bank = slot_start[send_slot][7:4];
  assign rewind_read_row = slot_row[send_slot];
  assign send = rewind_read_valid && rewind_read_ready;

  // Passes over a word whose lanes below S are still out: the open word of a
  // program with a read not yet placed, or the word of S in a discard that
  // starts the next AU and reads that word back. A read that is neither
  // placed nor held with its word is always for the program's open word, so
  // the test needs no word compare. A discard whose S lies in another word
  // never writes at the packet end.
  assign target_hit = slot_target != '0;
  assign pass_pending = (target_hit && !stage_rebuilt) || (restart && read_back);
  // The open word keeps its lanes below S out unless the pass fills it and
  // holds it. A pass that fills it but overflows leaves it open, so its packet
  // end must not write it over the bank's copy.
  assign open_pending = target_hit && !stage_rebuilt && !defer_now;
  assign defer_now = merge_active && pass_pending && full && !overflow && (restart || !rewind);
  assign defer_slot = convert ? rebuilt_slot : (target_hit ? target_slot : free_slot);

  // A rewind to the S of the word held in the register makes that word the
  // open word again. Its lanes at and above S belong to the discarded AU, so
  // the register keeps only the lanes below S, if they are back, as a
  // returned word, unless the same pass fills the word again and holds it.
  assign own = rebuilt_deferred && held_program == stage_program && held_start == ctx_s[13:0];
  assign convert = merge_active && rewind && own;
  assign allocate = merge_active && read_back && !(convert && (!rebuilt_landed || defer_now));
  assign allocate_slot = free_slot;
  assign allocate_sent = convert && !defer_go;

  // Returned words
  assign rebuilt_ready = rebuilt_landed && !capture_late;
  assign rebuilt_landing = rebuilt_ready && !rebuilt_deferred;
  assign landing_program = slot_program[rebuilt_slot];
  assign landing_lane = slot_start[rebuilt_slot][3:0];
  assign stage_rebuilt = rebuilt_landing && stage_program == landing_program;
  assign rebuilt_used = merge_active && stage_rebuilt;
  assign rebuilt_live = rebuilt_landing && live_valid && live_program == landing_program && !merge_active;
  assign rebuilt_written = rebuilt_landing && writeback && live_program == landing_program;

  // An idle program's lanes are written in a cycle that can bring no writeback
  // and no read of that program's entry. Both are judged from the stage and
  // incoming beats alone, so that the write data and mask need no late
  // select. While the stage waits for a slot it reads only its own program's
  // entry, and it waits one more cycle after a write to that entry.
  assign flush_ready = rebuilt_landing && !(live_valid && live_program == landing_program)
                       && (!stage_valid || stage_bypass || slots_wait);
  assign rebuilt_flush = flush_ready && (slots_wait
                                         || (!(stage_valid && stage_program == landing_program)
                                             && !(incoming_valid && incoming.program_id == landing_program)));
  assign landing_placed = rebuilt_used || rebuilt_live || rebuilt_written || rebuilt_flush;
  assign landing_dropped = rebuilt_landing && !landing_placed && defer_now;

  // The register takes a returned word for the word it holds, or when it
  // holds nothing. The test uses registers alone, because it opens the lane
  // gates. A word that lands in the cycle that another word fills early gives
  // way and is read again.
  assign return_tied = slot_tied[return_slot];
  assign land = rewind_data_valid && (return_tied || !(rebuilt_deferred || rebuilt_landed));
  assign land_own = land && ((return_tied && (!convert || defer_now)) || (!return_tied && defer_now
                                                                          && defer_slot == return_slot));
  assign land_new = land && !defer_now && (!return_tied || convert);
  assign split_lane = capture_late ? held_start[3:0] : return_lane;
  assign return_lane = slot_start[return_slot][3:0];

  // A held word goes out on bus B in a cycle that leaves bus B and its bank to
  // no other word and is neither a packet end nor right before one. Its bank
  // then takes at most two writes in any three cycles, because only a packet
  // end and the next packet's first beat write one bank in two cycles running.
  // The stage beat is judged before its pass decides anything, so that the bus
  // select needs no late signal. A beat of a program that drops bytes writes
  // bus A only from a boundary on. While the stage waits, the word may go at
  // any such free cycle, and the stage waits one more cycle after it if its
  // pass could write that bank or end a packet.
  assign defer_bank = held_start[7:4];
  assign defer_go = rebuilt_deferred && rebuilt_ready
                    && !(write_a_valid && write_a_word.bank == defer_bank)
                    && !(write_b_valid && write_b_word.bank == defer_bank)
                    && (waiting
                        || (!(stage_valid && (stage_last || stage_restart
                                              || (ctx_wo[7:4] == defer_bank && !(ctx_discarding && !stage_unit_start))
                                              || (stage_unit_back != 2'd0 && stage_kept_count >= 5'd17)))
                            && !(incoming_valid && incoming.index == LAST_BEAT)));

  // Slots and the order of reads in the drain. A free slot takes the pass's
  // program and S on every pass, and only its valid flag waits for the
  // pass's decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_sent <= '0;
      flight_head <= '0;
      flight_tail <= '0;
      return_slot <= '0;
    end else begin
      for (int r = 0; r < SLOTS; r++) begin
        if (allocate && allocate_slot == 2'(r)) begin
          slot_valid[r] <= 1'b1;
          slot_sent[r] <= allocate_sent;
        end else begin
          if ((land_own && return_slot == 2'(r))
              || (rebuilt_slot == 2'(r) && rebuilt_landing && landing_placed)) begin
            slot_valid[r] <= 1'b0;
          end
          if (send && send_slot == 2'(r)) begin
            slot_sent[r] <= 1'b1;
          end else if ((rewind_data_valid && !land_own && !land_new && return_slot == 2'(r))
                       || (landing_dropped && rebuilt_slot == 2'(r))) begin
            slot_sent[r] <= 1'b0;
          end
        end
      end
      if (send) begin
        flight_tail <= flight_tail + 2'd1;
      end
      if (rewind_data_valid) begin
        flight_head <= flight_head + 2'd1;
      end
      return_slot <= send && flight_tail == next_head ? send_slot : flight_slot[next_head];
    end
  end

  // The slot of the next word to return is kept in a flop of its own, because
  // it steers the lane gates of the rebuilt register
  assign next_head = flight_head + 2'(rewind_data_valid);

  always_ff @(posedge clk) begin
    if (merge_active && !slots_full) begin
      slot_program[free_slot] <= stage_program;
      slot_start[free_slot] <= ctx_s[13:0];
      slot_row[free_slot] <= row_start;
    end
    if (send) begin
      flight_slot[flight_tail] <= send_slot;
    end
  end

  // Rebuilt register state
  always_ff @(posedge clk) begin
    if (reset) begin
      rebuilt_landed <= 1'b0;
      rebuilt_deferred <= 1'b0;
      capture_late <= 1'b0;
      settle <= 1'b0;
    end else begin
      if (defer_now) begin
        rebuilt_deferred <= 1'b1;
        rebuilt_landed <= land_own || (convert && rebuilt_landed);
      end else if (land_own || land_new) begin
        rebuilt_landed <= 1'b1;
        rebuilt_deferred <= rebuilt_deferred && !convert;
      end else begin
        rebuilt_landed <= rebuilt_landed && !defer_go && !(rebuilt_landing && (landing_placed || landing_dropped))
                          && !(convert && !allocate);
        rebuilt_deferred <= rebuilt_deferred && !defer_go && !convert;
      end
      capture_late <= defer_now;
      settle <= waiting && ((defer_go && (stage_last || stage_restart || stage_unit_back != 2'd0
                                          || ctx_wo[7:4] == defer_bank))
                            || (rebuilt_flush && stage_valid && stage_program == landing_program));
    end
  end

  // The word of a held read and its place are taken on every pass while no
  // word is held, so that the choice leaves out the pass's late decisions. A
  // returned word that waits to be placed is named by its slot.
  always_ff @(posedge clk) begin
    if (merge_active && !rebuilt_deferred) begin
      held_program <= stage_program;
      held_start <= target_hit ? slot_start[target_slot] : ctx_s[13:0];
      held_row <= target_hit ? slot_row[target_slot] : row_start;
    end
    if (defer_now) begin
      rebuilt_slot <= defer_slot;
    end else if (land_new) begin
      rebuilt_slot <= return_slot;
    end else if (convert) begin
      rebuilt_slot <= allocate_slot;
    end
  end

  // The drain reads nothing of a program whose word is held
  assign word_hold_valid = rebuilt_deferred;
  assign word_hold_program = held_program;

  // Rebuilt word, one gate a lane. Lanes below S come from the returned word,
  // the others from the bus A register in the cycle after a word that filled
  // early was loaded there. Copying from a register keeps the rotator's
  // outputs off this word.
  for (genvar lane = 0; lane < 16; lane++) begin : g_rebuilt
    logic returned;
    logic lane_clk;

    assign returned = 4'(lane) < split_lane;

    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(returned ? land : capture_late),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (returned) begin
        rebuilt_word[8*lane +: 8] <= rewind_data[8*lane +: 8];
      end else begin
        rebuilt_word[8*lane +: 8] <= write_a_word.data[8*lane +: 8];
      end
    end
  end

  // Live program registers
  assign live_update = merge_active || rebuilt_live;

  cpb_clock_gate u_live_gate (
    .clk(clk),
    .enable(live_update),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (merge_active) begin
      live_program <= stage_program;
      live_wo <= next_wo;
      live_committed <= next_committed;
      live_discarding <= next_discarding;
      live_word <= next_word;
      live_s <= next_s;
      live_s_row <= next_s_row;
      live_wo_row <= next_wo_row;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        if (4'(lane) < landing_lane) begin
          live_word[8*lane +: 8] <= rebuilt_word[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_valid <= 1'b0;
      live_changed <= 1'b0;
    end else begin
      live_valid <= live_valid_next;
      live_changed <= merge_active;
    end
  end

  // The live state goes back to memory when another program takes its place
  assign writeback = merge_active && !stage_bypass && live_valid;

  // Per-program flops, written from the live registers a cycle after each pass
  cpb_packer_programs #(
    .PROGRAMS(PROGRAMS)
  ) u_programs (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .update_valid(live_changed),
    .update_program(live_program),
    .update_offset(live_wo),
    .update_discarding(live_discarding),
    .store_valid(writeback),
    .store_program(live_program),
    .store_start(live_s[13:0]),
    .release_valid(release_valid),
    .release_program(release_program),
    .release_word(release_word),
    .rewound_valid(rewind_valid),
    .rewound_program(rewind_program),
    .rewound_word(rewind_offset[13:4]),
    .fetch_program(incoming.program_id),
    .fetch_offset(fetch_offset),
    .fetch_discarding(fetch_discarding),
    .fetch_stored(fetch_stored),
    .fetch_start(fetch_start),
    .released_load(stage_load),
    .released_incoming(incoming.program_id),
    .released_held(stage_program),
    .released_word(ctx_released),
    .query_program(offset_query_program),
    .query_offset(offset_query_value)
  );

  // Memory data is used only when it was read the cycle before, for this
  // program, with no write to the same word in that cycle. This holds while
  // packets of another program between two of one program last two beats or more.
  assign read_clean = memory_read
                      && !((writeback || rebuilt_flush) && memory_write_program == memory_read_program);

  always_ff @(posedge clk) begin
    read_clean_q <= read_clean;
    read_program_q <= memory_read_program;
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

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    merge_active && !stage_bypass |-> read_clean_q && read_program_q == stage_program);

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    rewind_data_valid |-> slot_valid[return_slot] && slot_sent[return_slot]);

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    allocate |-> !slots_full);

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    defer_now |-> !rebuilt_deferred || convert);

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    merge_active |-> $onehot0(slot_target));

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    merge_active && target_hit |-> slot_start[target_slot][13:4] == ctx_wo[13:4]);

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(rebuilt_flush && writeback));

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    merge_active && control.double |-> !stage_last);

  // A discard that starts the next AU comes on a packet's first beat, and the
  // AU start lane kept in flops for idle programs matches the memory's copy
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    merge_active && restart |-> !stage_last && fill == ctx_s[3:0]);

endmodule
