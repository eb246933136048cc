// Four-state check that no control output of cpb is unknown once the resets have acted
`timescale 1ns / 1ps

module cpb_xcheck_tb;

  localparam real CORE_PERIOD = 0.851;
  localparam real HCLK_PERIOD = 2.0;
  localparam real STC_PERIOD = 37.037;
  localparam real RESET_NS = 1000.0;

  logic core_clk = 0;
  logic hclk = 0;
  logic stc_clk = 0;
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic stc_rst_n = 0;

  logic in_valid = 0;
  logic in_sop = 0;
  logic in_eop = 0;
  logic [5:0] in_program = 0;
  logic [127:0] in_data = 0;
  logic drain_ready = 1;
  logic evt_ready = 1;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 0;
  logic [3:0] hprot = 0;
  logic [31:0] hwdata = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;

  wire in_ready;
  wire drain_valid;
  wire [5:0] drain_program;
  wire [27:0] drain_offset;
  wire [3:0] drain_first;
  wire [3:0] drain_last;
  wire [127:0] drain_data;
  wire evt_valid;
  wire [1:0] evt_kind;
  wire [5:0] evt_program;
  wire [127:0] evt_desc;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [15:0] scan_out;

  // Single slave on the bus
  wire hready = hreadyout;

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

  initial begin
    #0.13;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.41;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #1.7;
    forever #(STC_PERIOD / 2.0) stc_clk = ~stc_clk;
  end

  // Checks start once three edges of the slowest clock have passed with every reset low
  bit checking;
  int unknown_count;
  int checked_cycles;

  always @(posedge core_clk)
    if (checking) begin
      checked_cycles++;
      if ($isunknown({in_ready, drain_valid, evt_valid})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("XCHECK unknown at %0.3f ns: in_ready %b drain_valid %b evt_valid %b", $realtime, in_ready,
                   drain_valid, evt_valid);
      end
    end

  always @(posedge hclk)
    if (checking && $isunknown({hreadyout, hresp})) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("XCHECK unknown at %0.3f ns: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
    end

  // One AHB transfer, driven on the falling edge
  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data);
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    while (hready !== 1'b1)
      @(posedge hclk);
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (hready !== 1'b1)
      @(posedge hclk);
  endtask

  // One TS packet of program 0, with a PES header without timestamps, a delimiter and filler
  task automatic send_packet(bit [3:0] continuity);
    byte unsigned packet[188];
    byte unsigned header[17] = '{8'h47, 8'h40, 8'h00, 8'h10, 8'h00, 8'h00, 8'h01, 8'hE0, 8'h00, 8'h00, 8'h80,
                                 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h09};
    foreach (packet[i])
      packet[i] = 8'(i | 8'h80);
    foreach (header[i])
      packet[i] = header[i];
    packet[3][3:0] = continuity;
    for (int beat = 0; beat < 12; beat++) begin
      @(negedge core_clk);
      in_valid = 1;
      in_sop = beat == 0;
      in_eop = beat == 11;
      in_program = 0;
      for (int lane = 0; lane < 16; lane++)
        in_data[8 * lane +: 8] = beat * 16 + lane < 188 ? packet[beat * 16 + lane] : 8'h00;
      @(posedge core_clk);
      while (in_ready !== 1'b1)
        @(posedge core_clk);
    end
    @(negedge core_clk);
    in_valid = 0;
  endtask

  initial begin
    #(3.0 * STC_PERIOD);
    checking = 1;
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge hclk);
    hresetn = 1;
    @(negedge stc_clk);
    stc_rst_n = 1;
    #500.0;

    // Enable program 0, load the STCs, read a core register and send a packet
    ahb_transfer(1, 12'h100, 32'h0000_0001);
    ahb_transfer(1, 12'h010, 32'h0000_000F);
    ahb_transfer(0, 12'h080, 32'h0);
    send_packet(0);
    send_packet(1);
    #2000.0;

    if (unknown_count == 0 && checked_cycles > 1000)
      $display("XCHECK PASS: %0d core cycles with known control outputs", checked_cycles);
    else
      $error("XCHECK FAIL: %0d unknown control outputs in %0d core cycles", unknown_count, checked_cycles);
    $finish;
  end

endmodule
