// Timing manager. Every cycle each program's head DTS is compared against its selected
// STC, an AU in progress found due there owes its program an underflow, and one
// actionable program is picked round-robin and masked until its new head is known. An
// owed AU that is discarded or loses its descriptor before its underflow is decided
// leaves its S, DTS and PTS in a kept slot of its program, in an underflow entry at the
// front of its list or in its overflow record, and the underflow is sent from there. A
// sequencer then reads the head descriptor, checks it against the STC and the drain,
// and issues decode-start, underflow or a waiting overflow record on the event port,
// one event at a time. The AU end, the PTS and the drain check are
// worked out in parts of about 11 bits over the steps after the descriptor is read,
// and the decision is made in the drain step and registered for the next.
module cpb_timing
  import cpb_pkg::*;
#(
  parameter int PROGRAMS = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic [PROGRAMS-1:0]    cfg_enable,
  input  logic [2*PROGRAMS-1:0]  cfg_stc_select,
  input  logic [4*33-1:0]        stc_base,
  input  logic [3:0]             stc_arrived,

  input  logic                   acked_valid,
  input  logic [5:0]             acked_program,
  output logic [5:0]             acked_query_program,
  input  logic [31:0]            acked_query_offset,

  output logic                   evt_valid,
  input  logic                   evt_ready,
  output logic [1:0]             evt_kind,
  output logic [5:0]             evt_program,
  output logic [127:0]           evt_desc,

  output logic                   underflow_valid,
  output logic [5:0]             underflow_program,
  output logic                   overflow_valid,
  output logic [5:0]             overflow_program,

  input  logic [PROGRAMS-1:0]    au_active,
  input  logic [PROGRAMS-1:0]    au_late,
  input  logic [PROGRAMS-1:0]    au_timed,
  input  logic [PROGRAMS-1:0]    au_far,
  input  logic [32*PROGRAMS-1:0] au_start,
  input  logic [33*PROGRAMS-1:0] au_dts,
  input  logic [20*PROGRAMS-1:0] au_pts_offset,
  input  logic [PROGRAMS-1:0]    change_next,
  input  logic [PROGRAMS-1:0]    list_nonempty,
  input  logic [PROGRAMS-1:0]    list_complete,
  input  logic [PROGRAMS-1:0]    list_multiple,
  input  logic [10*PROGRAMS-1:0] list_head,
  input  logic [PROGRAMS-1:0]    overflow_pending,
  input  logic [PROGRAMS-1:0]    record_epoch,
  output logic [PROGRAMS-1:0]    owed_open,
  output logic [PROGRAMS-1:0]    kept_busy,
  input  logic                   keep_valid,
  input  logic [5:0]             keep_program,
  input  logic                   keep_epoch,
  input  logic                   au_change_valid,
  input  logic [5:0]             au_change_program,
  input  logic [85:0]            changed_unit,
  input  logic                   head_load_valid,
  input  logic [5:0]             head_load_program,
  input  logic [32:0]            head_load_dts,
  input  logic                   head_load_late,
  input  logic                   head_load_timed,
  input  logic                   head_load_marker,
  input  logic                   head_load_epoch,
  input  logic                   overflow_notice_valid,
  input  logic [5:0]             overflow_notice_program,

  output logic                   release_valid,
  output logic [5:0]             release_program,
  output logic [9:0]             release_link,
  output logic                   late_valid,
  output logic [5:0]             late_program,
  output logic                   overflow_clear_valid,
  output logic [5:0]             overflow_clear_program,
  output logic                   free_valid,
  output logic [9:0]             free_entry,
  output logic                   read_valid,
  output logic [9:0]             read_entry,
  input  logic                   read_grant,
  input  logic [127:0]           read_data
);

  typedef enum logic [3:0] {
    IDLE,
    SNAP,
    READ,
    CAPTURE,
    CALC,
    CARRY,
    TOP,
    DRAIN,
    DECIDE,
    REFILL_READ,
    REFILL_CAPTURE,
    REFILL_LOAD,
    FINISH
  } step_t;

  // List head of each program, loaded at its first descriptor or after a release
  logic [32:0] head_dts [PROGRAMS];
  logic        head_late [PROGRAMS];
  logic        head_timed [PROGRAMS];
  logic        head_marker [PROGRAMS];
  logic        head_epoch [PROGRAMS];
  logic [PROGRAMS-1:0] head_clk;

  logic        list_write_valid;
  logic [5:0]  list_write_program;
  logic [32:0] list_write_dts;
  logic        list_write_late;
  logic        list_write_timed;
  logic        list_write_marker;
  logic        list_write_epoch;

  // Compare and pick
  logic [32:0] stc_value [4];
  logic [3:0]  stc_choice [PROGRAMS];
  logic [32:0] compare_dts [PROGRAMS];
  logic [PROGRAMS-1:0] low_borrow;
  logic [PROGRAMS-1:0] middle_borrow;
  logic [PROGRAMS-1:0] middle_borrow_carried;
  logic [PROGRAMS-1:0] upper_borrow;
  logic [PROGRAMS-1:0] upper_borrow_carried;
  logic [PROGRAMS-1:0] high_sign;
  logic [PROGRAMS-1:0] high_sign_carried;
  logic [PROGRAMS-1:0] due_low_borrow;
  logic [PROGRAMS-1:0] due_middle_borrow;
  logic [PROGRAMS-1:0] due_middle_borrow_carried;
  logic [PROGRAMS-1:0] due_upper_borrow;
  logic [PROGRAMS-1:0] due_upper_borrow_carried;
  logic [PROGRAMS-1:0] due_high_sign;
  logic [PROGRAMS-1:0] due_high_sign_carried;
  logic [PROGRAMS-1:0] middle_borrow_out;
  logic [PROGRAMS-1:0] upper_borrow_out;
  logic [PROGRAMS-1:0] due;
  logic [PROGRAMS-1:0] arrived;
  logic [PROGRAMS-1:0] mask;
  logic [PROGRAMS-1:0] wait_drain;
  logic [PROGRAMS-1:0] candidate;

  // Underflow owed to the AU that fell due in progress
  logic [PROGRAMS-1:0] unit_change;
  logic [PROGRAMS-1:0] unit_changed;
  logic [PROGRAMS-1:0] marking;
  logic [PROGRAMS-1:0] open_timed;
  logic [PROGRAMS-1:0] underflow_owed;

  // Underflow kept for an owed AU that was discarded or lost its descriptor
  logic [PROGRAMS-1:0] kept_valid;
  logic [PROGRAMS-1:0] kept_load;
  logic [PROGRAMS-1:0] kept_clk;
  logic [86:0]         kept_unit [PROGRAMS];
  logic [PROGRAMS-1:0] decided;

  // Overflow records held back behind the underflows that arose before them
  logic [PROGRAMS-1:0] owed_ahead;
  logic [PROGRAMS-1:0] blocked;
  logic [PROGRAMS-1:0] record_waited;
  logic [PROGRAMS-1:0] record_ready;

  logic       pick_found;
  logic [5:0] pick_choice;
  logic       pick_valid;
  logic [5:0] pick_program;
  logic [5:0] pick_previous;

  logic       overflow_found;
  logic [5:0] overflow_choice;
  logic       overflow_pick_valid;
  logic [5:0] overflow_pick_program;
  logic [5:0] overflow_previous;
  logic       prefer_overflow;

  // Sequencer
  step_t        step;
  logic [1:0]   seq_kind;
  logic [5:0]   seq_program;
  logic [PROGRAMS-1:0] seq_select;
  logic [9:0]   seq_entry;
  // The far flag and spare bits of a stored descriptor reach no event field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] seq_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  seq_end;
  logic [32:0]  seq_pts;
  logic         seq_end_carry;
  logic         seq_pts_carry;
  logic [31:11] seq_acked;
  logic         seq_acked_borrow;
  logic         seq_drained;
  logic         seq_ready;
  logic         seq_changed;
  logic         seq_moved;
  logic         seq_listed;
  logic         seq_marked;
  logic         seq_kept;
  logic         seq_marker;
  logic         seq_recorded;
  logic         seq_flagged;

  logic         take_overflow;
  logic         take_pick;
  logic         change_hit;
  logic         acked_hit;
  logic         seq_enable;
  logic         seq_pending;
  logic         seq_multiple;
  logic         seq_due;
  logic         seq_owed;
  logic         seq_held;
  logic         seq_late;
  logic         seq_nonempty;
  logic         seq_active;
  logic         seq_epoch;
  logic         seq_owed_ahead;
  logic         seq_head_marker;
  logic         seq_ahead;
  logic [9:0]   seq_head;
  logic [127:0] seq_snapshot;
  logic [127:0] kept_snapshot;
  // Only the borrow and the sign of the wrapped difference are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]  middle_acked_difference;
  logic [9:0]   high_acked_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         drained;
  logic         ready;
  logic         commit;
  logic         abort;

  // Event port payload
  logic         evt_frees;
  logic [9:0]   evt_entry;
  logic         evt_clk;

  for (genvar s = 0; s < 4; s++) begin : g_stc
    assign stc_value[s] = stc_base[33*s +: 33];
  end

  // STC select of each program, one-hot in flops, so the compares need no decode. A
  // change of the select reaches the compares and the arrived flags one cycle later.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      stc_choice[p] <= 4'd1 << cfg_stc_select[2*p +: 2];
    end
  end

  // Stage 1: due compare of every head against its STC. The sign of the 33-bit
  // difference is cut into parts of 8, 8, 8 and 9 bits, each worked out for both
  // incoming borrows, and stage 2 chains the borrows, so the compare fits beside the
  // STC select and the head select.
  always_comb begin
    for (int p = 0; p < PROGRAMS; p++) begin
      logic [32:0] stc;
      stc = '0;
      for (int s = 0; s < 4; s++) begin
        stc = stc | (stc_value[s] & {33{stc_choice[p][s]}});
      end
      compare_dts[p] = list_complete[p] ? head_dts[p] : au_dts[33*p +: 33];
      low_borrow[p] = stc[7:0] < compare_dts[p][7:0];
      middle_borrow[p] = stc[15:8] < compare_dts[p][15:8];
      middle_borrow_carried[p] = stc[15:8] <= compare_dts[p][15:8];
      upper_borrow[p] = stc[23:16] < compare_dts[p][23:16];
      upper_borrow_carried[p] = stc[23:16] <= compare_dts[p][23:16];
      high_sign[p] = stc[32] ^ compare_dts[p][32] ^ (stc[31:24] < compare_dts[p][31:24]);
      high_sign_carried[p] = stc[32] ^ compare_dts[p][32] ^ (stc[31:24] <= compare_dts[p][31:24]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      due_low_borrow[p] <= low_borrow[p];
      due_middle_borrow[p] <= middle_borrow[p];
      due_middle_borrow_carried[p] <= middle_borrow_carried[p];
      due_upper_borrow[p] <= upper_borrow[p];
      due_upper_borrow_carried[p] <= upper_borrow_carried[p];
      due_high_sign[p] <= high_sign[p];
      due_high_sign_carried[p] <= high_sign_carried[p];
      arrived[p] <= |(stc_arrived & stc_choice[p]);
      open_timed[p] <= !list_complete[p] && au_active[p] && au_timed[p] && !au_late[p] && cfg_enable[p]
                       && !unit_change[p] && !change_next[p] && !marking[p];
      unit_changed[p] <= unit_change[p];
    end
  end

  assign middle_borrow_out = (due_low_borrow & due_middle_borrow_carried) | (~due_low_borrow & due_middle_borrow);
  assign upper_borrow_out = (middle_borrow_out & due_upper_borrow_carried) | (~middle_borrow_out & due_upper_borrow);
  assign due = ~((upper_borrow_out & due_high_sign_carried) | (~upper_borrow_out & due_high_sign));

  // AU changes and late marks by program
  always_comb begin
    for (int p = 0; p < PROGRAMS; p++) begin
      unit_change[p] = au_change_valid && au_change_program == 6'(p);
      marking[p] = seq_select[p] && (late_valid || (step == DRAIN && seq_kind == EVT_UNDERFLOW));
    end
  end

  // An AU in progress that falls due owes an underflow from then on, whatever the
  // sequencer, the mask or an overflow record are doing. The open state is registered
  // beside the compare, and a cycle with an AU change or a late mark on its way sets
  // nothing, so a set always names an unserved AU and can win over the commit's clear.
  // No set lands in the cycle in which the descriptor writer applies a change either,
  // so that the writer can see at that change whether the AU it ends is owed. A
  // completed AU stays the list head while it is owed, and one discarded or left
  // without a descriptor leaves no complete AU listed after its change, which clears the debt.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      if (reset) begin
        underflow_owed[p] <= 1'b0;
      end else if (open_timed[p] && due[p] && arrived[p]) begin
        underflow_owed[p] <= 1'b1;
      end else if (commit && seq_kind == EVT_UNDERFLOW && seq_flagged && seq_select[p]) begin
        underflow_owed[p] <= 1'b0;
      end else if (unit_changed[p] && !list_complete[p]) begin
        underflow_owed[p] <= 1'b0;
      end
    end
  end

  // The descriptor writer moves the debt of an owed AU that it ends without a descriptor,
  // unless the underflow is already decided and waits at the decide step with the fields
  // it read at its pick. It names the kept slot one cycle after the change.
  always_comb begin
    for (int p = 0; p < PROGRAMS; p++) begin
      decided[p] = step == DECIDE && seq_ready && seq_kind == EVT_UNDERFLOW && seq_flagged && seq_select[p];
      owed_open[p] = underflow_owed[p] && !unit_changed[p] && !decided[p] && !list_complete[p];
      kept_load[p] = keep_valid && keep_program == 6'(p);
      kept_busy[p] = kept_valid[p] || kept_load[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      if (reset) begin
        kept_valid[p] <= 1'b0;
      end else if (kept_load[p]) begin
        kept_valid[p] <= 1'b1;
      end else if (commit && seq_kept && seq_select[p]) begin
        kept_valid[p] <= 1'b0;
      end
    end
  end

  for (genvar p = 0; p < PROGRAMS; p++) begin : g_kept
    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(kept_load[p]),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(kept_clk[p])
    );

    logic [86:0] kept_group;

    always_ff @(posedge kept_clk[p]) begin
      kept_group <= {keep_epoch, changed_unit};
    end

    assign kept_unit[p] = kept_group;
  end

  // Stage 2: actionable heads and the round-robin pick
  always_comb begin
    for (int p = 0; p < PROGRAMS; p++) begin
      if (underflow_owed[p] || kept_valid[p] || (list_nonempty[p] && head_marker[p])) begin
        candidate[p] = 1'b1;
      end else if (list_nonempty[p]) begin
        candidate[p] = !wait_drain[p] && (!head_timed[p] || head_late[p] || (due[p] && arrived[p]));
      end else begin
        candidate[p] = 1'b0;
      end
      candidate[p] = candidate[p] && cfg_enable[p] && !mask[p] && (!overflow_pending[p] || blocked[p]);
    end
  end

  cpb_timing_arbiter #(
    .WIDTH(PROGRAMS)
  ) u_pick (
    .request(candidate),
    .previous(pick_previous),
    .found(pick_found),
    .choice(pick_choice)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_previous <= '0;
    end else if (!pick_valid) begin
      pick_valid <= pick_found;
      pick_previous <= pick_found ? pick_choice : pick_previous;
    end else if (take_pick) begin
      pick_valid <= 1'b0;
    end
    if (!pick_valid) begin
      pick_program <= pick_choice;
    end
  end

  // A program stays masked from its pick until its transaction ends
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      if (reset) begin
        mask[p] <= 1'b0;
      end else if (!pick_valid && pick_found && pick_choice == 6'(p)) begin
        mask[p] <= 1'b1;
      end else if (step == FINISH && !seq_recorded && seq_select[p]) begin
        mask[p] <= 1'b0;
      end
    end
  end

  // A head found undrained sleeps until the drain reports progress on its program
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      if (reset) begin
        wait_drain[p] <= 1'b0;
      end else if (acked_valid && acked_program == 6'(p)) begin
        wait_drain[p] <= 1'b0;
      end else if (abort && seq_kind == EVT_DECODE && !seq_marker && !seq_drained && !seq_moved && seq_select[p]) begin
        wait_drain[p] <= 1'b1;
      end
    end
  end

  // A waiting overflow record goes out after the program's underflows that arose before
  // it: an owed AU listed complete at the time, and the kept slot and underflow entries
  // written before the record, which carry the record epoch of their program from
  // before its toggle. Underflows that arise later carry the new epoch and follow the
  // record. The record's own underflow, if any, goes out with it.
  always_comb begin
    for (int p = 0; p < PROGRAMS; p++) begin
      blocked[p] = owed_ahead[p] || (kept_valid[p] && kept_unit[p][86] != record_epoch[p])
                   || (list_nonempty[p] && head_marker[p] && head_epoch[p] != record_epoch[p]);
    end
  end

  // The kept slot and the list head are loaded a cycle or two after the change that
  // makes a record, so a record joins the pick only from its second cycle, and a
  // committed one leaves it at once.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      if (reset) begin
        owed_ahead[p] <= 1'b0;
        record_waited[p] <= 1'b0;
        record_ready[p] <= 1'b0;
      end else begin
        owed_ahead[p] <= underflow_owed[p]
                         && (owed_ahead[p] || (overflow_pending[p] && !record_waited[p] && list_complete[p]));
        record_waited[p] <= overflow_pending[p];
        record_ready[p] <= overflow_pending[p] && record_waited[p] && !blocked[p]
                           && !(overflow_clear_valid && seq_select[p]);
      end
    end
  end

  // Waiting overflow records
  cpb_timing_arbiter #(
    .WIDTH(PROGRAMS)
  ) u_overflow_pick (
    .request(record_ready),
    .previous(overflow_previous),
    .found(overflow_found),
    .choice(overflow_choice)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_pick_valid <= 1'b0;
    end else begin
      overflow_pick_valid <= overflow_found;
    end
    overflow_pick_program <= overflow_choice;
  end

  // Sequencer selections of its program, by a one-hot copy of seq_program
  always_comb begin
    seq_enable = 1'b0;
    seq_pending = 1'b0;
    seq_multiple = 1'b0;
    seq_due = 1'b0;
    seq_owed = 1'b0;
    seq_held = 1'b0;
    seq_late = 1'b0;
    seq_nonempty = 1'b0;
    seq_active = 1'b0;
    seq_epoch = 1'b0;
    seq_owed_ahead = 1'b0;
    seq_head_marker = 1'b0;
    seq_head = '0;
    seq_snapshot = '0;
    kept_snapshot = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (seq_select[p]) begin
        seq_enable = cfg_enable[p];
        seq_pending = overflow_pending[p];
        seq_multiple = list_multiple[p];
        seq_due = due[p] && arrived[p];
        seq_owed = underflow_owed[p];
        seq_held = kept_valid[p];
        seq_late = head_late[p];
        seq_nonempty = list_nonempty[p];
        seq_active = au_active[p];
        seq_epoch = record_epoch[p];
        seq_owed_ahead = owed_ahead[p];
        seq_head_marker = list_nonempty[p] && head_marker[p];
        seq_head = list_head[10*p +: 10];
        seq_snapshot[31:0] = au_start[32*p +: 32];
        seq_snapshot[92:60] = au_dts[33*p +: 33];
        seq_snapshot[112:93] = au_pts_offset[20*p +: 20];
        seq_snapshot[123] = !au_timed[p];
        seq_snapshot[124] = au_late[p];
        seq_snapshot[125] = au_far[p];
        kept_snapshot[31:0] = kept_unit[p][31:0];
        kept_snapshot[92:60] = kept_unit[p][64:32];
        kept_snapshot[112:93] = kept_unit[p][84:65];
        kept_snapshot[125] = kept_unit[p][85];
        kept_snapshot[127] = kept_unit[p][86];
      end
    end
  end

  assign change_hit = au_change_valid && au_change_program == seq_program;
  assign acked_hit = acked_valid && acked_program == seq_program;
  assign take_overflow = step == IDLE && overflow_pick_valid && (!pick_valid || prefer_overflow);
  assign take_pick = step == IDLE && pick_valid && !take_overflow;

  // The due bit of stage 1 serves the sequencer's decode check too. During a transaction
  // the head DTS that stage 1 compares is the one in the sequencer, because only the
  // sequencer moves a list head.

  // Drained when the acked offset is at or past the AU end, in a window of 2^31. The
  // acked offset is sampled once, in the carry step, and compared with the AU end
  // part by part as the parts of the end are summed.
  assign middle_acked_difference = {1'b0, seq_acked[21:11]} - {1'b0, seq_end[21:11]} - 12'(seq_acked_borrow);
  assign high_acked_difference = seq_acked[31:22] - seq_end[31:22] - 10'(seq_acked_borrow);
  assign drained = !high_acked_difference[9];

  // A program with a waiting overflow record gets only the underflows that arose before
  // the record, so its events leave in the order they arose. The decision is taken in
  // the drain step, with the AU changes seen up to then, and acted on in the next. An
  // underflow of the AU in progress that meets an AU change is tried again, from the
  // list head if the AU completed, since the program still owes it.
  assign seq_flagged = !seq_kept && !seq_marker && !seq_recorded;
  assign seq_ahead = seq_kept || seq_marker ? seq_record[127] != seq_epoch : seq_owed_ahead;

  always_comb begin
    case (seq_kind)
      EVT_DECODE: begin
        ready = seq_enable && !seq_pending && !seq_owed && !seq_marker && drained
                && (seq_record[123] || seq_record[124] || seq_marked || seq_due);
      end
      EVT_UNDERFLOW: begin
        ready = seq_recorded
                || (seq_enable && (!seq_pending || seq_ahead)
                    && (seq_kept || seq_marker || (seq_owed && (seq_listed || !(seq_changed || change_hit)))));
      end
      default: ready = 1'b1;
    endcase
    commit = step == DECIDE && seq_ready && !evt_valid;
    abort = step == DECIDE && !seq_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= IDLE;
      prefer_overflow <= 1'b0;
      overflow_previous <= '0;
    end else begin
      case (step)
        IDLE: begin
          if (take_overflow) begin
            step <= READ;
            prefer_overflow <= 1'b0;
            overflow_previous <= overflow_pick_program;
          end else if (take_pick) begin
            step <= SNAP;
            prefer_overflow <= 1'b1;
          end
        end
        SNAP: begin
          if (seq_held) begin
            step <= CALC;
          end else if (seq_nonempty) begin
            step <= READ;
          end else if (seq_owed && seq_active) begin
            step <= CALC;
          end else begin
            step <= FINISH;
          end
        end
        READ: begin
          if (read_grant) begin
            step <= CAPTURE;
          end
        end
        CAPTURE: step <= CALC;
        CALC: step <= CARRY;
        CARRY: step <= TOP;
        TOP: step <= DRAIN;
        DRAIN: step <= DECIDE;
        DECIDE: begin
          if (commit && (seq_kind == EVT_DECODE || seq_marker) && seq_multiple) begin
            step <= REFILL_READ;
          end else if (commit && seq_kind == EVT_UNDERFLOW && seq_listed && !seq_marker) begin
            step <= REFILL_LOAD;
          end else if (commit && seq_kind == EVT_UNDERFLOW && seq_recorded) begin
            step <= DECIDE;
          end else if (commit || abort) begin
            step <= FINISH;
          end
        end
        REFILL_READ: begin
          if (read_grant) begin
            step <= REFILL_CAPTURE;
          end
        end
        REFILL_CAPTURE: step <= REFILL_LOAD;
        REFILL_LOAD: begin
          if (!head_load_valid) begin
            step <= FINISH;
          end
        end
        default: step <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (step)
      IDLE: begin
        seq_kept <= 1'b0;
        seq_listed <= 1'b0;
        seq_marker <= 1'b0;
        seq_recorded <= take_overflow;
        if (take_overflow) begin
          seq_kind <= EVT_OVERFLOW;
          seq_program <= overflow_pick_program;
          seq_select <= PROGRAMS'(1) << overflow_pick_program;
          seq_entry <= 10'(PROGRAMS) + 10'(overflow_pick_program);
        end else begin
          seq_kind <= EVT_DECODE;
          seq_program <= pick_program;
          seq_select <= PROGRAMS'(1) << pick_program;
        end
      end
      SNAP: begin
        seq_kind <= seq_owed || seq_held || seq_head_marker ? EVT_UNDERFLOW : EVT_DECODE;
        seq_kept <= seq_held;
        seq_listed <= seq_nonempty && !seq_held;
        seq_entry <= seq_head;
        seq_record <= seq_held ? kept_snapshot : seq_snapshot;
      end
      // An overflow record that holds its AU's underflow sends that first
      CAPTURE: begin
        seq_record <= read_data;
        seq_marked <= seq_kind == EVT_DECODE && seq_late;
        seq_marker <= seq_listed && read_data[126];
        if (seq_recorded && read_data[126]) begin
          seq_kind <= EVT_UNDERFLOW;
        end
      end
      CALC: begin
        {seq_end_carry, seq_end[10:0]} <= {1'b0, seq_record[10:0]} + {1'b0, seq_record[42:32]};
        {seq_pts_carry, seq_pts[10:0]} <= {1'b0, seq_record[70:60]} + {1'b0, seq_record[103:93]};
      end
      CARRY: begin
        {seq_end_carry, seq_end[21:11]} <= {1'b0, seq_record[21:11]} + {1'b0, seq_record[53:43]} + 12'(seq_end_carry);
        {seq_pts_carry, seq_pts[21:11]} <= {1'b0, seq_record[81:71]} + 12'(seq_record[112:104]) + 12'(seq_pts_carry);
        seq_acked <= acked_query_offset[31:11];
        seq_acked_borrow <= acked_query_offset[10:0] < seq_end[10:0];
      end
      TOP: begin
        seq_end[31:22] <= seq_record[31:22] + 10'(seq_record[59:54]) + 10'(seq_end_carry);
        seq_pts[32:22] <= seq_record[92:82] + 11'(seq_pts_carry);
        seq_acked_borrow <= middle_acked_difference[11];
      end
      DRAIN: begin
        seq_drained <= drained;
        seq_ready <= ready;
      end
      DECIDE: begin
        if (commit) begin
          seq_entry <= seq_record[122:113];
        end
        if (commit && seq_kind == EVT_UNDERFLOW && seq_flagged) begin
          seq_record[124] <= 1'b1;
        end
        if (commit && seq_kind == EVT_UNDERFLOW && seq_recorded) begin
          seq_kind <= EVT_OVERFLOW;
        end
      end
      REFILL_CAPTURE: seq_record <= read_data;
      default: ;
    endcase
  end

  // AU changes and drain progress seen while the transaction runs
  always_ff @(posedge clk) begin
    if (step == SNAP) begin
      seq_changed <= change_hit;
      seq_moved <= acked_hit;
    end else begin
      seq_changed <= seq_changed || change_hit;
      seq_moved <= seq_moved || acked_hit;
    end
  end

  assign acked_query_program = seq_program;
  assign read_valid = step == READ || step == REFILL_READ;
  assign read_entry = seq_entry;

  // Commit to the descriptor writer
  assign release_valid = commit && (seq_kind == EVT_DECODE || seq_marker);
  assign release_program = seq_program;
  assign release_link = seq_record[122:113];
  assign late_program = seq_program;
  assign overflow_clear_valid = commit && seq_kind == EVT_OVERFLOW;
  assign overflow_clear_program = seq_program;

  // The late mark of an AU in progress goes out in the first decide cycle, not at the
  // commit. An underflow can wait there for the event port while its AU completes and the
  // next one starts, and the mark must land on the AU that the event names. An AU that
  // completed first has its descriptor stored already, so its mark goes to the head flag
  // instead, by a head load after the commit.
  always_ff @(posedge clk) begin
    if (reset) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= step == DRAIN && seq_kind == EVT_UNDERFLOW && seq_flagged && !seq_listed && ready;
    end
  end

  // Head loads: the descriptor writer's first descriptor wins over a refill
  always_comb begin
    list_write_valid = head_load_valid || step == REFILL_LOAD;
    list_write_program = head_load_valid ? head_load_program : seq_program;
    list_write_dts = head_load_valid ? head_load_dts : seq_record[92:60];
    list_write_late = head_load_valid ? head_load_late : seq_record[124];
    list_write_timed = head_load_valid ? head_load_timed : !seq_record[123];
    list_write_marker = head_load_valid ? head_load_marker : seq_record[126];
    list_write_epoch = head_load_valid ? head_load_epoch : seq_record[127];
  end

  for (genvar p = 0; p < PROGRAMS; p++) begin : g_head
    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(list_write_valid && list_write_program == 6'(p)),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(head_clk[p])
    );

    logic [36:0] head_group;

    always_ff @(posedge head_clk[p]) begin
      head_group <= {list_write_dts, list_write_late, list_write_timed, list_write_marker, list_write_epoch};
    end

    assign {head_dts[p], head_late[p], head_timed[p], head_marker[p], head_epoch[p]} = head_group;
  end

  // Event port
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
    end else if (commit) begin
      evt_valid <= 1'b1;
    end else if (evt_ready) begin
      evt_valid <= 1'b0;
    end
  end

  cpb_clock_gate u_event_gate (
    .clk(clk),
    .enable(commit),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(evt_clk)
  );

  always_ff @(posedge evt_clk) begin
    evt_kind <= seq_kind;
    evt_program <= seq_program;
    evt_desc[31:0] <= seq_record[31:0];
    evt_desc[59:32] <= seq_kind == EVT_UNDERFLOW ? '0 : seq_record[59:32];
    evt_desc[92:60] <= seq_record[92:60];
    evt_desc[125:93] <= seq_pts;
    evt_desc[126] <= seq_record[123];
    evt_desc[127] <= seq_kind == EVT_UNDERFLOW || seq_record[124] || seq_marked;
    evt_frees <= seq_kind == EVT_DECODE || seq_marker;
    evt_entry <= seq_entry;
  end

  // Entry free on acceptance, and counter pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      underflow_valid <= 1'b0;
      overflow_valid <= 1'b0;
    end else begin
      free_valid <= evt_valid && evt_ready && evt_frees;
      underflow_valid <= commit && seq_kind == EVT_UNDERFLOW;
      overflow_valid <= overflow_notice_valid;
    end
    free_entry <= evt_entry;
    underflow_program <= seq_program;
    overflow_program <= overflow_notice_program;
  end

endmodule
