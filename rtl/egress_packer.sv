// Egress word packer and output slice. Chunks of 32 or 64 bits are packed into
// 64-bit words through a 32-bit residue, and a two-entry slice keeps the MAC's
// ready away from everything but the port registers.
module egress_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,

  input  logic        chunk_valid,
  output logic        chunk_ready,
  input  logic [63:0] chunk_data,
  input  logic        chunk_wide,
  input  logic        chunk_first,
  input  logic        chunk_last,
  input  logic        chunk_error,

  output logic        egress_valid,
  input  logic        egress_ready,
  output logic [63:0] egress_data,
  output logic [1:0]  egress_keep,
  output logic        egress_first,
  output logic        egress_last,
  output logic        egress_error
);

  // residue packing
  logic [31:0] residue;
  logic        residue_valid;
  logic        first_pending;
  logic        take;
  logic        word_valid;
  logic [63:0] word_data;
  logic [1:0]  word_keep;
  logic        word_first;

  assign take = chunk_valid & chunk_ready;
  assign word_first = first_pending | chunk_first;

  always_comb begin
    word_valid = 1'b1;
    word_keep = 2'b11;
    if (residue_valid) begin
      word_data = {residue, chunk_data[63:32]};
    end else if (chunk_wide) begin
      word_data = chunk_data;
    end else begin
      word_data = {chunk_data[63:32], 32'h0};
      word_keep = 2'b10;
      word_valid = chunk_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residue_valid <= 1'b0;
      first_pending <= 1'b0;
    end else if (take) begin
      residue_valid <= residue_valid ? chunk_wide : (~chunk_wide & ~chunk_last);
      first_pending <= word_first & ~word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      residue <= residue_valid ? chunk_data[31:0] : chunk_data[63:32];
    end
  end

  // output slice
  logic        new_word;
  logic        out_load;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [1:0]  skid_keep;
  logic        skid_first;
  logic        skid_last;
  logic        skid_error;

  assign chunk_ready = ~skid_valid;
  assign new_word = take & word_valid;
  assign out_load = ~egress_valid | egress_ready;

  always_ff @(posedge clk) begin
    if (hold | rst) begin
      egress_valid <= 1'b0;
    end else if (out_load) begin
      egress_valid <= skid_valid | new_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (new_word) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        egress_data <= skid_data;
      end else begin
        egress_data <= word_data;
      end
    end
  end

  // The word's flags are control outputs, so they have a known value from reset on.
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_keep <= '0;
      egress_first <= 1'b0;
      egress_last <= 1'b0;
      egress_error <= 1'b0;
    end else if (out_load & (skid_valid | new_word)) begin
      if (skid_valid) begin
        egress_keep <= skid_keep;
        egress_first <= skid_first;
        egress_last <= skid_last;
        egress_error <= skid_error;
      end else begin
        egress_keep <= word_keep;
        egress_first <= word_first;
        egress_last <= chunk_last;
        egress_error <= chunk_error & chunk_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~out_load & new_word) begin
      skid_data <= word_data;
      skid_keep <= word_keep;
      skid_first <= word_first;
      skid_last <= chunk_last;
      skid_error <= chunk_error & chunk_last;
    end
  end

endmodule
