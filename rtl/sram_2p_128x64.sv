// Two-port 128x64 register file, each port clocked only in the cycles that use it
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_en),
    .gated_clk (read_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_en),
    .gated_clk (write_clk)
  );

  // Whole-word writes, so every mask bit is set
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // The design never reads and writes one row in one cycle. The macro model's check of that counts idle cycles on
  // rclk, which the read gate stops, so it never arms. This copy counts them on the core clock. It arms after four
  // idle cycles, so that a start from random states is judged only once reset has stopped both ports. Scan shift
  // runs on netlists, which keep none of this.
  // synthesis translate_off
  int  idle_cycles = 0;
  bit  collision_check = 1'b0;

  always @(posedge clk) begin
    if (collision_check && rd_en === 1'b1 && wr_en === 1'b1 && rd_addr === wr_addr)
      $error("%m: read and write of row %0d in one cycle", rd_addr);
    if (rd_en === 1'b0 && wr_en === 1'b0)
      idle_cycles = idle_cycles + 1;
    else
      idle_cycles = 0;
    if (idle_cycles >= 4)
      collision_check = 1'b1;
  end
  // synthesis translate_on

endmodule
