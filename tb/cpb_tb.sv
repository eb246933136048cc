// Self-checking top-level testbench of the coded picture buffer
`timescale 1ns / 1ps

module cpb_tb;
  import cpb_stim_pkg::*;
  import cpb_ref_pkg::*;

  // Clocks and resets
  localparam real HCLK_PERIOD = 2.0;
  localparam real STC_PERIOD = 37.037;
  localparam real RESET_MIN_NS = 1000.0;

  real core_period = 0.851;

  logic core_clk = 0;
  logic hclk = 0;
  logic stc_clk = 0;
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic stc_rst_n = 0;

  // Ports of the block
  logic in_valid = 0;
  wire in_ready;
  logic in_sop = 0;
  logic in_eop = 0;
  logic [5:0] in_program = 0;
  logic [127:0] in_data = 0;

  wire drain_valid;
  logic drain_ready = 0;
  wire [5:0] drain_program;
  wire [27:0] drain_offset;
  wire [3:0] drain_first;
  wire [3:0] drain_last;
  wire [127:0] drain_data;

  wire evt_valid;
  logic evt_ready = 0;
  wire [1:0] evt_kind;
  wire [5:0] evt_program;
  wire [127:0] evt_desc;

  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 0;
  logic [2:0] hburst = 0;
  logic [3:0] hprot = 0;
  logic [31:0] hwdata = 0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  cpb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .stc_clk(stc_clk),
    .stc_rst_n(stc_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_program(in_program),
    .in_data(in_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_program(drain_program),
    .drain_offset(drain_offset),
    .drain_first(drain_first),
    .drain_last(drain_last),
    .drain_data(drain_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_kind(evt_kind),
    .evt_program(evt_program),
    .evt_desc(evt_desc),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_PROGRAMS = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_STC_LOAD = 12'h010;
  localparam bit [11:0] REG_DROP_TAG = 12'h080;
  localparam bit [11:0] REG_DROP_SYNC = 12'h084;
  localparam bit [11:0] REG_DROP_FRAMING = 12'h088;
  localparam bit [11:0] REG_DROP_DISABLED = 12'h08C;
  localparam bit [31:0] ID_VALUE = 32'h4350_4201;

  function automatic bit [11:0] reg_stc_base_low(int n);
    return 12'(12'h020 + 8 * n);
  endfunction

  function automatic bit [11:0] reg_stc_base_high(int n);
    return 12'(12'h024 + 8 * n);
  endfunction

  function automatic bit [11:0] reg_stc_now_low(int n);
    return 12'(12'h060 + 8 * n);
  endfunction

  function automatic bit [11:0] reg_stc_now_high(int n);
    return 12'(12'h064 + 8 * n);
  endfunction

  function automatic bit [11:0] reg_program_config(int p);
    return 12'(12'h100 + 4 * p);
  endfunction

  function automatic bit [11:0] reg_program_units(int p);
    return 12'(12'h400 + 16 * p);
  endfunction

  function automatic bit [11:0] reg_program_errors(int p);
    return 12'(12'h404 + 16 * p);
  endfunction

  function automatic bit [11:0] reg_program_held(int p);
    return 12'(12'h408 + 16 * p);
  endfunction

  function automatic bit [11:0] reg_program_offset(int p);
    return 12'(12'h40C + 16 * p);
  endfunction

  // Bench state
  cpb_model model;
  random_source random;
  program_source sources[MAX_PROGRAMS];
  program_config_t hclk_config[MAX_PROGRAMS];
  int programs = 0;
  string test_name;
  bit trace = 0;
  bit trace_drain = 0;
  int bench_errors = 0;
  longint core_cycles = 0;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // A broken rule of the interface, reported now and as an $error at the end of the run
  string rule_failures[$];

  function automatic void rule_failed(string message);
    fail(message);
    rule_failures.push_back($sformatf("%0.1f ns: %s", $realtime, message));
  endfunction

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    #0.13;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.41;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #1.7;
    forever #(STC_PERIOD / 2.0) stc_clk = ~stc_clk;
  end

  // ---------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------

  typedef struct {
    bit sop;
    bit eop;
    bit [5:0] tag;
    bit [127:0] data;
    int gap;
  } beat_t;

  beat_t beat_queue[$];
  bit ingress_offering = 0;
  int ingress_idle = 0;
  bit ingress_flush = 0;
  longint in_accepted = 0;
  longint in_valid_cycles = 0;
  bit in_count_enable = 0;

  // Packets that follow the previous one with no idle cycle, of the same program or of another
  longint last_eop_cycle = 0;
  int last_packet_tag = -1;
  int back_to_back_same = 0;
  int back_to_back_other = 0;

  always @(posedge core_clk) begin
    if (in_valid && in_ready && core_rst_n) begin
      if (in_sop && last_eop_cycle == core_cycles - 1) begin
        if (int'(in_program) == last_packet_tag)
          back_to_back_same++;
        else
          back_to_back_other++;
      end
      if (in_sop)
        last_packet_tag = int'(in_program);
      if (in_eop)
        last_eop_cycle = core_cycles;
      model.accept_beat(in_sop, in_eop, int'(in_program), in_data);
      if (in_count_enable)
        in_accepted++;
      void'(beat_queue.pop_front());
      ingress_offering = 0;
      ingress_idle = 0;
    end
    if (in_valid && core_rst_n && in_count_enable)
      in_valid_cycles++;
  end

  // Inputs change on the falling edge, so that no flop behind a clock gate sees them at its own edge
  always @(negedge core_clk) begin
    if (ingress_flush) begin
      beat_queue.delete();
      ingress_offering = 0;
      ingress_flush = 0;
    end
    if (!ingress_offering && beat_queue.size() > 0) begin
      if (ingress_idle >= beat_queue[0].gap)
        ingress_offering = 1;
      else
        ingress_idle++;
    end

    in_valid = ingress_offering;
    if (ingress_offering) begin
      in_sop = beat_queue[0].sop;
      in_eop = beat_queue[0].eop;
      in_program = beat_queue[0].tag;
      in_data = beat_queue[0].data;
    end else begin
      in_sop = 1'(random.next());
      in_eop = 1'(random.next());
      in_program = 6'(random.next());
      in_data = {random.next(), random.next(), random.next(), random.next()};
    end
  end

  // Twelve beats of one packet, with noise in lanes 12 to 15 of the last
  task automatic queue_packet(int tag, packet_t packet, int gap = 0);
    for (int beat = 0; beat < PACKET_BEATS; beat++) begin
      beat_t item;
      item.sop = beat == 0;
      item.eop = beat == PACKET_BEATS - 1;
      item.tag = 6'(tag);
      item.gap = beat == 0 ? gap : 0;
      for (int lane = 0; lane < 16; lane++)
        item.data[8 * lane +: 8] = beat * 16 + lane < PACKET_BYTES ? packet[beat * 16 + lane] : 8'(random.next());
      beat_queue.push_back(item);
    end
  endtask

  task automatic queue_beat(bit sop, bit eop, int tag, bit [127:0] data, int gap = 0);
    beat_t item;
    item.sop = sop;
    item.eop = eop;
    item.tag = 6'(tag);
    item.data = data;
    item.gap = gap;
    beat_queue.push_back(item);
  endtask

  task automatic send_packet(int p, int gap = 0);
    packet_t packet;
    sources[p].next_packet(packet);
    queue_packet(p, packet, gap);
  endtask

  // ---------------------------------------------------------------
  // Drain and event sinks
  // ---------------------------------------------------------------

  int drain_ready_percent = 100;
  bit drain_hold = 0;
  bit drain_alternate = 0;
  int evt_ready_percent = 100;
  bit evt_hold = 0;

  // With the drain held, take one word every so many cycles
  int drain_pulse_period = 0;

  // A memory writer that pauses once at the first word of one program that goes back, as after a rewind
  int drain_pause_program = -1;
  int drain_pause_cycles = 0;
  longint drain_pause_until = 0;
  logic [27:0] drain_pause_last = 0;

  bit drain_was_waiting = 0;
  logic [5:0] drain_last_program = 0;
  logic [27:0] drain_last_offset = 0;
  logic [3:0] drain_last_first = 0;
  logic [3:0] drain_last_last = 0;
  logic [127:0] drain_last_data = 0;
  bit evt_was_waiting = 0;
  bit evt_was_valid = 0;
  longint evt_offered = 0;
  logic [1:0] evt_last_kind = 0;
  logic [5:0] evt_last_program = 0;
  logic [127:0] evt_last_desc = 0;

  longint drain_last_cycle = 0;
  longint evt_last_cycle = 0;
  int core_reset_age = 0;

  function automatic bit lanes_equal(logic [127:0] left, logic [127:0] right, logic [3:0] first, logic [3:0] last);
    for (int lane = 0; lane < 16; lane++)
      if (lane >= first && lane <= last && left[8 * lane +: 8] !== right[8 * lane +: 8])
        return 0;
    return 1;
  endfunction

  always @(posedge core_clk) begin
    core_cycles++;
    model.cycle = core_cycles;

    if (!core_rst_n)
      core_reset_age++;
    else
      core_reset_age = 0;

    // Quiet outputs while the core is in reset
    if (core_reset_age >= 4) begin
      if (in_ready !== 1'b0)
        fail("in_ready is not low in core reset");
      if (drain_valid !== 1'b0)
        fail("drain_valid is not low in core reset");
      if (evt_valid !== 1'b0)
        fail("evt_valid is not low in core reset");
    end
    if (core_rst_n && $isunknown({in_ready, drain_valid, evt_valid}))
      fail("unknown ready or valid on a core port");

    // Valid holds with its payload until taken, except drain lanes outside the range
    if (core_rst_n && drain_was_waiting &&
        (drain_valid !== 1'b1 || drain_program !== drain_last_program || drain_offset !== drain_last_offset ||
         drain_first !== drain_last_first || drain_last !== drain_last_last ||
         !lanes_equal(drain_data, drain_last_data, drain_first, drain_last)))
      fail("drain word changed or withdrawn before it was taken");
    if (core_rst_n && evt_was_waiting &&
        (evt_valid !== 1'b1 || evt_kind !== evt_last_kind || evt_program !== evt_last_program ||
         evt_desc !== evt_last_desc))
      fail("event changed or withdrawn before it was taken");
    drain_was_waiting = core_rst_n && drain_valid && !drain_ready;
    drain_last_program = drain_program;
    drain_last_offset = drain_offset;
    drain_last_first = drain_first;
    drain_last_last = drain_last;
    drain_last_data = drain_data;
    evt_was_waiting = core_rst_n && evt_valid && !evt_ready;
    if (core_rst_n && evt_valid && !evt_was_valid)
      evt_offered = core_cycles;
    evt_was_valid = core_rst_n && evt_valid;
    evt_last_kind = evt_kind;
    evt_last_program = evt_program;
    evt_last_desc = evt_desc;

    if (core_rst_n && drain_valid && drain_ready) begin
      if (trace_drain)
        $display("trace %0d: drain program %0d word 0x%07h lanes %0d to %0d", core_cycles, drain_program,
                 drain_offset, drain_first, drain_last);
      model.drain_word(int'(drain_program), drain_offset, drain_first, drain_last, drain_data);
      drain_last_cycle = core_cycles;
      if (int'(drain_program) == drain_pause_program)
        drain_pause_last = drain_offset;
    end
    if (core_rst_n && evt_valid && evt_ready) begin
      if (trace)
        $display("trace %0d: event %0d program %0d start 0x%08h length %0d DTS 0x%09h PTS 0x%09h flags %b%b",
                 core_cycles, evt_kind, evt_program, evt_desc[31:0], evt_desc[59:32], evt_desc[92:60],
                 evt_desc[125:93], evt_desc[127], evt_desc[126]);
      model.take_event(evt_kind, int'(evt_program), evt_desc);
      model.order_event(evt_kind, int'(evt_program), evt_offered);
      evt_last_cycle = core_cycles;
    end
  end

  always @(negedge core_clk) begin
    if (drain_pause_program >= 0 && core_rst_n && drain_valid && int'(drain_program) == drain_pause_program &&
        drain_offset < drain_pause_last) begin
      drain_pause_until = core_cycles + drain_pause_cycles;
      drain_pause_program = -1;
    end
    if (drain_alternate)
      drain_ready = !drain_ready;
    else
      drain_ready = !drain_hold && random.chance(drain_ready_percent);
    if (drain_hold && drain_pulse_period > 0 && core_cycles % drain_pulse_period == 0)
      drain_ready = 1;
    if (core_cycles < drain_pause_until)
      drain_ready = 0;
    evt_ready = !evt_hold && random.chance(evt_ready_percent);
  end

  // ---------------------------------------------------------------
  // AHB-Lite master, with a second slave on the same bus
  // ---------------------------------------------------------------

  typedef struct {
    int id;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0] size;
    bit other;
  } ahb_request_t;

  typedef struct {
    bit response;
    bit [31:0] data;
    bit aborted;
  } ahb_result_t;

  ahb_request_t ahb_queue[$];
  ahb_result_t ahb_results[int];
  int ahb_next_id = 0;
  bit address_busy = 0;
  bit data_busy = 0;
  ahb_request_t address_request;
  ahb_request_t data_request;
  bit error_first_cycle = 0;
  logic bus_data_ours = 0;
  logic bus_data_other = 0;
  logic other_ready = 1;
  int other_waits = 0;
  int hreset_age = 0;
  int edges_since_release = 0;

  assign hready = bus_data_ours ? hreadyout : bus_data_other ? other_ready : 1'b1;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_age++;
      edges_since_release = 0;
    end else begin
      hreset_age = 0;
      edges_since_release++;
    end
    if (hreset_age >= 4 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
      fail("hreadyout, hresp or hrdata not at rest in AHB reset");
    if (hresetn && $isunknown({hreadyout, hresp}))
      fail("unknown hreadyout or hresp");

    if (!hresetn) begin
      while (ahb_queue.size() > 0) begin
        ahb_request_t dropped;
        dropped = ahb_queue.pop_front();
        ahb_results[dropped.id].aborted = 1;
        ahb_results[dropped.id].response = 1;
      end
      if (address_busy) begin
        ahb_results[address_request.id].aborted = 1;
        ahb_results[address_request.id].response = 1;
      end
      if (data_busy) begin
        ahb_results[data_request.id].aborted = 1;
        ahb_results[data_request.id].response = 1;
      end
      address_busy = 0;
      data_busy = 0;
      error_first_cycle = 0;
    end else if (hready) begin
      if (data_busy) begin
        ahb_result_t result;
        result.aborted = 0;
        result.response = data_request.other ? 1'b0 : hresp;
        result.data = data_request.other ? 32'h0 : hrdata;
        if (!data_request.other && hresp && !error_first_cycle)
          fail("ERROR response without its first cycle");
        if (!data_request.other && $isunknown(hrdata) && !data_request.write && !hresp)
          fail($sformatf("unknown read data from 0x%03h", data_request.address));
        ahb_results[data_request.id] = result;
      end
      data_busy = address_busy;
      data_request = address_request;
      error_first_cycle = 0;
      // The slave takes its first address phase at the third rising edge after its reset ends
      if (ahb_queue.size() > 0 && edges_since_release >= 2) begin
        address_request = ahb_queue.pop_front();
        address_busy = 1;
      end else begin
        address_busy = 0;
      end
      other_waits = random.chance(30) ? random.range(1, 2) : 0;
    end else begin
      if (bus_data_ours && hresp)
        error_first_cycle = 1;
      if (bus_data_ours && !hresp && error_first_cycle)
        fail("ERROR response withdrawn in its second cycle");
      if (other_waits > 0)
        other_waits--;
    end
  end

  always @(negedge hclk) begin
    bus_data_ours = data_busy && !data_request.other;
    bus_data_other = data_busy && data_request.other;
    other_ready = other_waits == 0;
    hsel = address_busy && !address_request.other;
    htrans = address_busy ? 2'b10 : 2'b00;
    haddr = address_busy ? address_request.address : 12'(random.next());
    hwrite = address_busy ? address_request.write : 1'(random.next());
    hsize = address_busy ? address_request.size : 3'(random.next());
    hburst = 3'(random.next());
    hprot = 4'(random.next());
    hwdata = data_busy ? data_request.data : random.next();
  end

  function automatic int ahb_push(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                                  bit other = 0);
    ahb_request_t request;
    request.id = ahb_next_id++;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.other = other;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_result_t result);
    int waited;
    waited = 0;
    while (!ahb_results.exists(id)) begin
      @(posedge hclk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("AHB transfer %0d never completed", id));
        finish_run();
      end
    end
    result = ahb_results[id];
    ahb_results.delete(id);
  endtask

  task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                            output bit response, input bit [2:0] size = 3'd2);
    ahb_result_t result;
    ahb_wait(ahb_push(write, address, data, size), result);
    read_data = result.data;
    response = result.response;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit response;
    ahb_access(1, address, data, unused, response);
    if (response)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit response;
    ahb_access(0, address, 0, data, response);
    if (response)
      fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF,
                                 string what = "");
    bit [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value & mask,
                     expected & mask));
  endtask

  // ---------------------------------------------------------------
  // STC edges
  // ---------------------------------------------------------------

  longint stc_edges = 0;

  always @(posedge stc_clk) begin
    stc_edges++;
    model.stc.edges = stc_edges;
  end

  // ---------------------------------------------------------------
  // Configuration and STC tasks
  // ---------------------------------------------------------------

  bit [32:0] stc_base_words[4] = '{default: 0};
  int stc_extension_words[4] = '{default: 0};

  function automatic bit [31:0] config_word(program_config_t value);
    return {17'd0, 11'(value.cap), value.stc_select, value.codec, value.enable};
  endfunction

  // A write that gets ERROR changes nothing, and the core copy follows a few cycles after the write
  task automatic configure(int p, bit enable, bit codec = 0, int stc_select = 0, int cap = 0);
    program_config_t value;
    bit [31:0] unused;
    bit response;
    value.enable = enable;
    value.codec = codec;
    value.stc_select = 2'(stc_select);
    value.cap = cap;
    ahb_access(1, reg_program_config(p), config_word(value), unused, response);
    if (response) begin
      fail($sformatf("PROG_CFG %0d write got ERROR", p));
      return;
    end
    hclk_config[p] = value;
    model.apply_settings(p, value);
  endtask

  // After a reset the core holds every program disabled until the resend from the hclk copies is over
  task automatic wait_resend();
    bit [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
      if (tries > 500) begin
        fail($sformatf("STATUS still 0x%08h long after the resets", status));
        finish_run();
      end
    end while (status[2:0] != 0);
    for (int p = 0; p < programs; p++)
      model.apply_settings(p, hclk_config[p]);
  endtask

  // Base and extension words back to back, then one load of the STCs in mask
  task automatic load_stc(bit [3:0] mask, bit [32:0] base[4], int extension[4]);
    int ids[$];
    for (int n = 0; n < 4; n++)
      if (mask[n]) begin
        ids.push_back(ahb_push(1, reg_stc_base_low(n), base[n][31:0]));
        ids.push_back(ahb_push(1, reg_stc_base_high(n), {7'd0, 9'(extension[n]), 15'd0, base[n][32]}));
        stc_base_words[n] = base[n];
        stc_extension_words[n] = extension[n];
      end
    foreach (ids[i]) begin
      ahb_result_t result;
      ahb_wait(ids[i], result);
      if (result.response)
        fail("STC_BASE write got ERROR");
    end
    write_register(REG_STC_LOAD, {28'd0, mask});
    for (int n = 0; n < 4; n++)
      if (mask[n]) begin
        model.stc.start(n, base[n], extension[n], 0, 8);
        if (trace)
          $display("trace %0d: STC %0d load 0x%09h extension %0d at edge %0d", core_cycles, n, base[n],
                   extension[n], model.stc.edges);
      end
  endtask

  task automatic load_one_stc(int n, bit [32:0] base, int extension = 0);
    bit [32:0] bases[4];
    int extensions[4];
    bases = '{default: 0};
    extensions = '{default: 0};
    bases[n] = base;
    extensions[n] = extension;
    load_stc(4'(1 << n), bases, extensions);
  endtask

  // Wait until the core has every STC, then check the copies against the loads
  task automatic wait_stc_arrived();
    bit [31:0] high;
    for (int n = 0; n < 4; n++) begin
      int tries;
      tries = 0;
      do begin
        read_register(reg_stc_now_high(n), high);
        tries++;
        if (tries > 400) begin
          fail($sformatf("STC %0d never arrived in the core", n));
          return;
        end
      end while (!high[31]);
      check_stc_now(n);
    end
  endtask

  // The low word is read twice, so that a step between the reads shows
  task automatic check_stc_now(int n);
    bit [31:0] high;
    bit [31:0] low;
    bit [31:0] again;
    int tries;
    tries = 0;
    do begin
      read_register(reg_stc_now_low(n), low);
      read_register(reg_stc_now_high(n), high);
      read_register(reg_stc_now_low(n), again);
      tries++;
    end while (again != low && tries < 3);
    if (!model.stc.may_read(n, {high[0], low}, 12))
      fail($sformatf("STC %0d reads 0x%09h in the core, expected near 0x%09h", n, {high[0], low},
                     model.stc.estimate(n)));
  endtask

  // ---------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ingress(int limit = 100000);
    int waited;
    waited = 0;
    while (beat_queue.size() > 0 || ingress_offering) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingress stalled with %0d beats queued", beat_queue.size()));
        finish_run();
      end
    end
  endtask

  // Until neither drain nor events have moved for a while, counted from the call at the earliest
  task automatic wait_quiet(int quiet = 300, int limit = 200000);
    longint start;
    int waited;
    wait_ingress();
    start = core_cycles;
    waited = 0;
    while (core_cycles - start < quiet || core_cycles - drain_last_cycle < quiet ||
           core_cycles - evt_last_cycle < quiet) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("drain or events never went quiet");
        finish_run();
      end
    end
  endtask

  // Keep the ingress queue fed by a packet chooser
  task automatic keep_fed(int depth = 24);
    while (beat_queue.size() >= depth)
      @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------
  // Resets, each at least the minimum length and moved away from the rising edges
  // ---------------------------------------------------------------

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 0;
    ingress_flush = 1;
    model.reset_core();
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    #(RESET_MIN_NS);
    release_core_reset();
  endtask

  task automatic assert_ahb_reset();
    @(negedge hclk);
    hresetn = 0;
  endtask

  // The hclk copies clear, and the zeroed configuration words go to the core
  task automatic release_ahb_reset();
    @(negedge hclk);
    hresetn = 1;
    for (int n = 0; n < 4; n++) begin
      stc_base_words[n] = 0;
      stc_extension_words[n] = 0;
    end
    for (int p = 0; p < MAX_PROGRAMS; p++) begin
      hclk_config[p].enable = 0;
      hclk_config[p].codec = 0;
      hclk_config[p].stc_select = 0;
      hclk_config[p].cap = 0;
    end
  endtask

  task automatic ahb_reset_pulse();
    assert_ahb_reset();
    #(RESET_MIN_NS);
    release_ahb_reset();
  endtask

  task automatic assert_stc_reset();
    @(negedge stc_clk);
    stc_rst_n = 0;
  endtask

  task automatic release_stc_reset();
    @(negedge stc_clk);
    stc_rst_n = 1;
    for (int n = 0; n < 4; n++)
      model.stc.start(n, 0, 0, 0, 6);
  endtask

  task automatic stc_reset_pulse();
    assert_stc_reset();
    #(RESET_MIN_NS);
    release_stc_reset();
  endtask

  // Every domain together
  task automatic reset_everything();
    fork
      core_reset_pulse();
      ahb_reset_pulse();
      stc_reset_pulse();
    join
  endtask

  // ---------------------------------------------------------------
  // Register checks against the model
  // ---------------------------------------------------------------

  task automatic check_counters();
    expect_register(REG_DROP_TAG, 32'(model.drop_tag), 32'hFFFF, "DROP_TAG");
    expect_register(REG_DROP_SYNC, 32'(model.drop_sync), 32'hFFFF, "DROP_SYNC");
    expect_register(REG_DROP_FRAMING, 32'(model.drop_framing), 32'hFFFF, "DROP_FRAMING");
    expect_register(REG_DROP_DISABLED, 32'(model.drop_disabled), 32'hFFFF, "DROP_DISABLED");
    for (int p = 0; p < programs; p++) begin
      program_state state;
      bit [31:0] value;
      int saturated;
      int overflows;
      int sure;
      state = model.programs[p];
      read_register(reg_program_errors(p), value);
      if (value[7:0] != 8'(state.continuity_errors > 255 ? 255 : state.continuity_errors))
        fail($sformatf("program %0d counts %0d continuity errors, expected %0d", p, value[7:0],
                       state.continuity_errors));
      overflows = state.overflows + state.silent_losses + state.silent_discards;
      sure = overflows - state.unsure_discards;
      if (overflows > 255)
        overflows = 255;
      if (sure > 255)
        sure = 255;
      if (value[15:8] < 8'(sure) || (!model.allow_ring_overflow && value[15:8] > 8'(overflows)))
        fail($sformatf("program %0d counts %0d overflows, %0d seen and %0d inferred, %0d of them unsure", p,
                       value[15:8], state.overflows, state.silent_losses + state.silent_discards,
                       state.unsure_discards));
      if (value[23:16] != 8'(state.underflows > 255 ? 255 : state.underflows))
        fail($sformatf("program %0d counts %0d underflows, %0d seen", p, value[23:16], state.underflows));
      read_register(reg_program_units(p), value);
      saturated = state.units_done - state.units_lost > 65535 ? 65535 : state.units_done - state.units_lost;
      if (value[15:0] != saturated)
        fail($sformatf("program %0d counts %0d access units, expected %0d (%0d lost)", p, value[15:0],
                       state.units_done - state.units_lost, state.units_lost));
      read_register(reg_program_held(p), value);
      if (value[10:0] != 11'(model.held(p)))
        fail($sformatf("program %0d holds %0d descriptors, expected %0d", p, value[10:0], model.held(p)));
      read_register(reg_program_offset(p), value);
      if (value != model.write_offset(p))
        fail($sformatf("program %0d write offset 0x%08h, expected 0x%08h", p, value, model.write_offset(p)));
    end
  endtask

  // Ring overflows of the given programs that came while their records waited, from the offset and counter.
  // The registers are read only where the drain image leaves out a unit that no event has named, because the
  // reads move the timing of every later scene.
  task automatic explain_waiting_overflows(int chosen[2]);
    foreach (chosen[k]) begin
      bit [31:0] errors;
      bit [31:0] offset;
      if (chosen[k] < 0 || !model.waiting_suspect(chosen[k]))
        continue;
      read_register(reg_program_errors(chosen[k]), errors);
      read_register(reg_program_offset(chosen[k]), offset);
      model.explain_waiting(chosen[k], offset, int'(errors[15:8]));
    end
  endtask

  // On a quiet block, descriptor losses without events first, then the settled streams, then every register
  task automatic settle_and_check();
    if (model.allow_pool_overflow && !model.allow_ring_overflow)
      for (int p = 0; p < programs; p++) begin
        bit [31:0] value;
        int unexplained;
        read_register(reg_program_errors(p), value);
        unexplained = int'(value[15:8]) - model.programs[p].overflows - model.programs[p].silent_losses;
        if (unexplained > 0)
          model.explain_losses(p, unexplained);
      end
    if (model.allow_ring_overflow)
      for (int p = 0; p < programs; p++) begin
        bit [31:0] errors;
        bit [31:0] offset;
        read_register(reg_program_errors(p), errors);
        read_register(reg_program_offset(p), offset);
        model.explain_end(p, offset, int'(errors[15:8]));
      end
    model.check_settled(1);
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Start, end and watchdog
  // ---------------------------------------------------------------

  int minimum_decodes = 0;
  int minimum_drain_beats = 0;
  longint minimum_decoded_bytes = 0;
  int minimum_packets = 0;
  real watchdog_ns = 400000.0;

  function automatic int silent_total();
    int total;
    total = 0;
    for (int p = 0; p < programs; p++)
      total += model.programs[p].silent_losses;
    return total;
  endfunction

  task automatic finish_run();
    bit passed;
    passed = bench_errors == 0 && model.errors == 0;
    if (model.packets_parsed < minimum_packets) begin
      $display("BENCH ERROR: only %0d packets parsed, the run needs %0d", model.packets_parsed, minimum_packets);
      passed = 0;
    end
    if (model.drain_beats < minimum_drain_beats) begin
      $display("BENCH ERROR: only %0d drain beats, the run needs %0d", model.drain_beats, minimum_drain_beats);
      passed = 0;
    end
    if (model.decoded_bytes < minimum_decoded_bytes) begin
      $display("BENCH ERROR: only %0d bytes of AUs checked at their decode-starts, the run needs %0d",
               model.decoded_bytes, minimum_decoded_bytes);
      passed = 0;
    end
`ifdef CPB_PROBES
    if (!probes.check(test_name))
      passed = 0;
