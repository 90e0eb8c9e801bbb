// Behavioural stand-in for the single-port 256x128 SRAM wrapper
module sram_sp_256x128 (
  input  logic         clk,
  input  logic         en,
  input  logic         wr,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic [127:0] memory [256];

  // Read data after a write is undefined, so the model makes it unknown
  always_ff @(posedge clk) begin
    if (en) begin
      if (wr) begin
        memory[addr] <= wr_data;
        rd_data <= 'x;
      end else begin
        rd_data <= memory[addr];
      end
    end
  end

endmodule
