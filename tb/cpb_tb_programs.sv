// Second top of the testbench that sets the block's PROGRAMS, for runs away from the signed-off size
module cpb_tb_programs #(
  parameter int PROGRAMS = 13
);
  defparam cpb_tb.dut.PROGRAMS = PROGRAMS;

  initial
    $display("PROGRAMS %0d", cpb_tb.dut.PROGRAMS);
endmodule
