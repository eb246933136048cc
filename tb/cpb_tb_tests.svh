// Test sequences of the coded picture buffer testbench, one task a run

// ---------------------------------------------------------------
// Common steps
// ---------------------------------------------------------------

localparam bit [32:0] STC_START = 33'h1_0000_0000 - 33'd3000;

bit [32:0] stc_origin[4] = '{default: 0};

// Power-up with every reset held for its minimum length, then configuration and STC loads
task automatic start_up(bit [MAX_PROGRAMS-1:0] enabled, bit [32:0] stc_start = STC_START);
  bit [32:0] bases[4];
  int extensions[4];
  bit [31:0] value;
  #(RESET_MIN_NS);
  fork
    release_core_reset();
    release_ahb_reset();
    release_stc_reset();
  join
  wait_core(8);
  wait_resend();
  expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  read_register(REG_PROGRAMS, value);
  programs = int'(value[5:0]);
  if (programs < 12 || programs > MAX_PROGRAMS) begin
    fail($sformatf("PROGRAMS reads %0d", programs));
    finish_run();
  end
  model.set_program_count(programs);

  for (int p = 0; p < programs; p++)
    if (enabled[p])
      configure(p, 1, sources[p].codec, p % 4, 0);

  for (int n = 0; n < 4; n++) begin
    bases[n] = stc_start + 33'(1000 * n);
    extensions[n] = 0;
    stc_origin[n] = bases[n];
  end
  load_stc(4'hF, bases, extensions);
  wait_stc_arrived();
  for (int p = 0; p < programs; p++)
    sources[p].next_dts = stc_origin[p % 4] + 33'(100 + random.below(200));
  wait_resend();
  wait_core(50);
endtask

// Move every STC forward now and then, so heads fall due through the run
bit stc_advancing = 0;

task automatic advance_stc(int ticks);
  bit [32:0] bases[4];
  int extensions[4];
  for (int n = 0; n < 4; n++) begin
    bases[n] = model.stc.estimate(n) + 33'(ticks);
    extensions[n] = random.below(300);
  end
  load_stc(4'hF, bases, extensions);
endtask

task automatic start_stc_advance(int period, int ticks);
  stc_advancing = 1;
  fork
    begin
      while (stc_advancing) begin
        wait_core(period);
        if (stc_advancing)
          advance_stc(ticks);
      end
    end
  join_none
endtask

// Release every held unit by moving all STCs well past every DTS, then wait for the events
task automatic release_all(int ticks = 200000);
  stc_advancing = 0;
  wait_core(20);
  advance_stc(ticks);
  wait_core(400);
  wait_quiet();
endtask

// With pacing on, a packet of a program waits until its ring has room for it beside the bytes not yet drained and
// those still queued. The rings shrink as PROGRAMS grows (1,280 bytes at 48), and a slow drain can also leave one
// program a whole ring behind at 13.
bit ring_pacing = 0;

function automatic bit ring_has_room(int p);
  longint backlog;
  backlog = longint'(model.write_offset(p) - model.drain_next[p]);
  foreach (beat_queue[i])
    if (int'(beat_queue[i].tag) == p)
      backlog += 16;
  return backlog + 2 * PACKET_BYTES <= 256 * (256 / programs);
endfunction

// Waits for room, except while the drain is held, where it gives 0 so the caller stops sending
task automatic wait_ring_room(int p, output bit room);
  room = 1;
  if (!ring_pacing)
    return;
  while (!ring_has_room(p)) begin
    if (drain_hold) begin
      room = 0;
      return;
    end
    @(posedge core_clk);
  end
endtask

// Packets from a set of programs at line rate or with gaps, some in bursts of one program
task automatic mixed_traffic(int packets, int first, int last, int heavy_last = -1, int heavy_percent = 0,
                             int burst_percent = 30, int gap_max = 0);
  int current;
  int burst;
  current = first;
  burst = 0;
  for (int i = 0; i < packets; i++) begin
    keep_fed(36);
    if (burst == 0) begin
      if (heavy_last >= first && random.chance(heavy_percent))
        current = random.range(first, heavy_last);
      else
        current = random.range(first, last);
      burst = random.chance(burst_percent) ? random.range(2, 6) : 1;
    end
    begin
      bit room;
      wait_ring_room(current, room);
      if (!room)
        return;
    end
    send_packet(current, gap_max > 0 ? random.range(0, gap_max) : 0);
    burst--;
  end
endtask

task automatic round_robin_traffic(int packets, int first, int last);
  for (int i = 0; i < packets; i++) begin
    keep_fed(36);
    send_packet(first + i % (last - first + 1));
  end
endtask

task automatic send_packets(int p, int count, int gap = 0);
  for (int i = 0; i < count; i++) begin
    keep_fed(36);
    send_packet(p, gap);
  end
endtask

function automatic int payload_start(packet_t packet);
  case (packet[3][5:4])
    2'b01: return 4;
    2'b11: return 5 + int'(packet[4]);
    default: return PACKET_BYTES;
  endcase
endfunction

// Require a stream case to have been exercised
function automatic void require(string what, int count, int minimum = 1);
  if (count < minimum)
    fail($sformatf("the run exercised %s %0d times, it needs %0d", what, count, minimum));
  else
    $display("covered: %s %0d", what, count);
endfunction

// ---------------------------------------------------------------
// Sustained workload and throughput
// ---------------------------------------------------------------

longint backlog_first = 0;
longint backlog_last = 0;
longint backlog_beats = 0;
bit backlog_measure = 0;

always @(posedge core_clk)
  if (backlog_measure && core_rst_n && drain_valid && drain_ready) begin
    if (backlog_beats == 0)
      backlog_first = core_cycles;
    backlog_last = core_cycles;
    backlog_beats++;
  end

task automatic wait_first_backlog_beat();
  for (int waited = 0; backlog_beats == 0; waited++) begin
    if (waited > 1000) begin
      fail("no drain beat after the drain was released");
      return;
    end
    @(posedge core_clk);
  end
endtask

task automatic test_workload();
  longint traffic_start;
  real in_rate;
  real out_rate;

  start_up('1);
  for (int p = 0; p < programs; p++) begin
    sources[p].au_min = p < 4 ? 15000 : 200;
    sources[p].au_max = p < 4 ? 30000 : 4000;
    sources[p].dts_step = p < 4 ? 600 : 120;
    sources[p].pes_percent = 80;
    sources[p].alone_percent = 5;
  end
  minimum_packets = 1990;
  minimum_drain_beats = 20000;

  // The AUs that complete depend on the sizes a seed draws, 59 to 78 over seeds 1 to 60
  minimum_decodes = 50;

  // Line rate, with bursts of one program among interleaved packets
  start_stc_advance(1000, 40);
  traffic_start = core_cycles;
  in_count_enable = 1;
  mixed_traffic(1880, 0, programs - 1, 3, 50, 40);

  // Drain held while the last packets arrive, then the backlog goes out
  keep_fed(12);
  drain_hold = 1;
  round_robin_traffic(120, 0, programs - 1);
  wait_ingress();
  in_count_enable = 0;
  $display("FIGURE cycles %0d", core_cycles - traffic_start);
  wait_core(200);
  backlog_beats = 0;
  backlog_measure = 1;
  drain_hold = 0;
  wait_first_backlog_beat();
  wait_quiet(100);
  backlog_measure = 0;

  in_rate = real'(in_accepted) / real'(in_valid_cycles);
  out_rate = real'(backlog_beats) / real'(backlog_last - backlog_first + 1);
  $display("FIGURE in_beats_per_cycle %0.4f", in_rate);
  $display("FIGURE out_beats_per_cycle %0.4f", out_rate);
  $display("backlog of %0d beats from cycle %0d to %0d, %0d beats in over %0d cycles with in_valid", backlog_beats,
           backlog_first, backlog_last, in_accepted, in_valid_cycles);
  if (backlog_beats < 500)
    fail($sformatf("backlog of only %0d beats", backlog_beats));
  if (in_accepted < 20000 || in_rate < 1.0)
    fail($sformatf("ingress took %0d beats in %0d cycles of in_valid", in_accepted, in_valid_cycles));
  if (out_rate < 1.0)
    fail($sformatf("drain delivered %0d beats in %0d cycles", backlog_beats, backlog_last - backlog_first + 1));

  release_all();
  check_discards_at_line_rate();
  check_full_rings_at_line_rate();
  release_all();
  settle_and_check();
  require("packets right behind one of the same program", back_to_back_same, 100);
  require("packets right behind one of another program", back_to_back_other, 100);
  require("bytes in the longest AU released, three rings' worth", model.longest_decoded,
          3 * 256 * (256 / programs));
endtask

// ---------------------------------------------------------------
// Line rate through discards and full rings
// ---------------------------------------------------------------

// Cycles of in_valid, beats taken and cycles in which a beat on offer was refused
bit ingress_watch = 0;
longint watch_valid = 0;
longint watch_accepted = 0;
longint watch_refused = 0;
longint watch_first = 0;
longint watch_last = 0;

always @(posedge core_clk)
  if (ingress_watch && core_rst_n && in_valid) begin
    if (watch_valid == 0)
      watch_first = core_cycles;
    watch_last = core_cycles;
    watch_valid++;
    if (in_ready)
      watch_accepted++;
    else
      watch_refused++;
  end

task automatic start_watch();
  watch_valid = 0;
  watch_accepted = 0;
  watch_refused = 0;
  ingress_watch = 1;
endtask

// The block takes one beat a cycle with no gap, and a discard or an overflow drops data, never a beat
function automatic void expect_line_rate(string scene);
  real rate;
  rate = watch_valid > 0 ? real'(watch_accepted) / real'(watch_valid) : 0.0;
  $display("%s: %0d beats taken in %0d cycles of in_valid, %0d refused, %0.4f beats per cycle", scene,
           watch_accepted, watch_valid, watch_refused, rate);
  if (watch_refused > 0)
    rule_failed($sformatf("ingress rate rule broken (%s): in_ready low in %0d of %0d cycles of in_valid at line rate, %0.4f beats per cycle where the block must take one beat a cycle with no gap",
                          scene, watch_refused, watch_valid, rate));
endfunction

// Short AUs without timestamps leave as soon as they have drained, so the pool never fills. Where rings overflow
// they carry timestamps instead, one DTS each and well ahead, since an overflow while the program's record waits
// has no event and only the DTS then tells apart two AUs that start at one offset.
task automatic line_rate_source(int p, bit timestamps = 0);
  sources[p].au_min = 300;
  sources[p].au_max = 1500;
  sources[p].pes_percent = timestamps ? 100 : 80;
  sources[p].alone_percent = 0;
  sources[p].no_timestamp_percent = timestamps ? 0 : 100;
  sources[p].pts_only_percent = 0;
  sources[p].dts_step = 1;
  sources[p].next_dts = model.stc.estimate(p % 4) + 33'd100000;
endtask

// Two programs back to back at line rate, with one packet in 20 a discontinuity of one kind: a counter that
// skips, TEI set, or a PES header without its prefix
localparam int DISCARD_PACKETS = 1000;
localparam int DISCARD_SKIP = 0;
localparam int DISCARD_TEI = 1;
localparam int DISCARD_HEADER = 2;

longint discard_valid = 0;
longint discard_accepted = 0;

task automatic discards_at_line_rate(int kind, string scene);
  int first;
  int second;
  int broken;
  int discards_before;

  first = random.range(4, programs - 1);
  do
    second = random.range(4, programs - 1);
  while (second == first);
  line_rate_source(first);
  line_rate_source(second);
  discards_before = model.stream_discards;
  broken = 0;
  send_packet(first);
  send_packet(second);
  start_watch();
  for (int i = 0; i < DISCARD_PACKETS; i++) begin
    packet_t packet;
    int p;
    keep_fed(36);
    p = random.chance(50) ? first : second;
    if (kind == DISCARD_SKIP && random.chance(5)) begin
      sources[p].continuity += 4'd1;
      broken++;
    end
    sources[p].next_packet(packet);
    if (kind == DISCARD_TEI && random.chance(5)) begin
      packet[1][7] = 1'b1;
      broken++;
    end
    if (kind == DISCARD_HEADER && packet[1][6] && broken * 20 < i + 1) begin
      packet[payload_start(packet) + 2] = 8'h02;
      broken++;
    end
    queue_packet(p, packet);
  end
  wait_ingress();
  ingress_watch = 0;
  expect_line_rate(scene);
  discard_valid += watch_valid;
  discard_accepted += watch_accepted;
  $display("%s: programs %0d and %0d, %0d broken packets, %0d discontinuities", scene, first, second, broken,
           model.stream_discards - discards_before);
  require($sformatf("discontinuities at line rate (%s)", scene), model.stream_discards - discards_before, 20);
  wait_quiet(200);
endtask

task automatic check_discards_at_line_rate();
  discard_valid = 0;
  discard_accepted = 0;
  discards_at_line_rate(DISCARD_SKIP, "continuity skips");
  discards_at_line_rate(DISCARD_TEI, "TEI packets");
  discards_at_line_rate(DISCARD_HEADER, "bad PES headers");
  $display("FIGURE in_beats_per_cycle_discards %0.4f", real'(discard_accepted) / real'(discard_valid));
endtask

// One to three programs with clean streams at line rate, with drain_ready held low for the first half, so the
// rings fill and their AUs are discarded as ring overflows
localparam int FULL_RING_CYCLES = 8000;

task automatic check_full_rings_at_line_rate();
  int chosen[3];
  int count;
  int overflows_before;
  longint stop;

  count = random.range(2, 3);
  for (int i = 0; i < count; i++) begin
    bit taken;
    do begin
      chosen[i] = random.range(4, programs - 1);
      taken = 0;
      for (int j = 0; j < i; j++)
        taken |= chosen[j] == chosen[i];
    end while (taken);
    line_rate_source(chosen[i], 1);
  end
  model.allow_ring_overflow = 1;
  overflows_before = model.ring_overflows;
  for (int i = 0; i < count; i++)
    send_packet(chosen[i]);
  drain_hold = 1;
  start_watch();
  stop = core_cycles + FULL_RING_CYCLES;
  while (core_cycles < stop) begin
    if (core_cycles >= stop - FULL_RING_CYCLES / 2)
      drain_hold = 0;
    keep_fed(36);
    send_packet(chosen[random.below(count)]);
  end
  wait_ingress();
  ingress_watch = 0;
  drain_hold = 0;
  expect_line_rate("full rings");
  $display("FIGURE in_beats_per_cycle_full_rings %0.4f", real'(watch_accepted) / real'(watch_valid));
  wait_quiet(300);
  $display("full rings: %0d programs, %0d ring overflows", count, model.ring_overflows - overflows_before);
  require("ring overflows at line rate", model.ring_overflows - overflows_before, 5);
endtask

// ---------------------------------------------------------------
// Rewind reads at line rate in full rings
// ---------------------------------------------------------------

// A packet of program p whose ES holds a delimiter at each of the given packet bytes and no zero byte elsewhere, so
// no other start code forms, also across packets. With a timestamp it begins a PES header with that PTS, and
// its ES starts at byte 18. An adaptation field of the given length moves the payload and its header back by that
// length plus one.
localparam int HEADER_ES_START = 18;

function automatic void delimiter_packet(int p, int positions[$], output packet_t packet, input bit stamped = 0,
                                         input bit [32:0] pts = 0, input int adaptation = 0);
  byte unsigned filler[$];
  byte unsigned header[$];
  pes_mark_t mark;
  int payload;
  sources[p].continuity += 4'd1;
  packet[0] = 8'h47;
  packet[1] = {1'b0, stamped, 1'b0, 5'((p + 256) >> 8)};
  packet[2] = 8'(p + 16'h100);
  packet[3] = {2'b00, adaptation > 0 ? 2'b11 : 2'b01, sources[p].continuity};
  sources[p].push_filler(filler, PACKET_BYTES - 4);
  for (int i = 4; i < PACKET_BYTES; i++)
    packet[i] = filler[i - 4] == 0 ? 8'h80 : filler[i - 4];
  payload = 4;
  if (adaptation > 0) begin
    packet[4] = 8'(adaptation);
    packet[5] = 8'h00;
    for (int i = 6; i < 5 + adaptation; i++)
      packet[i] = 8'hFF;
    payload = 5 + adaptation;
  end
  if (stamped) begin
    mark.has_pts = 1;
    mark.has_dts = 0;
    mark.pts = pts;
    mark.dts = pts;
    mark.stuffing = 0;
    pes_header(header, mark);
    foreach (header[i])
      packet[payload + i] = header[i];
  end
  foreach (positions[i]) begin
    packet[positions[i]] = 8'h00;
    packet[positions[i] + 1] = 8'h00;
    packet[positions[i] + 2] = 8'h01;
    packet[positions[i] + 3] = sources[p].delimiter_byte();
  end
endfunction

// Settings of one full-ring scene. Packets of the scene's programs alternate, and each program's packets take
// turns between the two delimiter lists, the first with a PES header whose PTS the next AU takes.
typedef struct {
  string name;
  int first;
  int second;
  int stamped_positions[$];
  int plain_positions[$];
  int packets;
  int duplicate_percent;
  int skip_percent;
} rewind_scene_t;

// After the stimulus the drain runs again, and within this many cycles every beat must be in, every word out
// and the events quiet for 300 cycles. The rings of two programs hold at most 608 words.
localparam int SETTLE_BOUND = 5000;

// Both rings stay full with the drain held, while it takes one word every DRAIN_PULSE cycles. The room left
// behind each discarded AU's start so grows by a word at a time, and the overflow steps through every beat of
// a packet, each step for about four packets. Packets of the scene's programs alternate back to back at line
// rate. Every AU carries its own PTS well ahead, since several AUs discarded at one offset are told apart by it.
// A repeat of a plain packet carries its counter and delimiters again, and with skip_percent a plain packet of the
// last program breaks its counter, right after one of the first where there are two.
localparam int DRAIN_PULSE = 48;

// Programs for a scene, from the enabled range
function automatic int scene_program(int low, int high, int other = -1);
  int p;
  do
    p = random.range(low, high);
  while (p == other);
  return p;
endfunction

task automatic rewind_scene(rewind_scene_t setting);
  int chosen[2];
  int count;
  int duplicates;
  int skips;
  int overflows_before;
  int discards_before;
  longint stimulus_end;
  longint waited;

  count = setting.second >= 0 ? 2 : 1;
  chosen[0] = setting.first;
  chosen[1] = setting.second;
  wait_quiet(100);
  model.allow_ring_overflow = 1;
  overflows_before = model.ring_overflows;
  discards_before = model.stream_discards;
  duplicates = 0;
  skips = 0;
`ifdef CPB_PROBES
  probes.clear_rewinds();
`endif

  // Rings filled and then kept full
  drain_hold = 1;
  drain_pulse_period = DRAIN_PULSE;
  start_watch();
  for (int i = 0; i < setting.packets; i++) begin
    packet_t packet;
    int p;
    bit stamped;
    p = chosen[i % count];
    stamped = (i / count) % 2 == 0;
    keep_fed(36);
    if (!stamped && p == chosen[count - 1] && i > 60 && random.chance(setting.skip_percent)) begin
      sources[p].continuity += 4'd1;
      skips++;
    end
    if (stamped)
      delimiter_packet(p, setting.stamped_positions, packet, 1, model.stc.estimate(p % 4) + 33'd100000 + 33'(i));
    else
      delimiter_packet(p, setting.plain_positions, packet);
    queue_packet(p, packet);
    if (!stamped && i > 60 && random.chance(setting.duplicate_percent)) begin
      queue_packet(p, packet);
      duplicates++;
    end
  end
  stimulus_end = core_cycles;
  wait_ingress();
  ingress_watch = 0;
  expect_line_rate(setting.name);

  // Every packet's data drains and every event leaves within the bound
  drain_hold = 0;
  drain_pulse_period = 0;
  waited = 0;
  while (core_cycles - drain_last_cycle < 300 || core_cycles - evt_last_cycle < 300) begin
    @(posedge core_clk);
    if (core_cycles - stimulus_end > SETTLE_BOUND) begin
      rule_failed($sformatf("progress rule broken (%s): drain or events still moving %0d cycles after the stimulus ended",
                            setting.name, SETTLE_BOUND));
      break;
    end
  end
  explain_waiting_overflows(chosen);
  model.check_settled(0);
  $display("%s: programs %0d and %0d, %0d packets, %0d repeated, %0d counter skips, %0d ring overflows, %0d discontinuities, quiet %0d cycles after the stimulus",
           setting.name, setting.first, setting.second, setting.packets, duplicates, skips,
           model.ring_overflows - overflows_before, model.stream_discards - discards_before,
           core_cycles - stimulus_end);
`ifdef CPB_PROBES
  $display("%s: %0d rewind reads, at most %0d in 12 cycles, packer front held %0d cycles, %s", setting.name,
           probes.rewind_reads, probes.rewind_most, probes.front_held, probes.wait_counts());
`endif
  require($sformatf("ring overflows (%s)", setting.name), model.ring_overflows - overflows_before, 50);
endtask

// One program whose every other packet starts an AU at byte 4 of beat 0, right behind a packet that holds only
// that AU's PES header and bytes of the AU before. As the room steps up, overflows fall on every beat, beat 11
// of the header packet among them, and some plain packets come twice with the same counter and delimiter.
task automatic check_delimiter_after_overflow();
  rewind_scene_t setting;
  setting.name = "delimiter after an overflow";
  setting.first = scene_program(4, programs - 1);
  setting.second = -1;
  setting.stamped_positions = {};
  setting.plain_positions = '{4};
  setting.packets = 700;
  setting.duplicate_percent = 15;
  setting.skip_percent = 0;
  rewind_scene(setting);
endtask

// As above with counter skips, so a discontinuity beat starts the next AU while the rewind read of the overflow
// before it is still out. The bytes below S in that word belong to the last complete AU and must drain as sent.
task automatic check_discontinuity_after_overflow();
  rewind_scene_t setting;
  setting.name = "discontinuity after an overflow";
  setting.first = scene_program(0, 8);
  setting.second = -1;
  setting.stamped_positions = {};
  setting.plain_positions = '{4};
  setting.packets = 700;
  setting.duplicate_percent = 0;
  setting.skip_percent = 20;
  rewind_scene(setting);
endtask

// Two programs alternate, each packet with a delimiter in beat 0 or 1, so both rings discard an AU nearly every
// packet, and the second program breaks its counter right after a packet of the first
task automatic check_two_rewinds_a_packet();
  rewind_scene_t setting;
  setting.name = "two rewinds a packet";
  setting.first = scene_program(0, 7);
  setting.second = scene_program(0, 7, setting.first);
  setting.stamped_positions = '{HEADER_ES_START};
  setting.plain_positions = '{4};
  setting.packets = 800;
  setting.duplicate_percent = 0;
  setting.skip_percent = 15;
  rewind_scene(setting);
endtask

// Every program enabled, and each scene starts after a release, as it did beside the other runs
task automatic test_rewind();
  start_up('1);
  minimum_packets = 2200;

  release_all();
  check_delimiter_after_overflow();
  release_all();
  check_discontinuity_after_overflow();
  release_all();
  check_two_rewinds_a_packet();
  release_all();
  settle_and_check();
endtask

// ---------------------------------------------------------------
// Drain and event backpressure, AHB traffic beside the stream
// ---------------------------------------------------------------

bit background_reads = 0;

task automatic background_ahb();
  background_reads = 1;
  fork
    begin
      while (background_reads) begin
        bit [31:0] value;
        bit response;
        case (random.below(4))
          0: ahb_access(0, REG_STATUS, 0, value, response);
          1: ahb_access(0, reg_program_offset(random.below(programs)), 0, value, response);
          2: begin
            ahb_result_t result;
            ahb_wait(ahb_push(random.below(2), 12'(random.next()), random.next(), 3'd2, 1), result);
          end
          default: ahb_access(0, reg_stc_now_low(random.below(4)), 0, value, response);
        endcase
        repeat (random.below(8))
          @(posedge hclk);
      end
    end
  join_none
endtask

task automatic test_backpressure();
  start_up(32'h0000_0FFC);
  for (int p = 2; p < 12; p++) begin
    sources[p].au_min = 200;
    sources[p].au_max = 2000;
    sources[p].dts_step = 30;
    sources[p].next_dts = stc_origin[p % 4] + 33'(random.below(40));
  end
  minimum_packets = 600;
  minimum_decodes = 60;
  minimum_drain_beats = 5000;

  drain_ready_percent = 80;
  evt_ready_percent = 40;
  ring_pacing = 1;
  start_stc_advance(800, 40);
  background_ahb();
  mixed_traffic(250, 2, 11, -1, 0, 30, 6);

  // Ready toggling every cycle, and events held back until many programs wait
  drain_alternate = 1;
  evt_hold = 1;
  mixed_traffic(100, 2, 11, -1, 0, 30, 8);
  drain_alternate = 0;
  evt_hold = 0;
  mixed_traffic(150, 2, 11, -1, 0, 30, 6);

  // Drain held while AUs fall due, so that no decode-start may leave before its bytes
  drain_hold = 1;
  mixed_traffic(50, 2, 11, -1, 0, 30, 6);
  wait_ingress();
  wait_core(200);
  require("complete and due heads waiting for the held drain", model.due_heads());
  drain_hold = 0;
  mixed_traffic(100, 2, 11, -1, 0, 30, 6);

  // Valid and ready both random, including gaps inside packets
  for (int i = 0; i < 40; i++) begin
    packet_t packet;
    int p;
    bit room;
    p = random.range(2, 11);
    wait_ring_room(p, room);
    sources[p].next_packet(packet);
    for (int beat = 0; beat < PACKET_BEATS; beat++) begin
      bit [127:0] data;
      for (int lane = 0; lane < 16; lane++)
        data[8 * lane +: 8] = beat * 16 + lane < PACKET_BYTES ? packet[beat * 16 + lane] : 8'(random.next());
      queue_beat(beat == 0, beat == PACKET_BEATS - 1, p, data, random.chance(30) ? random.range(1, 3) : 0);
    end
  end
  wait_ingress();
  ring_pacing = 0;

  background_reads = 0;
  drain_ready_percent = 100;
  evt_ready_percent = 100;
  release_all();
  settle_and_check();
endtask

// ---------------------------------------------------------------
// Continuity errors, discontinuity indicators, TEI and PES header errors
// ---------------------------------------------------------------

task automatic send_raw(int p, packet_t packet, int gap = 0);
  keep_fed(36);
  queue_packet(p, packet, gap);
endtask

// Lose the packet right before the next PES header, so that the counter error falls on a packet that starts an AU
task automatic lose_before_header(int p);
  packet_t packets[$];
  packet_t packet;
  do begin
    sources[p].next_packet(packet);
    packets.push_back(packet);
  end while (!(packet[1][6] && packets.size() > 2));
  for (int i = 0; i + 2 < packets.size(); i++)
    send_raw(p, packets[i]);
  send_raw(p, packets[packets.size() - 1]);
endtask

// A ring overflow in beat 8, 9 or 10 of a packet discards an AU that starts at lane 14, and a start code in beat 11
// fills the word of S while its lanes below S are still coming back from the bank. The next packet breaks the other
// program's counter, and its start code fills that program's own word of S at lane 14 at once. The drain is held
// with its FIFO full of other programs' words, so that it reads neither word of S and the ring limit stays put.
task automatic overflow_then_restart(int first, int second);
  localparam int LAST_BEAT_START = 177;
  packet_t packet;
  bit [31:0] offset;
  int limit;
  int target;
  int shift;
  int packets;
  int stored;
  int lane_gap;

  wait_quiet(100);
  model.allow_ring_overflow = 1;
  offset = model.write_offset(first);
  drain_hold = 1;
  for (int p = 2; p < 8; p++)
    send_packets(p, 2);
  wait_ingress();
  wait_core(200);
`ifdef CPB_PROBES
  probes.clear_rewinds();
`endif

  // The second program's AU at lane 14
  delimiter_packet(second, '{5}, packet);
  send_raw(second, packet);
  wait_ingress();
  wait_core(50);
  lane_gap = (30 - int'(model.write_offset(second) % 16)) % 16;
  delimiter_packet(second, '{20 + lane_gap}, packet);
  send_raw(second, packet);

  // ES bytes of the first program up to the middle of beat 9 of the last packet, with the first packet cut by an
  // adaptation field to fit. The ring ends 16 * floor(256 / programs) words past the first word that the drain has
  // not read, and the drain has read the word holding the offset if it is partly written.
  limit = 16 * (16 * (256 / programs) + int'((offset + 32'd15) / 16)) - int'(offset);
  target = 147;
  shift = ((target - limit) % 184 + 184) % 184;
  if (shift == 1) begin
    target -= 1;
    shift = 0;
  end else if (shift > 179) begin
    target += 184 - shift;
    shift = 0;
  end
  packets = (limit - target + shift) / 184;
  if (shift == 0)
    delimiter_packet(first, '{4}, packet);
  else
    delimiter_packet(first, '{4 + shift}, packet, 0, 0, shift - 1);
  send_raw(first, packet);
  for (int i = 1; i < packets; i++) begin
    delimiter_packet(first, '{}, packet);
    send_raw(first, packet);
  end
  stored = 184 * packets - shift;
  lane_gap = (14 - int'((offset + 32'(stored) + 32'd20) % 16) + 16) % 16;
  delimiter_packet(first, '{24 + lane_gap, LAST_BEAT_START}, packet);
  send_raw(first, packet);

  sources[second].continuity += 4'd1;
  delimiter_packet(second, '{5}, packet);
  send_raw(second, packet);
  wait_ingress();
  wait_core(200);
`ifdef CPB_PROBES
  require("merge stage waits on a held word after a ring overflow", probes.scene_waits[0]);
`endif
  drain_hold = 0;
  wait_quiet(100);
  model.allow_ring_overflow = 0;
endtask

task automatic test_discontinuity();
  packet_t packet;
  int start;

  start_up(32'h0000_01FF);
  for (int p = 0; p < 9; p++) begin
    sources[p].au_min = 1500;
    sources[p].au_max = 4000;
    sources[p].dts_step = 60;
  end
  minimum_packets = 700;
  minimum_decodes = 20;

  // We count the bytes of AUs compared with the drain image, not drain words. The number of words also counts
  // partial words sent again and bytes of AUs discarded later, and it falls whenever the packer resends less.
  minimum_decoded_bytes = 40000;
  start_stc_advance(1000, 60);

  // Lost packet in mid-AU with the drain ahead of the AU start
  send_packets(0, 25);
  sources[0].next_packet(packet);
  send_packets(0, 30);

  // Lost packet in mid-AU with the drain held behind the AU start
  wait_ingress();
  sources[1].au_min = 300;
  sources[1].au_max = 500;
  wait_core(100);
  drain_hold = 1;
  send_packets(1, 4);
  sources[1].next_packet(packet);
  send_packets(1, 3);
  wait_ingress();
  wait_core(200);
  drain_hold = 0;
  send_packets(1, 20);

  // Lost packet right behind the previous one, in mid-AU, with the drain held. The drain is still reading
  // the program's words when the rewind comes. Once it runs again, the memory writer takes every word up to
  // the first one that goes back to the AU start, and then pauses. The short AUs after the discard have no
  // timestamps, so their decode-starts wait only for their own bytes, which are not sent yet.
  wait_quiet(100);
  configure(9, 1, sources[9].codec, 1, 0);
  sources[9].es.delete();
  sources[9].marks.delete();
  sources[9].aus_made = 0;
  sources[9].pes_percent = 0;
  sources[9].no_timestamp_percent = 100;
  sources[9].adaptation_percent = 0;
  sources[9].au_min = 40;
  sources[9].au_max = 40;
  sources[9].add_unit(200);
  sources[9].add_unit(700);
  wait_core(100);
  drain_hold = 1;
  send_packets(9, 3);
  sources[9].next_packet(packet);
  send_packets(9, 3);
  wait_ingress();
  wait_core(200);
  drain_pause_program = 9;
  drain_pause_last = 0;
  drain_pause_cycles = 400;
  drain_hold = 0;
  wait_core(600);
  if (drain_pause_program >= 0)
    fail("no word of program 9 went back to the AU start after the lost packet");
  drain_pause_program = -1;
  wait_quiet(100);

  // Counter jump with the discontinuity indicator, accepted without a discard
  send_packets(2, 12);
  sources[2].continuity += 4'd5;
  sources[2].set_indicator = 1;
  send_packets(2, 20);

  // Duplicate packet
  send_packets(3, 12);
  sources[3].next_packet(packet);
  send_raw(3, packet);
  send_raw(3, packet);
  send_packets(3, 20);

  // Disabled and enabled again in mid-AU, so the first packet after is a discontinuity
  send_packets(2, 6);
  wait_ingress();
  configure(2, 0, sources[2].codec, 2, 0);
  wait_core(50);
  send_packets(2, 2);
  wait_ingress();
  configure(2, 1, sources[2].codec, 2, 0);
  wait_core(50);
  send_packets(2, 12);

  // Transport error indicator, then a packet that flags the discontinuity
  send_packets(4, 12);
  sources[4].next_packet(packet);
  packet[1][7] = 1'b1;
  send_raw(4, packet);
  sources[4].set_indicator = 1;
  send_packets(4, 20);

  // PES headers without their prefix, or longer than the packet
  for (int round = 0; round < 2; round++) begin
    send_packets(5, 6);
    do
      sources[5].next_packet(packet);
    while (!packet[1][6]);
    start = payload_start(packet);
    if (round == 0)
      packet[start + 2] = 8'h02;
    else
      packet[start + 8] = 8'(PACKET_BYTES - start - 8);
    send_raw(5, packet);
  end
  send_packets(5, 20);

  // Counter error on the packet that starts the next AU
  sources[6].au_min = 200;
  sources[6].au_max = 600;
  send_packets(6, 6);
  lose_before_header(6);
  send_packets(6, 20);

  // Packets without payload keep the counter
  for (int i = 0; i < 12; i++) begin
    send_packets(7, 2);
    sources[7].empty_packet(packet, i % 2);
    send_raw(7, packet);
  end
  send_packets(7, 10);

  // Enough counter errors to saturate the count
  sources[8].au_min = 100;
  sources[8].au_max = 300;
  for (int i = 0; i < 262; i++) begin
    keep_fed(36);
    sources[8].continuity += 4'd1;
    send_packet(8);
  end

  // Ring overflow, then a discard that starts the next AU right behind it
  overflow_then_restart(0, 1);

  // Background of interleaved traffic while the rewinds settle
  mixed_traffic(150, 0, 7);
  wait_ingress();
  release_all();
  settle_and_check();
  require("stream discards", model.stream_discards, 8);
  require("continuity jumps with the discontinuity indicator", model.continuity_jumps_accepted);
  require("packets with the transport error indicator", model.error_indicators);
  require("PES header errors", model.header_errors, 2);
  require("packets without payload", model.packets_without_payload, 12);
endtask

// ---------------------------------------------------------------
// Ring overflow and underflow
// ---------------------------------------------------------------

// Packets of one program until count more of its AUs are complete
task automatic complete_units(int p, int count);
  int target;
  target = model.held(p) + count;
  while (model.held(p) < target) begin
    send_packets(p, 1);
    wait_ingress();
  end
endtask

// Disable and enable one program with a cap, then send it short AUs that each carry a DTS
task automatic restart_program(int p, int cap, bit [32:0] dts);
  configure(p, 0, sources[p].codec, p % 4, 0);
  configure(p, 1, sources[p].codec, p % 4, cap);
  sources[p].es.delete();
  sources[p].marks.delete();
  sources[p].next_dts = dts;
  sources[p].au_min = 20;
  sources[p].au_max = 60;
  sources[p].pes_percent = 100;
  sources[p].pts_only_percent = 0;
  sources[p].no_timestamp_percent = 0;
  sources[p].alone_percent = 0;
endtask

task automatic test_overflow();
  int waiting_programs[5] = '{2, 4, 0, 1, 6};
  bit [31:0] value;
  int decodes_before;
  int overflows_before;

  start_up(32'h0000_00FF);
  model.allow_ring_overflow = 1;
  minimum_packets = 150;
  minimum_decodes = 10;
  minimum_drain_beats = 1000;
  for (int p = 0; p < 8; p++) begin
    sources[p].au_min = 300;
    sources[p].au_max = 800;
    sources[p].dts_step = 1;
    sources[p].next_dts = stc_origin[p % 4] - 33'd1000;
  end

  // One AU far larger than the ring while the drain is held gives exactly one overflow
  sources[5].es.delete();
  sources[5].marks.delete();
  sources[5].add_unit(400);
  sources[5].add_unit(12000);
  sources[5].add_unit(300);
  sources[5].add_unit(300);
  sources[5].au_min = 300;
  sources[5].au_max = 400;
  drain_hold = 1;
  send_packets(5, 72);
  wait_ingress();
  wait_core(300);
  drain_hold = 0;
  wait_quiet();
  if (model.ring_overflows != 1)
    fail($sformatf("%0d ring overflows for one AU of 12000 bytes with the drain held, expected 1",
                   model.ring_overflows));
  send_packets(5, 10);

  // Underflow of a due and incomplete head, which then waits for the rest of its AU
  wait_ingress();
  sources[6].es.delete();
  sources[6].marks.delete();
  sources[6].next_dts = stc_origin[2] - 33'd10;
  sources[6].pes_percent = 100;
  sources[6].pts_only_percent = 0;
  sources[6].add_unit(300);
  sources[6].add_unit(3000);
  sources[6].add_unit(300);
  send_packets(6, 4);
  wait_ingress();
  evt_hold = 1;
  wait_core(600);
  evt_hold = 0;
  wait_core(600);
  if (model.programs[6].open_unit == null || !model.programs[6].open_unit.underflow_seen)
    fail("no underflow for a due head that stays incomplete");
  decodes_before = model.programs[6].decodes;
  send_packets(6, 16);
  wait_quiet();
  if (model.programs[6].decodes <= decodes_before)
    fail("no decode-start for the late AU once it completed");

  // Ring full of complete AUs with the drain held. The AU in progress overflows, and so does every
  // boundary after it, whose beat is dropped with the AU it would start
  wait_quiet();
  sources[3].es.delete();
  sources[3].marks.delete();
  sources[3].pes_percent = 100;
  sources[3].pts_only_percent = 0;
  sources[3].no_timestamp_percent = 0;
  sources[3].au_min = 60;
  sources[3].au_max = 120;
  drain_hold = 1;
  send_packets(3, 110);

  // Small AUs then use up the room left behind the discarded AU's start, until a boundary finds the
  // ring full while the program is already dropping bytes
  sources[3].es.delete();
  sources[3].marks.delete();
  sources[3].au_min = 8;
  sources[3].au_max = 24;
  send_packets(3, 40);
  wait_ingress();
  wait_core(300);

  // Where the discarded AU's start lies within one beat of the ring's end, no AU of that size can end there,
  // so even shorter AUs follow until a boundary finds the ring full
  if (model.empty_ring_overflows == 0) begin
    sources[3].es.delete();
    sources[3].marks.delete();
    sources[3].au_min = 4;
    sources[3].au_max = 10;
    send_packets(3, 40);
    wait_ingress();
    wait_core(300);
  end
  drain_hold = 0;
  sources[3].au_min = 60;
  sources[3].au_max = 120;
  send_packets(3, 10);
  wait_quiet();

  // Slow drain beside line-rate packets, with events held for a while. Overflows come and go, and some
  // are counted with no event of their own
  sources[7].au_min = 8000;
  sources[7].au_max = 12000;
  drain_ready_percent = 4;
  overflows_before = model.programs[7].overflows;
  while (model.programs[7].overflows == overflows_before)
    send_packets(7, 1);
  sources[7].es.delete();
  sources[7].marks.delete();
  sources[7].au_min = 300;
  sources[7].au_max = 600;
  evt_hold = 1;
  send_packets(7, 100);
  wait_ingress();
  evt_hold = 0;
  mixed_traffic(60, 0, 4);
  wait_ingress();
  drain_ready_percent = 100;
  send_packets(7, 20);
  wait_quiet();
  read_register(reg_program_errors(7), value);
  require("overflows counted beyond their events", int'(value[15:8]) - model.programs[7].overflows);

  // Records of several programs waiting at once. After a disable the first packet only starts an AU, and
  // with a cap of one descriptor, the drain held and AUs that are not due, the second AU to complete loses
  // its descriptor. The record of program 2 goes out to the held port and that of 4 is taken next. Those of
  // 0, 1, 6 and 2 again then wait longer than the check's margin, and from 4 the round-robin order is 6, 0,
  // 1, 2.
  model.allow_pool_overflow = 1;
  drain_hold = 1;
  evt_hold = 1;
  foreach (waiting_programs[i])
    restart_program(waiting_programs[i], 1, model.stc.estimate(waiting_programs[i] % 4) + 33'd100000);
  wait_core(50);
  foreach (waiting_programs[i])
    complete_units(waiting_programs[i], 2);
  complete_units(2, 1);
  wait_core(RECORD_MARGIN + 20);
  evt_hold = 0;
  drain_hold = 0;

  // A pick just after an overflow event of program 7, while 7 waits again. Program 7's record goes out to the
  // held port, and then the decode-start of a due AU of program 3 waits for the port in the sequencer. The
  // records of 5 and 7 that arise meanwhile wait together for longer than the check's margin. From 7 the next
  // in order is 5, and a pick that counted 7 as above itself would take 7 again.
  restart_program(7, 1, model.stc.estimate(3) + 33'd100000);
  restart_program(5, 1, model.stc.estimate(1) + 33'd100000);
  wait_core(50);
  evt_hold = 1;
  complete_units(7, 2);
  wait_core(20);
  complete_units(3, 1);
  wait_core(50);
  complete_units(5, 2);
  complete_units(7, 1);
  wait_core(RECORD_MARGIN + 20);
  evt_hold = 0;

  release_all();
  settle_and_check();
  require("overflow events taken while another program's record waited", model.order_contested, 4);
  require("overflow events taken while the record of the program before waited again", model.order_previous_waited);
  require("overflows at a boundary while dropping", model.empty_ring_overflows);
  require("AUs lost with a dropped beat", model.vanished);
  require("ring overflows", model.ring_overflows, 2);
  require("underflows", model.events_seen[KIND_UNDERFLOW]);
endtask

// ---------------------------------------------------------------
// Descriptor pool, cap, timestamps and decode-start after the drain
// ---------------------------------------------------------------

task automatic test_descriptors();
  bit [31:0] value;
  int held_sum;
  int lost_before;
  int decodes_before;
  int churn_packets;

  start_up(32'h0000_0FFF);
  minimum_packets = 300;
  minimum_decodes = 900;
  minimum_drain_beats = 2000;
  model.allow_pool_overflow = 1;
  start_stc_advance(800, 40);

  // PES headers and delimiters in one packet and split across packets, start codes across packets,
  // far and near PTS
  for (int p = 1; p <= 4; p++) begin
    sources[p].au_min = 20;
    sources[p].au_max = 200;
    sources[p].pes_percent = 60;
    sources[p].alone_percent = 40;
    sources[p].pts_only_percent = 20;
    sources[p].no_timestamp_percent = 10;
    sources[p].dts_step = 5;
  end
  sources[1].au_min = 37;
  sources[1].au_max = 37;
  sources[1].pes_percent = 0;
  sources[2].pts_lead_max = 0;
  sources[2].pts_extra = 33'(1 << 20);
  sources[3].pts_lead_max = 0;
  sources[3].pts_extra = 33'((1 << 20) - 1);
  sources[4].au_min = 5;
  sources[4].au_max = 14;
  sources[4].pes_percent = 10;
  mixed_traffic(120, 1, 4);
  wait_quiet();
  require("boundaries one start-code byte back", model.boundaries_back[1]);
  require("boundaries two start-code bytes back", model.boundaries_back[2]);
  require("boundaries three start-code bytes back", model.boundaries_back[3]);
  require("boundaries across packets", model.boundaries_across_packets);
  require("PES headers alone in their packet", model.pes_alone, 3);
  require("PES headers with the delimiter in the same packet", model.pes_with_delimiter, 3);
  require("far PTS", model.far_pts);
  require("AUs without timestamps", model.units_without_timestamps);
  require("second delimiters in one beat", model.boundaries_ignored);

  // Decode-start waits until the drain has delivered the AU
  decodes_before = model.programs[11].decodes;
  sources[11].es.delete();
  sources[11].marks.delete();
  sources[11].next_dts = stc_origin[3] - 33'd100;
  sources[11].pes_percent = 100;
  sources[11].add_unit(900);
  sources[11].add_unit(400);
  drain_hold = 1;
  send_packets(11, 8);
  wait_ingress();
  wait_core(800);
  require("complete and due heads waiting for the held drain", model.due_heads());
  if (model.programs[11].decodes != decodes_before)
    fail("decode-start while the drain was held");
  drain_hold = 0;
  wait_quiet();
  if (model.programs[11].decodes == decodes_before)
    fail("no decode-start once the drain delivered the AU");

  // One program holds more than a hundred entries while others run
  stc_advancing = 0;
  wait_core(20);
  configure(0, 1, sources[0].codec, 1, 0);
  configure(9, 1, sources[9].codec, 1, 10);
  configure(10, 1, sources[10].codec, 1, 0);
  for (int p = 1; p <= 4; p++)
    configure(p, 1, sources[p].codec, 1, 0);
  wait_core(200);
  for (int p = 0; p < programs; p++)
    if (p <= 4 || p == 9 || p == 10) begin
      sources[p].es.delete();
      sources[p].marks.delete();
      sources[p].aus_made = 0;
      sources[p].next_dts = model.stc.estimate(1) + 33'd50000;
      sources[p].au_min = 14;
      sources[p].au_max = 30;
      sources[p].pes_percent = 15;
      sources[p].alone_percent = 0;
      sources[p].dts_step = 1;
    end
  for (int i = 0; i < 30; i++) begin
    send_packets(0, 1);
    send_packets(5 + i % 4, 1);
  end
  wait_quiet();
  read_register(reg_program_held(0), value);
  $display("program 0 holds %0d descriptors", value[10:0]);
  if (value[10:0] < 100 || value[10:0] != 11'(model.held(0)))
    fail($sformatf("program 0 holds %0d descriptors, expected %0d and at least 100", value[10:0], model.held(0)));

  // Cap of ten on one program
  send_packets(9, 6);
  wait_quiet();
  read_register(reg_program_held(9), value);
  if (value[10:0] != 10 || model.pool_overflows < 1)
    fail($sformatf("program 9 with a cap of 10 holds %0d descriptors after %0d overflows", value[10:0],
                   model.pool_overflows));

  // Pool exhaustion across programs. While the first half of the pool fills, the last program keeps taking
  // entries and giving them back, since its AUs have no timestamps and leave as soon as they have drained.
  // Overflow records then arise, and their events are checked in each program's own order and in the
  // round-robin order between programs.
  configure(programs - 1, 1, sources[programs - 1].codec, 0, 0);
  sources[programs - 1].au_min = 14;
  sources[programs - 1].au_max = 40;
  sources[programs - 1].pes_percent = 15;
  sources[programs - 1].no_timestamp_percent = 100;
  wait_core(100);
  lost_before = model.pool_overflows;
  churn_packets = 0;
  while (model.held_total() - model.held(programs - 1) < 640 && churn_packets < 120) begin
    keep_fed(36);
    send_packet(1 + churn_packets % 4);
    send_packet(programs - 1);
    churn_packets++;
  end
  wait_quiet();
  $display("%0d descriptors held after %0d packets with entries coming back", model.held_total(), churn_packets);
  if (model.held_total() < 640)
    fail("the pool never held 640 descriptors while entries came back");
  round_robin_traffic(churn_packets < 70 ? 130 - churn_packets : 60, 1, 4);
  round_robin_traffic(40, 10, 10);
  wait_quiet();
  held_sum = 0;
  for (int p = 0; p < programs; p++) begin
    read_register(reg_program_held(p), value);
    held_sum += value[10:0];
  end
  $display("%0d descriptors held with the pool exhausted, %0d AUs lost", held_sum, model.pool_overflows - lost_before);
  if (held_sum > POOL_ENTRIES - 2 * programs || held_sum < POOL_ENTRIES - 2 * programs - 8)
    fail($sformatf("%0d descriptors held with the pool exhausted", held_sum));
  if (model.pool_overflows - lost_before < 10)
    fail("the exhausted pool lost too few AUs");

  // Everything due at once
  release_all();
  settle_and_check();
endtask

// ---------------------------------------------------------------
// Malformed packets and disabled programs
// ---------------------------------------------------------------

task automatic queue_noise(bit sop, bit eop, int tag);
  queue_beat(sop, eop, tag, {random.next(), random.next(), random.next(), random.next()});
endtask

task automatic test_malformed();
  program_source junk;
  packet_t packet;
  int start;

  junk = new(63, CODEC_H264, 99);
  start_up(32'h0000_078F);

  // Only 111 packets are sure to be parsed, since the share of disabled program 4 in the last traffic
  // depends on the seed
  minimum_packets = 110;
  minimum_decodes = 10;
  minimum_drain_beats = 1000;
  for (int p = 0; p < programs; p++) begin
    sources[p].au_min = 200;
    sources[p].au_max = 900;
    sources[p].dts_step = 10;
  end
  start_stc_advance(800, 40);
  mixed_traffic(30, 0, 3);

  // Tags at or above PROGRAMS, and a bad sync byte
  for (int i = 0; i < 3; i++) begin
    junk.next_packet(packet);
    queue_packet(i == 0 ? programs : i == 1 ? (programs + 63) / 2 : 63, packet);
    send_packets(i, 2);
  end
  for (int i = 0; i < 2; i++) begin
    junk.next_packet(packet);
    packet[0] = i == 0 ? 8'h46 : 8'h00;
    queue_packet(1, packet);
    send_packets(1, 3);
  end

  // A run of beats with no packet open counts once
  repeat (3)
    queue_noise(0, 0, 2);
  send_packets(2, 3);

  // Start of packet inside a packet drops the open packet, and the new one stands
  for (int beat = 0; beat < 5; beat++)
    queue_noise(beat == 0, 0, 3);
  send_packets(3, 3);

  // End of packet early, and beat 11 without it, with stray beats after them that are not counted
  for (int beat = 0; beat < 6; beat++)
    queue_noise(beat == 0, beat == 5, 0);
  repeat (2)
    queue_noise(0, 0, 0);
  send_packets(0, 2);
  for (int beat = 0; beat < PACKET_BEATS; beat++)
    queue_noise(beat == 0, 0, 0);
  queue_noise(0, 0, 0);
  send_packets(0, 2);

  // Start and end on one beat, alone and inside a packet
  queue_noise(1, 1, 1);
  send_packets(1, 2);
  for (int beat = 0; beat < 4; beat++)
    queue_noise(beat == 0, 0, 1);
  queue_noise(1, 1, 1);
  send_packets(1, 2);

  // A bad tag cut short counts in both counters
  junk.next_packet(packet);
  for (int beat = 0; beat < 4; beat++) begin
    bit [127:0] data;
    for (int lane = 0; lane < 16; lane++)
      data[8 * lane +: 8] = packet[16 * beat + lane];
    queue_beat(beat == 0, 0, 50, data);
  end
  send_packets(2, 2);

  // Disabled programs
  for (int p = 4; p < 7; p++) begin
    sources[p].next_packet(packet);
    queue_packet(p, packet);
  end
  send_packets(2, 2);

  // Adaptation field only, reserved control
  sources[3].empty_packet(packet, 0);
  queue_packet(3, packet);
  sources[3].empty_packet(packet, 1);
  queue_packet(3, packet);
  send_packets(3, 4);

  // PES header without its prefix, and one too short for its timestamps
  for (int round = 0; round < 2; round++) begin
    do
      sources[2].next_packet(packet);
    while (!packet[1][6]);
    start = payload_start(packet);
    if (round == 0)
      packet[start] = 8'h01;
    else
      // One byte short of PTS and DTS (10 bytes), or of PTS alone (5)
      packet[start + 8] = packet[start + 7][6] ? 8'd9 : 8'd4;
    queue_packet(2, packet);
    send_packets(2, 8);
  end

  // Enable a program in mid-stream, and disable and enable another in mid-AU
  wait_ingress();
  configure(5, 1, sources[5].codec, 1, 0);
  wait_core(100);
  send_packets(5, 12);
  send_packets(3, 3);
  wait_ingress();
  configure(3, 0, sources[3].codec, 3, 0);
  wait_core(100);
  send_packets(3, 2);
  wait_ingress();
  configure(3, 1, sources[3].codec, 3, 0);
  wait_core(100);
  send_packets(3, 12);
  mixed_traffic(60, 0, 5);
  wait_ingress();

  release_all();
  settle_and_check();
  require("dropped tags", model.drop_tag, 4);
  require("bad sync bytes", model.drop_sync, 2);
  require("framing errors", model.drop_framing, 7);
  require("packets of disabled programs", model.drop_disabled, 5);
  require("PES header errors", model.header_errors, 2);
  require("packets without payload", model.packets_without_payload, 2);
endtask

// ---------------------------------------------------------------
// STC loads, wraparound, due compares and the AHB slave
// ---------------------------------------------------------------

// One complete AU with one DTS, ready to be released when its STC passes it
task automatic stage_unit(int p, bit [32:0] dts, int size = 200);
  sources[p].es.delete();
  sources[p].marks.delete();
  sources[p].next_dts = dts;
  sources[p].pes_percent = 100;
  sources[p].pts_only_percent = 0;
  sources[p].no_timestamp_percent = 0;
  sources[p].dts_step = 0;
  sources[p].add_unit(size);
  sources[p].next_dts = dts + 33'd100000;
  sources[p].add_unit(size);
  while (sources[p].es.size() > 0) begin
    packet_t packet;
    sources[p].next_packet(packet, 0);
    queue_packet(p, packet);
  end
endtask

task automatic test_stc();
  bit [31:0] value;
  bit response;
  int ids[$];
  int decodes[MAX_PROGRAMS];

  start_up('1);
  minimum_packets = 40;
  minimum_decodes = 10;
  minimum_drain_beats = 200;

  // Status, unmapped addresses, programs past the last, sizes and alignment
  expect_register(REG_STATUS, 0, 32'h7, "STATUS");
  expect_register(12'h300, 0, 32'hFFFF_FFFF, "unmapped");
  write_register(12'h0F0, 32'hDEAD_BEEF);
  expect_register(12'h0F0, 0, 32'hFFFF_FFFF, "unmapped");
  write_register(reg_program_config(programs), 32'h0000_0001);
  expect_register(reg_program_config(programs), 0, 32'hFFFF_FFFF, "PROG_CFG past the last program");
  expect_register(reg_program_offset(programs), 0, 32'hFFFF_FFFF, "PROG_OFFSET past the last program");
  write_register(REG_ID, 32'h0);
  expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  for (int size = 0; size < 4; size++)
    if (size != 2) begin
      ahb_access(0, REG_ID, 0, value, response, 3'(size));
      if (!response)
        fail($sformatf("read of size %0d got OKAY", size));
      ahb_access(1, reg_program_config(7), 32'h0, value, response, 3'(size));
      if (!response)
        fail($sformatf("write of size %0d got OKAY", size));
    end
  ahb_access(0, REG_ID + 12'h2, 0, value, response);
  if (!response)
    fail("unaligned read got OKAY");
  ahb_access(1, reg_program_config(7) + 12'h1, 32'h0, value, response);
  if (!response)
    fail("unaligned write got OKAY");
  expect_register(reg_program_config(7), config_word(hclk_config[7]), 32'hFFFF_FFFF, "PROG_CFG");

  // Base words read back
  for (int n = 0; n < 4; n++) begin
    expect_register(reg_stc_base_low(n), stc_base_words[n][31:0], 32'hFFFF_FFFF, "STC_BASE_LO");
    expect_register(reg_stc_base_high(n), {7'd0, 9'(stc_extension_words[n]), 15'd0, stc_base_words[n][32]},
                    32'hFFFF_FFFF, "STC_BASE_HI");
  end

  // Back-to-back STC loads, of which the second must hold
  for (int round = 0; round < 2; round++) begin
    bit [32:0] base;
    base = round == 0 ? 33'h0_1234_5678 : 33'h1_2000_0000;
    ids.push_back(ahb_push(1, reg_stc_base_low(3), base[31:0]));
    ids.push_back(ahb_push(1, reg_stc_base_high(3), {7'd0, 9'd17, 15'd0, base[32]}));
    ids.push_back(ahb_push(1, REG_STC_LOAD, 32'h8));
    stc_base_words[3] = base;
    stc_extension_words[3] = 17;
  end
  foreach (ids[i]) begin
    ahb_result_t result;
    ahb_wait(ids[i], result);
    if (result.response)
      fail("back-to-back STC write got ERROR");
  end
  ids.delete();
  model.stc.start(3, 33'h1_2000_0000, 17, 1, 12);
  wait_core(1000);
  check_stc_now(3);

  // Wraparound at 2^33 with heads on both sides of the wrap
  for (int p = 0; p < 4; p++)
    configure(p, 1, sources[p].codec, 0, 0);
  load_one_stc(0, 33'h1_FFFF_FFF0, 0);
  wait_core(400);
  stage_unit(0, 33'h1_FFFF_FFF0);
  stage_unit(1, 33'h0_0000_0000);
  stage_unit(2, 33'h0_0000_0001);
  stage_unit(3, 33'h1_FFFF_FF80);
  wait_quiet();
  for (int p = 0; p < 4; p++)
    decodes[p] = model.programs[p].decodes;
  if (decodes[0] != 1 || decodes[3] != 1 || decodes[1] != 0 || decodes[2] != 0)
    fail($sformatf("before the wrap: decode-starts %0d %0d %0d %0d, expected 1 0 0 1", decodes[0], decodes[1],
                   decodes[2], decodes[3]));
  load_one_stc(0, 33'h1_FFFF_FFFF, 290);
  wait_core(2000);
  check_stc_now(0);
  wait_quiet();
  if (model.programs[1].decodes != 1 || model.programs[2].decodes != 0)
    fail($sformatf("after the wrap: decode-starts %0d %0d, expected 1 0", model.programs[1].decodes,
                   model.programs[2].decodes));

  // One due program alone, then seven due in one cycle with one decode-start each
  configure(4, 1, sources[4].codec, 1, 0);
  for (int p = 5; p < 12; p++)
    configure(p, 1, sources[p].codec, 2, 0);
  load_one_stc(1, 33'h0_4000_0000, 0);
  load_one_stc(2, 33'h0_5000_0000, 0);
  wait_core(400);
  stage_unit(4, 33'h0_4000_0800);
  for (int p = 5; p < 12; p++)
    stage_unit(p, 33'h0_5000_0800);
  wait_quiet();
  for (int p = 4; p < 12; p++)
    decodes[p] = model.programs[p].decodes;
  load_one_stc(1, 33'h0_4000_0800, 0);
  wait_quiet();
  if (model.programs[4].decodes != decodes[4] + 1)
    fail("the lone due program gave no decode-start");
  for (int p = 5; p < 12; p++)
    if (model.programs[p].decodes != decodes[p])
      fail($sformatf("program %0d released with its STC short of its DTS", p));
  load_one_stc(2, 33'h0_5000_0800, 0);
  wait_quiet();
  for (int p = 5; p < 12; p++)
    if (model.programs[p].decodes != decodes[p] + 1)
      fail($sformatf("program %0d gave %0d decode-starts when due with six others", p,
                     model.programs[p].decodes - decodes[p]));

  // Back-to-back configuration writes, of which the last of each program counts
  for (int p = 8; p < 12; p++) begin
    program_config_t value;
    value.enable = p < 10;
    value.codec = sources[p].codec;
    value.stc_select = 2'(p % 4);
    value.cap = 0;
    ids.push_back(ahb_push(1, reg_program_config(p), 32'h0));
    ids.push_back(ahb_push(1, reg_program_config(p), config_word(value)));
    hclk_config[p] = value;
    model.programs[p].continuity_known = 0;
  end
  foreach (ids[i]) begin
    ahb_result_t result;
    ahb_wait(ids[i], result);
    if (result.response)
      fail("back-to-back configuration write got ERROR");
  end
  ids.delete();
  wait_resend();
  for (int p = 8; p < 12; p++)
    expect_register(reg_program_config(p), config_word(hclk_config[p]), 32'hFFFF_FFFF, "PROG_CFG");
  for (int p = 8; p < 12; p++)
    send_packets(p, 2);
  wait_ingress();

  check_stc_steps_alike();
  settle_and_check();
  check_underflow_with_port_held();
  check_underflow_among_due();
endtask

// Four STCs loaded at one edge with extension 299 step at the next edge and then every 300 edges, so their
// core copies always read alike. Reads of STC 1 and of the others in turn, from before the second step to
// after it, must never go down. The base lies below every DTS still waiting, so no head falls due.
task automatic check_stc_steps_alike();
  localparam bit [32:0] BASE = 33'h0_0000_1000;
  bit [32:0] bases[4];
  int extensions[4];
  longint load_edge;
  bit [31:0] value;
  bit [31:0] highest;
  int reads;
  bit seen_before;
  bit seen_after;

  bases = '{default: BASE};
  extensions = '{default: 299};
  load_stc(4'hF, bases, extensions);
  load_edge = stc_edges;
  while (stc_edges < load_edge + 290)
    @(posedge stc_clk);

  // The load takes effect within eight edges of the write, so the second step falls in this window
  highest = 0;
  reads = 0;
  seen_before = 0;
  seen_after = 0;
  while (stc_edges < load_edge + 325) begin
    int n;
    n = reads % 2 == 1 ? 1 : reads % 4 == 0 ? 0 : 2 + reads / 4 % 2;
    read_register(reg_stc_now_low(n), value);
    if (value < highest)
      fail($sformatf("STC %0d reads 0x%08h after another STC loaded at the same edge read 0x%08h", n, value,
                     highest));
    if (value == BASE[31:0] + 1)
      seen_before = 1;
    if (value == BASE[31:0] + 2)
      seen_after = 1;
    if (value > highest)
      highest = value;
    reads++;
  end
  if (!seen_before || !seen_after)
    fail($sformatf("the STC reads around the second step after the load missed it (last 0x%08h)", value));
  $display("covered: %0d STC reads across a step", reads);
endtask

// ---------------------------------------------------------------
// Resets
// ---------------------------------------------------------------

// Non-default configuration and an STC above 2^32
task automatic reset_scene(bit [32:0] stc_high = 33'h1_0000_4000);
  start_up('1);
  for (int p = 0; p < programs; p++) begin
    sources[p].au_min = 150;
    sources[p].au_max = 700;
    sources[p].dts_step = 20;
  end
  configure(6, 0, 0, 0, 0);
  configure(7, 1, CODEC_HEVC, 3, 300);
  sources[7].codec = CODEC_HEVC;
  configure(8, 1, CODEC_HEVC, 2, 0);
  sources[8].codec = CODEC_HEVC;
  sources[8].au_min = 20;
  sources[8].au_max = 60;
  sources[8].pes_percent = 100;
  sources[8].dts_step = 1;
  load_one_stc(2, stc_high, 0);
  wait_core(300);
  sources[8].next_dts = stc_high + 33'd30000;
endtask

// Send traffic until the reset, without waiting for it to drain
task automatic traffic_for(int cycles, int first, int last);
  longint end_cycle;
  end_cycle = core_cycles + cycles;
  while (core_cycles < end_cycle) begin
    if (beat_queue.size() < 36)
      send_packet(random.range(first, last));
    @(posedge core_clk);
  end
endtask

// After a core reset the offsets start again, so every source starts a new AU
task automatic restart_sources(int first, int last);
  for (int p = first; p <= last; p++) begin
    sources[p].es.delete();
    sources[p].marks.delete();
    sources[p].aus_made = 0;
  end
endtask

// Read a core register until it answers OKAY, since the first tries may land while the core is in reset
task automatic read_when_ready(bit [11:0] address, output bit [31:0] value);
  bit response;
  int tries;
  tries = 0;
  do begin
    ahb_access(0, address, 0, value, response);
    tries++;
    if (tries > 200) begin
      fail($sformatf("register 0x%03h still gives ERROR long after the reset", address));
      return;
    end
  end while (response);
endtask

// The core takes packets again and kept its configuration, so a packet of the disabled program is counted
task automatic check_core_alive(int disabled_program);
  int dropped_before;
  wait_ingress();
  wait_core(100);
  dropped_before = model.drop_disabled;
  send_packet(disabled_program);
  send_packets(9, 3);
  wait_ingress();
  wait_core(100);
  expect_register(REG_DROP_DISABLED, 32'(dropped_before + 1), 32'hFFFF, "DROP_DISABLED after reset");
endtask

task automatic test_reset_core();
  bit [31:0] value;
  ahb_result_t result;
  int id;

  reset_scene();
  minimum_packets = 300;
  minimum_decodes = 10;
  minimum_drain_beats = 2000;
  start_stc_advance(900, 30);

  // Core reset in mid-traffic, with an access in it and a beat and an access in the first cycle after it
  for (int round = 0; round < 2; round++) begin
    traffic_for(1500, 7, 11);
    fork
      core_reset_pulse();
      begin
        #(RESET_MIN_NS / 2.0);
        ahb_wait(ahb_push(0, REG_DROP_TAG, 0), result);
        if (!result.response)
          fail("core register read in core reset got OKAY");
        ahb_wait(ahb_push(1, reg_program_config(11), config_word(hclk_config[11])), result);
        if (!result.response)
          fail("PROG_CFG write in core reset got OKAY");
      end
    join
    restart_sources(0, programs - 1);
    send_packet(6);
    ahb_wait(ahb_push(0, REG_DROP_SYNC, 0), result);
    if (!result.response && result.data != 0)
      fail($sformatf("DROP_SYNC reads 0x%08h in the first cycle after the core reset", result.data));
    wait_resend();
    wait_stc_arrived();
    send_packets(8, 6);
    traffic_for(1500, 7, 11);
    check_core_alive(6);
  end

  // Core reset in each core cycle of a configuration transfer, from its address phase to its acknowledge
  for (int offset = 0; offset < 28; offset++) begin
    program_config_t value;
    int dropped_before;
    value = hclk_config[6];
    value.enable = offset % 2;
    @(negedge hclk);
    id = ahb_push(1, reg_program_config(6), config_word(value));
    @(posedge hclk);
    repeat (offset)
      @(posedge core_clk);
    core_reset_pulse();
    ahb_wait(id, result);
    if (!result.response)
      hclk_config[6] = value;
    wait_resend();
    wait_core(50);
    dropped_before = model.drop_disabled;
    restart_sources(6, 9);
    send_packet(6);
    send_packets(9, 2);
    wait_ingress();
    wait_core(100);
    expect_register(REG_DROP_DISABLED, 32'(dropped_before + (hclk_config[6].enable ? 0 : 1)), 32'hFFFF,
                    "DROP_DISABLED");
  end

  // Core reset in each stc_clk cycle of an STC load and its value's way to the core, at a different
  // core_clk phase each time
  for (int offset = 0; offset < 8; offset++) begin
    load_one_stc(1, stc_origin[1] + 33'(offset * 100), 0);
    repeat (offset)
      @(posedge stc_clk);
    repeat (offset * 5)
      @(posedge core_clk);
    core_reset_pulse();
    wait_resend();
    wait_stc_arrived();
  end

  // Core reset in each cycle of a status read
  for (int offset = 0; offset < 6; offset++) begin
    id = ahb_push(0, reg_program_offset(9), 0);
    repeat (offset)
      @(posedge hclk);
    core_reset_pulse();
    ahb_wait(id, result);
    wait_resend();
  end

  restart_sources(0, programs - 1);
  wait_stc_arrived();
  send_packets(8, 6);
  traffic_for(2000, 7, 11);
  wait_ingress();
  release_all();
  settle_and_check();
  check_select_after_core_reset();
endtask

// The resend after a core reset restores each program's STC select. Every program selects STC 0 or 2, each
// 0x20000 ticks short of the program's DTS, while STC 1 and 3 already stand 0x20000 ticks past it.
task automatic check_select_after_core_reset();
  bit [32:0] bases[4];
  int extensions[4];
  int decodes[MAX_PROGRAMS];
  bit [32:0] due_at[MAX_PROGRAMS];

  for (int p = 0; p < programs; p++)
    configure(p, 1, sources[p].codec, 2 * (p % 2), 0);
  core_reset_pulse();
  wait_resend();
  wait_stc_arrived();
  restart_sources(0, programs - 1);

  for (int n = 0; n < 4; n++) begin
    bases[n] = 33'h0_2000_0000 + 33'(n / 2) * 33'h0_1000_0000 + 33'(n % 2) * 33'h4_0000;
    extensions[n] = 0;
  end
  load_stc(4'hF, bases, extensions);
  wait_stc_arrived();
  for (int p = 0; p < programs; p++) begin
    due_at[p] = bases[2 * (p % 2)] + 33'h2_0000;
    stage_unit(p, due_at[p]);
  end
  wait_quiet();
  for (int p = 0; p < programs; p++) begin
    decodes[p] = model.programs[p].decodes;
    if (decodes[p] != 0)
      fail($sformatf("program %0d gave a decode-start after the core reset with its own STC short of its DTS", p));
  end

  // Only STC 0 and 2 move up to the DTS, so each program now gives its one decode-start
  bases[0] = due_at[0];
  bases[2] = due_at[1];
  load_stc(4'b0101, bases, extensions);
  wait_core(600);
  wait_quiet();
  for (int p = 0; p < programs; p++)
    if (model.programs[p].decodes != decodes[p] + 1)
      fail($sformatf("program %0d gave %0d decode-starts after the core reset once its own STC reached its DTS",
                     p, model.programs[p].decodes - decodes[p]));
  release_all();
  settle_and_check();
endtask

// After an AHB reset every program is disabled, and a packet is counted as dropped
task automatic check_core_default(int p);
  int dropped_before;
  wait_ingress();
  wait_core(100);
  dropped_before = model.drop_disabled;
  send_packet(p);
  wait_ingress();
  wait_core(100);
  expect_register(REG_DROP_DISABLED, 32'(dropped_before + 1), 32'hFFFF, "DROP_DISABLED after the AHB reset");
endtask

task automatic test_reset_ahb();
  ahb_result_t result;
  int id;

  reset_scene();
  minimum_packets = 200;
  minimum_decodes = 10;
  minimum_drain_beats = 2000;

  // AHB reset while packets, drain and events flow, then a read at the first address phase it allows
  traffic_for(1500, 9, 11);
  ahb_reset_pulse();
  ahb_wait(ahb_push(0, REG_ID, 0), result);
  if (result.response || result.data != ID_VALUE)
    fail($sformatf("ID read at the first address phase after the AHB reset gave 0x%08h, ERROR %0d",
                   result.data, result.response));
  wait_resend();
  for (int p = 0; p < programs; p++)
    expect_register(reg_program_config(p), 0, 32'hFFFF_FFFF, "PROG_CFG after the AHB reset");
  check_core_default(9);

  // AHB reset in each cycle of a configuration transfer, an STC load and a status read
  for (int kind = 0; kind < 3; kind++)
    for (int offset = 0; offset < (kind == 1 ? 8 : 10); offset++) begin
      bit [32:0] stc_before;
      stc_before = model.stc.estimate(2);
      case (kind)
        0: id = ahb_push(1, reg_program_config(9), 32'h1);
        1: begin
          void'(ahb_push(1, reg_stc_base_low(2), 32'h0000_5555));
          void'(ahb_push(1, reg_stc_base_high(2), 32'h0));
          ahb_wait(ahb_push(1, REG_STC_LOAD, 32'h4), result);
          model.stc.start(2, 33'h0_0000_5555, 0, 1, 8, 1);
        end
        default: id = ahb_push(0, REG_DROP_TAG, 0);
      endcase
      repeat (offset)
        if (kind == 1)
          @(posedge stc_clk);
        else
          @(posedge hclk);
      ahb_reset_pulse();
      wait_resend();
      expect_register(reg_program_config(9), 0, 32'hFFFF_FFFF, "PROG_CFG after the AHB reset");
      if (kind == 0)
        check_core_default(9);
      if (kind == 1) begin
        wait_core(1000);
        check_stc_now(2);
        load_one_stc(2, stc_before + 33'd5, 0);
        wait_core(600);
        check_stc_now(2);
      end
    end

  for (int p = 0; p < programs; p++)
    configure(p, 1, sources[p].codec, p % 4, 0);
  wait_resend();
  restart_sources(0, programs - 1);
  traffic_for(2000, 0, 11);
  wait_ingress();
  release_all();
  settle_and_check();
endtask

task automatic test_reset_stc();
  bit [31:0] value;
  bit response;
  ahb_result_t result;

  reset_scene();
  minimum_packets = 200;
  minimum_decodes = 5;
  minimum_drain_beats = 2000;

  // STC reset in mid-traffic, after which the STCs restart from zero and the core hears of it
  traffic_for(1500, 7, 11);
  fork
    begin
      stc_reset_pulse();
      ahb_wait(ahb_push(1, REG_STC_LOAD, 32'h0), result);
    end
    traffic_for(800, 7, 11);
  join
  wait_resend();
  wait_core(600);
  for (int n = 0; n < 4; n++)
    check_stc_now(n);

  // STC reset in each stc_clk cycle of an STC load and of the value's way to the core
  for (int offset = 0; offset < 10; offset++) begin
    load_one_stc(1, 33'h0_0700_0000 + 33'(offset), 0);
    repeat (offset)
      @(posedge stc_clk);
    stc_reset_pulse();
    wait_resend();
    wait_core(600);
    check_stc_now(1);
  end

  // A load in the first cycle after the reset ends, repeated until the STC side takes it
  write_register(reg_stc_base_low(1), 32'h0900_0000);
  write_register(reg_stc_base_high(1), 32'h0);
  stc_base_words[1] = 33'h0_0900_0000;
  stc_extension_words[1] = 0;
  stc_reset_pulse();
  do
    ahb_access(1, REG_STC_LOAD, 32'h2, value, response);
  while (response);
  model.stc.start(1, 33'h0_0900_0000, 0, 1, 8);
  wait_core(600);
  check_stc_now(1);

  for (int n = 0; n < 4; n++)
    load_one_stc(n, stc_origin[n], 0);
  wait_core(300);
  traffic_for(2000, 7, 11);
  wait_ingress();
  release_all();
  settle_and_check();
endtask

task automatic test_reset_all();
  reset_scene();
  minimum_packets = 200;
  minimum_decodes = 10;
  minimum_drain_beats = 2000;

  // All resets together in mid-traffic, then staggered, each at the minimum length
  for (int round = 0; round < 4; round++) begin
    traffic_for(800 + random.below(800), 7, 11);
    case (round)
      0, 1: reset_everything();
      2: fork
        core_reset_pulse();
        begin
          #(RESET_MIN_NS / 3.0);
          stc_reset_pulse();
        end
        begin
          #(RESET_MIN_NS / 2.0);
          ahb_reset_pulse();
        end
      join
      default: fork
        ahb_reset_pulse();
        begin
          #(core_period * 7);
          core_reset_pulse();
        end
      join
    endcase
    wait_resend();
    for (int p = 0; p < programs; p++)
      configure(p, 1, sources[p].codec, p % 4, 0);
    for (int n = 0; n < 4; n++)
      load_one_stc(n, stc_origin[n], 0);
    wait_stc_arrived();
    wait_resend();
    restart_sources(0, programs - 1);
    wait_core(100);
  end
  traffic_for(2000, 0, 11);
  wait_ingress();
  release_all();
  settle_and_check();
endtask

// ---------------------------------------------------------------
// Latency from ingress to drain on an idle block
// ---------------------------------------------------------------

longint latency_in_cycle = 0;
longint latency_out_cycle = 0;
bit latency_armed = 0;

// From the end of a packet to the first drain word after it
always @(posedge core_clk) begin
  if (latency_armed && core_rst_n && drain_valid && drain_ready && latency_in_cycle > 0 && latency_out_cycle == 0)
    latency_out_cycle = core_cycles;
  if (latency_armed && core_rst_n && in_valid && in_ready && in_eop)
    latency_in_cycle = core_cycles;
end

task automatic test_latency();
  int worst;
  int best;

  start_up(32'h0000_0003);
  minimum_packets = 34;
  minimum_decodes = 5;
  minimum_drain_beats = 300;
  sources[0].au_min = 300;
  sources[0].au_max = 600;
  sources[0].next_dts = stc_origin[0] - 33'd100;
  sources[0].dts_step = 1;
  send_packets(0, 4);
  wait_quiet(100);

  worst = 0;
  best = 1 << 30;
  for (int i = 0; i < 30; i++) begin
    int latency;
    latency_in_cycle = 0;
    latency_out_cycle = 0;
    latency_armed = 1;
    send_packet(0);
    for (int waited = 0; latency_out_cycle == 0; waited++) begin
      if (waited > 1000) begin
        fail("no drain word after an idle packet");
        break;
      end
      @(posedge core_clk);
    end
    latency_armed = 0;
    latency = int'(latency_out_cycle - latency_in_cycle);
    if (latency > worst)
      worst = latency;
    if (latency < best)
      best = latency;
    wait_quiet(60);
  end
  $display("FIGURE ingress_to_drain_cycles %0d", worst);
  $display("ingress to drain from %0d to %0d cycles", best, worst);

  check_bank_staging();
  release_all();
  settle_and_check();
endtask

// ---------------------------------------------------------------
// Bank staging under a chain of drain reads at one bank
// ---------------------------------------------------------------

bit [31:0] planned_offset[MAX_PROGRAMS];

// A packet with at most count ES bytes, stuffed to full length, and the write offset it leads to
task automatic send_bytes(int p, int count, int gap = 0);
  packet_t packet;
  int available;
  while (sources[p].es.size() < 400)
    sources[p].add_unit();
  available = sources[p].es.size();
  sources[p].next_packet(packet, 400, count);
  planned_offset[p] += 32'(available - sources[p].es.size());
  queue_packet(p, packet, gap);
endtask

// Bring the write offset of program p to one lane of its ring word in a given bank
task automatic place_offset(int p, int bank, int lane);
  int distance;
  distance = int'((32'(16 * bank + lane) - planned_offset[p]) & 32'hFF);
  while (distance > 0) begin
    keep_fed(36);
    send_bytes(p, distance > 184 ? 184 : distance);
    distance = int'((32'(16 * bank + lane) - planned_offset[p]) & 32'hFF);
  end
endtask

task automatic wait_packet_end(int p);
  do
    @(posedge core_clk);
  while (!(in_valid && in_ready && in_eop && in_program == 6'(p)));
endtask

// Every program leaves an open word in one bank, and the drain is held until its FIFO is full of
// one-word bursts, with one more word per program waiting behind them. Once the drain runs again it
// reads those words at that bank in consecutive cycles. Meanwhile the end of a short packet of
// program 5 and the first beat of program 3's next packet write the bank in two consecutive cycles,
// so both staging entries fill with entry 0 the older. Twelve cycles later the first beat of
// program 7 writes the bank again while both are full, which refuses the read, replaces entry 0 and
// leaves entry 1 the older.
//
// The release is timed from the end of program 5's packet. The offsets follow from the packer and
// drain pipelines and from the round-robin order in which the held drain resumes, which puts
// program 3 last, so it reads its own word from entry 1 behind the chain.
//
// The bank must be read in every cycle from program 3's write to program 7's, twelve cycles, which is
// one packet time on the ingress. Program 0 is the only program with a word when the held drain takes
// it, so the drain's pick still names program 0 after its read and the chain loses a cycle there. The
// rest of the chain then gives one read fewer than the programs, too few below 13 programs. There,
// program 0 sends the short packet instead of program 5. Its word is then read a second time, from
// entry 0, when the round-robin wraps just before program 3, which adds the missing read.
localparam int STAGING_SECOND_WRITER = 3;
localparam int STAGING_THIRD_WRITER = 7;
localparam int STAGING_RELEASE_DELAY = 16;

localparam int ROUND_PLAIN = 0;
localparam int ROUND_REWIND = 1;
localparam int ROUND_REWIND_LATE = 2;

task automatic staging_round(int bank, int kind);
  int first_writer;

  first_writer = programs > 12 ? 5 : 0;
  wait_quiet(100);
  for (int p = 0; p < programs; p++)
    planned_offset[p] = model.write_offset(p);
  for (int p = 0; p < programs; p++)
    place_offset(p, bank, 4);
  wait_quiet(100);

  // One-word bursts, each read before the next packet arrives, until the held drain stops reading
  drain_hold = 1;
  for (int i = 0; i < 20; i++)
    send_bytes(i % programs, 1, 12);
  for (int p = 0; p < programs; p++)
    if (p != STAGING_SECOND_WRITER)
      send_bytes(p, 1);
  wait_ingress();
  wait_core(50);

  // Writes to the bank, with the drain released under them
  case (kind)
    ROUND_PLAIN: begin
      send_bytes(first_writer, 2);
      send_bytes(STAGING_SECOND_WRITER, 184);
    end
    ROUND_REWIND:
      queue_rewind(STAGING_SECOND_WRITER, 14);
    default: begin
      send_bytes(0, 2);
      queue_rewind(STAGING_SECOND_WRITER, 184);
    end
  endcase
  send_bytes(STAGING_THIRD_WRITER, 184);
  case (kind)
    ROUND_PLAIN:
      wait_packet_end(first_writer);
    ROUND_REWIND:
      wait_packet_end(STAGING_SECOND_WRITER);
    default:
      wait_packet_end(0);
  endcase
  wait_core(STAGING_RELEASE_DELAY);
  drain_hold = 0;
endtask

// The last three bytes of program p's AU and the start of the next fill its word in the bank at the
// end of one packet, and the next packet breaks the counter, so the AU just started is discarded and
// its first word is read back while the write still waits in a staging entry. The three bytes reach
// the drain only from the word rebuilt with that read, because the drain has not read the word yet.
// The release is timed from the end of the first of these packets.
//
// In the late round program 0's short packet ends in the bank first, and program 3's first packet carries
// 184 bytes, so its first beat fills the word holding S in the next cycle while the chain reads the
// bank. That word lands in entry 1 behind program 0's. The discard comes one packet later, when the
// chain has a single gap left, which flushes entry 0, so the read-back is served from entry 1. Only the
// longer chains of 32 programs and more keep both entries full up to it. The release is timed from the
// end of program 0's packet.
task automatic queue_rewind(int p, int first_bytes);
  sources[p].es.delete();
  sources[p].marks.delete();
  repeat (3)
    sources[p].es.push_back(8'h5A);
  sources[p].add_unit(3000);
  send_bytes(p, first_bytes);
  sources[p].continuity += 4'd3;
  sources[p].es.delete();
  sources[p].marks.delete();
  sources[p].add_unit(3000);
  send_bytes(p, 184);
endtask

task automatic check_bank_staging();
  for (int p = 0; p < programs; p++) begin
    configure(p, 1, sources[p].codec, p % 4, 0);
    sources[p].pes_percent = 0;
    sources[p].no_timestamp_percent = 100;
    sources[p].adaptation_percent = 0;
    sources[p].au_min = 3000;
    sources[p].au_max = 3000;
  end
  wait_core(100);
  for (int bank = 0; bank < 16; bank++)
    staging_round(bank, ROUND_PLAIN);
  for (int bank = 0; bank < 16; bank++)
    staging_round(bank, ROUND_REWIND);
  for (int bank = 0; bank < 16; bank++)
    staging_round(bank, ROUND_REWIND_LATE);
  wait_quiet(100);
endtask

// ---------------------------------------------------------------
// Late mark of an underflow that waits for the event port
// ---------------------------------------------------------------

typedef struct {
  bit [1:0] kind;
  int program_id;
  bit [127:0] desc;
} logged_event_t;

logged_event_t event_log[$];

always @(posedge core_clk)
  if (core_rst_n && evt_valid && evt_ready)
    event_log.push_back('{kind: evt_kind, program_id: int'(evt_program), desc: evt_desc});

// Events of one program whose offset S is start
function automatic int find_event(int p, bit [1:0] kind, bit [31:0] start, output logged_event_t found);
  foreach (event_log[i])
    if (event_log[i].program_id == p && event_log[i].kind == kind && event_log[i].desc[31:0] == start) begin
      found = event_log[i];
      return i;
    end
  return -1;
endfunction

// Program 6 has AU W late and complete, and its decode-start waits on the port with evt_ready low
// when AU X, already due, is picked as an underflow. X then completes and drains, and AU Y starts,
// before evt_ready returns. The underflow must name X and mark X late, so X's decode-start carries
// the late flag and Y's, once Y is due and complete, does not.
task automatic test_underflow_mark();
  localparam int P = 6;
  bit [32:0] stc_now;
  bit [31:0] start_w;
  bit [31:0] start_x;
  bit [31:0] start_y;
  bit [32:0] dts_x;
  logged_event_t found;
  int decode_w;
  int underflow_x;
  int decode_x;
  int decode_y;
  packet_t packet;

  start_up(32'(1 << P));
  minimum_packets = 15;
  minimum_decodes = 3;
  minimum_drain_beats = 200;

  // W and X fall due at once, Y only far ahead, and Z completes Y
  stc_now = stc_origin[P % 4];
  sources[P].es.delete();
  sources[P].marks.delete();
  sources[P].pes_percent = 100;
  sources[P].no_timestamp_percent = 0;
  sources[P].pts_only_percent = 0;
  sources[P].adaptation_percent = 0;
  sources[P].dts_step = 30;
  sources[P].next_dts = stc_now - 33'd200;
  sources[P].add_unit(300);
  sources[P].add_unit(1500);
  sources[P].next_dts = stc_now + 33'd100000;
  sources[P].add_unit(1000);
  sources[P].add_unit(300);

  // W is late already, with its underflow taken. It completes at X's delimiter, in the third packet,
  // and X stays open while its own underflow is decided.
  for (int i = 0; i < 2; i++) begin
    sources[P].next_packet(packet, 0);
    queue_packet(P, packet);
  end
  wait_ingress();
  wait_core(400);
  if (!model.programs[P].units[0].underflow_seen)
    fail("no underflow for W while it was open");
  evt_hold = 1;
  sources[P].next_packet(packet, 0);
  queue_packet(P, packet);
  wait_ingress();
  wait_core(400);
  if (!evt_valid || evt_kind != KIND_DECODE)
    fail("the decode-start of W is not waiting on the event port");

  // X completes at Y's delimiter and drains while the underflow still waits
  for (int i = 0; i < 20 && model.programs[P].units.size() < 3; i++) begin
    sources[P].next_packet(packet, 0);
    queue_packet(P, packet);
    wait_ingress();
  end
  wait_core(600);
  if (model.programs[P].units.size() < 3 || model.programs[P].units[1].state != UNIT_DONE) begin
    fail("AU X did not complete while the underflow waited");
    finish_run();
  end
  start_w = model.unit_start(P, 0);
  start_x = model.unit_start(P, 1);
  start_y = model.unit_start(P, 2);
  dts_x = model.programs[P].units[1].dts;
  evt_hold = 0;
  wait_quiet(200);

  // Z completes Y, and Y falls due with no underflow of its own
  while (sources[P].es.size() > 0) begin
    sources[P].next_packet(packet, 0);
    queue_packet(P, packet);
  end
  wait_ingress();
  wait_core(600);
  load_one_stc(P % 4, stc_now + 33'd100100, 0);
  wait_core(600);
  wait_quiet(200);

  // Which AU the underflow names and marks, and the late flag of each decode-start
  decode_w = find_event(P, KIND_DECODE, start_w, found);
  underflow_x = find_event(P, KIND_UNDERFLOW, start_x, found);
  if (underflow_x < 0)
    fail($sformatf("no underflow names X at 0x%08h", start_x));
  else if (found.desc[92:60] != dts_x)
    fail($sformatf("the underflow of X carries DTS 0x%09h, expected 0x%09h", found.desc[92:60], dts_x));
  decode_x = find_event(P, KIND_DECODE, start_x, found);
  if (decode_x < 0)
    fail($sformatf("no decode-start for X at 0x%08h", start_x));
  else if (!found.desc[127])
    fail($sformatf("the decode-start of X at 0x%08h has the late flag clear after its underflow", start_x));
  else if (decode_x < underflow_x)
    fail("the decode-start of X left ahead of its underflow");
  decode_y = find_event(P, KIND_DECODE, start_y, found);
  if (decode_y < 0)
    fail($sformatf("no decode-start for Y at 0x%08h", start_y));
  else if (found.desc[127])
    fail($sformatf("the decode-start of Y at 0x%08h has the late flag set with no underflow of its own", start_y));
  if (decode_w < 0 || decode_w > underflow_x)
    fail("the decode-start of W did not leave ahead of the underflow of X");
  $display("underflow mark: W at 0x%08h, X at 0x%08h, Y at 0x%08h, events %0d %0d %0d %0d", start_w, start_x,
           start_y, decode_w, underflow_x, decode_x, decode_y);

  release_all();
  settle_and_check();
endtask

// ---------------------------------------------------------------
// Underflow of an AU that falls due in progress
// ---------------------------------------------------------------

// Events of one program from a given entry of the log on, by kind and offset S
function automatic int find_event_from(int from, int p, bit [1:0] kind, bit [31:0] start,
                                       output logged_event_t found);
  for (int i = from; i < event_log.size(); i++)
    if (event_log[i].program_id == p && event_log[i].kind == kind && event_log[i].desc[31:0] == start) begin
      found = event_log[i];
      return i;
    end
  return -1;
endfunction

// A source that sends exactly the AUs the test adds, each with its own PES header carrying PTS and DTS
task automatic plain_source(int p, bit [32:0] dts);
  sources[p].es.delete();
  sources[p].marks.delete();
  sources[p].pes_percent = 100;
  sources[p].pts_only_percent = 0;
  sources[p].no_timestamp_percent = 0;
  sources[p].adaptation_percent = 0;
  sources[p].four_byte_percent = 0;
  sources[p].alone_percent = 0;
  sources[p].dts_step = 0;
  sources[p].next_dts = dts;
endtask

task automatic queue_source(int p, int gap = 0);
  while (sources[p].es.size() > 0) begin
    packet_t packet;
    sources[p].next_packet(packet, 0);
    queue_packet(p, packet, gap);
    gap = 0;
  end
endtask

// Index of the open AU of program p in the model, or -1
function automatic int open_index(int p);
  foreach (model.programs[p].units[i])
    if (model.programs[p].units[i] == model.programs[p].open_unit)
      return i;
  return -1;
endfunction

// The underflow of an AU and its decode-start, both naming S and its DTS, the late flag set in both and the
// underflow first
function automatic void expect_late_pair(int from, int p, bit [31:0] start, bit [32:0] dts, string scene);
  logged_event_t underflow;
  logged_event_t decode;
  int underflow_at;
  int decode_at;
  underflow_at = find_event_from(from, p, KIND_UNDERFLOW, start, underflow);
  decode_at = find_event_from(from, p, KIND_DECODE, start, decode);
  if (underflow_at < 0)
    rule_failed($sformatf("underflow rule broken (%s): program %0d, AU at 0x%08h with DTS 0x%09h fell due in progress and got no underflow",
                          scene, p, start, dts));
  else if (underflow.desc[92:60] != dts || !underflow.desc[127])
    rule_failed($sformatf("underflow rule broken (%s): program %0d, underflow at 0x%08h carries DTS 0x%09h and late flag %0d, expected DTS 0x%09h and 1",
                          scene, p, start, underflow.desc[92:60], underflow.desc[127], dts));
  if (decode_at < 0)
    fail($sformatf("%s: program %0d, no decode-start for the AU at 0x%08h", scene, p, start));
  else if (!decode.desc[127])
    rule_failed($sformatf("underflow rule broken (%s): program %0d, decode-start of the AU at 0x%08h has the late flag clear",
                          scene, p, start));
  else if (underflow_at >= 0 && decode_at < underflow_at)
    rule_failed($sformatf("underflow rule broken (%s): program %0d, decode-start of the AU at 0x%08h left ahead of its underflow",
                          scene, p, start));
endfunction

// Three programs on STC 0 each start an AU at S = 0 that is due from its first byte, with evt_ready held low.
// The underflow of the first goes to the port register and the second waits in its program's state. The third
// AU completes and drains before evt_ready rises, and must still get its underflow, then a late decode-start.
task automatic check_underflow_with_port_held();
  int chosen[3];
  bit [32:0] bases[4];
  int extensions[4];
  bit [32:0] dts;
  bit [31:0] value;
  int from;
  int c;

  core_reset_pulse();
  wait_resend();
  wait_stc_arrived();
  restart_sources(0, programs - 1);
  for (int i = 0; i < 3; i++) begin
    bit taken;
    do begin
      chosen[i] = random.below(programs);
      taken = 0;
      for (int j = 0; j < i; j++)
        taken |= chosen[j] == chosen[i];
    end while (taken);
  end
  c = chosen[2];
  for (int n = 0; n < 4; n++) begin
    bases[n] = 33'h0_2000_0000 + 33'(n * 1000);
    extensions[n] = 0;
  end
  load_stc(4'hF, bases, extensions);
  wait_stc_arrived();
  for (int i = 0; i < 3; i++)
    configure(chosen[i], 1, sources[chosen[i]].codec, 0, 0);
  wait_resend();
  wait_core(100);

  evt_hold = 1;
  from = event_log.size();
  dts = model.stc.estimate(0) - 33'd3;
  for (int i = 0; i < 3; i++) begin
    plain_source(chosen[i], dts);
    sources[chosen[i]].add_unit(150);
    queue_source(chosen[i], i == 0 ? 0 : random.below(301));
  end
  wait_ingress();

  // A new AU without timestamps completes the one at 0, and a PES header with a DTS well ahead follows
  wait_core(1500);
  sources[c].pes_percent = 0;
  sources[c].add_unit(100);
  queue_source(c);
  sources[c].pes_percent = 100;
  sources[c].next_dts = dts + 33'd1003;
  sources[c].add_unit(150);
  queue_source(c);
  wait_ingress();
  wait_core(600);
  if (model.programs[c].units.size() < 2 || model.programs[c].units[0].state != UNIT_DONE)
    fail($sformatf("port held: the AU at 0 of program %0d did not complete", c));
  evt_hold = 0;
  wait_quiet(300);

  for (int i = 0; i < 3; i++) begin
    logged_event_t found;
    if (find_event_from(from, chosen[i], KIND_UNDERFLOW, 0, found) < 0 && i < 2)
      rule_failed($sformatf("underflow rule broken (port held): program %0d, open AU at 0 due from its first byte got no underflow",
                            chosen[i]));
    read_register(reg_program_errors(chosen[i]), value);
    if (value[23:16] != 1)
      rule_failed($sformatf("underflow rule broken (port held): program %0d counts %0d underflows in PROG_ERRORS[23:16], expected 1",
                            chosen[i], value[23:16]));
  end
  expect_late_pair(from, c, 0, dts, "port held");
  $display("port held: programs %0d and %0d stay open, program %0d completes its AU at 0 with DTS 0x%09h", chosen[0],
           chosen[1], c, dts);
  settle_and_check();
endtask

// Every program but c holds 3 to 12 complete and drained AUs and c holds one AU in progress, all with DTS D on
// STC 0. One load sets STC 0 to D + 1, so every head falls due at once and the other programs' decode-starts
// keep the sequencer busy. The packet that completes c's AU is queued 15 to 130 cycles after the new value reads
// back in STC_NOW, so the AU completes about 30 to 150 cycles after it, and c must still get its underflow.
localparam int DUE_TRIALS = 8;

task automatic check_underflow_among_due();
  bit [32:0] dts;
  int counts[MAX_PROGRAMS];
  int decodes[MAX_PROGRAMS];
  int previous;

  core_reset_pulse();
  wait_resend();
  wait_stc_arrived();
  restart_sources(0, programs - 1);
  load_one_stc(0, 33'h0_3000_0000, 0);
  wait_stc_arrived();
  for (int p = 0; p < programs; p++)
    configure(p, 1, sources[p].codec, 0, 0);
  wait_resend();
  wait_core(100);

  // Each program starts one AU with the first trial's DTS
  dts = 33'h0_3000_0000 + 33'd50000;
  for (int p = 0; p < programs; p++) begin
    plain_source(p, dts);
    sources[p].add_unit(random.range(40, 150));
    queue_source(p);
  end
  wait_quiet(200);

  previous = -1;
  for (int trial = 0; trial < DUE_TRIALS; trial++) begin
    bit [32:0] next_dts;
    bit [31:0] value;
    bit [31:0] start;
    int c;
    int delay;
    int from;
    int tries;

    do
      c = random.below(programs);
    while (c == previous);
    previous = c;
    next_dts = dts + 33'd100000;

    // The others complete their open AU and more with the same DTS, and start one well ahead
    for (int p = 0; p < programs; p++)
      if (p != c) begin
        counts[p] = random.range(3, 12);
        sources[p].next_dts = dts;
        for (int i = 1; i < counts[p]; i++)
          sources[p].add_unit(random.range(40, 150));
        sources[p].next_dts = next_dts;
        sources[p].add_unit(random.range(40, 150));
        queue_source(p);
      end
    wait_quiet(200);
    for (int p = 0; p < programs; p++)
      decodes[p] = model.programs[p].decodes;
    if (open_index(c) < 0) begin
      fail($sformatf("all due: program %0d has no AU in progress", c));
      return;
    end
    start = model.unit_start(c, open_index(c));

    from = event_log.size();
    load_one_stc(0, dts + 33'd1, 0);
    tries = 0;
    do begin
      read_register(reg_stc_now_low(0), value);
      tries++;
    end while (value != 32'(dts + 33'd1) && tries < 200);
    if (tries >= 200)
      fail("all due: STC 0 never read back its new value");
    delay = 15 + trial * (115 / (DUE_TRIALS - 1)) + random.below(10);
    if (delay > 130)
      delay = 130;
    wait_core(delay);
    sources[c].next_dts = next_dts;
    sources[c].add_unit(random.range(40, 150));
    queue_source(c);
    wait_ingress();
    wait_quiet(300);

    for (int p = 0; p < programs; p++)
      if (p != c && model.programs[p].decodes != decodes[p] + counts[p])
        fail($sformatf("all due: program %0d gave %0d decode-starts for %0d due AUs", p,
                       model.programs[p].decodes - decodes[p], counts[p]));
    expect_late_pair(from, c, start, dts, $sformatf("all due, trial %0d, completion queued %0d cycles after the read-back",
                                                    trial, delay));
    $display("all due: trial %0d, program %0d with its AU at 0x%08h, completion queued %0d cycles after the read-back",
             trial, c, start, delay);
    dts = next_dts;
  end
  settle_and_check();
endtask

// ---------------------------------------------------------------
// Owed underflow of an AU discarded before the sequencer reaches it
// ---------------------------------------------------------------

// A packet of payload bytes only, with no PES header and no start code
function automatic void filler_packet(int p, output packet_t packet);
  sources[p].es.delete();
  sources[p].marks.delete();
  sources[p].push_filler(sources[p].es, 100);
  sources[p].next_packet(packet, 0);
endfunction

// With evt_ready held low, programs a and b on STC 0 start AUs at 0 that are due from their first byte. a's
// underflow takes the port register and b's holds the sequencer at its decide step, so c's AU at 0, due behind
// them, owes its underflow while no pick can reach c. Each trial then ends c's AU in its own way, and once
// evt_ready rises, c's underflow must go out once with S 0 and its DTS.
localparam int DISCARD_GAP = 200;
localparam int OWED_BYTES = 150;

// Three programs a, b and c on STC 0, enabled with no cap after a core reset, and evt_ready held low
task automatic enable_three(output int chosen[3], output bit [32:0] dts, output int from);
  bit [32:0] bases[4];
  int extensions[4];

  core_reset_pulse();
  wait_resend();
  wait_stc_arrived();
  restart_sources(0, programs - 1);
  for (int i = 0; i < 3; i++) begin
    bit taken;
    do begin
      chosen[i] = random.below(programs);
      taken = 0;
      for (int j = 0; j < i; j++)
        taken |= chosen[j] == chosen[i];
    end while (taken);
  end
  for (int n = 0; n < 4; n++) begin
    bases[n] = 33'h0_2000_0000 + 33'(n * 1000);
    extensions[n] = 0;
  end
  load_stc(4'hF, bases, extensions);
  wait_stc_arrived();
  for (int i = 0; i < 3; i++)
    configure(chosen[i], 1, sources[chosen[i]].codec, 0, 0);
  wait_resend();
  wait_core(100);
  evt_hold = 1;
  from = event_log.size();
  dts = model.stc.estimate(0) - 33'd3;
endtask

task automatic hold_port_and_sequencer(string scene, output int chosen[3], output bit [32:0] dts,
                                       output int from);
  int c;

  enable_three(chosen, dts, from);
  c = chosen[2];

  // The gaps keep the order of the picks a, b, c whatever the program numbers
  for (int i = 0; i < 3; i++) begin
    plain_source(chosen[i], dts);
    sources[chosen[i]].add_unit(OWED_BYTES);
    queue_source(chosen[i], i == 0 ? 0 : DISCARD_GAP);
  end
  wait_ingress();
  wait_core(600);

`ifdef CPB_PROBES
  if (!dut.u_timing.underflow_owed[c] || !evt_valid || dut.u_timing.seq_program != 6'(chosen[1]))
    fail($sformatf("%s: scene not built, program %0d owes %0d, evt_valid %0b, sequencer on program %0d, expected 1, 1 and %0d",
                   scene, c, dut.u_timing.underflow_owed[c], evt_valid, dut.u_timing.seq_program, chosen[1]));
  else
    $display("%s: program %0d owes its underflow, program %0d waits on the port, the sequencer holds program %0d",
             scene, c, chosen[0], chosen[1]);
`endif
endtask

// Discard the AU in progress of program p by a counter skip or a packet with the transport error indicator
task automatic discard_open_unit(int p, bit error_indicator);
  packet_t packet;
  if (!error_indicator)
    sources[p].continuity += 4'd4;
  filler_packet(p, packet);
  if (error_indicator)
    packet[1][7] = 1'b1;
  queue_packet(p, packet);
  wait_ingress();
  wait_core(100);
endtask

task automatic show_owed_state(string scene, int c);
`ifdef CPB_PROBES
  $display("%s: program %0d owes %0d and keeps %0d (underflow_owed and kept_valid in the timing manager)", scene, c,
           dut.u_timing.underflow_owed[c], dut.u_timing.kept_valid[c]);
`endif
endtask

// Events of one kind of program p from index from on, and the index of the first
function automatic int count_events(int from, int p, bit [1:0] kind, output int first);
  int count;
  count = 0;
  first = -1;
  for (int i = from; i < event_log.size(); i++)
    if (event_log[i].program_id == p && event_log[i].kind == kind) begin
      if (count == 0)
        first = i;
      count++;
    end
  return count;
endfunction

// a and b got their underflows, c got exactly one underflow of its AU at 0 and no decode-start. Gives the
// index of c's underflow, or -1.
function automatic int check_owed_underflow(string scene, int chosen[3], bit [32:0] dts, int from);
  logged_event_t found;
  int underflows;
  int first;
  int decode;
  int c;
  c = chosen[2];
  for (int i = 0; i < 2; i++)
    if (find_event_from(from, chosen[i], KIND_UNDERFLOW, 0, found) < 0)
      fail($sformatf("%s: program %0d, open AU at 0 due from its first byte got no underflow", scene, chosen[i]));
  underflows = count_events(from, c, KIND_UNDERFLOW, first);
  if (underflows == 0) begin
    rule_failed($sformatf("underflow rule broken (%s): program %0d, AU at 0x00000000 with DTS 0x%09h fell due in progress and ended before the sequencer reached it, and no underflow names it",
                          scene, c, dts));
    return -1;
  end
  found = event_log[first];
  if (underflows > 1)
    rule_failed($sformatf("underflow rule broken (%s): program %0d, %0d underflows for the AU at 0x00000000, expected 1",
                          scene, c, underflows));
  else if (found.desc[31:0] != 0 || found.desc[92:60] != dts || !found.desc[127])
    rule_failed($sformatf("underflow rule broken (%s): program %0d, underflow with S 0x%08h, DTS 0x%09h and late flag %0d, expected 0x00000000, 0x%09h and 1",
                          scene, c, found.desc[31:0], found.desc[92:60], found.desc[127], dts));
  if (count_events(from, c, KIND_DECODE, decode) > 0)
    fail($sformatf("%s: program %0d, decode-start after its AU at 0 ended without a descriptor", scene, c));
  $display("%s: programs %0d and %0d hold the port and the sequencer, program %0d gave %0d underflows for its owed AU with DTS 0x%09h",
           scene, chosen[0], chosen[1], c, underflows, dts);
  return first;
endfunction

// c's one overflow event, with its cause, S 0 and the DTS, behind c's underflow
function automatic void check_owed_overflow(string scene, int c, bit cause, bit [32:0] dts, int low, int high,
                                             int from, int underflow_index);
  logged_event_t found;
  int overflows;
  int first;
  int length;
  overflows = count_events(from, c, KIND_OVERFLOW, first);
  if (overflows != 1) begin
    fail($sformatf("%s: program %0d gave %0d overflow events, expected 1", scene, c, overflows));
    if (overflows == 0)
      return;
  end
  found = event_log[first];
  length = int'(found.desc[59:32]);
  if (found.desc[127] != cause || found.desc[31:0] != 0 || found.desc[92:60] != dts || length < low || length > high)
    fail($sformatf("%s: program %0d, overflow with cause %0d, S 0x%08h, DTS 0x%09h and length %0d, expected %0d, 0x00000000, 0x%09h and %0d to %0d",
                   scene, c, found.desc[127], found.desc[31:0], found.desc[92:60], length, cause, dts, low, high));
  if (underflow_index > first)
    rule_failed($sformatf("event order broken (%s): program %0d, the overflow event of its AU left ahead of the underflow owed before the overflow record arose",
                          scene, c));
  $display("%s: program %0d gave its overflow event with cause %0d and length %0d, %s", scene, c, found.desc[127],
           length, underflow_index < 0 ? "and no underflow" : underflow_index > first ? "then its underflow" :
           "after its underflow");
endfunction

task automatic check_underflow_discarded(bit error_indicator);
  string scene;
  int chosen[3];
  bit [32:0] dts;
  int from;

  scene = error_indicator ? "transport error" : "counter skip";
  hold_port_and_sequencer(scene, chosen, dts, from);
  discard_open_unit(chosen[2], error_indicator);
  show_owed_state({scene, ": after the discard"}, chosen[2]);
  evt_hold = 0;
  wait_quiet(300);
  void'(check_owed_underflow(scene, chosen, dts, from));
  settle_and_check();
endtask

// c's owed AU completes with the pool empty. A fourth program d first takes every free descriptor with AUs of
// 20 bytes, one boundary a beat, behind a head that is not due, so d is never picked. The AU then loses its
// descriptor, and c gets its underflow and then its overflow event with cause 1.
localparam int FILL_BYTES = 20;

// A fourth program d takes every free entry, and one more boundary ends its last AU
task automatic take_free_entries(string scene, int chosen[3], output int d);
  bit [31:0] value;
  int free_entries;
  bit taken;

  do begin
    d = random.below(programs);
    taken = 0;
    foreach (chosen[i])
      taken |= chosen[i] == d;
  end while (taken);
  configure(d, 1, sources[d].codec, 0, 0);
  wait_resend();
  free_entries = POOL_ENTRIES - 2 * programs;
  plain_source(d, model.stc.estimate(0) + 33'd1000000);
  sources[d].other_nal_percent = 0;
  sources[d].add_unit(FILL_BYTES);
  sources[d].pes_percent = 0;
  for (int i = 0; i < free_entries; i++)
    sources[d].add_unit(FILL_BYTES);
  queue_source(d);
  wait_ingress();
  wait_core(200);
  read_register(reg_program_held(d), value);
  if (value[10:0] != 11'(free_entries) || model.held(d) != free_entries)
    fail($sformatf("%s: program %0d holds %0d descriptors, %0d in the model, expected %0d", scene, d, value[10:0],
                   model.held(d), free_entries));
endtask

task automatic check_underflow_lost_descriptor();
  string scene;
  int chosen[3];
  bit [32:0] dts;
  int from;
  int first;
  int c;
  int d;

  scene = "lost descriptor";
  model.allow_pool_overflow = 1;
  hold_port_and_sequencer(scene, chosen, dts, from);
  c = chosen[2];
  take_free_entries(scene, chosen, d);

  // The next boundary of c ends its owed AU, and the AU after it has no timestamps
  sources[c].pes_percent = 0;
  sources[c].add_unit(40);
  queue_source(c);
  wait_ingress();
  wait_core(100);
  show_owed_state({scene, ": after the completion"}, c);
  evt_hold = 0;
  wait_quiet(300);

  first = check_owed_underflow(scene, chosen, dts, from);
  check_owed_overflow(scene, c, 1, dts, OWED_BYTES, OWED_BYTES, from, first);
  settle_and_check();
  model.allow_pool_overflow = 0;
endtask

// c's owed AU grows past its ring with the drain held, and the ring overflow discards it. c gets its underflow
// and then its overflow event with cause 0.
task automatic check_underflow_ring_full();
  string scene;
  int chosen[3];
  bit [32:0] dts;
  int ring_bytes;
  int from;
  int first;
  int c;

  scene = "ring full";
  model.allow_ring_overflow = 1;
  drain_hold = 1;
  hold_port_and_sequencer(scene, chosen, dts, from);
  c = chosen[2];

  // The ring and the whole drain FIFO, and some more
  ring_bytes = 256 * (256 / programs);
  sources[c].es.delete();
  sources[c].marks.delete();
  sources[c].push_filler(sources[c].es, ring_bytes + 64 * 16 + 400);
  queue_source(c);
  wait_ingress();
  wait_core(100);
  show_owed_state({scene, ": after the overflow"}, c);
  drain_hold = 0;
  wait_core(100);
  evt_hold = 0;
  wait_quiet(300);

  first = check_owed_underflow(scene, chosen, dts, from);
  check_owed_overflow(scene, c, 0, dts, ring_bytes - 16, ring_bytes + 64 * 16, from, first);
  settle_and_check();
  model.allow_ring_overflow = 0;
endtask

task automatic test_underflow_discard();
  start_up('0);
  check_underflow_discarded(0);
  check_underflow_discarded(1);
  check_underflow_lost_descriptor();
  check_underflow_ring_full();
endtask

// Owed AUs of c in a row while evt_ready stays low. A is discarded by a counter skip, and each next AU starts at
// the rewound offset 0 with its own PES header and a DTS one tick later, falls due at once and is discarded the
// same way. Every one must get its underflow, in the order A, B, C, and PROG_ERRORS[23:16] must count them all.
// The timing manager keeps one such underflow a program, so only A's goes out there.
task automatic check_owed_discards_in_row(int count);
  string names[3] = '{"A", "B", "C"};
  string scene;
  int chosen[3];
  bit [32:0] dts;
  bit [31:0] value;
  logged_event_t found;
  int underflows;
  int from;
  int first;
  int c;

  scene = count == 2 ? "two discards" : "three discards";
  hold_port_and_sequencer(scene, chosen, dts, from);
  c = chosen[2];
  discard_open_unit(c, 0);
  show_owed_state({scene, ": after the discard of A"}, c);

  for (int n = 1; n < count; n++) begin
    plain_source(c, dts + 33'(n));
    sources[c].add_unit(OWED_BYTES);
    queue_source(c);
    wait_ingress();
    wait_core(100);
`ifdef CPB_PROBES
    if (!dut.u_timing.underflow_owed[c] || !dut.u_timing.kept_valid[c] || dut.u_timing.seq_program != 6'(chosen[1]))
      fail($sformatf("%s: scene not built, program %0d owes %0d and keeps %0d with the sequencer on program %0d, expected 1, 1 and %0d",
                     scene, c, dut.u_timing.underflow_owed[c], dut.u_timing.kept_valid[c], dut.u_timing.seq_program,
                     chosen[1]));
    else
      $display("%s: %s owes its underflow while A's is kept, the sequencer still holds program %0d", scene, names[n],
               chosen[1]);
`endif
    discard_open_unit(c, 0);
    show_owed_state({scene, ": after the discard of ", names[n]}, c);
  end
  evt_hold = 0;
  wait_quiet(300);

  for (int i = 0; i < 2; i++)
    if (find_event_from(from, chosen[i], KIND_UNDERFLOW, 0, found) < 0)
      fail($sformatf("%s: program %0d, open AU at 0 due from its first byte got no underflow", scene, chosen[i]));
  underflows = count_events(from, c, KIND_UNDERFLOW, first);
  for (int n = 0; n < count; n++) begin
    bit [32:0] expected;
    expected = dts + 33'(n);
    if (n >= underflows) begin
      rule_failed($sformatf("underflow rule broken (%s): program %0d, AU %s at 0x00000000 with DTS 0x%09h fell due in progress and was discarded before the sequencer reached it, and no underflow names it",
                            scene, c, names[n], expected));
      continue;
    end
    found = event_log[first];
    if (found.desc[31:0] != 0 || found.desc[92:60] != expected || !found.desc[127])
      rule_failed($sformatf("underflow rule broken (%s): program %0d, underflow %0d with S 0x%08h, DTS 0x%09h and late flag %0d, expected 0x00000000, 0x%09h and 1 for AU %s",
                            scene, c, n + 1, found.desc[31:0], found.desc[92:60], found.desc[127], expected, names[n]));
    do
      first++;
    while (first < event_log.size() && !(event_log[first].program_id == c && event_log[first].kind == KIND_UNDERFLOW));
  end
  if (underflows > count)
    rule_failed($sformatf("underflow rule broken (%s): program %0d, %0d underflows for %0d discarded AUs, expected %0d",
                          scene, c, underflows, count, count));

  // The counter counts underflow events as they are issued
  read_register(reg_program_errors(c), value);
  if (value[23:16] != 8'(count))
    rule_failed($sformatf("underflow rule broken (%s): program %0d counts %0d underflows in PROG_ERRORS[23:16], expected %0d",
                          scene, c, value[23:16], count));
  $display("%s: programs %0d and %0d hold the port and the sequencer, program %0d gave %0d underflows for its %0d discarded AUs and counts %0d",
           scene, chosen[0], chosen[1], c, underflows, count, value[23:16]);
  settle_and_check();
endtask

task automatic test_underflow_two_discards();
  start_up('0);
  check_owed_discards_in_row(2);
  check_owed_discards_in_row(3);
endtask

// ---------------------------------------------------------------
// Event order of an owed underflow and its AU's overflow
// ---------------------------------------------------------------

// ES bytes of program c's AU past the ring, more than the whole drain FIFO holds
localparam int ORDER_EXTRA_BYTES = 2448;
localparam int ORDER_LOST_BYTES = 600;

// Offsets in the ES stream at which the beats of one packet end, for every beat that carries ES bytes
function automatic void add_beat_ends(packet_t packet, ref int total, ref int ends[$]);
  int start;
  start = packet[3][5] ? 5 + int'(packet[4]) : 4;
  if (packet[1][6])
    start += 9 + int'(packet[start + 8]);
  for (int beat = 0; beat < PACKET_BEATS; beat++) begin
    int first;
    int last;
    first = 16 * beat > start ? 16 * beat : start;
    last = beat == PACKET_BEATS - 1 ? PACKET_BYTES - 1 : 16 * beat + 15;
    if (last >= first) begin
      total += last - first + 1;
      ends.push_back(total);
    end
  end
endfunction

task automatic show_order_state(string scene, int chosen[3]);
`ifdef CPB_PROBES
  int c;
  c = chosen[2];
  // The owed underflow may wait in the kept slot or inside the overflow record itself, so only the record, the
  // port and the sequencer are probed here. The order check that follows finds a lost underflow.
  if (!dut.u_timing.overflow_pending[c] || !evt_valid || dut.u_timing.seq_program != 6'(chosen[1]))
    fail($sformatf("%s: scene not built, program %0d with its overflow record waiting %0d, evt_valid %0b, sequencer on program %0d, expected 1, 1 and %0d",
                   scene, c, dut.u_timing.overflow_pending[c], evt_valid, dut.u_timing.seq_program, chosen[1]));
  else
    $display("%s: program %0d has its overflow record waiting (kept slot %0d), program %0d waits on the port, the sequencer holds program %0d",
             scene, c, dut.u_timing.kept_valid[c], chosen[0], chosen[1]);
`endif
endtask

// a and b start AUs at 0 that are due at once, so a's underflow takes the port register and b's holds the
// sequencer. c then sends one AU back to back, due from its first compare and far past its ring with the drain
// held, so the ring overflow discards it while its underflow is owed. That underflow must leave ahead of the
// overflow event.
task automatic check_order_ring_full();
  string scene;
  int chosen[3];
  bit [32:0] dts;
  int ends[$];
  int stored;
  int ring_bytes;
  int length;
  int from;
  int first;
  int gap;
  int c;

  scene = "ring full";
  model.allow_ring_overflow = 1;
  drain_hold = 1;
  enable_three(chosen, dts, from);
  c = chosen[2];
  for (int i = 0; i < 2; i++) begin
    plain_source(chosen[i], dts);
    sources[chosen[i]].add_unit(OWED_BYTES);
    queue_source(chosen[i], i == 0 ? 0 : DISCARD_GAP);
  end

  ring_bytes = 256 * (256 / programs);
  plain_source(c, dts);
  sources[c].add_unit(ring_bytes + ORDER_EXTRA_BYTES);
  stored = 0;
  gap = DISCARD_GAP;
  while (sources[c].es.size() > 0) begin
    packet_t packet;
    sources[c].next_packet(packet, 0);
    add_beat_ends(packet, stored, ends);
    queue_packet(c, packet, gap);
    gap = 0;
  end
  wait_ingress();
  wait_core(600);
  show_order_state(scene, chosen);
  evt_hold = 0;
  wait_core(300);
  drain_hold = 0;
  wait_quiet(300);

  first = check_owed_underflow(scene, chosen, dts, from);
  check_owed_overflow(scene, c, 0, dts, ring_bytes - 16, ring_bytes + 64 * 16, from, first);

  // A beat is stored whole or not at all
  if (count_events(from, c, KIND_OVERFLOW, first) > 0) begin
    length = int'(event_log[first].desc[59:32]);
    if (!(length inside {ends}))
      fail($sformatf("%s: program %0d, overflow length %0d ends no beat of its AU of %0d bytes", scene, c, length,
                     stored));
  end
  settle_and_check();
  model.allow_ring_overflow = 0;
endtask

// d takes every free entry first. c's AU, due from its first compare, is followed at once by the boundary of an
// AU without timestamps, so it completes while b holds the sequencer and loses its descriptor. Its underflow
// must leave ahead of the overflow event with cause 1.
task automatic check_order_lost_descriptor();
  string scene;
  int chosen[3];
  bit [32:0] dts;
  int from;
  int first;
  int c;
  int d;

  scene = "lost descriptor";
  model.allow_pool_overflow = 1;
  enable_three(chosen, dts, from);
  c = chosen[2];
  take_free_entries(scene, chosen, d);

  from = event_log.size();
  for (int i = 0; i < 2; i++) begin
    plain_source(chosen[i], dts);
    sources[chosen[i]].add_unit(OWED_BYTES);
    queue_source(chosen[i], i == 0 ? 0 : DISCARD_GAP);
  end
  plain_source(c, dts);
  sources[c].add_unit(ORDER_LOST_BYTES);
  sources[c].pes_percent = 0;
  sources[c].add_unit(40);
  queue_source(c, DISCARD_GAP);
  wait_ingress();
  wait_core(600);
  show_order_state(scene, chosen);
  evt_hold = 0;
  wait_quiet(300);

  first = check_owed_underflow(scene, chosen, dts, from);
  check_owed_overflow(scene, c, 1, dts, ORDER_LOST_BYTES, ORDER_LOST_BYTES, from, first);
  settle_and_check();
  model.allow_pool_overflow = 0;
endtask

task automatic test_underflow_order();
  start_up('0);
  check_order_ring_full();
  check_order_lost_descriptor();
endtask

// ---------------------------------------------------------------
// Line rate with duplicate packets
// ---------------------------------------------------------------

// Every packet is one AU of 184 bytes with its delimiter at byte 4 and no PES header. A repeat right behind it
// with the same counter is a discontinuity, which discards the AU that the first copy started, and the repeat's
// delimiter starts it again at S. Each program sends only while its ring has room for its AUs, so the repeats
// are the only discards.
localparam int DUPLICATE_CYCLES = 3000;

task automatic check_duplicates_at_line_rate();
  int ring_bytes;
  int kept[MAX_PROGRAMS];
  int decodes[MAX_PROGRAMS];
  int duplicates;
  int discards_before;
  longint stop;

  ring_bytes = 256 * (256 / programs);
  for (int p = 0; p < programs; p++) begin
    kept[p] = 0;
    decodes[p] = model.programs[p].decodes;
  end
  duplicates = 0;
  discards_before = model.stream_discards;
`ifdef CPB_PROBES
  probes.clear_rewinds();
`endif

  drain_hold = 1;
  start_watch();
  stop = core_cycles + DUPLICATE_CYCLES;
  while (core_cycles < stop) begin
    packet_t packet;
    int p;
    bit room;
    keep_fed(36);

    // At 48 programs every ring can run out of room before the scene's time is up
    room = 0;
    for (int q = 0; q < programs; q++)
      room |= (kept[q] + 1) * (PACKET_BYTES - 4) + 2 * PACKET_BYTES <= ring_bytes;
    if (!room)
      break;
    do
      p = random.below(programs);
    while ((kept[p] + 1) * (PACKET_BYTES - 4) + 2 * PACKET_BYTES > ring_bytes);
    delimiter_packet(p, '{4}, packet);
    queue_packet(p, packet);
    kept[p]++;
    if (random.below(3) == 0) begin
      queue_packet(p, packet);
      duplicates++;
    end
  end
  wait_ingress();
  ingress_watch = 0;
  expect_line_rate("duplicates");
  $display("FIGURE in_beats_per_cycle_duplicates %0.4f", real'(watch_accepted) / real'(watch_valid));
`ifdef CPB_PROBES
  $display("duplicates: %0d rewind reads, at most %0d in 12 cycles, packer front held %0d cycles, %s",
           probes.rewind_reads, probes.rewind_most, probes.front_held, probes.wait_counts());
`endif

  // One more AU a program ends the last one sent, then every AU must drain and get its decode-start, and the
  // model compares its bytes with the drain image at that event
  for (int p = 0; p < programs; p++)
    if (kept[p] > 0) begin
      packet_t packet;
      delimiter_packet(p, '{4}, packet);
      queue_packet(p, packet);
    end
  wait_ingress();
  drain_hold = 0;
  wait_quiet(300);
  for (int p = 0; p < programs; p++)
    if (model.programs[p].decodes - decodes[p] != kept[p])
      fail($sformatf("duplicates: program %0d gave %0d decode-starts for the %0d AUs it sent", p,
                     model.programs[p].decodes - decodes[p], kept[p]));
  $display("duplicates: %0d packets, %0d of them repeated, %0d discontinuities", watch_accepted / PACKET_BEATS,
           duplicates, model.stream_discards - discards_before);
  require("repeated packets at line rate", duplicates, 50);
  require("discontinuities of repeated packets", model.stream_discards - discards_before, duplicates);
endtask

// Two programs with timestamps fill their rings while the drain is held for the first half, and the others
// send clean streams, repeated packets or broken packets without timestamps, while their rings have room. A
// broken packet skips its counter, carries TEI or has a PES header without its prefix, in turn. The scene runs on
// past its planned length until every kind of packet has reached its need.
localparam int MIXED_CYCLES = 4500;
localparam int MIXED_BOUND = 3 * MIXED_CYCLES;
localparam int ROLE_CLEAN = 0;
localparam int ROLE_DUPLICATES = 1;
localparam int ROLE_BREAKS = 2;
localparam int ROLE_FULL = 3;

localparam int MIXED_CLEAN = 0;
localparam int MIXED_REPEAT = 1;
localparam int MIXED_SKIP = 2;
localparam int MIXED_TEI = 3;
localparam int MIXED_HEADER = 4;
localparam int MIXED_NEEDS[5] = '{20, 10, 5, 3, 3};
localparam string MIXED_NAMES[5] = '{"clean packets", "repeated packets", "counter skips", "TEI packets",
                                     "bad PES headers"};

function automatic bit mixed_short(int counts[5]);
  foreach (counts[kind])
    if (counts[kind] < MIXED_NEEDS[kind])
      return 1;
  return 0;
endfunction

task automatic check_mixed_at_line_rate();
  int roles[MAX_PROGRAMS];
  int full[2];
  int counts[5];
  bit header_owed[MAX_PROGRAMS];
  int break_turn;
  int overflows_before;
  int discards_before;
  int next_role;
  longint start;

  full[0] = random.range(4, programs - 1);
  do
    full[1] = random.range(4, programs - 1);
  while (full[1] == full[0]);
  next_role = random.below(3);
  for (int p = 0; p < programs; p++) begin
    if (p == full[0] || p == full[1]) begin
      roles[p] = ROLE_FULL;
      line_rate_source(p, 1);
    end else begin
      roles[p] = next_role;
      next_role = (next_role + 1) % 3;
      line_rate_source(p);
    end
  end
  counts = '{default: 0};
  header_owed = '{default: 0};
  break_turn = 0;
  model.allow_ring_overflow = 1;
  overflows_before = model.ring_overflows;
  discards_before = model.stream_discards;
`ifdef CPB_PROBES
  probes.clear_rewinds();
`endif

  drain_hold = 1;
  start_watch();
  start = core_cycles;
  while (core_cycles < start + MIXED_CYCLES || (mixed_short(counts) && core_cycles < start + MIXED_BOUND)) begin
    packet_t packet;
    int p;
    int broken;
    if (core_cycles >= start + MIXED_CYCLES / 2)
      drain_hold = 0;
    keep_fed(36);
    p = random.chance(60) ? full[random.below(2)] : random.below(programs);
    if (roles[p] != ROLE_FULL && !ring_has_room(p))
      p = full[random.below(2)];
    broken = -1;
    if (roles[p] == ROLE_BREAKS && random.chance(50)) begin
      broken = MIXED_SKIP + break_turn;
      break_turn = (break_turn + 1) % 3;
    end
    if (broken == MIXED_SKIP)
      sources[p].continuity += 4'd1;
    sources[p].next_packet(packet);
    if (broken == MIXED_TEI)
      packet[1][7] = 1'b1;

    // A header break waits for the program's next packet that starts a PES packet
    if (broken == MIXED_HEADER) begin
      header_owed[p] = 1;
      broken = -1;
    end
    if (broken < 0 && header_owed[p] && packet[1][6]) begin
      packet[payload_start(packet) + 2] = 8'h02;
      header_owed[p] = 0;
      broken = MIXED_HEADER;
    end
    if (broken >= 0)
      counts[broken]++;
    queue_packet(p, packet);
    if (roles[p] == ROLE_DUPLICATES && random.chance(50)) begin
      queue_packet(p, packet);
      counts[MIXED_REPEAT]++;
    end
    if (roles[p] == ROLE_CLEAN)
      counts[MIXED_CLEAN]++;
  end
  wait_ingress();
  ingress_watch = 0;
  drain_hold = 0;
  expect_line_rate("mixed");
  $display("FIGURE in_beats_per_cycle_mixed %0.4f", real'(watch_accepted) / real'(watch_valid));
`ifdef CPB_PROBES
  $display("mixed: %0d rewind reads, at most %0d in 12 cycles, packer front held %0d cycles, %s", probes.rewind_reads,
           probes.rewind_most, probes.front_held, probes.wait_counts());
`endif
  wait_quiet(300);
  $display("mixed: programs %0d and %0d fill their rings, %0d cycles, %0d clean packets, %0d repeated, %0d counter skips, %0d TEI, %0d bad PES headers, %0d ring overflows, %0d discontinuities",
           full[0], full[1], watch_valid, counts[MIXED_CLEAN], counts[MIXED_REPEAT], counts[MIXED_SKIP],
           counts[MIXED_TEI], counts[MIXED_HEADER], model.ring_overflows - overflows_before,
           model.stream_discards - discards_before);
  foreach (counts[kind])
    require({MIXED_NAMES[kind], " in the mixed scene"}, counts[kind], MIXED_NEEDS[kind]);
  require("ring overflows in the mixed scene", model.ring_overflows - overflows_before, 5);
endtask

task automatic test_duplicates();
  start_up('1);
  check_duplicates_at_line_rate();
  check_mixed_at_line_rate();
  release_all();
  settle_and_check();
endtask

// Every program in turn sends one AU a packet, 184 ES bytes behind a delimiter at the first payload byte, and every
// third packet comes twice with the same counter. The drain is held for the first THIRD_HELD_CYCLES and then runs
// while the stream goes on, and in_valid must be high and taken in every cycle of both parts.
localparam int THIRD_HELD_CYCLES = 3000;
localparam int THIRD_RELEASED_CYCLES = 1200;

task automatic check_third_repeated();
  int kept[MAX_PROGRAMS];
  int decodes[MAX_PROGRAMS];
  int repeats;
  int p;
  int sent;
  int discards_before;
  longint start;
  longint gaps;

  for (int q = 0; q < programs; q++) begin
    kept[q] = 0;
    decodes[q] = model.programs[q].decodes;
  end
  repeats = 0;
  sent = 0;
  p = 0;
  discards_before = model.stream_discards;
`ifdef CPB_PROBES
  probes.clear_rewinds();
`endif

  drain_hold = 1;
  start_watch();
  start = core_cycles;
  while (core_cycles < start + THIRD_HELD_CYCLES + THIRD_RELEASED_CYCLES) begin
    packet_t packet;
    if (core_cycles >= start + THIRD_HELD_CYCLES)
      drain_hold = 0;
    keep_fed(36);
    delimiter_packet(p, '{4}, packet);
    queue_packet(p, packet);
    kept[p]++;
    sent++;
    if (sent % 3 == 0) begin
      queue_packet(p, packet);
      repeats++;
    end
    p = (p + 1) % programs;
  end
  wait_ingress();
  ingress_watch = 0;
  drain_hold = 0;
  expect_line_rate("third_repeated");
  $display("FIGURE in_beats_per_cycle_third_repeated %0.4f", real'(watch_accepted) / real'(watch_valid));
  gaps = watch_last - watch_first + 1 - watch_valid;
  if (gaps > 0)
    fail($sformatf("third_repeated: in_valid low in %0d of %0d cycles", gaps, watch_last - watch_first + 1));
`ifdef CPB_PROBES
  $display("third_repeated: %0d rewind reads, at most %0d in 12 cycles, packer front held %0d cycles, %s",
           probes.rewind_reads, probes.rewind_most, probes.front_held, probes.wait_counts());
`endif

  // One more AU a program ends the last one sent, then every AU must get its decode-start
  for (int q = 0; q < programs; q++) begin
    packet_t packet;
    delimiter_packet(q, '{4}, packet);
    queue_packet(q, packet);
  end
  wait_quiet(300);
  for (int q = 0; q < programs; q++)
    if (model.programs[q].decodes - decodes[q] != kept[q])
      fail($sformatf("third_repeated: program %0d gave %0d decode-starts for the %0d AUs it sent", q,
                     model.programs[q].decodes - decodes[q], kept[q]));
  $display("third_repeated: %0d packets in %0d cycles, %0d of them repeated, %0d discontinuities, drain held for %0d cycles",
           watch_accepted / PACKET_BEATS, watch_valid, repeats, model.stream_discards - discards_before,
           THIRD_HELD_CYCLES);
  require("repeated packets in third_repeated", repeats, THIRD_HELD_CYCLES / (3 * PACKET_BEATS));
  require("discontinuities of repeated packets in third_repeated", model.stream_discards - discards_before, repeats);
endtask

task automatic test_third_repeated();
  start_up('1);
  check_third_repeated();
  release_all();
  settle_and_check();
endtask

// ---------------------------------------------------------------
// Rewind paths at line rate
// ---------------------------------------------------------------

// One packet of a scene's pattern: a delimiter at each listed byte, a PES header with its own PTS when stamped, a
// skipped counter when broken, a PES header without its prefix when bad, and an adaptation field of the given
// length. A bad header drops the packet's payload, and its discard comes with the packet's last beat.
typedef struct {
  int positions[$];
  bit stamped;
  bit broken;
  bit bad;
  int adaptation;
} path_packet_t;

function automatic path_packet_t path_packet(int positions[$], bit stamped = 0, bit broken = 0, bit bad = 0,
                                             int adaptation = 0);
  path_packet_t packet;
  packet.positions = positions;
  packet.stamped = stamped || bad;
  packet.broken = broken;
  packet.bad = bad;
  packet.adaptation = adaptation;
  return packet;
endfunction

// Packets of the scenes. Every AU that a ring overflow can discard carries its own PTS, since the model tells
// apart several AUs discarded at one offset by it. A restart takes the PTS that a header alone left pending.
function automatic path_packet_t short_start();
  return path_packet('{169}, 1, 0, 0, 150);
endfunction

function automatic path_packet_t header_alone();
  return path_packet('{}, 1, 0, 0, 159);
endfunction

function automatic path_packet_t restart();
  return path_packet('{5}, 0, 1);
endfunction

function automatic path_packet_t bad_header();
  return path_packet('{}, 0, 0, 1);
endfunction

function automatic path_packet_t plain_start();
  return path_packet('{5});
endfunction

task automatic queue_path_packet(int p, path_packet_t setting, int index);
  packet_t packet;
  if (setting.broken)
    sources[p].continuity += 4'd1;
  delimiter_packet(p, setting.positions, packet, setting.stamped,
                   model.stc.estimate(p % 4) + 33'd100000 + 33'(index), setting.adaptation);
  if (setting.bad)
    packet[6] = 8'h02;
  queue_packet(p, packet);
endtask

// Two programs take turns at line rate, each cycling through its own pattern. A packet of one of the other
// programs leads or ends each round with the drain running, and in every round where clean is PATH_CLEAN_ALWAYS.
// Those programs never drop bytes, and each sends few enough packets that its ring keeps room. For the first
// rounds the drain is held, and the program named by fill_first (the first or the second) sends an AU a packet,
// each with its PTS, so that its ring fills, while the other sends plain AUs into four ninths of its ring (12 at
// 13 programs) and then headers alone. The other programs' backlog then keeps the drain busy, so that with
// drain_ready high it still reads each program's words some way behind their writes.
typedef struct {
  string name;
  path_packet_t first[$];
  path_packet_t second[$];
  int clean;
  bit clean_lead;
  bit fill_first;
  int rounds;
  int pulse;
} path_scene_t;

localparam int PATH_HELD = 0;
localparam int PATH_READY = 1;

localparam int PATH_CLEAN_READY = 0;
localparam int PATH_CLEAN_ALWAYS = 1;

// With the drain running, the other programs hold at least this many packets when a scene starts, the backlog
// that the fill leaves at 13 programs. Smaller rings fill in fewer rounds, and the drain would otherwise catch up
// within a few rounds at 48 programs.
localparam int PATH_BACKLOG = 34;

// A full ring's room at the restarts stays where the fill left it until the drain comes round to the program,
// and a few words more or less decide whether the scene builds its case. A scene that misses its needs is
// built again with the fill's AUs cut by PATH_TRIM bytes more each time, up to PATH_TRIES times.
localparam int PATH_TRIES = 8;
localparam int PATH_TRIM = 7;

// Packets of one round: a clean packet if the scene has them, and one packet of each of the two programs
task automatic queue_path_round(path_scene_t setting, int drain, int chosen[2], path_packet_t packets[2], int round,
                                ref int clean_next);
  bit clean;
  clean = setting.clean == PATH_CLEAN_ALWAYS || (setting.clean == PATH_CLEAN_READY && drain == PATH_READY);
  if (clean) begin
    do
      clean_next = (clean_next + 1) % programs;
    while (clean_next == chosen[0] || clean_next == chosen[1]);
  end
  if (clean && setting.clean_lead)
    queue_path_packet(clean_next, plain_start(), 0);
  for (int k = 0; k < 2; k++)
    queue_path_packet(chosen[k], packets[k], 2 * round + k);
  if (clean && !setting.clean_lead)
    queue_path_packet(clean_next, plain_start(), 0);
endtask

// The block must take every beat, and once the drain runs again every word must leave and the events go quiet
// within SETTLE_BOUND cycles. The model compares each AU's bytes with the drain image at its decode-start.
task automatic path_scene(path_scene_t setting, int drain, int trim, output string name);
  int chosen[2];
  int clean_next;
  int fill;
  int plain_units;
  int overflows_before;
  int discards_before;
  longint stimulus_end;

  name = {setting.name, drain == PATH_HELD ? "_held" : "_ready"};
  chosen[0] = scene_program(0, programs - 1);
  chosen[1] = scene_program(0, programs - 1, chosen[0]);
  clean_next = 0;
  wait_quiet(100);
  model.allow_ring_overflow = 1;
  overflows_before = model.ring_overflows;
  discards_before = model.stream_discards;

  // Fill with the drain held, then a pause in which the ingress FIFO empties
  drain_hold = 1;
  fill = 256 * (256 / programs) / 170 + 6;
  plain_units = 256 * (256 / programs) * 4 / 9 / 179;
  for (int round = 0; round < fill; round++) begin
    path_packet_t packets[2];
    int full;
    full = setting.fill_first ? 0 : 1;
    if (trim == 0)
      packets[full] = path_packet('{HEADER_ES_START}, 1);
    else
      packets[full] = path_packet('{HEADER_ES_START + trim}, 1, 0, 0, trim - 1);
    packets[1 - full] = round < plain_units ? plain_start() : header_alone();
    keep_fed(36);
    queue_path_round(setting, drain, chosen, packets, round, clean_next);
  end

  // Backlog of the other programs
  if (drain == PATH_READY)
    for (int packet = fill; packet < PATH_BACKLOG; packet++) begin
      do
        clean_next = (clean_next + 1) % programs;
      while (clean_next == chosen[0] || clean_next == chosen[1]);
      keep_fed(36);
      queue_path_packet(clean_next, plain_start(), 0);
    end
  wait_ingress();
  wait_core(200);

  // The scene itself
`ifdef CPB_PROBES
  probes.clear_readbacks();
  probes.clear_rewinds();
`endif
  drain_hold = drain == PATH_HELD;
  drain_pulse_period = drain == PATH_HELD ? setting.pulse : 0;
  start_watch();
  for (int round = 0; round < setting.rounds; round++) begin
    path_packet_t packets[2];
    packets[0] = setting.first[round % setting.first.size()];
    packets[1] = setting.second[round % setting.second.size()];
    keep_fed(36);
    queue_path_round(setting, drain, chosen, packets, fill + round, clean_next);
  end
  stimulus_end = core_cycles;
  wait_ingress();
  ingress_watch = 0;
  expect_line_rate(name);
  $display("FIGURE in_beats_per_cycle_%s %0.4f", name, real'(watch_accepted) / real'(watch_valid));
`ifdef CPB_PROBES
  $display("%s: %0d read-backs, %0d within 10 beats of another program's, %0d third in 11 beats, %0d restarts behind an open read, %0d restarts within two words of full, %0d clean beats behind three reads, packer front held %0d cycles, %s",
           name, probes.readbacks, probes.readbacks_behind, probes.readback_triples, probes.restarts_behind_read,
           probes.restarts_near_full, probes.clean_after_triple, probes.front_held, probes.wait_counts());
`endif

  // Every word leaves and the events go quiet
  drain_hold = 0;
  drain_pulse_period = 0;
  while (core_cycles - drain_last_cycle < 300 || core_cycles - evt_last_cycle < 300) begin
    @(posedge core_clk);
    if (core_cycles - stimulus_end > SETTLE_BOUND) begin
      rule_failed($sformatf("progress rule broken (%s): drain or events still moving %0d cycles after the stimulus ended",
                            name, SETTLE_BOUND));
      break;
    end
  end

  // One more AU start for each program ends its open AU, and every AU is then due, so that the decode-starts that
  // follow an AU which a ring overflow took without an event of its own tell the model which one it was. The
  // closing AU stays open, so an AU just before it that went that way shows only in the offset and counter.
  foreach (chosen[k])
    queue_path_packet(chosen[k], plain_start(), 0);
  wait_quiet(300);
  release_all();
  explain_waiting_overflows(chosen);
  model.check_settled(0);
  $display("%s: programs %0d and %0d, %0d rounds after %0d to fill with AUs cut by %0d bytes, %0d ring overflows, %0d discontinuities",
           name, chosen[0], chosen[1], setting.rounds, fill, trim, model.ring_overflows - overflows_before,
           model.stream_discards - discards_before);
endtask

// Counts that the probes must see in a scene, so that a scene that no longer builds its case fails
typedef struct {
  int restarts_behind;
  int restarts_full;
  int behind;
  int triples;
  int clean;
  int readbacks;
} path_needs_t;

function automatic bit path_needs_met(path_needs_t need);
`ifdef CPB_PROBES
  return probes.readbacks >= need.readbacks && probes.restarts_behind_read >= need.restarts_behind &&
         probes.restarts_near_full >= need.restarts_full && probes.readbacks_behind >= need.behind &&
         probes.readback_triples >= need.triples && probes.clean_after_triple >= need.clean;
`else
  return 1;
`endif
endfunction

task automatic run_path_scene(path_scene_t setting, path_needs_t needs[2]);
  for (int drain = PATH_HELD; drain <= PATH_READY; drain++) begin
    string name;
    for (int attempt = 0; attempt < PATH_TRIES; attempt++) begin
      release_all();
      path_scene(setting, drain, PATH_TRIM * attempt, name);
      if (path_needs_met(needs[drain]))
        break;
      if (attempt < PATH_TRIES - 1)
        $display("%s: scene needs missed with the fill's AUs cut by %0d bytes, built again", name,
                 PATH_TRIM * attempt);
    end
`ifdef CPB_PROBES
    require($sformatf("read-backs (%s)", name), probes.readbacks, needs[drain].readbacks);
    require($sformatf("restarts behind another program's open read (%s)", name), probes.restarts_behind_read,
            needs[drain].restarts_behind);
    require($sformatf("restarts within two words of full (%s)", name), probes.restarts_near_full,
            needs[drain].restarts_full);
    require($sformatf("read-backs within 10 beats of another program's (%s)", name), probes.readbacks_behind,
            needs[drain].behind);
    require($sformatf("three read-backs in 11 beats (%s)", name), probes.readback_triples, needs[drain].triples);
    require($sformatf("clean beats behind three read-backs (%s)", name), probes.clean_after_triple,
            needs[drain].clean);
`endif
  end
endtask

// A discontinuity beat that starts the next AU takes a second pass in the plan's design when the bytes below S
// must come back while another read is open, or when the ring is within two words of full. The restart program's
// ring is full, and each of its AUs begins with a short AU and a header alone before the packet that breaks its
// counter. The other program's bad header discards its own short AU on the beat right before that restart.
task automatic check_second_pass();
  path_scene_t setting;
  path_needs_t needs[2];
  setting.name = "second_pass";
  setting.first = '{short_start(), header_alone(), bad_header()};
  setting.second = '{short_start(), header_alone(), restart()};
  setting.clean = PATH_CLEAN_READY;
  setting.clean_lead = 1;
  setting.fill_first = 0;
  setting.rounds = 400;
  setting.pulse = DRAIN_PULSE;
  needs[PATH_HELD] = '{restarts_behind: 40, restarts_full: 4, behind: 0, triples: 0, clean: 0, readbacks: 100};
  needs[PATH_READY] = '{restarts_behind: 3, restarts_full: 0, behind: 0, triples: 0, clean: 0, readbacks: 10};
  run_path_scene(setting, needs);
endtask

// As above, with a packet of a clean program after each pair. The bad header's read, the restart's read and a read
// of the restarted AU's overflow come within 11 beats, and the clean program's beat follows them.
task automatic check_queued_reads();
  path_scene_t setting;
  path_needs_t needs[2];
  setting.name = "queued_reads";
  setting.first = '{short_start(), header_alone(), bad_header()};
  setting.second = '{short_start(), header_alone(), restart()};
  setting.clean = PATH_CLEAN_ALWAYS;
  setting.clean_lead = 0;
  setting.fill_first = 0;
  setting.rounds = 300;
  setting.pulse = DRAIN_PULSE;
  needs[PATH_HELD] = '{restarts_behind: 0, restarts_full: 0, behind: 40, triples: 15, clean: 5, readbacks: 100};
  needs[PATH_READY] = '{restarts_behind: 0, restarts_full: 0, behind: 3, triples: 0, clean: 0, readbacks: 10};
  run_path_scene(setting, needs);
endtask

// A full ring whose packets alternate between an AU that starts at byte 181 and one at byte 100, each with its
// PTS, so that the second packet overflows the AU from the first and then its own. The other program's restart
// follows it and makes the third read-back. The held drain takes a word every 24 cycles, since at 48 the full
// ring's room often stays inside the word holding S, which needs no read-back.
task automatic check_three_reads();
  path_scene_t setting;
  path_needs_t needs[2];
  setting.name = "three_reads";
  setting.first = '{path_packet('{181}, 1), path_packet('{100}, 1)};
  setting.second = '{header_alone(), restart(), header_alone(), restart(), header_alone(), path_packet('{6})};
  setting.clean = PATH_CLEAN_READY;
  setting.clean_lead = 1;
  setting.fill_first = 1;
  setting.rounds = 160;
  setting.pulse = DRAIN_PULSE / 2;
  needs[PATH_HELD] = '{restarts_behind: 0, restarts_full: 0, behind: 20, triples: 8, clean: 0, readbacks: 100};
  needs[PATH_READY] = '{restarts_behind: 0, restarts_full: 0, behind: 0, triples: 0, clean: 0, readbacks: 10};
  run_path_scene(setting, needs);
endtask

task automatic test_rewind_paths();
  start_up('1);
  minimum_packets = 4500;
  check_second_pass();
  check_queued_reads();
  check_three_reads();
  release_all();
  settle_and_check();
endtask

// We give each test an initial block of its own, started by run_test, so that each one is a C++ function of its own
// in Verilator's model. One block that called every test compiled for longer than the bench check allows.
bit test_started;

`define CPB_TEST(NAME, TEST) \
  initial begin \
    wait (test_started); \
    if (test_name == NAME) begin \
      TEST(); \
      finish_run(); \
    end \
  end

`CPB_TEST("workload", test_workload)
`CPB_TEST("backpressure", test_backpressure)
`CPB_TEST("discontinuity", test_discontinuity)
`CPB_TEST("overflow", test_overflow)
`CPB_TEST("descriptors", test_descriptors)
`CPB_TEST("malformed", test_malformed)
`CPB_TEST("stc", test_stc)
`CPB_TEST("reset_core", test_reset_core)
`CPB_TEST("reset_ahb", test_reset_ahb)
`CPB_TEST("reset_stc", test_reset_stc)
`CPB_TEST("reset_all", test_reset_all)
`CPB_TEST("latency", test_latency)
`CPB_TEST("underflow_mark", test_underflow_mark)
`CPB_TEST("rewind", test_rewind)
`CPB_TEST("underflow_discard", test_underflow_discard)
`CPB_TEST("underflow_two_discards", test_underflow_two_discards)
`CPB_TEST("underflow_order", test_underflow_order)
`CPB_TEST("duplicates", test_duplicates)
`CPB_TEST("rewind_paths", test_rewind_paths)
`CPB_TEST("third_repeated", test_third_repeated)

`undef CPB_TEST

task automatic run_test();
  case (test_name)
    "workload", "backpressure", "discontinuity", "overflow", "descriptors", "malformed", "stc", "reset_core",
      "reset_ahb", "reset_stc", "reset_all", "latency", "underflow_mark", "rewind", "underflow_discard",
      "underflow_two_discards", "underflow_order", "duplicates", "rewind_paths", "third_repeated":
      test_started = 1;
    default: begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  endcase
endtask
