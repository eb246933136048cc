// TS packets of the testbench, built from per-program ES streams
`timescale 1ns / 1ps

package cpb_stim_pkg;

  localparam int PACKET_BYTES = 188;
  localparam int PACKET_BEATS = 12;

  typedef byte unsigned packet_t [PACKET_BYTES];

  // Codecs as in PROG_CFG bit 1
  localparam bit CODEC_H264 = 1'b0;
  localparam bit CODEC_HEVC = 1'b1;

  // Small xorshift generator, so every run repeats exactly whatever the simulator seeds
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // One PES header to start right before an ES byte
  typedef struct {
    int position;
    bit has_pts;
    bit has_dts;
    bit [32:0] pts;
    bit [32:0] dts;
    int stuffing;
    bit alone;
  } pes_mark_t;

  // Timestamp field of a PES header
  function automatic void put_timestamp(ref byte unsigned header[$], input bit [3:0] prefix, input bit [32:0] value);
    header.push_back({prefix, value[32:30], 1'b1});
    header.push_back(value[29:22]);
    header.push_back({value[21:15], 1'b1});
    header.push_back(value[14:7]);
    header.push_back({value[6:0], 1'b1});
  endfunction

  function automatic void pes_header(ref byte unsigned header[$], input pes_mark_t mark);
    byte unsigned length;
    header.delete();
    header.push_back(8'h00);
    header.push_back(8'h00);
    header.push_back(8'h01);
    header.push_back(8'hE0);
    header.push_back(8'h00);
    header.push_back(8'h00);
    header.push_back(8'h84);
    length = 0;
    if (mark.has_pts)
      length += 5;
    if (mark.has_dts)
      length += 5;
    length += mark.stuffing;
    header.push_back({mark.has_pts, mark.has_dts, 6'd0});
    header.push_back(length);
    if (mark.has_pts)
      put_timestamp(header, mark.has_dts ? 4'b0011 : 4'b0010, mark.pts);
    if (mark.has_dts)
      put_timestamp(header, 4'b0001, mark.dts);
    repeat (mark.stuffing)
      header.push_back(8'hFF);
  endfunction

  // One program's elementary stream and its packetizer
  class program_source;
    int program_id;
    bit codec;
    bit [3:0] continuity = 0;
    random_source random;

    byte unsigned es[$];
    pes_mark_t marks[$];

    // Shape of the stream, set by each test
    int au_min = 64;
    int au_max = 600;
    int pes_percent = 70;
    int alone_percent = 0;
    int pts_only_percent = 10;
    int no_timestamp_percent = 0;
    int adaptation_percent = 10;
    int four_byte_percent = 20;
    int other_nal_percent = 30;
    bit [32:0] next_dts = 0;
    int dts_step = 3600;
    int pts_lead_max = 3;
    bit [32:0] pts_extra = 0;

    // Discontinuity indicator in the next packet
    bit set_indicator = 0;

    int aus_made = 0;

    function new(int program_id, bit codec, longint unsigned seed);
      this.program_id = program_id;
      this.codec = codec;
      random = new(seed + 64'(program_id) * 64'd7919);
      continuity = 4'(random.next());
    endfunction

    // NAL header bytes
    function byte unsigned delimiter_byte();
      if (codec == CODEC_HEVC)
        return random.chance(50) ? 8'h46 : 8'h47;
      case (random.below(4))
        0: return 8'h29;
        1: return 8'h49;
        default: return 8'h09;
      endcase
    endfunction

    // A NAL header that is a delimiter only for the other codec, or for neither
    function byte unsigned other_nal_byte();
      byte unsigned options_h264[7] = '{8'h65, 8'h41, 8'h06, 8'h67, 8'h68, 8'h46, 8'h47};
      byte unsigned options_hevc[8] = '{8'h40, 8'h42, 8'h44, 8'h26, 8'h02, 8'h4E, 8'h09, 8'h29};
      if (codec == CODEC_HEVC)
        return options_hevc[random.below(8)];
      return options_h264[random.below(7)];
    endfunction

    // Filler with no two zeros in a row, so no start code appears by chance
    function void push_filler(ref byte unsigned bytes[$], input int count);
      for (int i = 0; i < count; i++) begin
        byte unsigned value;
        value = random.below(5) == 0 ? 8'h00 : 8'(random.next());
        if (value == 0 && bytes.size() > 0 && bytes[$] == 0)
          value = 8'h80;
        bytes.push_back(value);
      end
    endfunction

    // Bytes of one access unit, beginning with its delimiter
    function void make_unit(ref byte unsigned bytes[$], input int size);
      bytes.delete();
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(8'h01);
      bytes.push_back(delimiter_byte());
      if (codec == CODEC_HEVC)
        bytes.push_back(8'h01);
      bytes.push_back(8'h50);
      while (bytes.size() < size) begin
        int chunk;
        chunk = random.range(8, 160);
        if (random.chance(other_nal_percent) && bytes.size() + 8 < size) begin
          if (bytes[$] == 0)
            bytes.push_back(8'h80);
          if (random.chance(four_byte_percent))
            bytes.push_back(8'h00);
          bytes.push_back(8'h00);
          bytes.push_back(8'h00);
          bytes.push_back(8'h01);
          bytes.push_back(other_nal_byte());
        end
        push_filler(bytes, chunk < size - bytes.size() ? chunk : size - bytes.size());
      end

      // One trailing zero, only by choice, makes the next start code a four-byte one
      if (random.chance(four_byte_percent) && bytes[$] != 0)
        bytes.push_back(8'h00);
      else if (bytes[$] == 0)
        bytes[$] = 8'h81;
    endfunction

    // Append one access unit, with or without its own PES header
    function void add_unit(int size = -1);
      byte unsigned bytes[$];
      pes_mark_t mark;
      if (size < 0)
        size = random.range(au_min, au_max);
      make_unit(bytes, size);
      if (random.chance(pes_percent) || aus_made == 0) begin
        mark.position = es.size();
        mark.has_pts = !random.chance(no_timestamp_percent);
        mark.has_dts = mark.has_pts && !random.chance(pts_only_percent);
        mark.dts = next_dts;
        mark.pts = mark.has_dts ? next_dts + 33'(dts_step * random.range(0, pts_lead_max)) + pts_extra : next_dts;
        mark.stuffing = random.chance(20) ? random.range(0, 12) : 0;
        mark.alone = random.chance(alone_percent);
        if (mark.has_pts)
          next_dts += 33'(dts_step);
        marks.push_back(mark);
      end
      foreach (bytes[i])
        es.push_back(bytes[i]);
      aus_made++;
    endfunction

    // Payload bytes before the next PES header
    function int bytes_to_mark();
      if (marks.size() == 0)
        return es.size();
      return marks[0].position;
    endfunction

    function void consume(int count);
      repeat (count)
        void'(es.pop_front());
      foreach (marks[i])
        marks[i].position -= count;
    endfunction

    // Next TS packet of this program, with at most es_limit ES bytes and stuffing for the rest
    function void next_packet(output packet_t packet, input int stream_reserve = 400, input int es_limit = 184);
      byte unsigned header[$];
      byte unsigned payload[$];
      bit unit_start;
      int room;
      int take;
      int adaptation;
      int position;
      bit alone;

      while (es.size() < stream_reserve)
        add_unit();

      unit_start = marks.size() > 0 && marks[0].position == 0;
      alone = 0;
      if (unit_start) begin
        pes_header(header, marks[0]);
        alone = marks[0].alone;
        void'(marks.pop_front());
      end

      // Optional adaptation field ahead of the payload
      adaptation = -1;
      if (random.chance(adaptation_percent))
        adaptation = random.range(0, 24);
      if (set_indicator && adaptation < 1)
        adaptation = 1;
      room = 184 - header.size() - (adaptation >= 0 ? adaptation + 1 : 0);
      take = alone ? 0 : bytes_to_mark();
      if (take > room)
        take = room;
      if (take > es_limit)
        take = es_limit;
      foreach (header[i])
        payload.push_back(header[i]);
      for (int i = 0; i < take; i++)
        payload.push_back(es[i]);
      consume(take);

      // Stuff the adaptation field so the payload ends the packet
      if (payload.size() < 184)
        adaptation = 183 - payload.size();

      packet[0] = 8'h47;
      packet[1] = {1'b0, unit_start, 1'b0, 5'((program_id + 256) >> 8)};
      packet[2] = 8'(program_id + 16'h100);
      continuity = continuity + 1;
      packet[3] = {2'b00, adaptation >= 0 ? 2'b11 : 2'b01, continuity};
      position = 4;
      if (adaptation >= 0) begin
        packet[4] = 8'(adaptation);
        position = 5;
        if (adaptation > 0) begin
          packet[5] = set_indicator ? 8'h80 : 8'h00;
          position = 6;
          for (int i = 1; i < adaptation; i++) begin
            packet[position] = 8'hFF;
            position++;
          end
        end
      end
      foreach (payload[i]) begin
        packet[position] = payload[i];
        position++;
      end
      set_indicator = 0;
    endfunction

    // A packet with an adaptation field and no payload keeps the counter
    function void empty_packet(output packet_t packet, input bit reserved_control = 0);
      packet[0] = 8'h47;
      packet[1] = {3'b000, 5'((program_id + 256) >> 8)};
      packet[2] = 8'(program_id + 16'h100);
      packet[3] = {2'b00, reserved_control ? 2'b00 : 2'b10, continuity};
      packet[4] = 8'd183;
      packet[5] = 8'h00;
      for (int i = 6; i < PACKET_BYTES; i++)
        packet[i] = 8'hFF;
    endfunction
  endclass

endpackage
