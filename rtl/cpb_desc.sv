// Descriptor writer. Each program keeps its pending PES timestamps, its AU in progress
// and a linked list of descriptors in a shared pool of 1,024 entries. At an AU end the
// descriptor goes to the entry reserved one AU ahead, with a link to a newly allocated
// entry, so no entry is written twice. The timing manager reads entries back through a
// port that yields to writes bank by bank.
module cpb_desc
  import cpb_pkg::*;
#(
  parameter int PROGRAMS = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  unit_event_t            unit_event,
  input  logic [11*PROGRAMS-1:0] cfg_cap,

  output logic                   au_done_valid,
  output logic [5:0]             au_done_program,
  input  logic [5:0]             held_query_program,
  output logic [10:0]            held_query_value,

  output logic [PROGRAMS-1:0]    au_active,
  output logic [PROGRAMS-1:0]    au_late,
  output logic [PROGRAMS-1:0]    au_timed,
  output logic [PROGRAMS-1:0]    au_far,
  output logic [32*PROGRAMS-1:0] au_start,
  output logic [33*PROGRAMS-1:0] au_dts,
  output logic [20*PROGRAMS-1:0] au_pts_offset,
  output logic [PROGRAMS-1:0]    list_nonempty,
  output logic [PROGRAMS-1:0]    list_multiple,
  output logic [10*PROGRAMS-1:0] list_head,
  output logic [PROGRAMS-1:0]    overflow_pending,
  output logic                   au_change_valid,
  output logic [5:0]             au_change_program,
  output logic                   head_load_valid,
  output logic [5:0]             head_load_program,
  output logic [32:0]            head_load_dts,
  output logic                   head_load_late,
  output logic                   head_load_timed,
  output logic                   overflow_notice_valid,
  output logic [5:0]             overflow_notice_program,

  input  logic                   release_valid,
  input  logic [5:0]             release_program,
  input  logic [9:0]             release_link,
  input  logic                   late_valid,
  input  logic [5:0]             late_program,
  input  logic                   overflow_clear_valid,
  input  logic [5:0]             overflow_clear_program,
  input  logic                   free_valid,
  input  logic [9:0]             free_entry,
  input  logic                   read_valid,
  input  logic [9:0]             read_entry,
  output logic                   read_grant,
  output logic [127:0]           read_data
);

  // Unit event with its timestamps already reduced to DTS and PTS offset
  typedef struct packed {
    logic [5:0]  program_id;
    logic        discard;
    logic        discard_overflow;
    logic [31:0] discard_end;
    logic        timestamps;
    logic        timed;
    logic [32:0] dts;
    logic [19:0] offset;
    logic        pts_far;
    logic        boundary;
    logic [31:0] boundary_offset;
  } held_event_t;

  logic        held_valid;
  held_event_t held;
  logic        held_clk;

  // Per-program state
  logic        pending_valid [PROGRAMS];
  logic [32:0] pending_dts [PROGRAMS];
  logic [19:0] pending_offset [PROGRAMS];
  logic        pending_far [PROGRAMS];
  logic        unit_active [PROGRAMS];
  logic        unit_late [PROGRAMS];
  logic        unit_timed [PROGRAMS];
  logic        unit_far [PROGRAMS];
  logic [31:0] unit_start [PROGRAMS];
  logic [32:0] unit_dts [PROGRAMS];
  logic [19:0] unit_offset [PROGRAMS];
  logic [9:0]  head [PROGRAMS];
  logic [9:0]  tail [PROGRAMS];
  logic [10:0] count [PROGRAMS];
  logic        overflow_valid [PROGRAMS];

  logic [PROGRAMS-1:0] event_hit;
  logic [PROGRAMS-1:0] release_select;
  logic [PROGRAMS-1:0] release_hit;
  logic [PROGRAMS-1:0] late_hit;
  logic [PROGRAMS-1:0] clear_hit;
  logic [PROGRAMS-1:0] pending_clk;
  logic [PROGRAMS-1:0] unit_clk;

  // State of the event's program
  logic        current_pending_valid;
  logic [32:0] current_pending_dts;
  logic [19:0] current_pending_offset;
  logic        current_pending_far;
  logic        current_active;
  logic        current_late;
  logic        current_timed;
  logic        current_far;
  logic [31:0] current_start;
  logic [32:0] current_dts;
  logic [19:0] current_offset;
  logic [9:0]  current_tail;
  logic [10:0] current_count;
  logic [10:0] current_cap;
  logic        current_overflow;
  logic        current_released;
  logic        current_marked;
  logic        current_cleared;
  logic [10:0] release_count;

  // Unit event decode
  logic        discard;
  logic        boundary;
  logic        complete;
  logic        room;
  logic        store;
  logic        lost;
  logic        overflow_new;
  logic        overflow_fresh;
  logic [32:0] stamp_difference;
  logic        bind_timed;
  logic [32:0] bind_dts;
  logic [19:0] bind_offset;
  logic        bind_far;
  logic [31:0] unit_end;
  logic [31:0] unit_length;
  logic [27:0] stored_length;
  logic [10:0] count_up;
  logic [10:0] count_down;
  logic [10:0] count_after_event;
  logic [10:0] count_after_release;

  // Allocator
  logic       alloc_available;
  logic [9:0] alloc_entry;

  // Write and read ports
  logic         write_valid;
  logic [9:0]   write_entry;
  logic [127:0] write_data;
  logic [3:0]   bank_write;
  logic [3:0]   bank_read;
  logic [1:0]   read_bank;
  logic [127:0] bank_data [4];

  // Event register, with the PTS offset from DTS worked out on the way in
  always_comb begin
    stamp_difference = unit_event.pts - unit_event.dts;
  end

  cpb_clock_gate u_held_gate (
    .clk(clk),
    .enable(unit_event.valid),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held.program_id <= unit_event.program_id;
    held.discard <= unit_event.discard;
    held.discard_overflow <= unit_event.discard_overflow;
    held.discard_end <= unit_event.discard_end;
    held.timestamps <= unit_event.timestamps;
    held.timed <= unit_event.dts_valid;
    held.dts <= unit_event.dts_valid ? unit_event.dts : '0;
    held.pts_far <= !(unit_event.pts_valid && unit_event.dts_valid) || stamp_difference[32:20] != '0;
    held.offset <= (unit_event.pts_valid && unit_event.dts_valid && stamp_difference[32:20] == '0) ? stamp_difference[19:0] : '0;
    held.boundary <= unit_event.boundary;
    held.boundary_offset <= unit_event.boundary_offset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= unit_event.valid;
    end
  end

  // Program decode
  always_comb begin
    for (int p = 0; p < PROGRAMS; p++) begin
      event_hit[p] = held_valid && held.program_id == 6'(p);
      release_select[p] = release_program == 6'(p);
      release_hit[p] = release_valid && release_select[p];
      late_hit[p] = late_valid && late_program == 6'(p);
      clear_hit[p] = overflow_clear_valid && overflow_clear_program == 6'(p);
    end
  end

  always_comb begin
    current_pending_valid = 1'b0;
    current_pending_dts = '0;
    current_pending_offset = '0;
    current_pending_far = 1'b0;
    current_active = 1'b0;
    current_late = 1'b0;
    current_timed = 1'b0;
    current_far = 1'b0;
    current_start = '0;
    current_dts = '0;
    current_offset = '0;
    current_tail = '0;
    current_count = '0;
    current_cap = '0;
    current_overflow = 1'b0;
    current_released = 1'b0;
    current_marked = 1'b0;
    current_cleared = 1'b0;
    release_count = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (event_hit[p]) begin
        current_pending_valid = pending_valid[p];
        current_pending_dts = pending_dts[p];
        current_pending_offset = pending_offset[p];
        current_pending_far = pending_far[p];
        current_active = unit_active[p];
        current_late = unit_late[p];
        current_timed = unit_timed[p];
        current_far = unit_far[p];
        current_start = unit_start[p];
        current_dts = unit_dts[p];
        current_offset = unit_offset[p];
        current_tail = tail[p];
        current_count = count[p];
        current_cap = cfg_cap[11*p +: 11];
        current_overflow = overflow_valid[p];
        current_released = release_hit[p];
        current_marked = late_hit[p];
        current_cleared = clear_hit[p];
      end
      if (release_select[p]) begin
        release_count = count[p];
      end
    end
  end

  // Timestamps bound by a boundary, after any PES header of the same beat
  always_comb begin
    if (held.timestamps) begin
      bind_timed = held.timed;
      bind_dts = held.dts;
      bind_offset = held.offset;
      bind_far = held.pts_far;
    end else begin
      bind_timed = current_pending_valid;
      bind_dts = current_pending_valid ? current_pending_dts : '0;
      bind_offset = current_pending_valid ? current_pending_offset : '0;
      bind_far = !current_pending_valid || current_pending_far;
    end
  end

  // Discard, then timestamps, then boundary
  always_comb begin
    discard = held_valid && held.discard;
    boundary = held_valid && held.boundary;
    complete = boundary && current_active && !discard;
    // The cap is held against the count at the start of the cycle, before a release
    room = alloc_available && (current_cap == '0 || current_count < current_cap);
    store = complete && room;
    lost = complete && !room;
    overflow_new = (discard && held.discard_overflow) || lost;
    overflow_fresh = overflow_new && (!current_overflow || current_cleared);
    count_after_release = release_count - 11'd1;
  end

  // The release comes late in the cycle, so both counts are ready before it selects
  always_comb begin
    count_up = current_count + 11'd1;
    count_down = current_count - 11'd1;
    if (current_released) begin
      count_after_event = store ? current_count : count_down;
    end else begin
      count_after_event = store ? count_up : current_count;
    end
  end

  // Length of the completed or discarded AU, saturated at 28 bits
  always_comb begin
    unit_end = discard ? held.discard_end : held.boundary_offset;
    unit_length = unit_end - current_start;
    stored_length = unit_length[31:28] != '0 ? '1 : unit_length[27:0];
  end

  // Pending timestamps
  for (genvar p = 0; p < PROGRAMS; p++) begin : g_program
    cpb_clock_gate u_pending_gate (
      .clk(clk),
      .enable(event_hit[p] && held.timestamps),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(pending_clk[p])
    );

    logic [53:0] pending_group;

    always_ff @(posedge pending_clk[p]) begin
      pending_group <= {held.dts, held.offset, held.pts_far};
    end

    assign {pending_dts[p], pending_offset[p], pending_far[p]} = pending_group;

    // AU in progress
    cpb_clock_gate u_unit_gate (
      .clk(clk),
      .enable(event_hit[p] && held.boundary),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(unit_clk[p])
    );

    logic [86:0] unit_group;

    always_ff @(posedge unit_clk[p]) begin
      unit_group <= {held.boundary_offset, bind_timed, bind_dts, bind_offset, bind_far};
    end

    assign {unit_start[p], unit_timed[p], unit_dts[p], unit_offset[p], unit_far[p]} = unit_group;

    always_ff @(posedge clk) begin
      if (reset) begin
        pending_valid[p] <= 1'b0;
        unit_active[p] <= 1'b0;
        unit_late[p] <= 1'b0;
        overflow_valid[p] <= 1'b0;
      end else begin
        if (event_hit[p] && boundary) begin
          pending_valid[p] <= 1'b0;
        end else if (event_hit[p] && held.timestamps) begin
          pending_valid[p] <= held.timed;
        end
        if (event_hit[p] && boundary) begin
          unit_active[p] <= 1'b1;
        end else if (event_hit[p] && discard) begin
          unit_active[p] <= 1'b0;
        end
        if (event_hit[p] && boundary) begin
          unit_late[p] <= 1'b0;
        end else if (late_hit[p]) begin
          unit_late[p] <= 1'b1;
        end
        overflow_valid[p] <= (overflow_valid[p] && !clear_hit[p]) || (event_hit[p] && overflow_new);
      end
    end

    // Descriptor list: head, reserved tail and count of written descriptors
    always_ff @(posedge clk) begin
      if (reset) begin
        head[p] <= 10'(p);
        tail[p] <= 10'(p);
        count[p] <= '0;
      end else begin
        if (release_hit[p]) begin
          head[p] <= release_link;
        end
        if (event_hit[p] && store) begin
          tail[p] <= alloc_entry;
        end
        if (event_hit[p]) begin
          count[p] <= count_after_event;
        end else if (release_hit[p]) begin
          count[p] <= count_after_release;
        end
      end
    end

    assign au_active[p] = unit_active[p];
    assign au_late[p] = unit_late[p];
    assign au_timed[p] = unit_timed[p];
    assign au_far[p] = unit_far[p];
    assign au_start[32*p +: 32] = unit_start[p];
    assign au_dts[33*p +: 33] = unit_dts[p];
    assign au_pts_offset[20*p +: 20] = unit_offset[p];
    assign list_nonempty[p] = count[p] != '0;
    assign list_multiple[p] = count[p] > 11'd1;
    assign list_head[10*p +: 10] = head[p];
    assign overflow_pending[p] = overflow_valid[p];
  end

  cpb_desc_alloc #(
    .RESERVED(2 * PROGRAMS)
  ) u_alloc (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .take(store),
    .available(alloc_available),
    .entry(alloc_entry)
  );

  // Descriptor or overflow record to its entry. Entry PROGRAMS + p holds the overflow
  // record of program p until it is sent, and an overflow that arises while it waits is
  // counted and announced but leaves the record as it is.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store || overflow_fresh;
    end
    write_entry <= store ? current_tail : 10'(PROGRAMS) + 10'(held.program_id);
    write_data[31:0] <= current_start;
    write_data[59:32] <= stored_length;
    write_data[92:60] <= current_dts;
    write_data[112:93] <= current_offset;
    write_data[122:113] <= store ? alloc_entry : '0;
    write_data[123] <= !current_timed;
    write_data[124] <= store ? current_late || current_marked : lost;
    write_data[125] <= current_far;
    write_data[127:126] <= '0;
  end

  // Notices to the timing manager and the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      head_load_valid <= 1'b0;
      au_done_valid <= 1'b0;
      overflow_notice_valid <= 1'b0;
    end else begin
      head_load_valid <= store && current_count == 11'(current_released);
      au_done_valid <= store;
      overflow_notice_valid <= overflow_new;
    end
    head_load_program <= held.program_id;
    head_load_dts <= current_dts;
    head_load_late <= current_late || current_marked;
    head_load_timed <= current_timed;
    au_done_program <= held.program_id;
    overflow_notice_program <= held.program_id;
  end

  assign au_change_valid = held_valid && (held.boundary || held.discard);
  assign au_change_program = held.program_id;

  always_ff @(posedge clk) begin
    held_query_value <= '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (held_query_program == 6'(p)) begin
        held_query_value <= count[p];
      end
    end
  end

  // Bank ports: a write takes its bank, a read waits while its bank is written
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_write[k] = write_valid && write_entry[1:0] == 2'(k);
      bank_read[k] = read_valid && read_entry[1:0] == 2'(k) && !bank_write[k];
    end
  end

  assign read_grant = |bank_read;

  for (genvar k = 0; k < 4; k++) begin : g_ram
    cpb_ram_256x128 u_ram (
      .clk(clk),
      .enable(bank_write[k] || bank_read[k]),
      .write(bank_write[k]),
      .address(bank_write[k] ? write_entry[9:2] : read_entry[9:2]),
      .write_data(write_data),
      .read_data(bank_data[k])
    );
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_bank <= read_entry[1:0];
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
