// Hash lane for one position of the window: hash, candidate compare and match length.
// The lane reads its candidate from its own copy of the frame, counts the leading
// equal bytes and, for lazy matching, compares its length with the next position's
// one stage later, so that lz_advance gets both as registers.
module lz_lane #(
  parameter bit LAZY = 1'b0
) (
  input  logic        clk,
  input  logic        advance,

  input  logic [31:0] hash_bytes,
  output logic [1:0]  hash_bank,
  output logic [6:0]  hash_row,

  input  logic        cand_valid,
  input  logic [10:0] cand_pos,
  input  logic [10:0] position,
  input  logic [7:0]  written_words,
  input  logic        write_en,
  input  logic        write_odd,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] ahead_even,
  input  logic [63:0] ahead_odd,

  input  logic [63:0] current_bytes,
  input  logic [7:0]  byte_valid,

  output logic [3:0]  length_now,
  output logic [3:0]  length,
  input  logic [3:0]  neighbour_length,

  output logic [3:0]  match_length,
  output logic        defer,
  output logic [10:0] distance
);

  // hash
  logic [10:0] hash_value;
  logic [8:0]  hash;

  assign hash_value = {3'b000, hash_bytes[31:24]}
                    ^ {2'b00, hash_bytes[23:16], 1'b0}
                    ^ {1'b0, hash_bytes[15:8], 2'b00}
                    ^ {hash_bytes[7:0], 3'b000};
  assign hash = hash_value[8:0] ^ {7'd0, hash_value[10:9]};
  assign hash_bank = hash[1:0];
  assign hash_row = hash[8:2];

  // window read
  logic [63:0] cand_bytes;

  lz_window u_window (
    .clk           (clk),
    .advance       (advance),
    .cand_valid    (cand_valid),
    .cand_pos      (cand_pos),
    .written_words (written_words),
    .write_en      (write_en),
    .write_odd     (write_odd),
    .write_row     (write_row),
    .write_data    (write_data),
    .ahead_even    (ahead_even),
    .ahead_odd     (ahead_odd),
    .cand_bytes    (cand_bytes)
  );

  logic        compare_valid;
  logic [10:0] compare_distance;

  always_ff @(posedge clk) begin
    if (advance) begin
      compare_valid <= cand_valid;
      compare_distance <= position - cand_pos;
    end
  end

  // byte compare
  logic [7:0]  equal;
  logic [7:0]  count_equal;
  logic [10:0] count_distance;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      equal[j] = compare_valid && byte_valid[j] && cand_bytes[63-8*j -: 8] == current_bytes[63-8*j -: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      count_equal <= equal;
      count_distance <= compare_distance;
    end
  end

  // leading equal bytes
  always_comb begin
    length_now = 4'd8;
    for (int j = 7; j >= 0; j--) begin
      if (!count_equal[j]) begin
        length_now = 4'(j);
      end
    end
  end

  logic [10:0] lazy_distance;

  always_ff @(posedge clk) begin
    if (advance) begin
      length <= length_now;
      lazy_distance <= count_distance;
    end
  end

  // neighbour comparison for lazy matching
  logic longer;

  assign longer = {1'b0, neighbour_length} >= {1'b0, length} + 5'd2;

  always_ff @(posedge clk) begin
    if (advance) begin
      match_length <= length;
      defer <= LAZY && longer;
      distance <= lazy_distance;
    end
  end

endmodule
