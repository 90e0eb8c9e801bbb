// Key macros of the AES ring: round keys, K0 and H for 64 SAs.
// Macro m serves round unit m. Row r (1 to 14) of SA s lies in macro
// (r - 1) mod 4 at address 4s + (r - 1) / 4; K0 (row 0) lies in macro 2 and
// H (row 15) in macro 3, both at address 4s + 3. A write takes its macro for
// the cycle, and the ring never asks that macro for a read at the same time.
module key_store (
  input  logic         clk,
  input  logic [3:0]   read_en,
  input  logic [31:0]  read_addr,
  input  logic         write_en,
  input  logic [5:0]   write_sa,
  input  logic [3:0]   write_row,
  input  logic [127:0] write_data,
  output logic [1:0]   write_macro,
  output logic [511:0] read_data
);

  logic [1:0] write_offset;
  logic [3:0] row_less_one;

  // Row placement
  assign row_less_one = write_row - 4'd1;

  always_comb begin
    if (write_row == 4'd0) begin
      write_macro = 2'd2;
      write_offset = 2'd3;
    end else if (write_row == 4'd15) begin
      write_macro = 2'd3;
      write_offset = 2'd3;
    end else begin
      write_macro = row_less_one[1:0];
      write_offset = row_less_one[3:2];
    end
  end

  // Macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic       macro_write;
    logic [7:0] macro_addr;

    assign macro_write = write_en & (write_macro == 2'(m));
    assign macro_addr = macro_write ? {write_sa, write_offset} : read_addr[8 * m +: 8];

    sram_sp_256x128 u_sram (
      .clk     (clk),
      .en      (read_en[m] | macro_write),
      .wr      (macro_write),
      .addr    (macro_addr),
      .wr_data (write_data),
      .rd_data (read_data[128 * m +: 128])
    );
  end

endmodule
