// Observations inside the block that the ports cannot show, for the simulator runs of make sim only
`timescale 1ns / 1ps

module cpb_probes;
  import cpb_pkg::BANKS;
  import cpb_ref_pkg::RECORD_MARGIN;

  longint cycle = 0;

  always @(posedge cpb_tb.core_clk)
    cycle++;

  // ---------------------------------------------------------------
  // Bank staging states
  // ---------------------------------------------------------------

  int both_entry0_older[BANKS];
  int both_entry1_older[BANKS];
  int drain_from_entry[2][BANKS];
  int rewind_from_entry[2][BANKS];
  int rewind_from_single[2][BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always @(posedge cpb_tb.core_clk) begin
      if (cpb_tb.core_rst_n && cpb_tb.dut.g_bank[b].u_bank.staged === 2'b11) begin
        if (cpb_tb.dut.g_bank[b].u_bank.older)
          both_entry1_older[b]++;
        else
          both_entry0_older[b]++;

        // A served read whose row only the staging entries hold, not the write arriving with it
        if (cpb_tb.dut.g_bank[b].u_bank.read_served && cpb_tb.dut.g_bank[b].u_bank.forward &&
            !cpb_tb.dut.g_bank[b].u_bank.new_match) begin
          if (cpb_tb.dut.u_drain.request.rewind)
            rewind_from_entry[cpb_tb.dut.g_bank[b].u_bank.forward_entry][b]++;
          else
            drain_from_entry[cpb_tb.dut.g_bank[b].u_bank.forward_entry][b]++;
        end
      end

      // Rewind reads served from an entry with one entry full
      if (cpb_tb.core_rst_n && cpb_tb.dut.g_bank[b].u_bank.staged inside {2'b01, 2'b10} &&
          cpb_tb.dut.g_bank[b].u_bank.read_served && cpb_tb.dut.u_drain.request.rewind &&
          cpb_tb.dut.g_bank[b].u_bank.forward && !cpb_tb.dut.g_bank[b].u_bank.new_match)
        rewind_from_single[cpb_tb.dut.g_bank[b].u_bank.forward_entry][b]++;
    end
  end

  // Every read the bank serves must return the newest word written to its row. The shadow holds each
  // row's last write, and a core reset forgets it, because the reset drops staged words unwritten.
  logic [127:0] newest[BANKS][256];
  bit written[BANKS][256];
  int read_mismatches = 0;
  int rewind_entry1_checked = 0;

  for (genvar b = 0; b < BANKS; b++) begin : g_shadow
    typedef struct {
      bit known;
      bit rewind_entry1;
      logic [127:0] word;
    } expected_t;

    expected_t expected[$];

    always @(posedge cpb_tb.core_clk) begin
      if (!cpb_tb.core_rst_n) begin
        expected.delete();
        foreach (written[b][row])
          written[b][row] = 0;
      end else begin
        // Read data two cycles after the read is served
        if (cpb_tb.dut.g_bank[b].u_bank.read_data_valid && expected.size() > 0) begin
          expected_t check;
          check = expected.pop_front();
          if (check.known && cpb_tb.dut.g_bank[b].u_bank.read_data !== check.word) begin
            read_mismatches++;
            $display("BENCH ERROR at cycle %0d: bank %0d returned %h, the newest word of its row is %h", cycle, b,
                     cpb_tb.dut.g_bank[b].u_bank.read_data, check.word);
          end else if (check.known && check.rewind_entry1) begin
            rewind_entry1_checked++;
          end
        end

        if (cpb_tb.dut.g_bank[b].u_bank.read_served) begin
          expected_t next;
          logic [7:0] row;
          row = cpb_tb.dut.g_bank[b].u_bank.read_row;
          next.rewind_entry1 = cpb_tb.dut.u_drain.request.rewind && cpb_tb.dut.g_bank[b].u_bank.forward &&
                               !cpb_tb.dut.g_bank[b].u_bank.new_match && cpb_tb.dut.g_bank[b].u_bank.forward_entry;
          if (cpb_tb.dut.g_bank[b].u_bank.new_match) begin
            next.known = 1;
            next.word = cpb_tb.dut.g_bank[b].u_bank.write_data;
          end else begin
            next.known = written[b][row];
            next.word = newest[b][row];
          end
          expected.push_back(next);
        end

        if (cpb_tb.dut.g_bank[b].u_bank.write_arrives) begin
          newest[b][cpb_tb.dut.g_bank[b].u_bank.write_row] = cpb_tb.dut.g_bank[b].u_bank.write_data;
          written[b][cpb_tb.dut.g_bank[b].u_bank.write_row] = 1;
        end
      end
    end
  end

  // Every bank must reach both entries full in each age order, serve a drain read from each entry, and
  // serve a rewind read from entry 0. From 13 programs on it must also serve a rewind read from entry 1,
  // and above 13 that read must come with both entries full. The chain of reads is too short for these
  // below 13 programs, and at 13 its one gap falls a cycle before the read-back.
  function automatic bit check_staging();
    bit passed;
    passed = 1;
    for (int b = 0; b < BANKS; b++) begin
      $display("cover: bank %0d both full %0d with entry 0 older, %0d with entry 1 older; drain reads from entry 0 %0d, entry 1 %0d; rewind reads from entry 0 %0d, entry 1 %0d, and with one entry full %0d, %0d",
               b, both_entry0_older[b], both_entry1_older[b], drain_from_entry[0][b], drain_from_entry[1][b],
               rewind_from_entry[0][b], rewind_from_entry[1][b], rewind_from_single[0][b], rewind_from_single[1][b]);
      if (both_entry0_older[b] == 0 || both_entry1_older[b] == 0 || drain_from_entry[0][b] == 0 ||
          drain_from_entry[1][b] == 0 || rewind_from_single[0][b] == 0) begin
        $display("BENCH ERROR: bank %0d missed a staging state", b);
        passed = 0;
      end
      if ((cpb_tb.dut.PROGRAMS >= 13 && rewind_from_entry[1][b] == 0 && rewind_from_single[1][b] == 0) ||
          (cpb_tb.dut.PROGRAMS > 13 && rewind_from_entry[1][b] == 0)) begin
        $display("BENCH ERROR: bank %0d served no rewind read from staging entry 1", b);
        passed = 0;
      end
    end
    $display("bank reads: %0d returned a word other than the newest of their row, %0d rewind reads from entry 1 checked",
             read_mismatches, rewind_entry1_checked);
    if (read_mismatches != 0)
      passed = 0;
    return passed;
  endfunction

  // ---------------------------------------------------------------
  // Uncontended drain latency
  // ---------------------------------------------------------------

  // A drain read is uncontended when its bank takes it in the first cycle it is presented, no packer
  // write reaches that bank in that cycle, the drain FIFO holds no word in its files or spill registers
  // then, and drain_ready stays high until the word is offered at the port. The latency counts the
  // cycle of presentation and the first cycle of drain_valid for that word, both included.
  typedef struct {
    longint presented;
    bit uncontended;
  } read_record_t;

  read_record_t in_flight[$];
  bit presenting = 0;
  longint presented_cycle = 0;
  bit first_cycle_taken = 0;
  longint ready_low_cycle = 0;
  bit port_offered = 0;
  int latency_worst = 0;
  int latency_best = 1 << 30;
  int latency_reads = 0;
  int order_errors = 0;

  logic [BANKS-1:0] write_at;

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    assign write_at[b] = cpb_tb.dut.g_bank[b].u_bank.write_arrives;
  end

  always @(posedge cpb_tb.core_clk) begin
    if (!cpb_tb.core_rst_n) begin
      in_flight.delete();
      presenting = 0;
      port_offered = 0;
    end else begin
      if (!cpb_tb.drain_ready)
        ready_low_cycle = cycle;

      // Presentation and acceptance of drain reads at the banks
      if (cpb_tb.dut.u_drain.read_valid != '0 && !presenting) begin
        presenting = 1;
        presented_cycle = cycle;
      end
      if (cpb_tb.dut.u_drain.request_accept) begin
        if (!cpb_tb.dut.u_drain.request.rewind) begin
          read_record_t record;
          record.presented = presented_cycle;
          record.uncontended = presented_cycle == cycle &&
                               (cpb_tb.dut.u_drain.read_valid & write_at) == '0 &&
                               cpb_tb.dut.u_drain.u_fifo.stored == 0 &&
                               !cpb_tb.dut.u_drain.u_fifo.spill0_valid && !cpb_tb.dut.u_drain.u_fifo.spill1_valid;
          in_flight.push_back(record);
        end
        presenting = 0;
      end

      // Words reach the port in the order their reads were taken
      if (cpb_tb.drain_valid && !port_offered) begin
        port_offered = 1;
        if (in_flight.size() == 0) begin
          order_errors++;
          $display("BENCH ERROR at cycle %0d: drain word at the port with no read taken for it", cycle);
        end else if (in_flight[0].uncontended && ready_low_cycle < in_flight[0].presented) begin
          int latency;
          latency = int'(cycle - in_flight[0].presented) + 1;
          latency_reads++;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency < latency_best)
            latency_best = latency;
        end
      end
      if (cpb_tb.drain_valid && cpb_tb.drain_ready) begin
        void'(in_flight.pop_front());
        port_offered = 0;
      end
    end
  end

  function automatic bit check_latency();
    $display("FIGURE drain_latency_cycles %0d", latency_worst);
    $display("uncontended drain latency from %0d to %0d cycles over %0d reads", latency_best, latency_worst,
             latency_reads);
    if (latency_reads < 100) begin
      $display("BENCH ERROR: only %0d uncontended drain reads measured", latency_reads);
      return 0;
    end
    if (latency_worst > 9) begin
      $display("BENCH ERROR: uncontended drain latency of %0d cycles, above 9", latency_worst);
      return 0;
    end
    return 1;
  endfunction

  // ---------------------------------------------------------------
  // Overflow record wait
  // ---------------------------------------------------------------

  // The bench's order check takes a record to wait from RECORD_MARGIN cycles after the last packet of its
  // program that entered before its event left. Each new record is matched here to its event at the port.
  longint record_from[64][$];
  longint record_delay_worst = 0;
  int records_matched = 0;

  always @(posedge cpb_tb.core_clk) begin
    if (cpb_tb.dut.u_desc.reset) begin
      foreach (record_from[p])
        record_from[p].delete();
    end else if (cpb_tb.dut.u_desc.held_valid && cpb_tb.dut.u_desc.overflow_fresh) begin
      record_from[cpb_tb.dut.u_desc.held.program_id].push_back(cycle + 1);
    end
    if (cpb_tb.core_rst_n && cpb_tb.evt_valid && cpb_tb.evt_ready && cpb_tb.evt_kind == 2 &&
        record_from[cpb_tb.evt_program].size() > 0) begin
      longint delay;
      delay = record_from[cpb_tb.evt_program].pop_front() - cpb_tb.model.packet_cycle[cpb_tb.evt_program];
      records_matched++;
      if (delay > record_delay_worst)
        record_delay_worst = delay;
    end
  end

  function automatic bit check_record_delay();
    if (records_matched == 0)
      return 1;
    $display("overflow records: %0d matched to their events, each starting at most %0d cycles after its program's last packet",
             records_matched, record_delay_worst);
    if (record_delay_worst > RECORD_MARGIN) begin
      $display("BENCH ERROR: an overflow record started %0d cycles after its program's last packet, above the margin of %0d",
               record_delay_worst, RECORD_MARGIN);
      return 0;
    end
    return 1;
  endfunction

  // ---------------------------------------------------------------
  // Parser start after a packet's last beat
  // ---------------------------------------------------------------

  // From the edge that takes a packet's last beat at the port to the parser's read of its beat 0, less one
  // cycle for each beat held ahead of it at that edge: the committed beats not yet read out of the FIFO and
  // a beat in its output register. Only packets that the ingress keeps are followed, and a core reset
  // forgets those in flight.
  typedef struct {
    longint taken;
    int ahead;
  } packet_record_t;

  packet_record_t parser_waiting[$];
  bit port_open = 0;
  bit port_good = 0;
  int port_beats = 0;
  int parser_start_worst = 0;
  int parser_start_packets = 0;
  int parser_start_unmatched = 0;

  always @(posedge cpb_tb.core_clk) begin
    if (cpb_tb.dut.u_ingress.reset) begin
      parser_waiting.delete();
      port_open = 0;
    end else begin
      if (cpb_tb.dut.u_parser.first_beat) begin
        if (parser_waiting.size() == 0) begin
          parser_start_unmatched++;
        end else begin
          packet_record_t record;
          int cycles;
          record = parser_waiting.pop_front();
          cycles = int'(cycle - record.taken) - record.ahead;
          parser_start_packets++;
          if (cycles > parser_start_worst)
            parser_start_worst = cycles;
        end
      end

      // Framing at the port, as the ingress checks it
      if (cpb_tb.in_valid && cpb_tb.in_ready) begin
        if (cpb_tb.in_sop) begin
          port_open = !cpb_tb.in_eop;
          port_good = int'(cpb_tb.in_program) < cpb_tb.dut.PROGRAMS && cpb_tb.in_data[7:0] == 8'h47;
          port_beats = 1;
        end else if (port_open) begin
          port_beats++;
          if (cpb_tb.in_eop != (port_beats == 12)) begin
            port_open = 0;
          end else if (cpb_tb.in_eop) begin
            port_open = 0;
            if (port_good)
              parser_waiting.push_back('{taken: cycle,
                                         ahead: int'(8'(cpb_tb.dut.u_ingress.commit_pointer -
                                                        cpb_tb.dut.u_ingress.read_pointer)) +
                                                int'(cpb_tb.dut.u_ingress.beat_valid)});
          end
        end
      end
    end
  end

  function automatic void report_parser_start();
    if (parser_start_packets == 0)
      return;
    $display("FIGURE parser_start_cycles %0d", parser_start_worst);
    $display("parser start: at most %0d cycles beyond the beats ahead, over %0d packets (%0d reads of a beat 0 matched no packet)",
             parser_start_worst, parser_start_packets, parser_start_unmatched);
  endfunction

  // ---------------------------------------------------------------
  // Rewind reads and front holds
  // ---------------------------------------------------------------

  // Rewind reads taken by the banks, the most in any 12 cycles, and cycles with the packer's front held
  longint rewind_taken[$];
  int rewind_reads = 0;
  int rewind_most = 0;
  int front_held = 0;

  // Merge stage waits by case. A cycle that meets several cases counts in the first of them: a filled word in
  // the rebuilt register, every read slot taken, then the cycle after a held or returned word is placed.
  localparam int WAIT_HELD = 0;
  localparam int WAIT_SLOTS = 1;
  localparam int WAIT_SETTLE = 2;

  int scene_waits[3] = '{default: 0};
  int run_waits[3] = '{default: 0};
  int run_front_held = 0;
  int run_refused = 0;
  bit ingress_was_reset = 1;

  function automatic int wait_case();
    if (cpb_tb.dut.u_packer.held_wait)
      return WAIT_HELD;
    if (cpb_tb.dut.u_packer.slots_wait)
      return WAIT_SLOTS;
    return WAIT_SETTLE;
  endfunction

  always @(posedge cpb_tb.core_clk)
    if (cpb_tb.core_rst_n) begin
      if (cpb_tb.dut.u_drain.request_accept && cpb_tb.dut.u_drain.request.rewind) begin
        rewind_taken.push_back(cycle);
        rewind_reads++;
      end
      while (rewind_taken.size() > 0 && rewind_taken[0] + 12 <= cycle)
        void'(rewind_taken.pop_front());
      if (rewind_taken.size() > rewind_most)
        rewind_most = rewind_taken.size();
      if (!cpb_tb.dut.u_packer.front_advance) begin
        front_held++;
        if (!cpb_tb.dut.u_ingress.reset && !ingress_was_reset)
          run_front_held++;
      end
      if (cpb_tb.dut.u_packer.waiting === 1'b1) begin
        scene_waits[wait_case()]++;
        run_waits[wait_case()]++;
      end
      if (!cpb_tb.dut.u_ingress.reset && !ingress_was_reset && cpb_tb.in_valid && !cpb_tb.in_ready)
        run_refused++;
    end

  // in_ready and front_advance are flops that reset clears, so they rise one cycle after the core leaves reset
  always @(posedge cpb_tb.core_clk)
    ingress_was_reset <= cpb_tb.dut.u_ingress.reset !== 1'b0;

  function automatic void clear_rewinds();
    rewind_taken.delete();
    rewind_reads = 0;
    rewind_most = 0;
    front_held = 0;
    scene_waits = '{default: 0};
  endfunction

  function automatic string wait_counts();
    return $sformatf("merge stage waited %0d cycles on a held word, %0d on full slots, %0d after a placement",
                     scene_waits[WAIT_HELD], scene_waits[WAIT_SLOTS], scene_waits[WAIT_SETTLE]);
  endfunction

  function automatic void report_waits();
    $display("packer waits: %0d cycles on a held word, %0d on full slots, %0d after a placement, front held %0d cycles and in_ready low in %0d cycles of in_valid, outside reset and the cycle after it",
             run_waits[WAIT_HELD], run_waits[WAIT_SLOTS], run_waits[WAIT_SETTLE], run_front_held, run_refused);
  endfunction

  // ---------------------------------------------------------------
  // Read-backs decided by the packer
  // ---------------------------------------------------------------

  // These counts tell whether a scene of the rewind_paths run built its case, whatever the packer then does with
  // it. They look only at the pass that decides a read-back and at the stage beat, and they measure distances in
  // beats, numbered as they enter the merge stage, so that a packer that holds its front sees the same scene. At
  // line rate a beat is a cycle, and a read is taken as open for the 6 beats after its decision, as in the plan's
  // cycle model.
  longint stage_number = 0;
  longint next_number = 0;
  longint decided_number[$];
  int decided_program[$];
  longint triple_number = -100;
  int triple_programs[3];
  int readbacks = 0;
  int readbacks_behind = 0;
  int readback_triples = 0;
  int restarts_behind_read = 0;
  int restarts_near_full = 0;
  int clean_after_triple = 0;
  longint clean_counted = -1;

  wire       packer_pass = cpb_tb.dut.u_packer.merge_active;
  wire       packer_read_back = packer_pass && cpb_tb.dut.u_packer.read_back;
  wire [5:0] packer_program = cpb_tb.dut.u_packer.stage_program;
  wire       packer_restart_beat = packer_pass && cpb_tb.dut.u_packer.stage_discontinuity &&
                                   cpb_tb.dut.u_packer.stage_unit_start && !cpb_tb.dut.u_packer.ctx_discarding;
  wire [9:0] packer_used = cpb_tb.dut.u_packer.ctx_wo[13:4] - cpb_tb.dut.u_packer.ctx_released;

  always @(posedge cpb_tb.core_clk)
    if (!cpb_tb.core_rst_n) begin
      decided_number.delete();
      decided_program.delete();
    end else begin
      bit other_open;
      while (decided_number.size() > 0 && decided_number[0] + 11 <= stage_number) begin
        void'(decided_number.pop_front());
        void'(decided_program.pop_front());
      end
      other_open = 0;
      foreach (decided_number[i])
        if (decided_number[i] + 6 >= stage_number && decided_program[i] != int'(packer_program))
          other_open = 1;

      // A discontinuity beat that starts the next AU, with the bytes below S still to come back while another
      // program's read is open, or with the ring within two words of full
      if (packer_restart_beat && packer_read_back && other_open)
        restarts_behind_read++;
      if (packer_restart_beat && !packer_used[9] && packer_used >= 10'(16 * (256 / cpb_tb.dut.PROGRAMS) - 2))
        restarts_near_full++;

      // A beat of a program that is not dropping and owns none of three reads, within 6 beats of the third
      if (cpb_tb.dut.u_packer.stage_valid && stage_number <= triple_number + 6 && stage_number != clean_counted &&
          !cpb_tb.dut.u_packer.ctx_discarding && !(int'(packer_program) inside {triple_programs})) begin
        clean_after_triple++;
        clean_counted = stage_number;
      end

      if (packer_read_back) begin
        readbacks++;
        foreach (decided_number[i])
          if (decided_number[i] + 10 >= stage_number && decided_program[i] != int'(packer_program)) begin
            readbacks_behind++;
            break;
          end
        decided_number.push_back(stage_number);
        decided_program.push_back(int'(packer_program));
        if (decided_number.size() >= 3) begin
          readback_triples++;
          triple_number = stage_number;
          for (int i = 0; i < 3; i++)
            triple_programs[i] = decided_program[decided_program.size() - 3 + i];
        end
      end

      if (cpb_tb.dut.u_packer.stage_load) begin
        stage_number = next_number;
        next_number++;
      end
    end

  function automatic void clear_readbacks();
    readbacks = 0;
    readbacks_behind = 0;
    readback_triples = 0;
    restarts_behind_read = 0;
    restarts_near_full = 0;
    clean_after_triple = 0;
  endfunction

  // Staging and latency are judged in the latency run, which holds the case for them
  function automatic bit check(string test_name);
    bit passed;
    report_parser_start();
    report_waits();
    passed = order_errors == 0;
    passed &= check_record_delay();
    if (test_name == "latency") begin
      passed &= check_staging();
      passed &= check_latency();
    end
    return passed;
  endfunction

endmodule
