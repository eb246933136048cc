// Payload bank controller. The bank's single SRAM port serves one read or one
// write a cycle. Writes from either bus are first staged in two entries, and a
// staged write reaches the SRAM only in a cycle without a read, or when both
// entries are full and another write arrives, which is the one case where the
// read is refused. A read returns the newest copy of its row: the write arriving
// with it, then the newer and the older entry, then the SRAM word.
module cpb_bank
  import cpb_pkg::bank_write_t;
#(
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  bank_write_t  write_a,
  input  bank_write_t  write_b,
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic         read_ready,
  output logic         read_data_valid,
  output logic [127:0] read_data
);

  // Write addressed to this bank
  logic         hit_a;
  logic         hit_b;
  logic         write_arrives;
  logic [7:0]   write_row;
  logic [127:0] write_data;

  assign hit_a = write_a.valid && write_a.bank == BANK;
  assign hit_b = write_b.valid && write_b.bank == BANK;
  assign write_arrives = hit_a || hit_b;
  assign write_row = hit_a ? write_a.row : write_b.row;
  assign write_data = hit_a ? write_a.data : write_b.data;

  // Staging entries. When both are full, older names the one that came first.
  logic [1:0]   staged;
  logic         older;
  logic [7:0]   staged_row [2];
  logic [127:0] staged_data [2];

  // Port arbitration
  logic       both_full;
  logic       read_served;
  logic       flush;
  logic       oldest;
  logic       target;

  assign both_full = staged[0] && staged[1];
  assign read_ready = !(both_full && write_arrives);
  assign read_served = read_valid && read_ready;
  assign flush = staged != 2'b00 && !read_served;
  assign oldest = both_full ? older : staged[1];
  assign target = staged[0] && !(flush && !oldest);

  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= 2'b00;
      older <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        staged[i] <= (staged[i] && !(flush && oldest == 1'(i))) || (write_arrives && target == 1'(i));
      end
      if (write_arrives) begin
        older <= !target;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [7:0]   row;
    logic [127:0] data;

    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(write_arrives && target == 1'(i)),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= write_row;
      data <= write_data;
    end

    assign staged_row[i] = row;
    assign staged_data[i] = data;
  end

  // SRAM
  logic [7:0]   ram_address;
  logic [127:0] ram_read_data;

  assign ram_address = read_served ? read_row : staged_row[oldest];

  cpb_ram_256x128 u_ram (
    .clk(clk),
    .enable(read_served || flush),
    .write(!read_served),
    .address(ram_address),
    .write_data(staged_data[oldest]),
    .read_data(ram_read_data)
  );

  // Forward select, newest first. The entry picked still holds its word in
  // the next cycle, because no entry is flushed or refilled while a read is
  // served, and an arriving write lands in the entry named here.
  logic [1:0] row_match;
  logic       new_match;
  logic       forward;
  logic       forward_entry;
  logic       served_q;
  logic       forward_q;
  logic       forward_entry_q;

  assign new_match = write_arrives && write_row == read_row;
  assign row_match[0] = staged[0] && staged_row[0] == read_row;
  assign row_match[1] = staged[1] && staged_row[1] == read_row;
  assign forward = new_match || row_match != 2'b00;

  always_comb begin
    if (new_match) begin
      forward_entry = target;
    end else if (row_match == 2'b11) begin
      forward_entry = !older;
    end else begin
      forward_entry = row_match[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      served_q <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      served_q <= read_served;
      read_data_valid <= served_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_served) begin
      forward_q <= forward;
      forward_entry_q <= forward_entry;
    end
  end

  // Output stage
  logic output_clk;

  cpb_clock_gate u_output_gate (
    .clk(clk),
    .enable(served_q),
    .scan_en(scan_en),
    .in_reset(reset),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= forward_q ? staged_data[forward_entry_q] : ram_read_data;
  end

  // Checks start one cycle after the first synchronized reset, because a random start state is not one the
  // logic can reach
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
    @(posedge clk iff reset === 1'b1);
    @(posedge clk);
    checks_armed = 1'b1;
  end

  // The packer never addresses one bank from both buses in a cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(hit_a && hit_b));

  // A refused read waits at most two cycles only while writes reach a bank at most twice in three cycles
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(write_arrives && $past(write_arrives) && $past(write_arrives, 2)));

endmodule
