// Bad states forced once the core is out of reset, which the held-off checks must still catch
module cpb_tb_bad_state;
  initial begin
    wait (cpb_tb.core_rst_n === 1'b1);
    repeat (20)
      @(posedge cpb_tb.core_clk);

    @(negedge cpb_tb.core_clk);
    force cpb_tb.dut.u_ingress.fill = 8'd200;
    force cpb_tb.dut.u_drain.read_data_valid = '1;
    $display("bad state forced at %0t", $realtime);

    @(negedge cpb_tb.core_clk);
    release cpb_tb.dut.u_ingress.fill;
    release cpb_tb.dut.u_drain.read_data_valid;
  end
endmodule
