// Descriptor writer. Each program keeps its pending PES timestamps, its AU in progress
// and a linked list of descriptors in a shared pool of 1,024 entries. At an AU end the
// descriptor goes to the entry reserved one AU ahead, with a link to a newly allocated
// entry, so no entry is written twice. An AU that owes an underflow and ends without a
// descriptor leaves its underflow in the timing manager's kept slot, in the list as an
// underflow entry, or in its overflow record. A unit event waits one cycle in an arrival
// register, where the PTS offset is begun and the AU start of its program is picked,
// and is applied in the next. The timing manager reads entries back through a port
// that yields to writes bank by bank.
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
  output logic [PROGRAMS-1:0]    change_next,
  output logic [PROGRAMS-1:0]    list_nonempty,
  output logic [PROGRAMS-1:0]    list_complete,
  output logic [PROGRAMS-1:0]    list_multiple,
  output logic [10*PROGRAMS-1:0] list_head,
  output logic [PROGRAMS-1:0]    overflow_pending,
  output logic [PROGRAMS-1:0]    record_epoch,
  input  logic [PROGRAMS-1:0]    owed_open,
  input  logic [PROGRAMS-1:0]    kept_busy,
  output logic                   keep_valid,
  output logic [5:0]             keep_program,
  output logic                   keep_epoch,
  output logic                   au_change_valid,
  output logic [5:0]             au_change_program,
  output logic [85:0]            changed_unit,
  output logic                   head_load_valid,
  output logic [5:0]             head_load_program,
  output logic [32:0]            head_load_dts,
  output logic                   head_load_late,
  output logic                   head_load_timed,
  output logic                   head_load_marker,
  output logic                   head_load_epoch,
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
    logic [3:0][8:0] length_part;
    logic [3:0][8:0] length_part_borrowed;
    logic        timestamps;
    logic        timed;
    logic [32:0] dts;
    logic [19:0] offset;
    logic        pts_far;
    logic        boundary;
    logic [31:0] boundary_offset;
    logic [31:0] start;
    logic        below_cap;
  } held_event_t;

  // Arrival register, with the AU start of its program already picked. The PTS offset
  // and the AU length are cut into parts of 7 and 8 bits, each upper part worked out
  // for both borrows, because synthesis builds a subtraction as a chain of full adders
  // and no long chain may sit in one stage.
  typedef struct packed {
    logic [5:0]  program_id;
    logic        discard;
    logic        discard_overflow;
    logic [31:0] unit_end;
    logic [31:0] start;
    logic        timestamps;
    logic        timed;
    logic        both;
    logic [32:0] dts;
    logic [2:0][7:0] offset_part;
    logic [2:0][7:0] offset_part_borrowed;
    logic        top_equal;
    logic        top_next;
    logic        boundary;
    logic [31:0] boundary_offset;
  } arrival_event_t;

  logic                arrival_valid;
  logic [PROGRAMS-1:0] arrival_hit;
  arrival_event_t      arrival;
  logic                arrival_clk;
  logic [31:0]         incoming_start;
  logic [10:0]         arrival_count;
  logic [10:0]         arrival_cap;
  logic                arrival_released;
  logic                arrival_stored;
  logic                arrival_below_cap;

  logic                held_valid;
  logic [PROGRAMS-1:0] held_hit;
  logic [PROGRAMS-1:0] held_select;
  held_event_t         held;
  logic                held_clk;
  logic [7:0]          offset_part [3];
  logic                offset_borrow;
  logic                offset_near;
  logic [19:0]         offset_value;

  // Steps by one through flat carry terms rather than a carry chain, so that a late
  // store or release only selects among results
  function automatic logic [12:0] increment(input logic [12:0] value);
    for (int i = 0; i < 13; i++) begin
      increment[i] = value[i] ^ &(value | ~13'((1 << i) - 1));
    end
  endfunction

  function automatic logic [12:0] decrement(input logic [12:0] value);
    for (int i = 0; i < 13; i++) begin
      decrement[i] = value[i] ^ ~|(value & 13'((1 << i) - 1));
    end
  endfunction

  // Compare from the top bit down, with each bit's term formed in parallel
  function automatic logic less(input logic [10:0] first, input logic [10:0] second);
    logic [10:0] above_equal;
    less = 1'b0;
    for (int i = 0; i < 11; i++) begin
      above_equal[i] = &(~(first ^ second) | ~(11'h7FF << i + 1));
      less = less | (!first[i] && second[i] && above_equal[i]);
    end
  endfunction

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
  logic        nonempty [PROGRAMS];
  logic        single [PROGRAMS];
  logic        tail_marker [PROGRAMS];
  logic        overflow_valid [PROGRAMS];
  logic        epoch [PROGRAMS];

  logic [PROGRAMS-1:0] event_hit;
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
  logic        current_nonempty;
  logic        current_single;
  logic        current_overflow;
  logic        current_released;
  logic        current_marked;
  logic        current_cleared;
  logic        current_owed;
  logic        current_kept;
  logic        current_epoch;

  // Unit event decode
  logic        discard;
  logic        boundary;
  logic        complete;
  logic        room;
  logic        store;
  logic        lost;
  logic        owed_end;
  logic        keep;
  logic        mark;
  logic        put;
  logic        overflow_new;
  logic        overflow_fresh;
  logic        bind_timed;
  logic [32:0] bind_dts;
  logic [19:0] bind_offset;
  logic        bind_far;
  logic        length_borrow;
  logic [8:0]  length_part;
  logic [31:0] unit_length;
  logic [27:0] stored_length;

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

  // Arrival register
  cpb_clock_gate u_arrival_gate (
    .clk(clk),
    .enable(unit_event.valid),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival.program_id <= unit_event.program_id;
    arrival.discard <= unit_event.discard;
    arrival.discard_overflow <= unit_event.discard_overflow;
    arrival.unit_end <= unit_event.discard ? unit_event.discard_end : unit_event.boundary_offset;
    arrival.start <= incoming_start;
    arrival.timestamps <= unit_event.timestamps;
    arrival.timed <= unit_event.dts_valid;
    arrival.both <= unit_event.pts_valid && unit_event.dts_valid;
    arrival.dts <= unit_event.dts_valid ? unit_event.dts : '0;
    for (int k = 0; k < 2; k++) begin
      arrival.offset_part[k] <= {1'b0, unit_event.pts[7*k +: 7]} - {1'b0, unit_event.dts[7*k +: 7]};
      arrival.offset_part_borrowed[k] <= {1'b0, unit_event.pts[7*k +: 7]} - {1'b0, unit_event.dts[7*k +: 7]} - 8'd1;
    end
    arrival.offset_part[2] <= {2'b00, unit_event.pts[19:14]} - {2'b00, unit_event.dts[19:14]};
    arrival.offset_part_borrowed[2] <= {2'b00, unit_event.pts[19:14]} - {2'b00, unit_event.dts[19:14]} - 8'd1;
    arrival.top_equal <= unit_event.pts[32:20] == unit_event.dts[32:20];
    arrival.top_next <= unit_event.pts[32:20] == increment(unit_event.dts[32:20]);
    arrival.boundary <= unit_event.boundary;
    arrival.boundary_offset <= unit_event.boundary_offset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
      arrival_hit <= '0;
    end else begin
      arrival_valid <= unit_event.valid;
      for (int p = 0; p < PROGRAMS; p++) begin
        arrival_hit[p] <= unit_event.valid && unit_event.program_id == 6'(p);
      end
    end
  end

  // AU start of the incoming program as it will be when its event is applied, two
  // cycles on. A boundary of the same program in the arrival or the held register
  // comes first, the newer one before the older.
  always_comb begin
    incoming_start = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (unit_event.program_id == 6'(p)) begin
        incoming_start = unit_start[p];
      end
    end
    if (arrival_valid && arrival.boundary && arrival.program_id == unit_event.program_id) begin
      incoming_start = arrival.boundary_offset;
    end else if (held_valid && held.boundary && held.program_id == unit_event.program_id) begin
      incoming_start = held.boundary_offset;
    end
  end

  // Cap of the arriving program, held against its count at the start of the next cycle
  // (before a release of that cycle), so the count is taken with the store and release
  // of this cycle applied. A change of the cap takes effect one cycle late.
  always_comb begin
    arrival_count = '0;
    arrival_cap = '0;
    arrival_released = 1'b0;
    for (int p = 0; p < PROGRAMS; p++) begin
      arrival_count = arrival_count | (count[p] & {11{arrival_hit[p]}});
      arrival_cap = arrival_cap | (cfg_cap[11*p +: 11] & {11{arrival_hit[p]}});
      arrival_released = arrival_released | (release_hit[p] && arrival_hit[p]);
    end
    arrival_stored = put && held.program_id == arrival.program_id;
    if (arrival_cap == '0) begin
      arrival_below_cap = 1'b1;
    end else if (arrival_stored && !arrival_released) begin
      arrival_below_cap = less(arrival_count, arrival_cap) && 11'(increment(13'(arrival_count))) != arrival_cap;
    end else if (arrival_released && !arrival_stored) begin
      arrival_below_cap = less(arrival_count, arrival_cap) || arrival_count == arrival_cap;
    end else begin
      arrival_below_cap = less(arrival_count, arrival_cap);
    end
  end

  // PTS offset from DTS, 0 with the far flag when it needs more than 20 bits. The
  // parts hold bits 0 to 6, 7 to 13 and 14 to 19, and bit 7 of each is its borrow.
  always_comb begin
    offset_borrow = 1'b0;
    for (int k = 0; k < 3; k++) begin
      offset_part[k] = offset_borrow ? arrival.offset_part_borrowed[k] : arrival.offset_part[k];
      offset_borrow = offset_part[k][7];
    end
    offset_value = {offset_part[2][5:0], offset_part[1][6:0], offset_part[0][6:0]};
    offset_near = offset_borrow ? arrival.top_next : arrival.top_equal;
  end

  // Event register, one-hot by program
  cpb_clock_gate u_held_gate (
    .clk(clk),
    .enable(arrival_valid),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held.program_id <= arrival.program_id;
    held.discard <= arrival.discard;
    held.discard_overflow <= arrival.discard_overflow;
    for (int k = 0; k < 4; k++) begin
      held.length_part[k] <= {1'b0, arrival.unit_end[8*k +: 8]} - {1'b0, arrival.start[8*k +: 8]};
      held.length_part_borrowed[k] <= {1'b0, arrival.unit_end[8*k +: 8]} - {1'b0, arrival.start[8*k +: 8]} - 9'd1;
    end
    held.timestamps <= arrival.timestamps;
    held.timed <= arrival.timed;
    held.dts <= arrival.dts;
    held.pts_far <= !(arrival.both && offset_near);
    held.offset <= arrival.both && offset_near ? offset_value : '0;
    held.boundary <= arrival.boundary;
    held.boundary_offset <= arrival.boundary_offset;
    held.start <= arrival.start;
    held.below_cap <= arrival_below_cap;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      held_hit <= '0;
      held_select <= '0;
    end else begin
      held_valid <= arrival_valid;
      held_hit <= arrival_hit;
      held_select <= arrival_hit;
    end
  end

  // Program decode. The event's program comes in two equal one-hot copies: held_select
  // picks the few bits that decide a store, and held_hit the wide fields, so the store
  // decision does not wait for the buffers of a few hundred loads.
  always_comb begin
    for (int p = 0; p < PROGRAMS; p++) begin
      event_hit[p] = held_hit[p];
      release_hit[p] = release_valid && release_program == 6'(p);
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
    current_dts = '0;
    current_offset = '0;
    current_tail = '0;
    current_nonempty = 1'b0;
    current_single = 1'b0;
    current_overflow = 1'b0;
    current_released = 1'b0;
    current_marked = 1'b0;
    current_cleared = 1'b0;
    current_owed = 1'b0;
    current_kept = 1'b0;
    current_epoch = 1'b0;
    for (int p = 0; p < PROGRAMS; p++) begin
      current_pending_valid = current_pending_valid | (pending_valid[p] && event_hit[p]);
      current_pending_dts = current_pending_dts | (pending_dts[p] & {33{event_hit[p]}});
      current_pending_offset = current_pending_offset | (pending_offset[p] & {20{event_hit[p]}});
      current_pending_far = current_pending_far | (pending_far[p] && event_hit[p]);
      current_late = current_late | (unit_late[p] && event_hit[p]);
      current_timed = current_timed | (unit_timed[p] && event_hit[p]);
      current_far = current_far | (unit_far[p] && event_hit[p]);
      current_dts = current_dts | (unit_dts[p] & {33{event_hit[p]}});
      current_offset = current_offset | (unit_offset[p] & {20{event_hit[p]}});
      current_tail = current_tail | (tail[p] & {10{event_hit[p]}});
      current_marked = current_marked | (late_hit[p] && event_hit[p]);
      current_active = current_active | (unit_active[p] && held_select[p]);
      current_nonempty = current_nonempty | (nonempty[p] && held_select[p]);
      current_single = current_single | (single[p] && held_select[p]);
      current_overflow = current_overflow | (overflow_valid[p] && held_select[p]);
      current_released = current_released | (release_hit[p] && held_select[p]);
      current_cleared = current_cleared | (clear_hit[p] && held_select[p]);
      current_owed = current_owed | (owed_open[p] && held_select[p]);
      current_kept = current_kept | (kept_busy[p] && held_select[p]);
      current_epoch = current_epoch | (epoch[p] && event_hit[p]);
    end
    current_start = held.start;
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
    room = alloc_available && held.below_cap;
    store = complete && room;
    lost = complete && !room;
    overflow_new = (discard && held.discard_overflow) || lost;
    overflow_fresh = overflow_new && (!current_overflow || current_cleared);
  end

  // Underflow of an owed AU that ends without a descriptor. It goes into the program's
  // overflow record if the same end makes one, else into the kept slot while that and
  // the list are empty, else into the list as an underflow entry. Underflow entries
  // ignore the cap. With the slot taken and the pool empty the underflow is lost.
  always_comb begin
    owed_end = (discard || lost) && current_active && current_owed;
    keep = owed_end && !overflow_fresh && !current_kept && !current_nonempty;
    mark = owed_end && !overflow_fresh && !keep && alloc_available;
    put = store || mark;
  end

  // Length of the completed or discarded AU, saturated at 28 bits
  always_comb begin
    length_borrow = 1'b0;
    for (int k = 0; k < 4; k++) begin
      length_part = length_borrow ? held.length_part_borrowed[k] : held.length_part[k];
      unit_length[8*k +: 8] = length_part[7:0];
      length_borrow = length_part[8];
    end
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
        if (event_hit[p] && put) begin
          tail[p] <= alloc_entry;
        end
        if (event_hit[p] && put && !release_hit[p]) begin
          count[p] <= 11'(increment(13'(count[p])));
        end else if (release_hit[p] && !(event_hit[p] && put)) begin
          count[p] <= 11'(decrement(13'(count[p])));
        end
      end
    end

    // A store always leaves a descriptor, and a release empties the list only from one.
    // Underflow entries come only while the list holds no complete AU, so they always
    // lead it, and the last entry written tells whether a complete AU is listed.
    always_ff @(posedge clk) begin
      if (reset) begin
        nonempty[p] <= 1'b0;
        tail_marker[p] <= 1'b0;
        epoch[p] <= 1'b0;
      end else begin
        nonempty[p] <= (event_hit[p] && put) || (nonempty[p] && !(single[p] && release_hit[p]));
        if (event_hit[p] && put) begin
          tail_marker[p] <= mark;
        end
        if (event_hit[p] && overflow_fresh) begin
          epoch[p] <= !epoch[p];
        end
      end
    end

    assign single[p] = count[p] == 11'd1;

    assign au_active[p] = unit_active[p];
    assign au_late[p] = unit_late[p];
    assign au_timed[p] = unit_timed[p];
    assign au_far[p] = unit_far[p];
    assign au_start[32*p +: 32] = unit_start[p];
    assign au_dts[33*p +: 33] = unit_dts[p];
    assign au_pts_offset[20*p +: 20] = unit_offset[p];
    assign change_next[p] = arrival_hit[p] && (arrival.discard || arrival.boundary);
    assign list_nonempty[p] = nonempty[p];
    assign list_complete[p] = nonempty[p] && !tail_marker[p];
    assign list_multiple[p] = nonempty[p] && !single[p];
    assign list_head[10*p +: 10] = head[p];
    assign overflow_pending[p] = overflow_valid[p];
    assign record_epoch[p] = epoch[p];
  end

  cpb_desc_alloc #(
    .RESERVED(2 * PROGRAMS)
  ) u_alloc (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .take(put),
    .available(alloc_available),
    .entry(alloc_entry)
  );

  // Descriptor, underflow entry or overflow record to its entry. Entry PROGRAMS + p holds
  // the overflow record of program p until it is sent, and an overflow that arises while
  // it waits is counted and announced but leaves the record as it is.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= put || overflow_fresh;
    end
    write_entry <= put ? current_tail : 10'(PROGRAMS) + 10'(held.program_id);
    write_data[31:0] <= current_start;
    write_data[59:32] <= mark ? '0 : stored_length;
    write_data[92:60] <= current_dts;
    write_data[112:93] <= current_offset;
    write_data[122:113] <= put ? alloc_entry : '0;
    write_data[123] <= !current_timed;
    write_data[124] <= store ? current_late || current_marked : lost && !mark;
    write_data[125] <= current_far;
    write_data[126] <= owed_end && (mark || overflow_fresh);
    write_data[127] <= mark && current_epoch;
  end

  // Notices to the timing manager and the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      head_load_valid <= 1'b0;
      keep_valid <= 1'b0;
      au_done_valid <= 1'b0;
      overflow_notice_valid <= 1'b0;
    end else begin
      head_load_valid <= put && (current_released ? current_single : !current_nonempty);
      keep_valid <= keep;
      au_done_valid <= store;
      overflow_notice_valid <= overflow_new;
    end
    head_load_program <= held.program_id;
    head_load_dts <= current_dts;
    head_load_late <= current_late || current_marked;
    head_load_timed <= current_timed;
    head_load_marker <= mark;
    head_load_epoch <= current_epoch;
    keep_program <= held.program_id;
    keep_epoch <= current_epoch;
    au_done_program <= held.program_id;
    overflow_notice_program <= held.program_id;
  end

  assign au_change_valid = held_valid && (held.boundary || held.discard);
  assign au_change_program = held.program_id;

  // S, DTS, PTS offset and far flag of the AU that the last change ended, from the write register, which takes
  // them at every event
  assign changed_unit = {write_data[125], write_data[112:93], write_data[92:60], write_data[31:0]};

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
