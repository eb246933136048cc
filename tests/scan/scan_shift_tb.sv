// Scan shift through every chain of the stitched netlist
`timescale 1ns / 10ps

module scan_shift_tb;

  // Lengths and inversions traced from the same netlist
  `include "chains.svh"

  localparam time PERIOD = 10ns;
  localparam int CHECKED_BITS = 96;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + CHECKED_BITS;

  // Ports
  logic test_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire          in_ready;
  wire          drain_valid;
  wire [5:0]    drain_program;
  wire [27:0]   drain_offset;
  wire [3:0]    drain_first;
  wire [3:0]    drain_last;
  wire [127:0]  drain_data;
  wire          evt_valid;
  wire [1:0]    evt_kind;
  wire [5:0]    evt_program;
  wire [127:0]  evt_desc;
  wire          hreadyout;
  wire [31:0]   hrdata;
  wire          hresp;

  always #(PERIOD / 2) test_clk = ~test_clk;

  // Resets are held inactive and every functional input low, because the shift reads none of them.
  cpb dut (
    .core_clk(test_clk),
    .core_rst_n(1'b1),
    .hclk(test_clk),
    .hresetn(1'b1),
    .stc_clk(test_clk),
    .stc_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_sop(1'b0),
    .in_eop(1'b0),
    .in_program(6'd0),
    .in_data(128'd0),
    .drain_valid(drain_valid),
    .drain_ready(1'b0),
    .drain_program(drain_program),
    .drain_offset(drain_offset),
    .drain_first(drain_first),
    .drain_last(drain_last),
    .drain_data(drain_data),
    .evt_valid(evt_valid),
    .evt_ready(1'b0),
    .evt_kind(evt_kind),
    .evt_program(evt_program),
    .evt_desc(evt_desc),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hburst(3'd0),
    .hprot(4'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int failed;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge test_clk);
      seen[cycle] = scan_out;
      sent[cycle] = CHAINS'($urandom());
      scan_in = sent[cycle];
    end

    // A bit sent before rising edge n leaves the last flop after edge n + length - 1.
    failed = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
      for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = sent[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
        if ($isunknown(seen[cycle][chain])) begin
          unknown[chain]++;
        end
        if (seen[cycle][chain] !== expected) begin
          errors[chain]++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
      end
      if (CHAIN_LENGTH[chain] == 0 || errors[chain] != 0) begin
        failed++;
        $error("scan_shift: chain %0d of %0d flops FAILS: %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
               chain, CHAIN_LENGTH[chain], errors[chain], CYCLES - CHAIN_LENGTH[chain], unknown[chain],
               first_error[chain]);
      end else begin
        $display("scan_shift: chain %0d of %0d flops passes: %0d bits out after %0d cycles, %s",
                 chain, CHAIN_LENGTH[chain], CYCLES - CHAIN_LENGTH[chain], CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverted" : "true");
      end
    end

    if (failed != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains do not shift", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains shift in %0d cycles of %0d ns", CHAINS, CYCLES, PERIOD / 1ns);
    end
    $finish;
  end

endmodule
