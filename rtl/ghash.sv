// GHASH over 32-bit digits: each block takes four cycles, highest-degree
// digit first, and every cycle folds the digit times H into the accumulator
// and reduces it by x^128 + x^7 + x^2 + x + 1. The first cycle of a block
// starts from the accumulator as the last block left it, so it also adds the
// new block into the digit. Inside, bit i of a vector is the coefficient of
// x^i, so bit 127 of a block on the ports is coefficient 0.
module ghash (
  input  logic         clk,
  input  logic         rst,
  input  logic         gh_start,
  input  logic [127:0] gh_h,
  input  logic         gh_valid,
  output logic         gh_ready,
  input  logic [127:0] gh_data,
  input  logic         gh_last,
  output logic         gh_done,
  output logic [127:0] gh_result
);

  function automatic logic [127:0] reflect(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 128; i++)
      result[i] = value[127 - i];
    return result;
  endfunction

  // Carry-less product of a 32-bit digit and a 128-bit operand
  function automatic logic [159:0] digit_product(input logic [31:0] digit, input logic [127:0] operand);
    logic [159:0] result;
    result = 160'd0;
    for (int i = 0; i < 32; i++) begin
      if (digit[i])
        result = result ^ (160'(operand) << i);
    end
    return result;
  endfunction

  // x^128 = x^7 + x^2 + x + 1; the folded part stays below x^39
  function automatic logic [127:0] reduce(input logic [159:0] value);
    logic [127:0] high;
    high = 128'(value[159:128]);
    return value[127:0] ^ high ^ (high << 1) ^ (high << 2) ^ (high << 7);
  endfunction

  logic [127:0] h_q;
  logic [127:0] acc_q;
  logic [95:0]  operand_q;
  logic [1:0]   phase_q;
  logic         last_q;
  logic         done_q;
  logic         accept;
  logic [127:0] block;
  logic [127:0] sum;
  logic [31:0]  digit;
  logic [159:0] partial;
  logic [127:0] acc_d;

  assign gh_ready = ~rst & ~gh_start & (phase_q == 2'd0);
  assign accept = gh_valid & gh_ready;

  // One digit step. While idle the step is worked out for the block on
  // gh_data, so that the handshake only enables the accumulator and stays
  // off the product's select lines.
  assign block = reflect(gh_data);
  assign sum = acc_q ^ block;
  assign digit = (phase_q == 2'd0) ? sum[127:96] : operand_q[95:64];
  assign partial = ((phase_q == 2'd0) ? 160'd0 : {acc_q, 32'd0}) ^ digit_product(digit, h_q);
  assign acc_d = reduce(partial);

  always_ff @(posedge clk) begin
    if (gh_start)
      acc_q <= 128'd0;
    else if (accept || phase_q != 2'd0)
      acc_q <= acc_d;
  end

  always_ff @(posedge clk) begin
    if (gh_start)
      h_q <= reflect(gh_h);
  end

  always_ff @(posedge clk) begin
    if (accept)
      operand_q <= sum[95:0];
    else if (phase_q != 2'd0)
      operand_q <= {operand_q[63:0], 32'd0};
  end

  // Block sequencing
  always_ff @(posedge clk) begin
    if (rst || gh_start) begin
      phase_q <= 2'd0;
      done_q <= 1'b0;
    end else begin
      if (accept || phase_q != 2'd0)
        phase_q <= phase_q + 2'd1;
      done_q <= (phase_q == 2'd3) & last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      last_q <= gh_last;
  end

  assign gh_done = done_q;
  assign gh_result = reflect(acc_q);

endmodule
