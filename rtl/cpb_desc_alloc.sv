// Descriptor pool allocator. The free bitmap holds 32 rows of 32 entries. One stage
// finds the two lowest rows with a free entry, and the next claims the lowest free
// entry of those two rows into a short queue, so a row emptied by the previous claim
// never costs a cycle.
module cpb_desc_alloc #(
  parameter int RESERVED = 64
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       free_valid,
  input  logic [9:0] free_entry,
  input  logic       take,
  output logic       available,
  output logic [9:0] entry
);

  localparam int ROWS = 32;
  localparam int DEPTH = 4;

  logic [31:0] free_map [ROWS];
  logic [ROWS-1:0] row_free;
  logic [ROWS-1:0] row_write;
  logic [ROWS-1:0] row_clk;

  logic first_found;
  logic [4:0] first_row;
  logic second_found;
  logic [4:0] second_row;
  logic candidate_valid [2];
  logic [4:0] candidate_row [2];

  logic [63:0] window;
  logic claim;
  logic [4:0] claim_row;
  logic [4:0] claim_column;

  logic [9:0] queue [DEPTH];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;

  // Row summary
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_free[r] = |free_map[r];
    end
  end

  // Two lowest rows with a free entry
  always_comb begin
    first_found = 1'b0;
    first_row = '0;
    second_found = 1'b0;
    second_row = '0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (row_free[r]) begin
        second_found = first_found;
        second_row = first_row;
        first_found = 1'b1;
        first_row = 5'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid[0] <= 1'b0;
      candidate_valid[1] <= 1'b0;
    end else begin
      candidate_valid[0] <= first_found;
      candidate_valid[1] <= second_found;
    end
    candidate_row[0] <= first_row;
    candidate_row[1] <= second_row;
  end

  // Claim the lowest free entry of the two candidate rows
  always_comb begin
    window = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (candidate_valid[0] && candidate_row[0] == 5'(r)) begin
        window[31:0] = free_map[r];
      end
      if (candidate_valid[1] && candidate_row[1] == 5'(r)) begin
        window[63:32] = free_map[r];
      end
    end
  end

  always_comb begin
    claim = 1'b0;
    claim_row = '0;
    claim_column = '0;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      if (window[bit_index]) begin
        claim = queue_count != 3'(DEPTH);
        claim_row = bit_index >= 32 ? candidate_row[1] : candidate_row[0];
        claim_column = 5'(bit_index % 32);
      end
    end
  end

  // Bitmap rows, each behind its own clock gate
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_write[r] = (claim && claim_row == 5'(r)) || (free_valid && free_entry[9:5] == 5'(r));
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(row_write[r]),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(row_clk[r])
    );

    logic [31:0] row_bits;

    // Entries below RESERVED belong to the programs from reset and never return here
    always_ff @(posedge row_clk[r]) begin
      if (reset) begin
        for (int c = 0; c < 32; c++) begin
          row_bits[c] <= (32 * r + c) >= RESERVED;
        end
      end else begin
        for (int c = 0; c < 32; c++) begin
          if (claim && claim_row == 5'(r) && claim_column == 5'(c)) begin
            row_bits[c] <= 1'b0;
          end
          if (free_valid && free_entry == 10'(32 * r + c)) begin
            row_bits[c] <= 1'b1;
          end
        end
      end
    end

    assign free_map[r] = row_bits;
  end

  // Queue of claimed entries
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (claim) begin
        queue_write <= queue_write + 2'd1;
      end
      if (take) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(claim) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      queue[queue_write] <= {claim_row, claim_column};
    end
  end

  assign available = queue_count != 3'd0;
  assign entry = queue[queue_read];

  take_needs_entry: assert property (@(posedge clk) disable iff (reset !== 1'b0) take |-> available);
  free_is_allocated: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    free_valid |-> !free_map[free_entry[9:5]][free_entry[4:0]]);

endmodule
