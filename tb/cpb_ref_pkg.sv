// Reference model and scoreboard of the coded picture buffer, at transaction level
`timescale 1ns / 1ps

package cpb_ref_pkg;
  import cpb_stim_pkg::*;

  localparam int MAX_PROGRAMS = 48;
  localparam int POOL_ENTRIES = 1024;
  localparam int IMAGE_BYTES = 65536;

  localparam bit [1:0] KIND_DECODE = 2'd0;
  localparam bit [1:0] KIND_UNDERFLOW = 2'd1;
  localparam bit [1:0] KIND_OVERFLOW = 2'd2;

  localparam int PTS_NEAR = 1 << 20;

  // Cycles from the entry of a packet at the ingress port to an overflow record that one of its beats causes.
  // Up to 128 beats in the ingress FIFO and 6 in the stages after it can be ahead of that beat, and the packer
  // can spend 3 merge passes and a rewind read of about 12 cycles on each, about 134 * 15 cycles in all. The
  // runs show about 150 cycles at most, and the probes of make sim hold every record to this margin.
  localparam int RECORD_MARGIN = 2100;

  // An AU that was the head in progress, enabled and surely due for a while before it completed must have had an
  // underflow. The model sees a packet when its last beat enters, so its view of an AU leads the block's by up to
  // a full ingress FIFO, and the margins below cover that lead, the refill of the head after a release and the
  // crossing of the STC copy.
  localparam int UNDERFLOW_OPEN_CYCLES = 600;
  localparam int UNDERFLOW_HEAD_CYCLES = 300;
  localparam int UNDERFLOW_DUE_EDGES = 16;

  typedef enum {UNIT_OPEN, UNIT_DONE, UNIT_RELEASED, UNIT_DISCARDED, UNIT_LOST} unit_state_e;

  // An overflow event as the round-robin pick saw it: the program taken, the program of the overflow event
  // before it, and the cycle at which the event ahead of it on the port was first offered
  typedef struct {
    int program_id;
    int previous;
    longint offered;
    bit contested;
    bit previous_waited;
  } overflow_turn_t;

  function automatic bit [32:0] timestamp_at(packet_t packet, int position);
    return {packet[position][3:1], packet[position + 1], packet[position + 2][7:1],
            packet[position + 3], packet[position + 4][7:1]};
  endfunction

  // A head is due when bit 32 of (STC - DTS) mod 2^33 is clear
  function automatic bit is_due(bit [32:0] stc, bit [32:0] dts);
    bit [32:0] difference;
    difference = stc - dts;
    return !difference[32];
  endfunction

  function automatic bit is_delimiter(byte unsigned value, bit codec);
    if (codec == CODEC_HEVC)
      return ((value >> 1) & 8'h3F) == 35;
    return (value & 8'h1F) == 9;
  endfunction

  class access_unit;
    int program_id = 0;
    int serial = 0;
    byte unsigned bytes[$];
    bit has_timestamps = 0;
    bit [32:0] pts = 0;
    bit [32:0] dts = 0;
    unit_state_e state = UNIT_OPEN;
    bit stream_discard = 0;
    bit ring_discard = 0;
    bit underflow_seen = 0;
    bit underflow_owed = 0;
    longint start_cycle = 0;
    bit unsure = 0;
    bit passed_over = 0;

    // No PES header came between the boundary before this AU's and its own, so the AU bound what that
    // boundary left pending. Where the AUs just before it were passed over as gone, that is nothing if one of
    // them started, or the timestamps that they would have bound if none did, which the alternative holds.
    bit inherits = 0;
    bit alternative = 0;
    bit [32:0] alternative_pts = 0;
    bit [32:0] alternative_dts = 0;
    // Bytes stored ahead of the beat that holds the next boundary, -1 until that boundary is seen
    int before_next_beat = -1;
    bit boundary_dropped = 0;
  endclass

  // Core view of one program's configuration
  typedef struct {
    bit enable;
    bit codec;
    bit [1:0] stc_select;
    int cap;
  } program_config_t;

  class program_state;
    bit continuity_known;
    bit [3:0] continuity;
    bit pending;
    bit [32:0] pending_pts;
    bit [32:0] pending_dts;
    bit header_seen;
    bit alternative;
    bit [32:0] alternative_pts;
    bit [32:0] alternative_dts;
    byte unsigned carry[$];
    bit dropping;
    access_unit open_unit;
    access_unit units[$];
    bit [31:0] front_offset;
    int serials;
    longint release_cycle;
    longint config_cycle;

    // After a ring overflow, AUs whose boundary fell in a dropped beat never start
    int vanish_after;

    // Last overflow event of the program, until which its record waited
    longint overflow_taken_cycle;
    int overflow_taken_serial;

    int continuity_errors;
    int units_done;
    int units_lost;
    int silent_losses;
    int silent_discards;
    int unsure_discards;
    int pool_events;
    int overflows;
    int underflows;
    int decodes;

    function new();
      clear();
    endfunction

    function void clear();
      continuity_known = 0;
      continuity = 0;
      pending = 0;
      header_seen = 0;
      alternative = 0;
      carry.delete();
      dropping = 1;
      open_unit = null;
      units.delete();
      front_offset = 0;
      serials = 0;
      release_cycle = 0;
      config_cycle = 0;
      vanish_after = -1;
      overflow_taken_cycle = -1;
      overflow_taken_serial = -1;
      continuity_errors = 0;
      units_done = 0;
      units_lost = 0;
      silent_losses = 0;
      silent_discards = 0;
      unsure_discards = 0;
      pool_events = 0;
      overflows = 0;
      underflows = 0;
      decodes = 0;
    endfunction
  endclass

  // STC as the bench loaded it, a value that holds after some stc_clk edge in a known window
  typedef struct {
    bit valid;
    bit optional;
    bit [32:0] base;
    int extension;
    longint edge_low;
    longint edge_high;
  } stc_start_t;

  // A run of possible STC base values, low to low + span
  typedef struct {
    bit [32:0] low;
    longint span;
  } stc_range_t;

  class stc_tracker;
    longint edges = 0;
    stc_start_t current[4];
    stc_start_t previous[4];

    function new();
      edges = 0;
      for (int n = 0; n < 4; n++) begin
        current[n].valid = 0;
        previous[n].valid = 0;
      end
    endfunction

    // A load or a reset release makes the new value hold after an edge within the window.
    // An optional load may also never happen, so the older value stays possible.
    function void start(int n, bit [32:0] base, int extension, int delay_low, int delay_high, bit optional = 0);
      previous[n] = current[n];
      current[n].valid = 1;
      current[n].optional = optional;
      current[n].base = base;
      current[n].extension = extension;
      current[n].edge_low = edges + delay_low;
      current[n].edge_high = edges + delay_high;
    endfunction

    function void add_range(ref stc_range_t ranges[$], input stc_start_t from, input longint at);
      longint last_edge;
      stc_range_t range;
      bit [32:0] high;
      if (!from.valid || at < from.edge_low)
        return;
      last_edge = from.edge_high < at ? from.edge_high : at;
      range.low = from.base + 33'((longint'(from.extension) + at - last_edge) / 300);
      high = from.base + 33'((longint'(from.extension) + at - from.edge_low) / 300);
      range.span = longint'(33'(high - range.low));
      ranges.push_back(range);
    endfunction

    // Every base value the core copy of STC n can hold within the last lag edges
    function void candidates(int n, int lag, ref stc_range_t ranges[$]);
      ranges.delete();
      for (longint at = edges - lag; at <= edges; at++) begin
        add_range(ranges, current[n], at);
        if (at < current[n].edge_high || current[n].optional)
          add_range(ranges, previous[n], at);
      end
    endfunction

    function bit may_be_due(int n, bit [32:0] dts);
      stc_range_t ranges[$];
      candidates(n, 2, ranges);
      foreach (ranges[i]) begin
        if (ranges[i].span > 64)
          return 1;
        for (longint k = 0; k <= ranges[i].span; k++)
          if (is_due(ranges[i].low + 33'(k), dts))
            return 1;
      end
      return 0;
    endfunction

    function bit surely_due(int n, bit [32:0] dts, int lag = 8);
      stc_range_t ranges[$];
      candidates(n, lag, ranges);
      if (ranges.size() == 0)
        return 0;
      foreach (ranges[i]) begin
        if (ranges[i].span > 64)
          return 0;
        for (longint k = 0; k <= ranges[i].span; k++)
          if (!is_due(ranges[i].low + 33'(k), dts))
            return 0;
      end
      return 1;
    endfunction

    function bit may_read(int n, bit [32:0] value, int lag);
      stc_range_t ranges[$];
      candidates(n, lag, ranges);
      foreach (ranges[i])
        if (longint'(33'(value - ranges[i].low)) <= ranges[i].span)
          return 1;
      return 0;
    endfunction

    function bit [32:0] estimate(int n);
      stc_range_t ranges[$];
      candidates(n, 0, ranges);
      if (ranges.size() == 0)
        return 0;
      return ranges[0].low;
    endfunction
  endclass

  class cpb_model;
    int program_count = 12;
    program_state programs[MAX_PROGRAMS];
    program_config_t settings[MAX_PROGRAMS];
    stc_tracker stc;

    // Ingress framing
    bit packet_open = 0;
    bit quiet_run = 0;
    int beat_index = 0;
    int packet_tag = 0;
    packet_t packet;

    // Counters the bench expects
    int drop_tag = 0;
    int drop_sync = 0;
    int drop_framing = 0;
    int drop_disabled = 0;

    // What the run has seen
    longint cycle = 0;
    int errors = 0;
    int error_limit = 30;
    int packets_parsed = 0;
    int beats_accepted = 0;
    int drain_beats = 0;
    int events_seen[3] = '{0, 0, 0};
    int pool_overflows = 0;
    int ring_overflows = 0;
    int vanished = 0;
    int silent_discards = 0;
    int empty_ring_overflows = 0;
    int longest_decoded = 0;
    longint decoded_bytes = 0;
    bit allow_ring_overflow = 0;
    bit allow_pool_overflow = 0;
    int held_floor = 0;

    // Coverage of stream cases
    int boundaries_back[4] = '{0, 0, 0, 0};
    int boundaries_across_packets = 0;
    int boundaries_ignored = 0;
    int pes_alone = 0;
    int pes_with_delimiter = 0;
    int stream_discards = 0;
    int continuity_jumps_accepted = 0;
    int error_indicators = 0;
    int header_errors = 0;
    int packets_without_payload = 0;
    int far_pts = 0;
    int units_without_timestamps = 0;

    bit [31:0] drain_next[MAX_PROGRAMS];

    // Round-robin order of the overflow records
    longint packet_cycle[MAX_PROGRAMS];
    overflow_turn_t overflow_turns[$];
    int overflow_previous = 0;
    longint event_offered = -1;
    int order_checked = 0;
    int order_contested = 0;
    int order_previous_waited = 0;

    // Drain image with the tag (offset bits 31:16), a written flag and the byte, per program and offset
    int unsigned image[MAX_PROGRAMS][IMAGE_BYTES];

    function new();
      stc = new();
      for (int p = 0; p < MAX_PROGRAMS; p++) begin
        programs[p] = new();
        settings[p].enable = 0;
        settings[p].codec = 0;
        settings[p].stc_select = 0;
        settings[p].cap = 0;
      end
      reset_core();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit)
        $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    endfunction

    // Broken rules of the interface, which the bench repeats as $error lines at the end of the run
    string rule_failures[$];

    function void rule_error(string message);
      error(message);
      rule_failures.push_back($sformatf("cycle %0d: %s", cycle, message));
    endfunction

    // A core reset starts the streams, counters, descriptors and drain image again
    function void reset_core();
      packet_open = 0;
      quiet_run = 0;
      beat_index = 0;
      drop_tag = 0;
      drop_sync = 0;
      drop_framing = 0;
      drop_disabled = 0;
      overflow_turns.delete();
      overflow_previous = 0;
      event_offered = -1;
      for (int p = 0; p < MAX_PROGRAMS; p++) begin
        programs[p].clear();
        settings[p].enable = 0;
        settings[p].codec = 0;
        settings[p].stc_select = 0;
        settings[p].cap = 0;
        drain_next[p] = 0;
        if (p < program_count)
          for (int i = 0; i < IMAGE_BYTES; i++)
            image[p][i] = 0;
      end
    endfunction

    function void set_program_count(int count);
      program_count = count;
      held_floor = POOL_ENTRIES - 2 * count - 40;
    endfunction

    // The core's copy of a program's configuration. A disabled program forgets its counter.
    function void apply_settings(int p, program_config_t value);
      if (value.enable != settings[p].enable || value.stc_select != settings[p].stc_select)
        programs[p].config_cycle = cycle;
      settings[p] = value;
      if (!value.enable)
        programs[p].continuity_known = 0;
    endfunction

    // ---------------------------------------------------------------
    // Ingress
    // ---------------------------------------------------------------

    // Framing counts at most one error a beat, and a run of stray beats once unless an error closed a packet
    function void accept_beat(bit sop, bit eop, int tag, bit [127:0] data);
      beats_accepted++;
      if (sop) begin
        if (packet_open || eop)
          drop_framing++;
        if (tag >= program_count)
          drop_tag++;
        else if (data[7:0] != 8'h47)
          drop_sync++;
        packet_open = 0;
        quiet_run = 0;
        if (eop) begin
          quiet_run = 1;
          return;
        end
        packet_open = 1;
        beat_index = 0;
        packet_tag = tag;
      end else if (!packet_open) begin
        if (!quiet_run)
          drop_framing++;
        quiet_run = 1;
        return;
      end else begin
        beat_index++;
      end

      for (int lane = 0; lane < 16; lane++)
        if (beat_index * 16 + lane < PACKET_BYTES)
          packet[beat_index * 16 + lane] = data[8 * lane +: 8];

      if (eop != (beat_index == PACKET_BEATS - 1)) begin
        drop_framing++;
        packet_open = 0;
        quiet_run = 1;
        return;
      end
      if (eop) begin
        packet_open = 0;
        accept_packet(packet_tag, packet);
      end
    endfunction

    function void accept_packet(int tag, packet_t data);
      if (tag < MAX_PROGRAMS)
        packet_cycle[tag] = cycle;
      if (tag >= program_count || data[0] != 8'h47)
        return;
      if (!settings[tag].enable) begin
        drop_disabled++;
        programs[tag].continuity_known = 0;
        return;
      end
      packets_parsed++;
      parse_packet(tag, data);
    endfunction

    // ---------------------------------------------------------------
    // TS and PES parsing, start codes and access units
    // ---------------------------------------------------------------

    function void discard(int p);
      program_state state;
      state = programs[p];
      stream_discards++;
      if (state.open_unit != null) begin
        state.open_unit.state = UNIT_DISCARDED;
        state.open_unit.stream_discard = 1;
        state.open_unit = null;
      end
      state.dropping = 1;
      state.carry.delete();
    endfunction

    function void boundary(int p, int back, bit across_packet, int in_beat);
      program_state state;
      access_unit unit;
      state = programs[p];
      boundaries_back[back]++;
      if (across_packet)
        boundaries_across_packets++;

      if (!state.dropping && state.open_unit != null) begin
        state.open_unit.before_next_beat = state.open_unit.bytes.size() - in_beat;
        repeat (3)
          void'(state.open_unit.bytes.pop_back());
        state.open_unit.underflow_owed = owes_underflow(p, state.open_unit);
        state.open_unit.state = UNIT_DONE;
        state.units_done++;
      end
      state.dropping = 0;

      unit = new();
      unit.program_id = p;
      unit.serial = state.serials++;
      unit.start_cycle = cycle;
      unit.state = UNIT_OPEN;
      unit.bytes.push_back(8'h00);
      unit.bytes.push_back(8'h00);
      unit.bytes.push_back(8'h01);
      unit.has_timestamps = state.pending;
      unit.pts = state.pending_pts;
      unit.dts = state.pending_dts;
      unit.inherits = !state.header_seen;
      if (unit.inherits && state.alternative) begin
        unit.alternative = 1;
        unit.alternative_pts = state.alternative_pts;
        unit.alternative_dts = state.alternative_dts;
      end
      state.header_seen = 0;
      state.alternative = 0;
      if (!state.pending)
        units_without_timestamps++;
      else if (33'(unit.pts - unit.dts) >= PTS_NEAR)
        far_pts++;
      state.pending = 0;
      state.open_unit = unit;
      state.units.push_back(unit);
    endfunction

    // At the completion of an AU. Only a program whose earlier AUs have all been released or discarded by the
    // stream counts, because the AU is then surely its head.
    function bit owes_underflow(int p, access_unit unit);
      program_state state;
      state = programs[p];
      if (!unit.has_timestamps || !settings[p].enable || state.vanish_after >= 0 || state.pool_events > 0)
        return 0;
      if (cycle - unit.start_cycle < UNDERFLOW_OPEN_CYCLES || cycle - state.release_cycle < UNDERFLOW_HEAD_CYCLES ||
          cycle - state.config_cycle < UNDERFLOW_HEAD_CYCLES)
        return 0;
      foreach (state.units[i]) begin
        if (state.units[i] == unit)
          break;
        if (!(state.units[i].state == UNIT_RELEASED ||
              (state.units[i].state == UNIT_DISCARDED && state.units[i].stream_discard && !state.units[i].ring_discard)))
          return 0;
      end
      return stc.surely_due(settings[p].stc_select, unit.dts, UNDERFLOW_DUE_EDGES);
    endfunction

    function void parse_packet(int p, packet_t data);
      program_state state;
      bit error_indicator;
      bit unit_start;
      bit [1:0] adaptation_control;
      bit [3:0] continuity;
      bit discontinuity_indicator;
      int payload_start;
      int es_start;
      int carry_from_packet;

      state = programs[p];
      error_indicator = data[1][7];
      unit_start = data[1][6];
      adaptation_control = data[3][5:4];
      continuity = data[3][3:0];
      discontinuity_indicator = 0;

      case (adaptation_control)
        2'b01: payload_start = 4;
        2'b11: begin
          payload_start = 5 + int'(data[4]);
          if (data[4] > 0)
            discontinuity_indicator = data[5][7];
        end
        default: payload_start = PACKET_BYTES;
      endcase
      if (payload_start >= PACKET_BYTES) begin
        packets_without_payload++;
        return;
      end

      // Continuity, where a packet that sets an unknown counter is a discontinuity
      if (error_indicator) begin
        error_indicators++;
        discard(p);
        state.continuity_known = 0;
        return;
      end
      if (!state.continuity_known) begin
        discard(p);
      end else if (continuity != 4'(state.continuity + 1)) begin
        if (discontinuity_indicator) begin
          continuity_jumps_accepted++;
        end else begin
          state.continuity_errors++;
          discard(p);
        end
      end
      state.continuity = continuity;
      state.continuity_known = 1;

      // PES header
      es_start = payload_start;
      if (unit_start) begin
        int header_length;
        bit [1:0] flags;
        if (payload_start + 9 > PACKET_BYTES || data[payload_start] != 0 || data[payload_start + 1] != 0 ||
            data[payload_start + 2] != 1) begin
          header_errors++;
          discard(p);
          return;
        end
        header_length = int'(data[payload_start + 8]);
        flags = data[payload_start + 7][7:6];
        if (payload_start + 9 + header_length > PACKET_BYTES || (flags == 2'b10 && header_length < 5) ||
            (flags == 2'b11 && header_length < 10)) begin
          header_errors++;
          discard(p);
          return;
        end
        state.carry.delete();
        state.header_seen = 1;
        state.alternative = 0;
        state.pending = flags[1];
        if (flags[1]) begin
          state.pending_pts = timestamp_at(data, payload_start + 9);
          state.pending_dts = flags[0] ? timestamp_at(data, payload_start + 14) : state.pending_pts;
        end
        es_start = payload_start + 9 + header_length;
        if (es_start >= PACKET_BYTES)
          pes_alone++;
      end

      // ES bytes, beat by beat, with at most one boundary a beat
      carry_from_packet = state.carry.size();
      for (int beat = 0; beat < PACKET_BEATS; beat++) begin
        bit found;
        int first;
        int last;
        int in_beat;
        found = 0;
        in_beat = 0;
        first = beat * 16 > es_start ? beat * 16 : es_start;
        last = beat * 16 + 15 < PACKET_BYTES - 1 ? beat * 16 + 15 : PACKET_BYTES - 1;
        for (int position = first; position <= last; position++) begin
          byte unsigned value;
          value = data[position];
          if (state.carry.size() == 3 && state.carry[0] == 0 && state.carry[1] == 0 && state.carry[2] == 1 &&
              is_delimiter(value, settings[p].codec)) begin
            if (found) begin
              boundaries_ignored++;
            end else begin
              int back;
              found = 1;
              back = in_beat < 3 ? 3 - in_beat : 0;
              boundary(p, back, position - es_start < 3 && carry_from_packet >= 3 - (position - es_start), in_beat);
              if (unit_start && position - es_start == 3)
                pes_with_delimiter++;
            end
          end
          if (!state.dropping)
            state.open_unit.bytes.push_back(value);
          state.carry.push_back(value);
          if (state.carry.size() > 3)
            void'(state.carry.pop_front());
          in_beat++;
        end
      end
    endfunction

    // ---------------------------------------------------------------
    // Drain link and events
    // ---------------------------------------------------------------

    function void drain_word(int p, bit [27:0] offset, bit [3:0] first, bit [3:0] last, bit [127:0] data);
      bit [31:0] word_start;
      drain_beats++;
      if (p >= program_count) begin
        error($sformatf("drain word for program %0d", p));
        return;
      end
      if (first > last) begin
        error($sformatf("drain word of program %0d with first lane %0d above last lane %0d", p, first, last));
        return;
      end

      // Each word starts no later than just past the previous one, so no byte is skipped
      word_start = {offset, first};
      if ($signed(word_start - drain_next[p]) > 0)
        error($sformatf("program %0d: drain word starts at 0x%08h, past the previous end 0x%08h", p, word_start,
                        drain_next[p]));
      drain_next[p] = {offset, last} + 32'd1;
      for (int lane = first; lane <= last; lane++) begin
        bit [31:0] byte_offset;
        byte_offset = {offset, 4'(lane)};
        image[p][byte_offset[15:0]] = {byte_offset[31:16], 7'd0, 1'b1, data[8 * lane +: 8]};
      end
    endfunction

    function bit image_holds(int p, bit [31:0] start, access_unit unit, output string reason);
      foreach (unit.bytes[i]) begin
        bit [31:0] byte_offset;
        int unsigned entry;
        byte_offset = start + 32'(i);
        entry = image[p][byte_offset[15:0]];
        if (entry[8] == 0 || entry[31:16] != byte_offset[31:16]) begin
          reason = $sformatf("byte %0d of %0d (offset 0x%08h) never drained", i, unit.bytes.size(), byte_offset);
          return 0;
        end
        if (entry[7:0] != unit.bytes[i]) begin
          reason = $sformatf("byte %0d of %0d (offset 0x%08h) drained as 0x%02h, expected 0x%02h", i,
                             unit.bytes.size(), byte_offset, entry[7:0], unit.bytes[i]);
          return 0;
        end
      end
      return 1;
    endfunction

    // Offset of each queued unit, from the units ahead of it
    function bit [31:0] unit_start(int p, int index);
      bit [31:0] offset;
      offset = programs[p].front_offset;
      for (int i = 0; i < index; i++)
        if (programs[p].units[i].state != UNIT_DISCARDED)
          offset += 32'(programs[p].units[i].bytes.size());
      return offset;
    endfunction

    // Drop every unit ahead of index, once an event of a later unit shows they are finished
    function void retire_before(int p, int index);
      program_state state;
      state = programs[p];
      for (int i = 0; i < index; i++) begin
        access_unit unit;
        unit = state.units.pop_front();
        if (unit.state == UNIT_OPEN || unit.state == UNIT_DONE)
          error($sformatf("program %0d unit %0d passed over while it still stands", p, unit.serial));
        if (unit.state != UNIT_DISCARDED)
          state.front_offset += 32'(unit.bytes.size());
      end
    endfunction

    function bit [32:0] expected_pts(access_unit unit);
      if (33'(unit.pts - unit.dts) >= PTS_NEAR)
        return unit.dts;
      return unit.pts;
    endfunction

    function string kind_name(bit [1:0] kind);
      return kind == KIND_DECODE ? "decode-start" : kind == KIND_UNDERFLOW ? "underflow" : "overflow";
    endfunction

    function bit may_vanish(program_state state, access_unit unit);
      return state.vanish_after >= 0 && unit.serial > state.vanish_after && unit.state inside {UNIT_OPEN, UNIT_DONE};
    endfunction

    function void vanish(program_state state, access_unit unit);
      if (unit.state == UNIT_DONE)
        state.units_done--;
      if (unit == state.open_unit) begin
        state.open_unit = null;
        state.dropping = 1;
      end
      unit.state = UNIT_DISCARDED;
      unit.passed_over = 1;
      vanished++;
    endfunction

    // Timestamps that a unit passed over would have left pending, had its boundary fallen in a dropped beat
    function bit handed_on(access_unit unit, output bit [32:0] pts, output bit [32:0] dts);
      if (unit.has_timestamps) begin
        pts = unit.pts;
        dts = unit.dts;
        return 1;
      end
      pts = unit.alternative_pts;
      dts = unit.alternative_dts;
      return unit.alternative;
    endfunction

    // A boundary in a beat that a ring overflow dropped starts no AU and binds nothing, so its PES timestamps
    // stay pending for the next boundary, while an AU that started and overflowed while the record waited
    // bound them. A unit passed over can be either, so the units after it without a PES header of their
    // own get what it would have left as their alternative.
    function void offer_timestamps(program_state state, access_unit unit);
      bit [32:0] pts;
      bit [32:0] dts;
      int index;
      if (!handed_on(unit, pts, dts))
        return;
      index = -1;
      foreach (state.units[i])
        if (state.units[i] == unit)
          index = i;
      for (int i = index + 1; i < state.units.size(); i++) begin
        access_unit next;
        next = state.units[i];
        if (!next.inherits)
          return;
        next.alternative = 1;
        next.alternative_pts = pts;
        next.alternative_dts = dts;
        if (!(next.state == UNIT_DISCARDED && next.passed_over))
          return;
      end
      if (!state.header_seen) begin
        state.alternative = 1;
        state.alternative_pts = pts;
        state.alternative_dts = dts;
      end
    endfunction

    // The block dropped the beat of this boundary, so the AU never started and what it bound goes on to the
    // AU after it. Where the bench had already seen the AU discarded by the stream, the offsets stay as they
    // are.
    function void drop_boundary(program_state state, access_unit unit);
      int index;
      if (unit.state inside {UNIT_OPEN, UNIT_DONE}) begin
        vanish(state, unit);
      end else if (unit.state == UNIT_DISCARDED && unit.stream_discard && !unit.ring_discard && !unit.passed_over) begin
        unit.passed_over = 1;
        vanished++;
      end else begin
        return;
      end
      unit.boundary_dropped = 1;

      index = -1;
      foreach (state.units[i])
        if (state.units[i] == unit)
          index = i;
      if (index + 1 < state.units.size()) begin
        access_unit next;
        next = state.units[index + 1];
        if (next.inherits)
          hand_over(unit, next);
      end else if (!state.header_seen) begin
        state.pending = unit.has_timestamps;
        state.pending_pts = unit.pts;
        state.pending_dts = unit.dts;
        state.alternative = unit.alternative;
        state.alternative_pts = unit.alternative_pts;
        state.alternative_dts = unit.alternative_dts;
      end
    endfunction

    function void hand_over(access_unit unit, access_unit next);
      next.has_timestamps = unit.has_timestamps;
      next.pts = unit.pts;
      next.dts = unit.dts;
      next.alternative = unit.alternative;
      next.alternative_pts = unit.alternative_pts;
      next.alternative_dts = unit.alternative_dts;
    endfunction

    // The event's timestamps are those the unit bound, its alternative, or those carried from units taken as
    // gone just before it
    function bit binds(access_unit unit, bit ts_missing, bit [32:0] dts, bit [32:0] pts, bit carried,
                       bit [32:0] carried_dts);
      if (ts_missing)
        return !unit.has_timestamps && dts == 0 && pts == 0;
      return (unit.has_timestamps && unit.dts == dts) || (unit.alternative && unit.alternative_dts == dts) ||
             (carried && carried_dts == dts);
    endfunction

    // An event that names a unit shows which of its bindings holds
    function void settle_timestamps(access_unit unit, bit ts_missing, bit [32:0] dts);
      if (unit.alternative && !ts_missing && !(unit.has_timestamps && unit.dts == dts)) begin
        unit.has_timestamps = 1;
        unit.pts = unit.alternative_pts;
        unit.dts = unit.alternative_dts;
      end
      unit.alternative = 0;
    endfunction

    // A ring overflow while the program's overflow record waits has no event of its own
    function void discard_silently(program_state state, access_unit unit);
      vanish(state, unit);
      vanished--;
      silent_discards++;
      state.silent_discards++;
      unit.ring_discard = 1;
    endfunction

    function int vanish_candidates(program_state state);
      int count;
      count = 0;
      foreach (state.units[i])
        if (may_vanish(state, state.units[i]))
          count++;
      return count;
    endfunction

    // Index of the unit an event names, taking the first vanish_count candidates after a ring overflow as
    // never started. It is -1 if none matches, with blocked set to a unit that cannot be passed.
    function int search(int p, bit [1:0] kind, bit [31:0] start, bit [32:0] dts, bit [32:0] pts, bit ts_missing,
                        bit flag_top, bit [27:0] length, int vanish_count, output int blocked);
      program_state state;
      bit [31:0] offset;
      int vanishing;
      bit carried;
      bit carried_valid;
      bit [32:0] carried_pts;
      bit [32:0] carried_dts;
      int passed_match;
      state = programs[p];
      offset = state.front_offset;
      vanishing = vanish_count;
      blocked = -1;
      carried = 0;
      passed_match = -1;
      for (int i = 0; i < state.units.size(); i++) begin
        access_unit unit;
        bit found;
        bit gone;
        unit = state.units[i];
        gone = vanishing > 0 && may_vanish(state, unit);
        if (gone)
          vanishing--;

        if (unit.state != UNIT_RELEASED && !gone) begin
          found = offset == start &&
                  binds(unit, ts_missing, dts, pts, carried && carried_valid && unit.inherits, carried_dts);
          if (kind == KIND_DECODE)
            found = found && unit.state != UNIT_DISCARDED && unit.state != UNIT_LOST;
          // A ring overflow of length 0 comes from the boundary of a later AU, whose packet the bench parsed
          // before the block saw it, so the AU it names is never the last one in the list
          if (kind == KIND_OVERFLOW && !flag_top)
            found = found && !unit.ring_discard && length <= 28'(unit.bytes.size() + 16) &&
                    (length != 0 || i + 1 < state.units.size());

          // An underflow can name an AU that the bench saw discarded before the event came out. Where the AU
          // that took its place starts at the same offset with the same DTS, the underflow is that AU's.
          if (found && kind == KIND_UNDERFLOW && unit.state == UNIT_DISCARDED)
            for (int j = i + 1; j < state.units.size(); j++) begin
              if (state.units[j].state == UNIT_DISCARDED)
                continue;
              if (state.units[j].state inside {UNIT_OPEN, UNIT_DONE} && state.units[j].has_timestamps == !ts_missing &&
                  state.units[j].dts == dts && !(vanishing > 0 && may_vanish(state, state.units[j])))
                return j;
              break;
            end
          // A unit passed over handed its timestamps to the next one, which starts at the same offset. Where
          // that one fits the event as well, the event is its own.
          if (found && unit.passed_over && !unit.ring_discard && passed_match < 0) begin
            passed_match = i;
            found = 0;
          end
          if (found)
            return i;
          if (!(skippable(unit) || (kind == KIND_OVERFLOW && unit.state == UNIT_DONE) ||
                (kind != KIND_OVERFLOW && unit.state == UNIT_DONE && allow_pool_overflow && state.pool_events > 0))) begin
            if (passed_match >= 0)
              return passed_match;
            blocked = i;
            return -1;
          end
        end
        if (!gone && unit.state != UNIT_DISCARDED)
          offset += 32'(unit.bytes.size());

        // What the units taken as gone would have left pending, had none of them started
        if (gone && !(carried && unit.inherits))
          carried_valid = handed_on(unit, carried_pts, carried_dts);
        carried = gone;
      end
      return passed_match;
    endfunction

    // Search for an overflow event in which any AU after the last ring overflow may be gone, because
    // the AUs that overflowed while the program's record waited left no event. The offsets reachable
    // before each unit are kept, and the gone set is traced back from the match, keeping a unit where
    // both choices reach the offset. Several gone sets can reach one offset, so a unit is matched only
    // where its length and place fit the event, as in search.
    function int search_silent(int p, bit [31:0] start, bit [32:0] dts, bit [32:0] pts, bit ts_missing,
                               bit [27:0] length, output bit gone[$]);
      program_state state;
      bit reach[longint];
      longint level[$];
      longint target;
      int index;
      bit carried;
      bit carried_valid;
      bit [32:0] carried_pts;
      bit [32:0] carried_dts;
      state = programs[p];
      target = longint'(32'(start - state.front_offset));
      carried = 0;
      gone.delete();
      index = -1;
      reach[0] = 1;
      level.push_back(0);
      for (int i = 0; i < state.units.size() && level.size() > 0; i++) begin
        access_unit unit;
        longint size;
        bit optional;
        longint next_level[$];
        next_level.delete();
        unit = state.units[i];
        size = unit.bytes.size();
        optional = may_vanish(state, unit);
        if (reach.exists((longint'(i) << 32) | target) && unit.state != UNIT_RELEASED && !unit.ring_discard &&
            length <= 28'(size + 16) && (length != 0 || i + 1 < state.units.size()) &&
            binds(unit, ts_missing, dts, pts, carried && carried_valid && unit.inherits, carried_dts)) begin
          index = i;
          break;
        end

        // The units just before the match may all be gone
        if (!(carried && unit.inherits))
          carried_valid = handed_on(unit, carried_pts, carried_dts);
        carried = optional || (unit.state == UNIT_DISCARDED && unit.passed_over);
        if (unit.state == UNIT_OPEN && !optional)
          break;
        foreach (level[k]) begin
          longint offset;
          offset = level[k];
          if ((unit.state == UNIT_DISCARDED || optional) && !reach.exists((longint'(i + 1) << 32) | offset)) begin
            reach[(longint'(i + 1) << 32) | offset] = 1;
            next_level.push_back(offset);
          end
          offset += size;
          if (unit.state != UNIT_DISCARDED && unit.state != UNIT_OPEN && offset <= target &&
              !reach.exists((longint'(i + 1) << 32) | offset)) begin
            reach[(longint'(i + 1) << 32) | offset] = 1;
            next_level.push_back(offset);
          end
        end
        level = next_level;
      end
      if (index < 0)
        return -1;

      for (int i = 0; i < index; i++)
        gone.push_back(0);
      for (int i = index - 1; i >= 0; i--) begin
        access_unit unit;
        longint size;
        unit = state.units[i];
        size = unit.bytes.size();
        if (unit.state == UNIT_DISCARDED)
          continue;
        if (unit.state != UNIT_OPEN && target >= size && reach.exists((longint'(i) << 32) | (target - size)))
          target -= size;
        else
          gone[i] = 1;
      end
      return index;
    endfunction

    // The unit in the way of an event changes places with an earlier unit of the same length that an overflow
    // event passed over, if that one is what the event names and only discarded units lie between them. The
    // unit in the way is then taken as gone in the same way as the other was.
    function bit swap_equal(int p, int blocked, bit [32:0] dts, bit ts_missing);
      program_state state;
      access_unit kept;
      state = programs[p];
      kept = state.units[blocked];
      if (kept.state != UNIT_DONE || kept.underflow_seen)
        return 0;
      for (int i = blocked - 1; i >= 0; i--) begin
        access_unit other;
        other = state.units[i];
        if (other.state != UNIT_DISCARDED)
          return 0;
        if (other.passed_over && !other.boundary_dropped && other.bytes.size() == kept.bytes.size() &&
            other.has_timestamps == !ts_missing &&
            (!other.has_timestamps || other.dts == dts)) begin
          exchange_places(kept, other);
          return 1;
        end
      end
      return 0;
    endfunction

    function void exchange_places(access_unit kept, access_unit other);
      kept.state = UNIT_DISCARDED;
      kept.passed_over = 1;
      kept.ring_discard = other.ring_discard;
      kept.unsure = other.unsure;
      other.state = UNIT_DONE;
      other.passed_over = 0;
      other.ring_discard = 0;
      other.unsure = 0;
    endfunction

    // An overflow search can keep the later of two units of one length and the same timestamps with only
    // discarded units between them, since both reach the same offsets. By its decode-start the drain has
    // delivered the AU, so where the image holds the earlier unit and not the later, the two change places.
    function int swap_drained(int p, int index, bit [31:0] start, bit [32:0] dts, bit ts_missing);
      program_state state;
      access_unit kept;
      string reason;
      state = programs[p];
      kept = state.units[index];
      if (kept.state != UNIT_DONE || kept.underflow_seen || image_holds(p, start, kept, reason))
        return index;
      for (int i = index - 1; i >= 0; i--) begin
        access_unit other;
        other = state.units[i];
        if (other.state != UNIT_DISCARDED)
          return index;
        if (other.passed_over && !other.boundary_dropped && other.bytes.size() == kept.bytes.size() &&
            other.has_timestamps == !ts_missing &&
            (!other.has_timestamps || other.dts == dts) && image_holds(p, start, other, reason)) begin
          exchange_places(kept, other);
          return i;
        end
      end
      return index;
    endfunction

    function bit skippable(access_unit unit);
      return unit.state inside {UNIT_RELEASED, UNIT_DISCARDED, UNIT_LOST};
    endfunction

    function string describe(int p, int index);
      access_unit unit;
      unit = programs[p].units[index];
      return $sformatf("unit %0d at 0x%08h, %0d bytes, DTS 0x%09h%s", unit.serial, unit_start(p, index),
                       unit.bytes.size(), unit.dts, unit.has_timestamps ? "" : " (no timestamps)");
    endfunction

    function void take_event(bit [1:0] kind, int p, bit [127:0] desc);
      bit [31:0] start;
      bit [27:0] length;
      bit [32:0] dts;
      bit [32:0] pts;
      bit flag_ts_missing;
      bit flag_top;
      program_state state;
      int index;
      bit repeated;
      bit silent;
      bit gone[$];
      int vanish_count;
      int blocked;
      string reason;

      start = desc[31:0];
      length = desc[59:32];
      dts = desc[92:60];
      pts = desc[125:93];
      flag_ts_missing = desc[126];
      flag_top = desc[127];

      if (kind > KIND_OVERFLOW) begin
        error($sformatf("event of kind %0d", kind));
        return;
      end
      events_seen[kind]++;
      if (p >= program_count) begin
        error($sformatf("event for program %0d", p));
        return;
      end
      state = programs[p];

      // Find the unit the event names. After a ring overflow the next AUs may never have started, because
      // their boundary fell in a dropped beat, so the search takes the first none, one, two and so on of
      // them as vanished until the event's start matches.
      index = -1;
      vanish_count = 0;
      blocked = -1;
      for (int count = 0; count <= vanish_candidates(state) && index < 0; count++) begin
        index = search(p, kind, start, dts, pts, flag_ts_missing, flag_top, length, count, blocked);
        vanish_count = count;
      end

      // An overflow at a boundary while dropping names the last AU started again. It stores nothing, so an
      // event that discards bytes names an AU of its own, if need be one found by search_silent.
      repeated = 0;
      if (index < 0 && kind == KIND_OVERFLOW && !flag_top && length == 0)
        for (int i = 0; i < state.units.size(); i++)
          if (state.units[i].ring_discard && unit_start(p, i) == start &&
              state.units[i].has_timestamps == !flag_ts_missing &&
              (!state.units[i].has_timestamps || state.units[i].dts == dts)) begin
            index = i;
            repeated = 1;
          end
      silent = 0;
      if (index < 0 && kind == KIND_OVERFLOW && !flag_top) begin
        index = search_silent(p, start, dts, pts, flag_ts_missing, length, gone);
        silent = index >= 0;
      end
      // Two AUs of one length that an overflow event passed over can have been kept the wrong way round
      if (index < 0 && blocked >= 0 && kind != KIND_OVERFLOW && swap_equal(p, blocked, dts, flag_ts_missing))
        for (int count = 0; count <= vanish_candidates(state) && index < 0; count++) begin
          index = search(p, kind, start, dts, pts, flag_ts_missing, flag_top, length, count, blocked);
          vanish_count = count;
        end
      if (index < 0) begin
        if (blocked >= 0)
          error($sformatf("program %0d: %s event (offset 0x%08h, DTS 0x%09h) while %s stands ahead of it", p,
                          kind_name(kind), start, dts, describe(p, blocked)));
        else
          error($sformatf("program %0d: %s event (offset 0x%08h, DTS 0x%09h, length %0d) found no unit", p,
                          kind_name(kind), start, dts, length));
        return;
      end

      // Units passed over never started, overflowed while an overflow record waited, or lost their
      // descriptor while it waited
      // Each AU passed over either overflowed while the record waited, which is counted, or had its boundary
      // in the beat that an overflow dropped, which is not, and the offsets alone cannot tell them apart
      if (silent) begin
        foreach (gone[i])
          if (gone[i]) begin
            discard_silently(state, state.units[i]);
            offer_timestamps(state, state.units[i]);
            state.units[i].unsure = 1;
            state.unsure_discards++;
          end
      end else if (!repeated) begin
        int vanishing;
        vanishing = vanish_count;
        for (int i = 0; i < index; i++) begin
          access_unit unit;
          unit = state.units[i];
          if (vanishing > 0 && may_vanish(state, unit)) begin
            vanish(state, unit);
            offer_timestamps(state, unit);
            vanishing--;
          end else if (kind != KIND_OVERFLOW && unit.state == UNIT_DONE && allow_pool_overflow &&
                       state.pool_events > 0) begin
            unit.state = UNIT_LOST;
            state.units_lost++;
            state.silent_losses++;
          end
        end
      end

      settle_timestamps(state.units[index], flag_ts_missing, dts);

      // AUs after the one named can still have overflowed while the record waited, before it was taken
      if (kind != KIND_OVERFLOW && state.vanish_after >= 0 && state.units[index].serial > state.vanish_after)
        state.vanish_after = state.units[index].serial;

      case (kind)
        KIND_DECODE: begin
          access_unit unit;
          index = swap_drained(p, index, start, dts, flag_ts_missing);
          unit = state.units[index];
          if (unit.state != UNIT_DONE)
            error($sformatf("program %0d: decode-start for %s, which is not complete", p, describe(p, index)));
          if (length != 28'(unit.bytes.size()))
            error($sformatf("program %0d: decode-start length %0d for %s", p, length, describe(p, index)));
          if (unit.has_timestamps && pts != expected_pts(unit))
            error($sformatf("program %0d: decode-start PTS 0x%09h, expected 0x%09h, for %s", p, pts,
                            expected_pts(unit), describe(p, index)));
          if (flag_top != unit.underflow_seen)
            error($sformatf("program %0d: decode-start late flag %0d after %0d underflows, for %s", p, flag_top,
                            unit.underflow_seen, describe(p, index)));
          if (unit.underflow_owed && !unit.underflow_seen)
            rule_error($sformatf("program %0d: underflow rule broken: decode-start for %s with no underflow ahead of it, although it was the head in progress, enabled and due for at least %0d cycles before it completed",
                            p, describe(p, index), UNDERFLOW_HEAD_CYCLES));
          if (unit.has_timestamps && !unit.underflow_seen && !stc.may_be_due(settings[p].stc_select, unit.dts))
            error($sformatf("program %0d: decode-start before its DTS 0x%09h is due (STC %0d near 0x%09h)", p,
                            unit.dts, settings[p].stc_select, stc.estimate(settings[p].stc_select)));
          if (!image_holds(p, start, unit, reason))
            error($sformatf("program %0d: decode-start for %s before the drain delivered it: %s", p,
                            describe(p, index), reason));
          unit.state = UNIT_RELEASED;
          state.release_cycle = cycle;
          state.decodes++;
          decoded_bytes += unit.bytes.size();
          if (unit.bytes.size() > longest_decoded)
            longest_decoded = unit.bytes.size();
          retire_before(p, index + 1);
        end

        KIND_UNDERFLOW: begin
          access_unit unit;
          unit = state.units[index];
          if (!unit.has_timestamps)
            error($sformatf("program %0d: underflow for %s", p, describe(p, index)));
          else if (!stc.may_be_due(settings[p].stc_select, unit.dts))
            error($sformatf("program %0d: underflow before its DTS 0x%09h is due", p, unit.dts));
          if (unit.underflow_seen)
            error($sformatf("program %0d: second underflow for %s", p, describe(p, index)));
          if (!flag_top || flag_ts_missing)
            error($sformatf("program %0d: underflow with late flag %0d and ts_missing %0d", p, flag_top,
                            flag_ts_missing));
          if (length != 0)
            error($sformatf("program %0d: underflow with length %0d", p, length));
          if (unit.has_timestamps && pts != unit.pts && pts != expected_pts(unit))
            error($sformatf("program %0d: underflow PTS 0x%09h for %s", p, pts, describe(p, index)));
          unit.underflow_seen = 1;
          state.underflows++;
          retire_before(p, index);
        end

        KIND_OVERFLOW: begin
          access_unit unit;
          unit = state.units[index];
          state.overflows++;
          state.overflow_taken_cycle = cycle;
          state.overflow_taken_serial = unit.serial;
          if (unit.has_timestamps && pts != unit.pts && pts != expected_pts(unit))
            error($sformatf("program %0d: overflow PTS 0x%09h for %s", p, pts, describe(p, index)));
          // A ring overflow of length 0 is one at a boundary while dropping. It names the last AU started,
          // which overflowed before, with an event or while the record waited.
          if (flag_top == 0 && (repeated || length == 0)) begin
            ring_overflows++;
            empty_ring_overflows++;
            if (length != 0)
              error($sformatf("program %0d: overflow at a boundary while dropping reports length %0d, not 0, for %s",
                              p, length, describe(p, index)));
            if (!unit.ring_discard) begin
              if (unit.state == UNIT_LOST || unit.state == UNIT_RELEASED)
                error($sformatf("program %0d: ring overflow of %s, which already left", p, describe(p, index)));
              discard_silently(state, unit);
              state.vanish_after = unit.serial;
            end
            foreach (state.units[i])
              if (may_vanish(state, state.units[i])) begin
                vanish(state, state.units[i]);
                offer_timestamps(state, state.units[i]);
                state.vanish_after = state.units[i].serial;
                break;
              end
          end else if (flag_top == 0) begin
            ring_overflows++;
            if (!allow_ring_overflow)
              error($sformatf("program %0d: ring overflow of %s, which this run never fills", p, describe(p, index)));
            if (length > 28'(unit.bytes.size() + 16))
              error($sformatf("program %0d: ring overflow discards %0d bytes of %s", p, length, describe(p, index)));
            // The beat that holds a boundary is stored whole or dropped, so a started AU holds at least its
            // start code and the delimiter byte
            if (length < 4)
              error($sformatf("program %0d: ring overflow discards only %0d bytes of %s", p, length, describe(p, index)));
            if (unit.state == UNIT_LOST || unit.state == UNIT_RELEASED)
              error($sformatf("program %0d: ring overflow of %s, which already left", p, describe(p, index)));
            if (unit.state != UNIT_DISCARDED) begin
              unit.state = UNIT_DISCARDED;
              if (unit == state.open_unit) begin
                state.open_unit = null;
                state.dropping = 1;
              end else if (!unit.stream_discard) begin
                state.units_done--;
              end
            end
            unit.ring_discard = 1;
            state.vanish_after = unit.serial;

            // Where the bytes discarded end at the beat of the next boundary, that beat was the one dropped
            if (unit.before_next_beat >= 0 && length == 28'(unit.before_next_beat) && index + 1 < state.units.size())
              drop_boundary(state, state.units[index + 1]);
          end else begin
            pool_overflows++;
            state.units_lost++;
            state.pool_events++;
            if (!allow_pool_overflow)
              error($sformatf("program %0d: descriptor pool overflow of %s in a run that never fills it", p,
                              describe(p, index)));
            if (unit.state != UNIT_DONE)
              error($sformatf("program %0d: descriptor overflow of %s, which is not complete", p, describe(p, index)));
            if (length != 28'(unit.bytes.size()))
              error($sformatf("program %0d: descriptor overflow reports %0d bytes for %s", p, length,
                              describe(p, index)));
            if (settings[p].cap == 0 && held_total() < held_floor)
              error($sformatf("program %0d: descriptor overflow with only %0d descriptors held", p, held_total()));
            unit.state = UNIT_LOST;
          end
        end
      endcase
    endfunction

    // Waiting overflow records are taken round-robin, starting above the program of the last overflow event.
    // The sequencer picks the next one after the event ahead of it is committed, from the records that wait in
    // the first cycle in which that event is offered. The record of this event has waited from at most
    // RECORD_MARGIN cycles after the last packet of its program, so an earlier pick made after that which
    // passed over this program was out of order.
    function bit passes_over(int previous, int skipped, int taken);
      bit [5:0] skipped_after;
      bit [5:0] taken_after;
      skipped_after = 6'(skipped - previous - 1);
      taken_after = 6'(taken - previous - 1);
      return skipped != previous && skipped_after < taken_after;
    endfunction

    function void order_event(bit [1:0] kind, int p, longint offered);
      if (kind == KIND_OVERFLOW && p < MAX_PROGRAMS) begin
        foreach (overflow_turns[i]) begin
          if (overflow_turns[i].program_id == p || packet_cycle[p] + RECORD_MARGIN > overflow_turns[i].offered)
            continue;
          if (passes_over(overflow_turns[i].previous, p, overflow_turns[i].program_id))
            error($sformatf("overflow event of program %0d, after one of program %0d, was taken while the record of program %0d waited (its last packet at cycle %0d, the event ahead offered at cycle %0d)",
                            overflow_turns[i].program_id, overflow_turns[i].previous, p, packet_cycle[p],
                            overflow_turns[i].offered));
          else begin
            if (!overflow_turns[i].contested) begin
              overflow_turns[i].contested = 1;
              order_contested++;
            end
            if (p == overflow_turns[i].previous && !overflow_turns[i].previous_waited) begin
              overflow_turns[i].previous_waited = 1;
              order_previous_waited++;
            end
          end
        end
        overflow_turns.push_back('{program_id: p, previous: overflow_previous, offered: event_offered, contested: 0,
                                   previous_waited: 0});
        overflow_previous = p;
        order_checked++;
      end
      event_offered = offered;
    endfunction

    // The counter's overflows beyond the events are descriptor losses while the record waited.
    // Once a program has lost one, the complete units after it lost theirs too until a release.
    function void explain_losses(int p, int count);
      program_state state;
      bit after_loss;
      state = programs[p];
      after_loss = 0;
      foreach (state.units[i]) begin
        if (count == 0)
          return;
        if (state.units[i].state == UNIT_LOST)
          after_loss = 1;
        else if (after_loss && state.units[i].state == UNIT_DONE) begin
          state.units[i].state = UNIT_LOST;
          state.units_lost++;
          state.silent_losses++;
          count--;
        end
      end
    endfunction

    // At the end of a run, the AUs after the last ring overflow that the write offset shows never stored a
    // byte left no event, because no later event named an AU behind them. Each is taken as discarded while
    // the record waited when the counter has an overflow to spare, else as started in a dropped beat.
    function void explain_end(int p, bit [31:0] offset, int counted);
      program_state state;
      state = programs[p];
      for (int i = state.units.size() - 1; i >= 0 && write_offset(p) != offset; i--) begin
        access_unit unit;
        unit = state.units[i];
        if (unit.state inside {UNIT_DISCARDED, UNIT_RELEASED, UNIT_LOST})
          continue;
        if (!may_vanish(state, unit))
          return;
        if (counted > state.overflows + state.silent_losses + state.silent_discards - state.unsure_discards)
          discard_silently(state, unit);
        else
          vanish(state, unit);
      end
    endfunction

    // A ring overflow while the program's record waits is counted with no event, and the next AU starts at the
    // same S. Where no later event names an AU, as with the open AU that ends a scene, only the write offset and
    // the counter show it. Complete units after the last overflow event that the offset leaves out are taken as
    // such overflows. Of several sets that fit the offset, the first whose followers the drain image holds is
    // taken.
    function void explain_waiting(int p, bit [31:0] offset, int counted);
      program_state state;
      int candidates[$];
      int excess;
      int chosen;
      int sure;
      state = programs[p];
      excess = int'(write_offset(p) - offset);
      if (excess <= 0)
        return;
      waiting_candidates(p, candidates);

      chosen = 0;
      for (int mask = 1; mask < (1 << candidates.size()); mask++) begin
        int total;
        total = 0;
        foreach (candidates[k])
          if (mask[k])
            total += state.units[candidates[k]].bytes.size();
        if (total != excess)
          continue;
        if (chosen == 0)
          chosen = mask;
        if (image_holds_without(p, candidates, mask)) begin
          chosen = mask;
          break;
        end
      end
      if (chosen == 0)
        return;

      // A unit behind one that completed or that an overflow event named surely started, or its boundary beat
      // overflowed, and either is counted. It went while the record of the last overflow event waited, which
      // cannot end before the entry of the beat that holds its boundary. Behind a discontinuity or a unit passed
      // over, its boundary may have been dropped with no count, so it is only a possible overflow.
      foreach (candidates[k]) begin
        access_unit unit;
        access_unit previous;
        bit started;
        if (!chosen[k])
          continue;
        unit = state.units[candidates[k]];
        previous = candidates[k] > 0 ? state.units[candidates[k] - 1] : null;
        started = previous != null &&
                  (previous.state inside {UNIT_RELEASED, UNIT_LOST, UNIT_DONE} ||
                   (previous.state == UNIT_DISCARDED && previous.ring_discard && !previous.passed_over));
        if (started && state.overflow_taken_cycle < unit.start_cycle - (PACKET_BEATS - 1))
          error($sformatf("program %0d: %s is missing from the write offset 0x%08h, but no overflow record of the program waited after it started (last overflow event taken at cycle %0d, its packet in at cycle %0d)",
                          p, describe(p, candidates[k]), offset, state.overflow_taken_cycle, unit.start_cycle));
        $display("program %0d: %s taken as discarded while the record waited%s (write offset 0x%08h, %0d overflows counted)",
                 p, describe(p, candidates[k]), started ? "" : " or as started in a dropped beat", offset, counted);
        discard_silently(state, unit);
        if (!started) begin
          unit.unsure = 1;
          state.unsure_discards++;
          offer_timestamps(state, unit);
        end
      end

      sure = state.overflows + state.silent_losses + state.silent_discards - state.unsure_discards;
      if (counted < 255 && counted < sure)
        error($sformatf("program %0d: PROG_ERRORS counts %0d overflows, but %0d are sure with the AUs discarded while the record waited",
                        p, counted, sure));
    endfunction

    // Complete units after the last overflow event that no event has named, at most 12 of them
    function void waiting_candidates(int p, ref int candidates[$]);
      program_state state;
      state = programs[p];
      candidates.delete();
      foreach (state.units[i])
        if (state.units[i].state == UNIT_DONE && may_vanish(state, state.units[i]) &&
            state.units[i].serial > state.overflow_taken_serial && !state.units[i].underflow_seen)
          candidates.push_back(i);
      while (candidates.size() > 12)
        void'(candidates.pop_front());
    endfunction

    // The drain image leaves out a unit from the first candidate on, so the registers must tell what went
    function bit waiting_suspect(int p);
      int candidates[$];
      waiting_candidates(p, candidates);
      return candidates.size() > 0 && !image_holds_without(p, candidates, 0);
    endfunction

    // Every unit from the first candidate on that the mask keeps is in the image at the offset it then has
    function bit image_holds_without(int p, int candidates[$], int mask);
      bit [31:0] offset;
      string reason;
      offset = unit_start(p, candidates[0]);
      for (int i = candidates[0]; i < programs[p].units.size(); i++) begin
        access_unit unit;
        bit dropped;
        unit = programs[p].units[i];
        dropped = 0;
        foreach (candidates[k])
          if (candidates[k] == i && mask[k])
            dropped = 1;
        if (dropped || unit.state == UNIT_DISCARDED)
          continue;
        if (unit.state != UNIT_RELEASED && !image_holds(p, offset, unit, reason))
          return 0;
        offset += 32'(unit.bytes.size());
      end
      return 1;
    endfunction

    // Programs whose head is complete and due, so that only the drain holds its decode-start back
    function int due_heads();
      int count;
      count = 0;
      for (int p = 0; p < program_count; p++)
        foreach (programs[p].units[i]) begin
          access_unit unit;
          unit = programs[p].units[i];
          if (unit.state inside {UNIT_RELEASED, UNIT_DISCARDED, UNIT_LOST})
            continue;
          if (unit.state == UNIT_DONE && settings[p].enable &&
              (!unit.has_timestamps || stc.surely_due(settings[p].stc_select, unit.dts)))
            count++;
          break;
        end
      return count;
    endfunction

    // Complete units still waiting for decode-start
    function int held(int p);
      int count;
      count = 0;
      foreach (programs[p].units[i])
        if (programs[p].units[i].state == UNIT_DONE)
          count++;
      return count;
    endfunction

    function int held_total();
      int count;
      count = 0;
      for (int p = 0; p < MAX_PROGRAMS; p++)
        count += held(p);
      return count;
    endfunction

    // ---------------------------------------------------------------
    // Checks at the end of a quiet period
    // ---------------------------------------------------------------

    // Everything kept is in the image, and no due head is left waiting
    function void check_settled(bit events_flow);
      for (int p = 0; p < MAX_PROGRAMS; p++) begin
        program_state state;
        bit head_found;
        state = programs[p];
        head_found = 0;
        for (int i = 0; i < state.units.size(); i++) begin
          access_unit unit;
          string reason;
          unit = state.units[i];
          if (unit.state inside {UNIT_RELEASED, UNIT_DISCARDED})
            continue;
          if (!image_holds(p, unit_start(p, i), unit, reason))
            error($sformatf("program %0d: %s not drained after the traffic ended: %s", p, describe(p, i), reason));
          if (unit.state == UNIT_LOST || head_found || !events_flow || !settings[p].enable)
            continue;
          head_found = 1;
          if (unit.state == UNIT_DONE && (!unit.has_timestamps || stc.surely_due(settings[p].stc_select, unit.dts)))
            error($sformatf("program %0d: no decode-start for %s, complete, drained and due", p, describe(p, i)));
          if (unit.state == UNIT_OPEN && unit.has_timestamps && !unit.underflow_seen &&
              stc.surely_due(settings[p].stc_select, unit.dts))
            error($sformatf("program %0d: no underflow for %s, due and incomplete", p, describe(p, i)));
        end
      end
    endfunction

    function bit [31:0] write_offset(int p);
      return unit_start(p, programs[p].units.size());
    endfunction
  endclass

endpackage
