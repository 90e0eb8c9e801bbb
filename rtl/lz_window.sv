// One lane's copy of the frame in even and odd 8-byte words, and the candidate's bytes.
// The memory holds the frame only below the write pointer, so a word at or past it is
// taken from the lookahead words instead. A read of the row that is written in the
// same cycle is dropped, as that word always lies at the write pointer.
module lz_window (
  input  logic        clk,
  input  logic        advance,
  input  logic        cand_valid,
  input  logic [10:0] cand_pos,
  input  logic [7:0]  written_words,
  input  logic        write_en,
  input  logic        write_odd,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] ahead_even,
  input  logic [63:0] ahead_odd,
  output logic [63:0] cand_bytes
);

  // word addresses of the candidate's two words
  logic [8:0] even_word;
  logic [8:0] odd_word;
  logic       even_ahead;
  logic       odd_ahead;
  logic       even_read;
  logic       odd_read;

  assign even_word = {1'b0, cand_pos[10:3]} + {8'd0, cand_pos[3]};
  assign odd_word = {1'b0, cand_pos[10:3]} + {8'd0, !cand_pos[3]};
  assign even_ahead = even_word >= {1'b0, written_words};
  assign odd_ahead = odd_word >= {1'b0, written_words};
  assign even_read = advance && cand_valid && !(write_en && !write_odd && even_word[7:1] == write_row);
  assign odd_read = advance && cand_valid && !(write_en && write_odd && odd_word[7:1] == write_row);

  logic [63:0] even_data;
  logic [63:0] odd_data;

  sram_2p_128x64 u_even (
    .clk     (clk),
    .rd_en   (even_read),
    .rd_addr (even_word[7:1]),
    .rd_data (even_data),
    .wr_en   (write_en && !write_odd),
    .wr_addr (write_row),
    .wr_data (write_data)
  );

  sram_2p_128x64 u_odd (
    .clk     (clk),
    .rd_en   (odd_read),
    .rd_addr (odd_word[7:1]),
    .rd_data (odd_data),
    .wr_en   (write_en && write_odd),
    .wr_addr (write_row),
    .wr_data (write_data)
  );

  logic [3:0] offset;
  logic       use_even_ahead;
  logic       use_odd_ahead;

  always_ff @(posedge clk) begin
    if (advance) begin
      offset <= cand_pos[3:0];
      use_even_ahead <= even_ahead;
      use_odd_ahead <= odd_ahead;
    end
  end

  // align the eight bytes from the candidate on
  logic [63:0]  even_bytes;
  logic [63:0]  odd_bytes;
  logic [127:0] span;

  assign even_bytes = use_even_ahead ? ahead_even : even_data;
  assign odd_bytes = use_odd_ahead ? ahead_odd : odd_data;
  assign span = offset[3] ? {odd_bytes, even_bytes} : {even_bytes, odd_bytes};
  assign cand_bytes = span[127 - {offset[2:0], 3'b000} -: 64];

endmodule
