// Behavioural stand-in for GHASH: one block every four cycles, done four cycles after the last
module frame_ghash_standin (
  input  logic         clk,
  input  logic         rst,
  input  logic         gh_start,
  input  logic [127:0] gh_h,
  input  logic         gh_valid,
  output logic         gh_ready,
  input  logic [127:0] gh_data,
  input  logic         gh_last,
  output logic         gh_done,
  output logic [127:0] gh_result,
  output int           blocks_seen
);
  import ice_model_pkg::*;

  bit [127:0] hash_key;
  bit [127:0] digest;
  int         busy;
  bit         finishing;

  assign gh_ready = (busy == 0) && !finishing;

  always_ff @(posedge clk) begin
    gh_done <= 1'b0;
    if (rst) begin
      busy = 0;
      finishing = 0;
      blocks_seen = 0;
    end else begin
      if (busy > 0) begin
        busy--;
        if (busy == 0 && finishing) begin
          finishing = 0;
          gh_done <= 1'b1;
          gh_result <= digest;
        end
      end
      if (gh_start) begin
        hash_key = gh_h;
        digest = '0;
        blocks_seen = 0;
      end
      if (gh_valid && gh_ready) begin
        digest = gf_multiply(digest ^ gh_data, hash_key);
        blocks_seen++;
        busy = 3;
        finishing = gh_last;
      end
    end
  end

endmodule
