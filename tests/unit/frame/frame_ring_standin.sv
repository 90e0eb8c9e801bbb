// Behavioural stand-in for the AES ring: real AES-256 from the reference
// model, H at once, then E(K, J0) and the counter blocks one every four cycles
module frame_ring_standin (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [5:0]   job_sa,
  input  logic [95:0]  job_nonce,
  input  logic [7:0]   job_blocks,
  output logic         ks_valid,
  input  logic         ks_ready,
  output logic [127:0] ks_data,
  input  logic         random_stall
);
  import ice_model_pkg::*;

  bit [255:0]  key[64];
  bit [127:0]  out_queue[$];
  bit [127:0]  round_key[15];
  int          pending;
  int          next_counter;
  bit [95:0]   nonce;
  int          spacing;
  int          jobs;

  assign ks_valid = out_queue.size() != 0;
  assign ks_data = ks_valid ? out_queue[0] : 'x;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_queue.delete();
      pending = 0;
      spacing = 0;
      job_ready <= 1'b0;
      jobs = 0;
    end else begin
      if (ks_valid && ks_ready) begin
        void'(out_queue.pop_front());
      end
      if (job_valid && job_ready) begin
        aes256_expand(key[job_sa], round_key);
        nonce = job_nonce;
        out_queue.push_back(aes256_encrypt(round_key, 128'h0));
        pending = int'(job_blocks) + 1;
        next_counter = 1;
        jobs++;
      end
      if (spacing > 0) begin
        spacing--;
      end
      if (pending > 0 && spacing == 0 && out_queue.size() < 4 && !(random_stall && $urandom_range(0, 3) == 0)) begin
        out_queue.push_back(aes256_encrypt(round_key, {nonce, 32'(next_counter)}));
        next_counter = (next_counter == 1) ? 2 : next_counter + 1;
        pending--;
        spacing = 4;
      end
      job_ready <= (pending == 0) && !(job_valid && job_ready) && !(random_stall && $urandom_range(0, 3) == 0);
    end
  end

endmodule
