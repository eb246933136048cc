// Coded picture buffer and decode timing manager of one ingest port
module cpb #(
  parameter int PROGRAMS = 13
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         stc_clk,
  input  logic         stc_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_program,
  input  logic [127:0] in_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [5:0]   drain_program,
  output logic [27:0]  drain_offset,
  output logic [3:0]   drain_first,
  output logic [3:0]   drain_last,
  output logic [127:0] drain_data,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [1:0]   evt_kind,
  output logic [5:0]   evt_program,
  output logic [127:0] evt_desc,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan inputs reach the chains only after placement
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  import cpb_pkg::*;

  // Resets
  logic core_reset;
  logic core_reset_n;
  logic hclk_reset;
  logic hclk_reset_n;
  logic stc_reset;
  logic stc_reset_n;

  cpb_reset_sync u_core_reset (
    .clk(core_clk),
    .reset_pin_n(core_rst_n),
    .reset(core_reset),
    .reset_n(core_reset_n)
  );

  cpb_reset_sync u_hclk_reset (
    .clk(hclk),
    .reset_pin_n(hresetn),
    .reset(hclk_reset),
    .reset_n(hclk_reset_n)
  );

  cpb_reset_sync u_stc_reset (
    .clk(stc_clk),
    .reset_pin_n(stc_rst_n),
    .reset(stc_reset),
    .reset_n(stc_reset_n)
  );

  // Configuration and STC copies on core_clk
  logic [PROGRAMS-1:0]    cfg_enable;
  logic [PROGRAMS-1:0]    cfg_codec;
  logic [2*PROGRAMS-1:0]  cfg_stc_select;
  logic [11*PROGRAMS-1:0] cfg_cap;
  logic [4*33-1:0]        stc_base;
  logic [3:0]             stc_arrived;

  // Front end
  ingress_beat_t ingress_beat;
  pes_beat_t     pes_beat;
  scan_beat_t    scan_beat;
  logic          front_advance;
  logic          drop_tag;
  logic          drop_sync;
  logic          drop_framing;
  logic          drop_disabled;
  logic          cc_error_valid;
  logic [5:0]    cc_error_program;

  cpb_ingress #(
    .PROGRAMS(PROGRAMS)
  ) u_ingress (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_program(in_program),
    .in_data(in_data),
    .front_advance(front_advance),
    .ingress_beat(ingress_beat),
    .drop_tag(drop_tag),
    .drop_sync(drop_sync),
    .drop_framing(drop_framing)
  );

  cpb_pes_parser #(
    .PROGRAMS(PROGRAMS)
  ) u_parser (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .front_advance(front_advance),
    .cfg_enable(cfg_enable),
    .ingress_beat(ingress_beat),
    .pes_beat(pes_beat),
    .drop_disabled(drop_disabled),
    .cc_error_valid(cc_error_valid),
    .cc_error_program(cc_error_program)
  );

  cpb_scanner #(
    .PROGRAMS(PROGRAMS)
  ) u_scanner (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .front_advance(front_advance),
    .cfg_codec(cfg_codec),
    .pes_beat(pes_beat),
    .scan_beat(scan_beat)
  );

  // Packer
  bank_write_t   write_a;
  bank_write_t   write_b;
  unit_event_t   unit_event;
  logic          wo_update_valid;
  logic [5:0]    wo_update_program;
  logic [31:0]   wo_update_offset;
  logic          rewind_valid;
  logic [5:0]    rewind_program;
  logic [31:0]   rewind_offset;
  logic          rewind_read_valid;
  logic [3:0]    rewind_read_bank;
  logic [7:0]    rewind_read_row;
  logic          rewind_read_ready;
  logic          rewind_data_valid;
  logic [127:0]  rewind_data;
  logic          word_hold_valid;
  logic [5:0]    word_hold_program;
  logic          release_valid;
  logic [5:0]    release_program;
  logic [9:0]    release_word;
  logic [5:0]    offset_query_program;
  logic [31:0]   offset_query_value;

  cpb_packer #(
    .PROGRAMS(PROGRAMS)
  ) u_packer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .scan_beat(scan_beat),
    .front_advance(front_advance),
    .write_a(write_a),
    .write_b(write_b),
    .wo_update_valid(wo_update_valid),
    .wo_update_program(wo_update_program),
    .wo_update_offset(wo_update_offset),
    .rewind_valid(rewind_valid),
    .rewind_program(rewind_program),
    .rewind_offset(rewind_offset),
    .rewind_read_valid(rewind_read_valid),
    .rewind_read_bank(rewind_read_bank),
    .rewind_read_row(rewind_read_row),
    .rewind_read_ready(rewind_read_ready),
    .rewind_data_valid(rewind_data_valid),
    .rewind_data(rewind_data),
    .word_hold_valid(word_hold_valid),
    .word_hold_program(word_hold_program),
    .release_valid(release_valid),
    .release_program(release_program),
    .release_word(release_word),
    .unit_event(unit_event),
    .offset_query_program(offset_query_program),
    .offset_query_value(offset_query_value)
  );

  // Payload banks
  logic [BANKS-1:0]     bank_read_valid;
  logic [7:0]           bank_read_row;
  logic [BANKS-1:0]     bank_read_ready;
  logic [BANKS-1:0]     bank_read_data_valid;
  logic [BANKS*128-1:0] bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cpb_bank #(
      .BANK(4'(b))
    ) u_bank (
      .clk(core_clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .write_a(write_a),
      .write_b(write_b),
      .read_valid(bank_read_valid[b]),
      .read_row(bank_read_row),
      .read_ready(bank_read_ready[b]),
      .read_data_valid(bank_read_data_valid[b]),
      .read_data(bank_read_data[128*b +: 128])
    );
  end

  // Drain engine
  logic          acked_valid;
  logic [5:0]    acked_program;
  logic [5:0]    acked_query_program;
  logic [31:0]   acked_query_offset;

  cpb_drain #(
    .PROGRAMS(PROGRAMS)
  ) u_drain (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .wo_update_valid(wo_update_valid),
    .wo_update_program(wo_update_program),
    .wo_update_offset(wo_update_offset),
    .rewind_valid(rewind_valid),
    .rewind_program(rewind_program),
    .rewind_offset(rewind_offset),
    .rewind_read_valid(rewind_read_valid),
    .rewind_read_bank(rewind_read_bank),
    .rewind_read_row(rewind_read_row),
    .rewind_read_ready(rewind_read_ready),
    .rewind_data_valid(rewind_data_valid),
    .rewind_data(rewind_data),
    .word_hold_valid(word_hold_valid),
    .word_hold_program(word_hold_program),
    .release_valid(release_valid),
    .release_program(release_program),
    .release_word(release_word),
    .read_valid(bank_read_valid),
    .read_row(bank_read_row),
    .read_ready(bank_read_ready),
    .read_data_valid(bank_read_data_valid),
    .read_data(bank_read_data),
    .acked_valid(acked_valid),
    .acked_program(acked_program),
    .acked_query_program(acked_query_program),
    .acked_query_offset(acked_query_offset),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_program(drain_program),
    .drain_offset(drain_offset),
    .drain_first(drain_first),
    .drain_last(drain_last),
    .drain_data(drain_data)
  );

  // Descriptor writer and timing manager
  logic                   au_done_valid;
  logic [5:0]             au_done_program;
  logic [5:0]             held_query_program;
  logic [10:0]            held_query_value;
  logic [PROGRAMS-1:0]    au_active;
  logic [PROGRAMS-1:0]    au_late;
  logic [PROGRAMS-1:0]    au_timed;
  logic [PROGRAMS-1:0]    au_far;
  logic [32*PROGRAMS-1:0] au_start;
  logic [33*PROGRAMS-1:0] au_dts;
  logic [20*PROGRAMS-1:0] au_pts_offset;
  logic [PROGRAMS-1:0]    change_next;
  logic [PROGRAMS-1:0]    list_nonempty;
  logic [PROGRAMS-1:0]    list_complete;
  logic [PROGRAMS-1:0]    list_multiple;
  logic [10*PROGRAMS-1:0] list_head;
  logic [PROGRAMS-1:0]    overflow_pending;
  logic [PROGRAMS-1:0]    record_epoch;
  logic [PROGRAMS-1:0]    owed_open;
  logic [PROGRAMS-1:0]    kept_busy;
  logic                   keep_valid;
  logic [5:0]             keep_program;
  logic                   keep_epoch;
  logic                   au_change_valid;
  logic [5:0]             au_change_program;
  logic [85:0]            changed_unit;
  logic                   head_load_valid;
  logic [5:0]             head_load_program;
  logic [32:0]            head_load_dts;
  logic                   head_load_late;
  logic                   head_load_timed;
  logic                   head_load_marker;
  logic                   head_load_epoch;
  logic                   overflow_notice_valid;
  logic [5:0]             overflow_notice_program;
  logic                   release_head_valid;
  logic [5:0]             release_head_program;
  logic [9:0]             release_head_link;
  logic                   late_valid;
  logic [5:0]             late_program;
  logic                   overflow_clear_valid;
  logic [5:0]             overflow_clear_program;
  logic                   free_valid;
  logic [9:0]             free_entry;
  logic                   descriptor_read_valid;
  logic [9:0]             descriptor_read_entry;
  logic                   descriptor_read_grant;
  logic [127:0]           descriptor_read_data;
  logic                   underflow_valid;
  logic [5:0]             underflow_program;
  logic                   overflow_valid;
  logic [5:0]             overflow_program;

  cpb_desc #(
    .PROGRAMS(PROGRAMS)
  ) u_desc (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .unit_event(unit_event),
    .cfg_cap(cfg_cap),
    .au_done_valid(au_done_valid),
    .au_done_program(au_done_program),
    .held_query_program(held_query_program),
    .held_query_value(held_query_value),
    .au_active(au_active),
    .au_late(au_late),
    .au_timed(au_timed),
    .au_far(au_far),
    .au_start(au_start),
    .au_dts(au_dts),
    .au_pts_offset(au_pts_offset),
    .change_next(change_next),
    .list_nonempty(list_nonempty),
    .list_complete(list_complete),
    .list_multiple(list_multiple),
    .list_head(list_head),
    .overflow_pending(overflow_pending),
    .record_epoch(record_epoch),
    .owed_open(owed_open),
    .kept_busy(kept_busy),
    .keep_valid(keep_valid),
    .keep_program(keep_program),
    .keep_epoch(keep_epoch),
    .au_change_valid(au_change_valid),
    .au_change_program(au_change_program),
    .changed_unit(changed_unit),
    .head_load_valid(head_load_valid),
    .head_load_program(head_load_program),
    .head_load_dts(head_load_dts),
    .head_load_late(head_load_late),
    .head_load_timed(head_load_timed),
    .head_load_marker(head_load_marker),
    .head_load_epoch(head_load_epoch),
    .overflow_notice_valid(overflow_notice_valid),
    .overflow_notice_program(overflow_notice_program),
    .release_valid(release_head_valid),
    .release_program(release_head_program),
    .release_link(release_head_link),
    .late_valid(late_valid),
    .late_program(late_program),
    .overflow_clear_valid(overflow_clear_valid),
    .overflow_clear_program(overflow_clear_program),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .read_valid(descriptor_read_valid),
    .read_entry(descriptor_read_entry),
    .read_grant(descriptor_read_grant),
    .read_data(descriptor_read_data)
  );

  cpb_timing #(
    .PROGRAMS(PROGRAMS)
  ) u_timing (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cfg_enable(cfg_enable),
    .cfg_stc_select(cfg_stc_select),
    .stc_base(stc_base),
    .stc_arrived(stc_arrived),
    .acked_valid(acked_valid),
    .acked_program(acked_program),
    .acked_query_program(acked_query_program),
    .acked_query_offset(acked_query_offset),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_kind(evt_kind),
    .evt_program(evt_program),
    .evt_desc(evt_desc),
    .underflow_valid(underflow_valid),
    .underflow_program(underflow_program),
    .overflow_valid(overflow_valid),
    .overflow_program(overflow_program),
    .au_active(au_active),
    .au_late(au_late),
    .au_timed(au_timed),
    .au_far(au_far),
    .au_start(au_start),
    .au_dts(au_dts),
    .au_pts_offset(au_pts_offset),
    .change_next(change_next),
    .list_nonempty(list_nonempty),
    .list_complete(list_complete),
    .list_multiple(list_multiple),
    .list_head(list_head),
    .overflow_pending(overflow_pending),
    .record_epoch(record_epoch),
    .owed_open(owed_open),
    .kept_busy(kept_busy),
    .keep_valid(keep_valid),
    .keep_program(keep_program),
    .keep_epoch(keep_epoch),
    .au_change_valid(au_change_valid),
    .au_change_program(au_change_program),
    .changed_unit(changed_unit),
    .head_load_valid(head_load_valid),
    .head_load_program(head_load_program),
    .head_load_dts(head_load_dts),
    .head_load_late(head_load_late),
    .head_load_timed(head_load_timed),
    .head_load_marker(head_load_marker),
    .head_load_epoch(head_load_epoch),
    .overflow_notice_valid(overflow_notice_valid),
    .overflow_notice_program(overflow_notice_program),
    .release_valid(release_head_valid),
    .release_program(release_head_program),
    .release_link(release_head_link),
    .late_valid(late_valid),
    .late_program(late_program),
    .overflow_clear_valid(overflow_clear_valid),
    .overflow_clear_program(overflow_clear_program),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .read_valid(descriptor_read_valid),
    .read_entry(descriptor_read_entry),
    .read_grant(descriptor_read_grant),
    .read_data(descriptor_read_data)
  );

  // AHB slave and register file
  logic [9:0]        register_read_address;
  logic [31:0]       register_read_data;
  logic              register_write_valid;
  logic [9:0]        register_write_address;
  logic [31:0]       register_write_data;
  logic              core_read_send;
  logic [8:0]        core_read_address;
  logic              core_claim;
  logic              core_ready;
  logic              core_read_done;
  logic [31:0]       core_read_data;
  logic              core_in_reset;
  logic              load_ready;
  logic              load_holding;
  logic              stc_in_reset;
  logic              load_send;
  logic [3:0]        load_mask;
  logic [4*33-1:0]   load_base;
  logic [4*9-1:0]    load_extension;
  logic              counter_read_valid;
  logic [8:0]        counter_read_address;
  logic              counter_read_done;

  cpb_ahb #(
    .PROGRAMS(PROGRAMS)
  ) u_ahb (
    .hclk(hclk),
    .reset(hclk_reset),
    .scan_en(scan_en),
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
    .read_address(register_read_address),
    .read_data(register_read_data),
    .write_valid(register_write_valid),
    .write_address(register_write_address),
    .write_data(register_write_data),
    .core_read_send(core_read_send),
    .core_read_address(core_read_address),
    .core_claim(core_claim),
    .core_ready(core_ready),
    .core_read_done(core_read_done),
    .core_read_data(core_read_data),
    .core_in_reset(core_in_reset),
    .load_ready(load_ready),
    .load_holding(load_holding),
    .stc_in_reset(stc_in_reset)
  );

  cpb_regs #(
    .PROGRAMS(PROGRAMS)
  ) u_regs (
    .scan_en(scan_en),
    .hclk(hclk),
    .hclk_reset_n(hclk_reset_n),
    .hclk_reset(hclk_reset),
    .read_address(register_read_address),
    .read_data(register_read_data),
    .write_valid(register_write_valid),
    .write_address(register_write_address),
    .write_data(register_write_data),
    .core_read_send(core_read_send),
    .core_read_address(core_read_address),
    .core_claim(core_claim),
    .core_ready(core_ready),
    .core_read_done(core_read_done),
    .core_in_reset(core_in_reset),
    .stc_in_reset(stc_in_reset),
    .load_holding(load_holding),
    .load_send(load_send),
    .load_mask(load_mask),
    .load_base(load_base),
    .load_extension(load_extension),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_reset(core_reset),
    .cfg_enable(cfg_enable),
    .cfg_codec(cfg_codec),
    .cfg_stc_select(cfg_stc_select),
    .cfg_cap(cfg_cap),
    .counter_read_valid(counter_read_valid),
    .counter_read_address(counter_read_address),
    .counter_read_done(counter_read_done)
  );

  // STC counters
  cpb_stc u_stc (
    .scan_en(scan_en),
    .hclk(hclk),
    .hclk_reset_n(hclk_reset_n),
    .hclk_reset(hclk_reset),
    .load_send(load_send),
    .load_mask(load_mask),
    .load_base(load_base),
    .load_extension(load_extension),
    .load_ready(load_ready),
    .load_holding(load_holding),
    .stc_in_reset(stc_in_reset),
    .stc_clk(stc_clk),
    .stc_reset_n(stc_reset_n),
    .stc_reset(stc_reset),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_reset(core_reset),
    .stc_base(stc_base),
    .stc_arrived(stc_arrived)
  );

  // Status counters
  cpb_counters #(
    .PROGRAMS(PROGRAMS)
  ) u_counters (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .drop_tag(drop_tag),
    .drop_sync(drop_sync),
    .drop_framing(drop_framing),
    .drop_disabled(drop_disabled),
    .cc_error_valid(cc_error_valid),
    .cc_error_program(cc_error_program),
    .au_done_valid(au_done_valid),
    .au_done_program(au_done_program),
    .overflow_valid(overflow_valid),
    .overflow_program(overflow_program),
    .underflow_valid(underflow_valid),
    .underflow_program(underflow_program),
    .stc_base(stc_base),
    .stc_arrived(stc_arrived),
    .offset_query_program(offset_query_program),
    .offset_query_value(offset_query_value),
    .held_query_program(held_query_program),
    .held_query_value(held_query_value),
    .read_valid(counter_read_valid),
    .read_address(counter_read_address),
    .read_done(counter_read_done),
    .read_data(core_read_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
