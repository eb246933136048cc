// Descriptor pool allocator. The free bitmap holds 32 rows of 32 entries. One stage
// finds the lowest row with a free entry, the next moves that row whole out of the
// bitmap into a spare row register, and the claim stage takes the lowest entry of the
// working row, or of the spare when the working row is empty, into a short queue.
// Every free entry sits in exactly one place, so a free to a moved row simply lands
// in the bitmap again.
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

  // Row search
  logic [ROWS-1:0] row_open;
  logic            found;
  logic [ROWS-1:0] found_select;
  logic [4:0]      found_row;
  logic            pending_valid;
  logic [ROWS-1:0] pending_select;
  logic [4:0]      pending_row;

  // Row move
  logic        move;
  logic [31:0] moved_bits;

  // Working and spare rows
  logic [31:0] working_bits;
  logic [4:0]  working_row;
  logic        working_empty;
  logic [31:0] spare_bits;
  logic [4:0]  spare_row;

  // Claim
  logic        working_found;
  logic [4:0]  working_column;
  logic [31:0] working_taken;
  logic        spare_found;
  logic [4:0]  spare_column;
  logic [31:0] spare_taken;
  logic        room;
  logic        claim;
  logic [4:0]  claim_row;
  logic [4:0]  claim_column;

  logic [9:0] queue [DEPTH];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;

  // Row summary, without the row already on its way out
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_free[r] = |free_map[r];
    end
    row_open = row_free & ~pending_select;
  end

  // Lowest open row
  always_comb begin
    found = 1'b0;
    found_select = '0;
    found_row = '0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (row_open[r]) begin
        found = 1'b1;
        found_select = '0;
        found_select[r] = 1'b1;
        found_row = 5'(r);
      end
    end
  end

  // The pending row waits until the spare register can take it. Only a move takes bits
  // out of the bitmap, so a waiting row never runs dry.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_select <= '0;
    end else if (!pending_valid || move) begin
      pending_valid <= found;
      pending_select <= found_select;
    end
    if (!pending_valid || move) begin
      pending_row <= found_row;
    end
  end

  // Row move
  assign working_empty = working_bits == '0;
  assign move = pending_valid && (spare_bits == '0 || working_empty);

  always_comb begin
    moved_bits = '0;
    for (int r = 0; r < ROWS; r++) begin
      moved_bits = moved_bits | (free_map[r] & {32{pending_select[r]}});
    end
  end

  // Lowest free entry of the working and of the spare row
  always_comb begin
    working_found = 1'b0;
    working_column = '0;
    working_taken = '0;
    spare_found = 1'b0;
    spare_column = '0;
    spare_taken = '0;
    for (int c = 31; c >= 0; c--) begin
      if (working_bits[c]) begin
        working_found = 1'b1;
        working_column = 5'(c);
        working_taken = '0;
        working_taken[c] = 1'b1;
      end
      if (spare_bits[c]) begin
        spare_found = 1'b1;
        spare_column = 5'(c);
        spare_taken = '0;
        spare_taken[c] = 1'b1;
      end
    end
  end

  assign room = queue_count != 3'(DEPTH);
  assign claim = room && (working_found || spare_found);
  assign claim_row = working_empty ? spare_row : working_row;
  assign claim_column = working_empty ? spare_column : working_column;

  // The spare row becomes the working row as soon as the working row is empty
  always_ff @(posedge clk) begin
    if (reset) begin
      working_bits <= '0;
      spare_bits <= '0;
    end else begin
      if (working_empty) begin
        working_bits <= spare_bits & ~(room ? spare_taken : '0);
      end else if (room) begin
        working_bits <= working_bits & ~working_taken;
      end
      if (move) begin
        spare_bits <= moved_bits;
      end else if (working_empty) begin
        spare_bits <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (working_empty) begin
      working_row <= spare_row;
    end
    if (move) begin
      spare_row <= pending_row;
    end
  end

  // Bitmap rows, each behind its own clock gate
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_write[r] = (move && pending_select[r]) || (free_valid && free_entry[9:5] == 5'(r));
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
          if (move && pending_select[r]) begin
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

  // Checks start one cycle after the first synchronized reset, because a random start state is not one the
  // logic can reach
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
    @(posedge clk iff reset === 1'b1);
    @(posedge clk);
    checks_armed = 1'b1;
  end

  take_needs_entry: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) take |-> available);
  free_is_allocated: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    free_valid |-> !free_map[free_entry[9:5]][free_entry[4:0]]
                   && !(working_row == free_entry[9:5] && working_bits[free_entry[4:0]])
                   && !(spare_row == free_entry[9:5] && spare_bits[free_entry[4:0]]));

endmodule
