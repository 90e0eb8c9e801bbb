// Behavioural stand-in for the compressor: checks the payload stream against the
// bench's copy and writes a made-up compressed copy of the planned length
module frame_lz_standin (
  input  logic         clk,
  input  logic         rst,
  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [31:0]  cmp_data,
  input  logic         cmp_word,
  input  logic         cmp_first,
  input  logic         cmp_last,
  output logic         cmp_wr_valid,
  input  logic         cmp_wr_ready,
  output logic [127:0] cmp_wr_data,
  input  logic [8:0]   cmp_wr_ptr,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_compressed,
  output logic [11:0]  res_len,
  output logic [8:0]   res_start,
  output logic [8:0]   res_words,
  input  logic         random_stall
);
  typedef byte unsigned byte_q[$];

  // filled by the bench, one entry per ordinary frame
  byte_q       expect_payload[$];
  bit          plan_compressed[$];
  int          plan_length[$];
  int          errors;

  byte_q       received;
  bit [127:0]  write_queue[$];
  bit          in_frame;
  bit [127:0]  word;
  byte_q       copy;
  int          copy_length;
  typedef struct { bit compressed; int length; int start; int words; } result_t;
  result_t     results[$];
  result_t     pending_result;
  bit          writing;
  int          words_left;

  function automatic byte_q make_copy(byte_q payload, int length);
    byte_q out;
    for (int i = 0; i < length; i++) begin
      out.push_back(((payload.size() != 0) ? payload[i % payload.size()] : 8'h00) ^ 8'hA5 ^ 8'(i));
    end
    return out;
  endfunction

  assign res_valid = results.size() != 0;
  assign res_compressed = res_valid ? results[0].compressed : 1'bx;
  assign res_len = res_valid ? 12'(results[0].length) : 'x;
  assign res_start = res_valid ? 9'(results[0].start) : 'x;
  assign res_words = res_valid ? 9'(results[0].words) : 'x;
  assign cmp_wr_valid = write_queue.size() != 0;
  assign cmp_wr_data = cmp_wr_valid ? write_queue[0] : 'x;

  always_ff @(posedge clk) begin
    if (rst) begin
      received.delete();
      write_queue.delete();
      results.delete();
      in_frame = 0;
      errors = 0;
      writing = 0;
      cmp_ready <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        void'(results.pop_front());
      end
      if (cmp_wr_valid && cmp_wr_ready) begin
        void'(write_queue.pop_front());
        words_left--;
        if (words_left == 0 && writing) begin
          results.push_back(pending_result);
          writing = 0;
        end
      end
      if (cmp_valid && cmp_ready) begin
        if (cmp_first) begin
          received.delete();
          if (in_frame) begin
            $error("compressor stand-in: cmp_first inside a frame");
            errors++;
          end
          in_frame = 1;
        end else if (!in_frame) begin
          $error("compressor stand-in: beat outside a frame");
          errors++;
        end
        if (cmp_word) begin
          for (int b = 0; b < 4; b++) begin
            received.push_back(cmp_data[31 - 8 * b -: 8]);
          end
        end else if (!cmp_last) begin
          $error("compressor stand-in: empty beat without cmp_last");
          errors++;
        end
        if (cmp_last) begin
          in_frame = 0;
          if (expect_payload.size() == 0) begin
            $error("compressor stand-in: frame not expected");
            errors++;
          end else begin
            if (received != expect_payload[0]) begin
              $error("compressor stand-in: payload of %0d bytes differs from the expected %0d bytes",
                     received.size(), expect_payload[0].size());
              errors++;
            end
            copy_length = plan_length[0];
            copy = make_copy(expect_payload[0], copy_length);
            pending_result.compressed = plan_compressed[0];
            pending_result.length = copy_length;
            pending_result.words = (copy_length + 15) / 16;
            pending_result.start = int'(cmp_wr_ptr) + write_queue.size();
            for (int w = 0; w < pending_result.words; w++) begin
              word = '0;
              for (int b = 0; b < 16 && 16 * w + b < copy_length; b++) begin
                word[127 - 8 * b -: 8] = copy[16 * w + b];
              end
              write_queue.push_back(word);
            end
            void'(expect_payload.pop_front());
            void'(plan_compressed.pop_front());
            void'(plan_length.pop_front());
            if (pending_result.words == 0) begin
              results.push_back(pending_result);
            end else begin
              writing = 1;
              words_left = pending_result.words;
            end
          end
        end
      end
      cmp_ready <= !writing && results.size() < 4 && !(random_stall && $urandom_range(0, 4) == 0);
    end
  end

endmodule
