// Simulation model of the two-port 128x64 register file macro
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Read, held until the next read
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Write, bit by bit under the mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read and write of one row in one cycle. The design never issues it, and
  // the macro's read data would be undefined. Checking starts after four idle
  // cycles, so a netlist run from a random state is judged only once reset
  // has stopped both ports. A scan shift drives the macro pins with whatever
  // the chains hold, so its run turns the check off (+no_macro_collision_check).
  integer idle_cycles;
  reg collision_check;
  reg collision_check_off;

  initial begin
    idle_cycles = 0;
    collision_check = 1'b0;
    collision_check_off = $test$plusargs("no_macro_collision_check");
  end

  always @(posedge rclk) begin
    if (!collision_check_off && collision_check && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in)
      $error("%m: read and write of row %0d in one cycle", raddr_in);
    if (ren_in === 1'b0 && wen_in === 1'b0)
      idle_cycles = idle_cycles + 1;
    else
      idle_cycles = 0;
    if (idle_cycles >= 4)
      collision_check = 1'b1;
  end

endmodule
