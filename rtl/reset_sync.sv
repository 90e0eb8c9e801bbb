// Reset synchronizer with a port hold stage ahead of the logic reset.
// The raw input passes two synchronizer flops, then hold, then rst, so hold
// rises and falls one cycle ahead of rst. Both edges are timed to the clock.
// In test mode the raw input drives hold and rst directly, so scan controls them.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic hold,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic hold_reg;
  logic rst_reg;

  // Synchronizer, no reset of its own
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Hold, then reset
  always_ff @(posedge clk) begin
    hold_reg <= !stage2;
    rst_reg <= hold_reg;
  end

  // Test bypass
  assign hold = test_mode ? !rst_n_in : hold_reg;
  assign rst = test_mode ? !rst_n_in : rst_reg;

endmodule
