// Observations inside the block that the ports cannot show, for the simulator runs of make sim only
`timescale 1ns / 1ps

module cpb_probes;
  import cpb_pkg::BANKS;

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
    end
  end

  // Every bank must reach both entries full in each age order, and serve a drain read from each entry
  function automatic bit check_staging();
    bit passed;
    passed = 1;
    for (int b = 0; b < BANKS; b++) begin
      $display("cover: bank %0d both full %0d with entry 0 older, %0d with entry 1 older; drain reads from entry 0 %0d, entry 1 %0d; rewind reads from entry 0 %0d, entry 1 %0d",
               b, both_entry0_older[b], both_entry1_older[b], drain_from_entry[0][b], drain_from_entry[1][b],
               rewind_from_entry[0][b], rewind_from_entry[1][b]);
      if (both_entry0_older[b] == 0 || both_entry1_older[b] == 0 || drain_from_entry[0][b] == 0 ||
          drain_from_entry[1][b] == 0) begin
        $display("BENCH ERROR: bank %0d missed a staging state", b);
        passed = 0;
      end
    end
    return passed;
  endfunction

  // Staging is judged in the latency run, which holds the case for it
  function automatic bit check(string test_name);
    if (test_name == "latency")
      return check_staging();
    return 1;
  endfunction

endmodule
