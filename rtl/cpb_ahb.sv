// AHB-Lite slave of the register file. The address phase is decoded straight from the bus into
// the data-phase state, so hreadyout, hresp and hrdata all come from flops. Registers on hclk
// answer with no wait state, and writes take effect at the end of their data phase. Accesses that
// cross to the core or the STC domain keep hreadyout low until their crossing is free or has
// answered, and get ERROR while that domain is in reset.
module cpb_ahb #(
  parameter int PROGRAMS = 32
) (
  input  logic        hclk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic        core_read_send,
  output logic [8:0]  core_read_address,
  output logic        core_claim,
  input  logic        core_ready,
  input  logic        core_read_done,
  input  logic [31:0] core_read_data,
  input  logic        core_in_reset,
  input  logic        load_ready,
  input  logic        load_holding,
  input  logic        stc_in_reset
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_READ_REQUEST,
    STATE_READ_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  typedef enum logic [1:0] {
    WAIT_BASE,
    WAIT_CFG,
    WAIT_LOAD,
    WAIT_READ
  } wait_t;

  state_t      state;
  state_t      state_next;
  wait_t       wait_kind;
  wait_t       wait_kind_next;
  logic        commit;
  logic        commit_next;
  logic [9:0]  data_address;
  logic        hreadyout_next;
  logic        hresp_next;
  logic        hrdata_load;
  logic [31:0] hrdata_next;
  logic        hrdata_clk;

  logic [9:0]  word;
  logic        accept;
  logic        size_error;
  logic        is_stc_load;
  logic        is_stc_base;
  logic        is_cfg;
  logic        is_core;
  logic        domain_error;
  logic        load_commit;

  // hburst and hprot are ignored and htrans[0] does not matter, because every access is a single word.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_inputs = ^{hburst, hprot, htrans[0]};

  // Address phase decode
  assign word = haddr[11:2];
  assign accept = hsel & htrans[1] & hready;
  assign size_error = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  assign is_stc_load = word == 10'h004;
  assign is_stc_base = word[9:3] == 7'h01;
  assign is_cfg = (word[9:6] == 4'h1) & (word[5:0] < 6'(PROGRAMS));
  assign is_core = (word[9:3] == 7'h03) | (word[9:2] == 8'h08) | ((word[9:8] == 2'b01) & (word[7:2] < 6'(PROGRAMS)));
  assign domain_error = (is_core & core_in_reset) | (is_cfg & hwrite & core_in_reset) | (is_stc_load & stc_in_reset);

  assign load_commit = commit & (data_address == 10'h004);

  // Register file side
  assign read_address = (state == STATE_WAIT) ? data_address : word;
  assign write_valid = commit;
  assign write_address = data_address;
  assign write_data = hwdata;
  assign core_read_address = data_address[8:0];
  assign core_read_send = (state == STATE_READ_REQUEST) & ~core_in_reset & core_ready;
  assign core_claim = (state == STATE_READ_REQUEST) | (state == STATE_READ_WAIT) | ((wait_kind == WAIT_CFG) & ((state == STATE_WAIT) | commit));

  // Data phase
  always_comb begin
    state_next = state;
    wait_kind_next = wait_kind;
    commit_next = 1'b0;
    hreadyout_next = hreadyout;
    hresp_next = hresp;
    hrdata_load = 1'b0;
    hrdata_next = read_data;

    case (state)
      STATE_IDLE, STATE_ERROR_SECOND: begin
        state_next = STATE_IDLE;
        hreadyout_next = 1'b1;
        hresp_next = 1'b0;
        if (accept) begin
          if (size_error || domain_error) begin
            state_next = STATE_ERROR_FIRST;
            hreadyout_next = 1'b0;
            hresp_next = 1'b1;
          end else if (!hwrite && is_core) begin
            state_next = STATE_READ_REQUEST;
            hreadyout_next = 1'b0;
          end else if (!hwrite && commit) begin
            // The write ending now is not yet in the registers, so this read waits one cycle.
            state_next = STATE_WAIT;
            wait_kind_next = WAIT_READ;
            hreadyout_next = 1'b0;
          end else if (!hwrite) begin
            hrdata_load = 1'b1;
          end else if (is_cfg) begin
            state_next = STATE_WAIT;
            wait_kind_next = WAIT_CFG;
            hreadyout_next = 1'b0;
          end else if (is_stc_load) begin
            state_next = STATE_WAIT;
            wait_kind_next = WAIT_LOAD;
            hreadyout_next = 1'b0;
          end else if (is_stc_base && (load_holding || load_commit)) begin
            state_next = STATE_WAIT;
            wait_kind_next = WAIT_BASE;
            hreadyout_next = 1'b0;
          end else if (is_stc_base) begin
            wait_kind_next = WAIT_BASE;
            commit_next = 1'b1;
          end
        end
      end

      STATE_WAIT: begin
        case (wait_kind)
          WAIT_BASE: begin
            if (!load_holding) begin
              state_next = STATE_IDLE;
              commit_next = 1'b1;
              hreadyout_next = 1'b1;
            end
          end
          WAIT_CFG: begin
            if (core_in_reset) begin
              state_next = STATE_ERROR_FIRST;
              hresp_next = 1'b1;
            end else if (core_ready) begin
              state_next = STATE_IDLE;
              commit_next = 1'b1;
              hreadyout_next = 1'b1;
            end
          end
          WAIT_LOAD: begin
            if (stc_in_reset) begin
              state_next = STATE_ERROR_FIRST;
              hresp_next = 1'b1;
            end else if (load_ready) begin
              state_next = STATE_IDLE;
              commit_next = 1'b1;
              hreadyout_next = 1'b1;
            end
          end
          default: begin
            state_next = STATE_IDLE;
            hreadyout_next = 1'b1;
            hrdata_load = 1'b1;
          end
        endcase
      end

      STATE_READ_REQUEST: begin
        if (core_in_reset) begin
          state_next = STATE_ERROR_FIRST;
          hresp_next = 1'b1;
        end else if (core_ready) begin
          state_next = STATE_READ_WAIT;
        end
      end

      STATE_READ_WAIT: begin
        if (core_in_reset) begin
          state_next = STATE_ERROR_FIRST;
          hresp_next = 1'b1;
        end else if (core_read_done) begin
          state_next = STATE_IDLE;
          hreadyout_next = 1'b1;
          hrdata_load = 1'b1;
          hrdata_next = core_read_data;
        end
      end

      default: begin
        state_next = STATE_ERROR_SECOND;
        hreadyout_next = 1'b1;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      state <= STATE_IDLE;
      wait_kind <= WAIT_BASE;
      commit <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      wait_kind <= wait_kind_next;
      commit <= commit_next;
      hreadyout <= hreadyout_next;
      hresp <= hresp_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == STATE_IDLE || state == STATE_ERROR_SECOND) begin
      data_address <= word;
    end
  end

  cpb_clock_gate u_hrdata_gate (
    .clk(hclk),
    .enable(hrdata_load),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    if (reset) begin
      hrdata <= '0;
    end else if (hrdata_load) begin
      hrdata <= hrdata_next;
    end
  end

endmodule
