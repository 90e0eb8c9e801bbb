// Raw and compressed payload rings
module payload_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         raw_wr_valid,
  output logic         raw_wr_ready,
  input  logic [127:0] raw_wr_data,
  output logic [8:0]   raw_wr_ptr,
  input  logic         raw_rd_en,
  input  logic [8:0]   raw_rd_addr,
  output logic [127:0] raw_rd_data,
  input  logic         raw_free_valid,
  input  logic [8:0]   raw_free_words,

  input  logic         cmp_wr_valid,
  output logic         cmp_wr_ready,
  input  logic [127:0] cmp_wr_data,
  output logic [8:0]   cmp_wr_ptr,
  input  logic         cmp_rd_en,
  input  logic [8:0]   cmp_rd_addr,
  output logic [127:0] cmp_rd_data,
  input  logic         cmp_free_valid,
  input  logic [8:0]   cmp_free_words
);

  payload_ring u_raw (
    .clk        (clk),
    .rst        (rst),
    .wr_valid   (raw_wr_valid),
    .wr_ready   (raw_wr_ready),
    .wr_data    (raw_wr_data),
    .wr_ptr     (raw_wr_ptr),
    .rd_en      (raw_rd_en),
    .rd_addr    (raw_rd_addr),
    .rd_data    (raw_rd_data),
    .free_valid (raw_free_valid),
    .free_words (raw_free_words)
  );

  payload_ring u_cmp (
    .clk        (clk),
    .rst        (rst),
    .wr_valid   (cmp_wr_valid),
    .wr_ready   (cmp_wr_ready),
    .wr_data    (cmp_wr_data),
    .wr_ptr     (cmp_wr_ptr),
    .rd_en      (cmp_rd_en),
    .rd_addr    (cmp_rd_addr),
    .rd_data    (cmp_rd_data),
    .free_valid (cmp_free_valid),
    .free_words (cmp_free_words)
  );

endmodule
