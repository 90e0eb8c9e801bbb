// One payload ring of 512 16-byte words over two single-port macros (even and odd words)
module payload_ring (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  output logic [8:0]   wr_ptr,

  input  logic         rd_en,
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_data,

  input  logic         free_valid,
  input  logic [8:0]   free_words
);

  logic [9:0]  used_words;
  logic        ring_full;
  logic        macro_clash;
  logic        write;
  logic        read_macro;
  logic [1:0]  macro_en;
  logic [1:0]  macro_wr;
  logic [1:0][7:0]   macro_addr;
  logic [1:0][127:0] macro_rd_data;

  // A read and a write on one macro: the read goes first.
  assign ring_full = used_words[9];
  assign macro_clash = rd_en & (rd_addr[0] == wr_ptr[0]);
  assign wr_ready = ~ring_full & ~macro_clash;
  assign write = wr_valid & wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      used_words <= '0;
    end else begin
      if (write) begin
        wr_ptr <= wr_ptr + 9'd1;
      end
      used_words <= used_words + {9'd0, write} - (free_valid ? {1'b0, free_words} : 10'd0);
    end
  end

  // macro ports
  for (genvar index = 0; index < 2; index++) begin : g_macro
    logic read_here;
    logic write_here;

    assign read_here = rd_en & (rd_addr[0] == 1'(index));
    assign write_here = write & (wr_ptr[0] == 1'(index));
    assign macro_en[index] = read_here | write_here;
    assign macro_wr[index] = ~read_here;
    assign macro_addr[index] = read_here ? rd_addr[8:1] : wr_ptr[8:1];

    sram_sp_256x128 u_sram (
      .clk     (clk),
      .en      (macro_en[index]),
      .wr      (macro_wr[index]),
      .addr    (macro_addr[index]),
      .wr_data (wr_data),
      .rd_data (macro_rd_data[index])
    );
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_macro <= rd_addr[0];
    end
  end

  assign rd_data = macro_rd_data[read_macro];

endmodule
