// Single-port 256x128 SRAM, clocked only in the cycles that access it
module sram_sp_256x128 (
  input  logic         clk,
  input  logic         en,
  input  logic         wr,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic macro_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
