`timescale 1ns/100fs

// The bench from a power-up state whose APB request register holds a CTRL write.
// Any flops can power up this way, but the simulator's zero start never does,
// so the state is set before the first pclk edge.
module power_up_stray_request_tb;

  galaxite_ice_tb bench ();

  initial begin
    #1;
    bench.dut.u_regs.req = 1'b1;
    bench.dut.u_regs.waiting = 1'b0;
    bench.dut.u_regs.held_word = 10'h040;
    bench.dut.u_regs.held_write = 1'b1;
    bench.dut.u_regs.held_wdata = 32'h0000_2200;
    bench.dut.u_apb_reset.stage1 = 1'b1;
    bench.dut.u_apb_reset.stage2 = 1'b1;
    bench.dut.u_apb_reset.hold_reg = 1'b0;
    bench.dut.u_apb_reset.rst_reg = 1'b0;
  end

endmodule
