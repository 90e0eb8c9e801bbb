// Behavioural two-port 128x64 memory for the compressor's unit test
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_data <= memory[rd_addr];
    end
    if (wr_en) begin
      memory[wr_addr] <= wr_data;
    end
  end

  // the design never reads and writes one row in one cycle
  always @(posedge clk) begin
    if (rd_en === 1'b1 && wr_en === 1'b1 && rd_addr == wr_addr) begin
      $error("read and write of row %0d in one cycle", rd_addr);
    end
  end

endmodule
