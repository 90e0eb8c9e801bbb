// Latch-based clock gate of the cell library
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // Synthesis ties the test enable low, and the scan step moves it to scan_en.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
