// Per-program packing state held in flops: write offset, dropping flag, released drain word, AU start lane
module cpb_packer_programs #(
  parameter int PROGRAMS = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        update_valid,
  input  logic [5:0]  update_program,
  input  logic [31:0] update_offset,
  input  logic        update_discarding,
  input  logic        store_valid,
  input  logic [5:0]  store_program,
  input  logic [13:0] store_start,
  input  logic        release_valid,
  input  logic [5:0]  release_program,
  input  logic [9:0]  release_word,
  input  logic        rewound_valid,
  input  logic [5:0]  rewound_program,
  input  logic [9:0]  rewound_word,
  input  logic [5:0]  fetch_program,
  output logic [31:0] fetch_offset,
  output logic        fetch_discarding,
  output logic        fetch_stored,
  output logic [13:0] fetch_start,
  input  logic        released_load,
  input  logic [5:0]  released_incoming,
  input  logic [5:0]  released_held,
  output logic [9:0]  released_word,
  input  logic [5:0]  query_program,
  output logic [31:0] query_offset
);

  logic [32*PROGRAMS-1:0] offset;
  logic [PROGRAMS-1:0]    discarding;
  logic [PROGRAMS-1:0]    stored;
  logic [13:0]            start [PROGRAMS];
  logic [9:0]             released [PROGRAMS];
  logic [9:0]             released_next [PROGRAMS];
  logic [9:0]             rewound_held;
  logic [9:0]             clamped_release;
  logic [9:0]             clamped_held;
  logic [9:0]             released_for_incoming;
  logic [9:0]             released_for_held;

  // Earlier of two word indices, in a window of half the 10-bit range
  function automatic logic [9:0] earlier(input logic [9:0] first, input logic [9:0] second);
    return first - second >= 10'd512 ? first : second;
  endfunction

  // Offset and dropping flag, written by the merge stage
  for (genvar p = 0; p < PROGRAMS; p++) begin : g_program
    logic        gated_clk;
    logic [31:0] program_offset;
    logic        program_discarding;

    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(update_valid && update_program == 6'(p)),
      .scan_en(scan_en),
      .in_reset(reset),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        program_offset <= '0;
        program_discarding <= 1'b1;
      end else begin
        program_offset <= update_offset;
        program_discarding <= update_discarding;
      end
    end

    assign offset[32*p +: 32] = program_offset;
    assign discarding[p] = program_discarding;
  end

  // Partial-word memory holds this program's state
  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
    end else if (store_valid) begin
      for (int p = 0; p < PROGRAMS; p++) begin
        if (store_program == 6'(p)) begin
          stored[p] <= 1'b1;
        end
      end
    end
  end

  // Low bits of an idle program's AU start, for the fill and the ring check
  // of a discard that starts the next AU
  always_ff @(posedge clk) begin
    if (store_valid) begin
      for (int p = 0; p < PROGRAMS; p++) begin
        if (store_program == 6'(p)) begin
          start[p] <= store_start;
        end
      end
    end
  end

  // Released drain word. A rewind pulls it back to the AU start one cycle
  // after the merge stage saw it, together with any release that crosses the
  // rewind on its way from the drain. Only the rewound program is compared,
  // so both candidates are formed once and not per program.
  always_comb begin
    rewound_held = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (rewound_program == 6'(p)) begin
        rewound_held = released[p];
      end
    end
    clamped_release = earlier(release_word, rewound_word);
    clamped_held = earlier(rewound_held, rewound_word);
  end

  always_comb begin
    for (int p = 0; p < PROGRAMS; p++) begin
      if (rewound_valid && rewound_program == 6'(p)) begin
        released_next[p] = release_valid && release_program == 6'(p) ? clamped_release : clamped_held;
      end else if (release_valid && release_program == 6'(p)) begin
        released_next[p] = release_word;
      end else begin
        released_next[p] = released[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PROGRAMS; p++) begin
      if (reset) begin
        released[p] <= '0;
      end else begin
        released[p] <= released_next[p];
      end
    end
  end

  // Lookups
  always_comb begin
    fetch_offset = '0;
    fetch_discarding = 1'b1;
    fetch_stored = 1'b0;
    fetch_start = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (fetch_program == 6'(p)) begin
        fetch_offset = offset[32*p +: 32];
        fetch_discarding = discarding[p];
        fetch_stored = stored[p];
        fetch_start = start[p];
      end
    end
  end

  // Released word of the beat in the merge stage next cycle, one lookup for
  // a new beat and one for a held beat, so the late load decision only picks.
  // It lags the drain by a cycle, which only makes the ring look fuller.
  always_comb begin
    released_for_incoming = '0;
    released_for_held = '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (released_incoming == 6'(p)) begin
        released_for_incoming = released[p];
      end
      if (released_held == 6'(p)) begin
        released_for_held = released[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    released_word <= released_load ? released_for_incoming : released_for_held;
  end

  always_ff @(posedge clk) begin
    query_offset <= '0;
    for (int p = 0; p < PROGRAMS; p++) begin
      if (query_program == 6'(p)) begin
        query_offset <= offset[32*p +: 32];
      end
    end
  end

endmodule
