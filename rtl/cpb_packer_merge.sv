// Byte rotator of the packer: new bytes go into the open word from lane fill
module cpb_packer_merge (
  input  logic [127:0] open_word,
  input  logic [3:0]   fill,
  input  logic [151:0] bytes,
  output logic [127:0] low_word,
  output logic [127:0] high_word,
  output logic [15:0]  third_bytes
);

  logic [271:0] shifted;

  assign shifted = {120'd0, bytes} << {fill, 3'b000};
  assign high_word = shifted[255:128];
  assign third_bytes = shifted[271:256];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (4'(lane) < fill) begin
        low_word[8*lane +: 8] = open_word[8*lane +: 8];
      end else begin
        low_word[8*lane +: 8] = shifted[8*lane +: 8];
      end
    end
  end

endmodule