`endif
    if (model.events_seen[KIND_DECODE] < minimum_decodes) begin
      $display("BENCH ERROR: only %0d decode-starts, the run needs %0d", model.events_seen[KIND_DECODE],
               minimum_decodes);
      passed = 0;
    end
    $display("summary: %0d packets parsed, %0d drain beats, %0d decode-starts, %0d underflows, %0d overflows",
             model.packets_parsed, model.drain_beats, model.events_seen[KIND_DECODE],
             model.events_seen[KIND_UNDERFLOW], model.events_seen[KIND_OVERFLOW]);
    $display("summary: %0d bytes of AUs checked against the drain image at their decode-starts", model.decoded_bytes);
    $display("summary: %0d AUs lost without an event of their own, %0d discarded without one, %0d gone with a dropped beat, %0d errors",
             silent_total(), model.silent_discards, model.vanished, bench_errors + model.errors);
    $display("summary: %0d overflow events checked for the round-robin order, %0d of them taken while another program's record waited, %0d while that of the program before waited again",
             model.order_checked, model.order_contested, model.order_previous_waited);
    $display("%s simulated %0.0f ns", test_name, $realtime);

    // The $error lines come after the summary, since Verilator stops at the first one
    foreach (rule_failures[i])
      $error("%s", rule_failures[i]);
    foreach (model.rule_failures[i])
      $error("%s", model.rule_failures[i]);
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    while ($realtime < watchdog_ns)
      #1000.0;
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

  `include "cpb_tb_tests.svh"

`ifdef CPB_PROBES
  cpb_probes probes ();
`endif

  initial begin
    longint unsigned seed;
    model = new();
    random = new(64'd12345);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 64'd1000003 + 64'(test_name.len()));
    for (int p = 0; p < MAX_PROGRAMS; p++)
      sources[p] = new(p, p % 3 == 0 ? CODEC_HEVC : CODEC_H264, seed);
    programs = 12;
    trace = $test$plusargs("trace");
    trace_drain = $test$plusargs("trace_drain");
    $display("test %s", test_name);
    run_test();
  end

endmodule
