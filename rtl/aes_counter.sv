// Counter blocks of the current job: J0 first, then counters 2, 3 and so on.
// The ring takes one block at a time with take. The next job is accepted in
// the cycle in which the last block of the current one is taken.
module aes_counter (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [5:0]   job_sa,
  input  logic [95:0]  job_nonce,
  input  logic [7:0]   job_blocks,
  input  logic         take,
  output logic         pending,
  output logic         next_first,
  output logic [5:0]   next_sa,
  output logic [127:0] next_block
);

  logic        active_q;
  logic        first_q;
  logic [5:0]  sa_q;
  logic [95:0] nonce_q;
  logic [8:0]  count_q;
  logic [8:0]  left_q;
  logic        last;
  logic        accept;

  assign last = (left_q == 9'd1);
  assign job_ready = ~rst & (~active_q | (take & last));
  assign accept = job_valid & job_ready;

  // Job state
  always_ff @(posedge clk) begin
    if (rst)
      active_q <= 1'b0;
    else if (accept)
      active_q <= 1'b1;
    else if (take & last)
      active_q <= 1'b0;
  end

  // Counter block. A job has at most 256 blocks from J0 on, so inc32 never
  // carries past bit 8 and the upper counter bits stay zero.
  always_ff @(posedge clk) begin
    if (accept) begin
      first_q <= 1'b1;
      sa_q <= job_sa;
      nonce_q <= job_nonce;
      count_q <= 9'd1;
      left_q <= {1'b0, job_blocks} + 9'd1;
    end else if (take) begin
      first_q <= 1'b0;
      count_q <= count_q + 9'd1;
      left_q <= left_q - 9'd1;
    end
  end

  assign pending = active_q;
  assign next_first = first_q;
  assign next_sa = sa_q;
  assign next_block = {nonce_q, 23'd0, count_q};

endmodule
