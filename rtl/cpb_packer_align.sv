// Beat alignment for the packer: ES bytes from lane 0, with and without the bytes before a boundary
module cpb_packer_align (
  input  logic [127:0] data,
  input  logic         payload_valid,
  input  logic [3:0]   payload_first,
  input  logic [3:0]   payload_last,
  input  logic         unit_start,
  input  logic [1:0]   unit_back,
  input  logic [3:0]   unit_lane,
  output logic [127:0] all_bytes,
  output logic [4:0]   all_count,
  output logic [151:0] kept_bytes,
  output logic [4:0]   kept_count,
  output logic [4:0]   boundary_delta
);

  logic [151:0] extended;
  logic [4:0]   kept_shift;
  logic [151:0] kept_shifted;
  logic         prefixed;

  // Every ES byte of the beat
  assign all_bytes = data >> {payload_first, 3'b000};
  assign all_count = payload_valid ? 5'(payload_last) - 5'(payload_first) + 5'd1 : 5'd0;

  // Bytes kept by a program that is dropping until this boundary. When some
  // start-code bytes came in earlier beats, they are put back in front.
  assign prefixed = unit_back != 2'd0;
  assign extended = {data, 24'd0};
  assign kept_shift = prefixed ? 5'(payload_first) + 5'd3 - 5'(unit_back) : 5'(unit_lane) + 5'd3;
  assign kept_shifted = extended >> {kept_shift, 3'b000};

  always_comb begin
    kept_bytes = kept_shifted;
    if (unit_back > 2'd0) begin
      kept_bytes[7:0] = 8'h00;
    end
    if (unit_back > 2'd1) begin
      kept_bytes[15:8] = 8'h00;
    end
    if (unit_back > 2'd2) begin
      kept_bytes[23:16] = 8'h01;
    end
  end

  always_comb begin
    if (!unit_start) begin
      kept_count = 5'd0;
    end else if (prefixed) begin
      kept_count = 5'(unit_back) + all_count;
    end else begin
      kept_count = 5'(payload_last) - 5'(unit_lane) + 5'd1;
    end
  end

  // Boundary position from this beat's first ES byte, -3 to 15
  assign boundary_delta = prefixed ? 5'd0 - 5'(unit_back) : 5'(unit_lane) - 5'(payload_first);

endmodule
