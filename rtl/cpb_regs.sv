// The register file keeps the hclk copies of PROG_CFG and STC_BASE and feeds the core's
// configuration copies through one request crossing, which also carries core register reads.
// After either domain leaves reset it walks every PROG_CFG word across again, at lower priority
// than the AHB slave, so the core copies always end equal to the hclk copies.
module cpb_regs #(
  parameter int PROGRAMS = 32
) (
  input  logic                   scan_en,

  input  logic                   hclk,
  input  logic                   hclk_reset_n,
  input  logic                   hclk_reset,
  input  logic [9:0]             read_address,
  output logic [31:0]            read_data,
  input  logic                   write_valid,
  input  logic [9:0]             write_address,
  input  logic [31:0]            write_data,
  input  logic                   core_read_send,
  input  logic [8:0]             core_read_address,
  input  logic                   core_claim,
  output logic                   core_ready,
  output logic                   core_read_done,
  output logic                   core_in_reset,
  input  logic                   stc_in_reset,
  input  logic                   load_holding,
  output logic                   load_send,
  output logic [3:0]             load_mask,
  output logic [4*33-1:0]        load_base,
  output logic [4*9-1:0]         load_extension,

  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   core_reset,
  output logic [PROGRAMS-1:0]    cfg_enable,
  output logic [PROGRAMS-1:0]    cfg_codec,
  output logic [2*PROGRAMS-1:0]  cfg_stc_select,
  output logic [11*PROGRAMS-1:0] cfg_cap,
  output logic                   counter_read_valid,
  output logic [8:0]             counter_read_address,
  input  logic                   counter_read_done
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_PROGRAMS = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_STC_LOAD = 10'h004;
  localparam logic [9:0] ADDRESS_STC_BASE = 10'h008;
  localparam logic [9:0] ADDRESS_PROG_CFG = 10'h040;
  localparam logic [31:0] ID_VALUE = 32'h43504201;

  logic [14:0] prog_cfg [PROGRAMS];

  logic        walk_active;
  logic [5:0]  walk_index;
  logic        walk_send;
  logic [14:0] walk_cfg;
  logic        cfg_write;
  logic        request_send;
  logic [24:0] request_word;
  logic        request_holding;

  logic        hclk_in_reset_at_core;
  logic        hclk_echo_in_reset;
  logic        request_received;
  logic [24:0] request_received_word;
  logic        request_clk;
  logic        request_valid;
  logic        request_write;
  logic [8:0]  request_address;
  logic [14:0] request_data;
  logic        acknowledge;

  // PROG_CFG, hclk copy
  assign cfg_write = write_valid & (write_address[9:6] == ADDRESS_PROG_CFG[9:6]);

  generate
    for (genvar p = 0; p < PROGRAMS; p++) begin : g_prog_cfg
      always_ff @(posedge hclk) begin
        if (hclk_reset) begin
          prog_cfg[p] <= '0;
        end else if (write_valid && write_address == ADDRESS_PROG_CFG + 10'(p)) begin
          prog_cfg[p] <= write_data[14:0];
        end
      end
    end
  endgenerate

  // STC_BASE words
  generate
    for (genvar n = 0; n < 4; n++) begin : g_stc_base
      logic        write_low;
      logic        write_high;
      logic        low_clk;
      logic [31:0] base_low;
      logic        base_high;
      logic [8:0]  extension;

      assign write_low = write_valid & (write_address == ADDRESS_STC_BASE + 10'(2 * n));
      assign write_high = write_valid & (write_address == ADDRESS_STC_BASE + 10'(2 * n + 1));

      cpb_clock_gate u_low_gate (
        .clk(hclk),
        .enable(write_low),
        .scan_en(scan_en),
        .in_reset(hclk_reset),
        .gated_clk(low_clk)
      );

      // A load in flight may still read these words, so reset clears them only once it has let go.
      always_ff @(posedge low_clk) begin
        if (hclk_reset) begin
          if (!load_holding) begin
            base_low <= '0;
          end
        end else if (write_low) begin
          base_low <= write_data;
        end
      end

      always_ff @(posedge hclk) begin
        if (hclk_reset) begin
          if (!load_holding) begin
            base_high <= 1'b0;
            extension <= '0;
          end
        end else if (write_high) begin
          base_high <= write_data[0];
          extension <= write_data[24:16];
        end
      end

      assign load_base[33*n +: 33] = {base_high, base_low};
      assign load_extension[9*n +: 9] = extension;
    end
  endgenerate

  // STC_LOAD
  assign load_send = write_valid & (write_address == ADDRESS_STC_LOAD);
  assign load_mask = write_data[3:0];

  // Resend walk
  always_comb begin
    walk_cfg = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (walk_index == 6'(p)) begin
        walk_cfg = prog_cfg[p];
      end
    end
  end

  assign walk_send = walk_active & core_ready & ~core_claim;

  always_ff @(posedge hclk) begin
    if (hclk_reset || core_in_reset) begin
      walk_active <= 1'b1;
      walk_index <= '0;
    end else if (walk_send) begin
      walk_index <= walk_index + 6'd1;
      if (walk_index == 6'(PROGRAMS - 1)) begin
        walk_active <= 1'b0;
      end
    end
  end

  // Request word: write, word address, PROG_CFG value. Core registers all lie below word 0x200.
  always_comb begin
    if (cfg_write) begin
      request_word = {1'b1, write_address[8:0], write_data[14:0]};
    end else if (core_read_send) begin
      request_word = {1'b0, core_read_address, 15'd0};
    end else begin
      request_word = {1'b1, ADDRESS_PROG_CFG[8:0] + {3'd0, walk_index}, walk_cfg};
    end
  end

  assign request_send = cfg_write | core_read_send | walk_send;

  // Read data, hclk registers
  always_comb begin
    read_data = '0;
    if (read_address == ADDRESS_ID) begin
      read_data = ID_VALUE;
    end
    if (read_address == ADDRESS_PROGRAMS) begin
      read_data = 32'(PROGRAMS);
    end
    if (read_address == ADDRESS_STATUS) begin
      read_data = {29'd0, walk_active | request_holding, stc_in_reset, core_in_reset};
    end
    for (int n = 0; n < 4; n++) begin
      if (read_address == ADDRESS_STC_BASE + 10'(2 * n)) begin
        read_data = load_base[33*n +: 32];
      end
      if (read_address == ADDRESS_STC_BASE + 10'(2 * n + 1)) begin
        read_data = {7'd0, load_extension[9*n +: 9], 15'd0, load_base[33*n + 32]};
      end
    end
    for (int p = 0; p < PROGRAMS; p++) begin
      if (read_address == ADDRESS_PROG_CFG + 10'(p)) begin
        read_data = {17'd0, prog_cfg[p]};
      end
    end
  end

  // Request crossing to the core
  cpb_cross_reset u_request_reset (
    .send_clk(hclk),
    .send_reset_n(hclk_reset_n),
    .receive_clk(core_clk),
    .receive_reset_n(core_reset_n),
    .sender_in_reset(hclk_in_reset_at_core),
    .receiver_in_reset(core_in_reset),
    .echo_in_reset(hclk_echo_in_reset)
  );

  cpb_cross_word #(
    .WIDTH(25)
  ) u_request_cross (
    .scan_en(scan_en),
    .send_clk(hclk),
    .send_reset(hclk_reset),
    .receiver_in_reset(core_in_reset),
    .echo_in_reset(hclk_echo_in_reset),
    .send(request_send),
    .send_word(request_word),
    .send_ready(core_ready),
    .send_holding(request_holding),
    .send_done(core_read_done),
    .receive_clk(core_clk),
    .receive_reset(core_reset),
    .sender_in_reset(hclk_in_reset_at_core),
    .acknowledge(acknowledge),
    .received(request_received),
    .received_word(request_received_word)
  );

  // Core side: request register
  cpb_clock_gate u_request_gate (
    .clk(core_clk),
    .enable(request_received),
    .scan_en(scan_en),
    .in_reset(core_reset),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (request_received) begin
      {request_write, request_address, request_data} <= request_received_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_received;
    end
  end

  assign counter_read_valid = request_valid & ~request_write;
  assign counter_read_address = request_address;
  assign acknowledge = (request_valid & request_write) | counter_read_done;

  // Core side: configuration copies
  generate
    for (genvar p = 0; p < PROGRAMS; p++) begin : g_core_cfg
      logic [14:0] core_cfg;

      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          core_cfg <= '0;
        end else if (request_valid && request_write && request_address[5:0] == 6'(p)) begin
          core_cfg <= request_data;
        end
      end

      assign cfg_enable[p] = core_cfg[0];
      assign cfg_codec[p] = core_cfg[1];
      assign cfg_stc_select[2*p +: 2] = core_cfg[3:2];
      assign cfg_cap[11*p +: 11] = core_cfg[14:4];
    end
  endgenerate

endmodule
