// Frame path bench: ingress port, payload rings, framer and SA context against
// stand-ins for the compressor, ring and GHASH, checked frame by frame
module frame_tb;
  import ice_model_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic hold = 1'b1;
  always #5 clk = ~clk;

  bit random_stall;
  bit egress_stall;

  // ingress
  logic         ingress_valid;
  logic         ingress_ready;
  logic [63:0]  ingress_data;
  logic [1:0]   ingress_keep;
  logic         ingress_first;
  logic         ingress_last;
  logic [5:0]   ingress_sa;
  logic         ingress_clear;

  logic         cmp_valid, cmp_ready, cmp_word, cmp_first, cmp_last;
  logic [31:0]  cmp_data;
  logic         raw_wr_valid, raw_wr_ready;
  logic [127:0] raw_wr_data;
  logic [8:0]   raw_wr_ptr;
  logic         desc_valid, desc_ready, desc_clear, desc_short, desc_crc_ok;
  logic [191:0] desc_header;
  logic [5:0]   desc_sa;
  logic [11:0]  desc_len;
  logic [31:0]  desc_rx_crc;
  logic [8:0]   desc_raw_start, desc_raw_words;
  logic [4:0]   ingress_busy_valid;
  logic [4:0][5:0] ingress_busy_sa;
  logic         frame_in;

  logic         cmp_wr_valid, cmp_wr_ready;
  logic [127:0] cmp_wr_data;
  logic [8:0]   cmp_wr_ptr;
  logic         res_valid, res_ready, res_compressed;
  logic [11:0]  res_len;
  logic [8:0]   res_start, res_words;

  logic         raw_rd_en, cmp_rd_en, raw_free_valid, cmp_free_valid;
  logic [8:0]   raw_rd_addr, cmp_rd_addr, raw_free_words, cmp_free_words;
  logic [127:0] raw_rd_data, cmp_rd_data;

  logic [5:0]   ctx_sa;
  logic         ctx_armed, ctx_exhausted, ctx_update, ctx_update_exhausted, ctx_grant;
  logic [31:0]  ctx_spi, ctx_salt, ctx_seq, ctx_update_seq;

  logic         job_valid, job_ready;
  logic [5:0]   job_sa;
  logic [95:0]  job_nonce;
  logic [7:0]   job_blocks;
  logic         ks_valid, ks_ready;
  logic [127:0] ks_data;
  logic         gh_start, gh_valid, gh_ready, gh_last, gh_done;
  logic [127:0] gh_h, gh_data, gh_result;
  int           gh_blocks;

  logic         egress_valid, egress_ready, egress_first, egress_last, egress_error;
  logic [63:0]  egress_data;
  logic [1:0]   egress_keep;
  logic         framer_busy_valid;
  logic [5:0]   framer_busy_sa;
  logic         ev_encrypted, ev_compressed, ev_clear, ev_crc_error, ev_drop_format, ev_drop_sa, ev_exhausted;

  logic         cmd_valid, cmd_busy_in, cmd_done, cmd_refused;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_sa;
  logic [31:0]  cmd_spi, cmd_salt, cmd_seq;
  logic [63:0]  sa_armed, sa_exhausted;
  logic [5:0]   seq_rd_sa;
  logic [31:0]  seq_rd_data;

  ingress_port u_ingress (
    .clk, .rst, .hold, .scrub_busy (1'b0),
    .ingress_valid, .ingress_ready, .ingress_data, .ingress_keep, .ingress_first, .ingress_last,
    .ingress_sa, .ingress_clear,
    .cmp_valid, .cmp_ready, .cmp_data, .cmp_word, .cmp_first, .cmp_last,
    .raw_wr_valid, .raw_wr_ready, .raw_wr_data, .raw_wr_ptr,
    .desc_valid, .desc_ready, .desc_header, .desc_sa, .desc_clear, .desc_len, .desc_short,
    .desc_crc_ok, .desc_rx_crc, .desc_raw_start, .desc_raw_words,
    .busy_sa_valid (ingress_busy_valid), .busy_sa (ingress_busy_sa), .frame_in
  );

  frame_lz_standin u_lz (
    .clk, .rst, .cmp_valid, .cmp_ready, .cmp_data, .cmp_word, .cmp_first, .cmp_last,
    .cmp_wr_valid, .cmp_wr_ready, .cmp_wr_data, .cmp_wr_ptr,
    .res_valid, .res_ready, .res_compressed, .res_len, .res_start, .res_words, .random_stall
  );

  payload_buffer u_buffer (
    .clk, .rst,
    .raw_wr_valid, .raw_wr_ready, .raw_wr_data, .raw_wr_ptr, .raw_rd_en, .raw_rd_addr, .raw_rd_data,
    .raw_free_valid, .raw_free_words,
    .cmp_wr_valid, .cmp_wr_ready, .cmp_wr_data, .cmp_wr_ptr, .cmp_rd_en, .cmp_rd_addr, .cmp_rd_data,
    .cmp_free_valid, .cmp_free_words
  );

  esp_framer u_framer (
    .clk, .rst, .hold,
    .desc_valid, .desc_ready, .desc_header, .desc_sa, .desc_clear, .desc_len, .desc_short,
    .desc_crc_ok, .desc_rx_crc, .desc_raw_start, .desc_raw_words,
    .res_valid, .res_ready, .res_compressed, .res_len, .res_start, .res_words,
    .raw_rd_en, .raw_rd_addr, .raw_rd_data, .raw_free_valid, .raw_free_words,
    .cmp_rd_en, .cmp_rd_addr, .cmp_rd_data, .cmp_free_valid, .cmp_free_words,
    .ctx_sa, .ctx_armed, .ctx_exhausted, .ctx_spi, .ctx_salt, .ctx_seq,
    .ctx_update, .ctx_update_seq, .ctx_update_exhausted, .ctx_grant,
    .job_valid, .job_ready, .job_sa, .job_nonce, .job_blocks,
    .ks_valid, .ks_ready, .ks_data,
    .gh_start, .gh_h, .gh_valid, .gh_ready, .gh_data, .gh_last, .gh_done, .gh_result,
    .egress_valid, .egress_ready, .egress_data, .egress_keep, .egress_first, .egress_last, .egress_error,
    .busy_sa_valid (framer_busy_valid), .busy_sa (framer_busy_sa),
    .ev_encrypted, .ev_compressed, .ev_clear, .ev_crc_error, .ev_drop_format, .ev_drop_sa, .ev_exhausted
  );

  frame_ring_standin u_ring (
    .clk, .rst, .job_valid, .job_ready, .job_sa, .job_nonce, .job_blocks,
    .ks_valid, .ks_ready, .ks_data, .random_stall
  );

  frame_ghash_standin u_ghash (
    .clk, .rst, .gh_start, .gh_h, .gh_valid, .gh_ready, .gh_data, .gh_last, .gh_done, .gh_result,
    .blocks_seen (gh_blocks)
  );

  sa_context u_context (
    .clk, .rst,
    .ctx_sa, .ctx_armed, .ctx_exhausted, .ctx_spi, .ctx_salt, .ctx_seq,
    .ctx_update, .ctx_update_seq, .ctx_update_exhausted, .ctx_grant,
    .cmd_valid, .cmd_op, .cmd_sa, .cmd_row, .cmd_spi, .cmd_salt, .cmd_seq, .cmd_busy_in, .cmd_done, .cmd_refused,
    .armed (sa_armed), .exhausted (sa_exhausted), .seq_rd_sa, .seq_rd_data
  );

  // busy vector as the top forms it
  logic [63:0] busy;
  always_comb begin
    busy = '0;
    for (int i = 0; i < 5; i++) begin
      if (ingress_busy_valid[i]) busy[ingress_busy_sa[i]] = 1'b1;
    end
    if (framer_busy_valid) busy[framer_busy_sa] = 1'b1;
  end
  assign cmd_busy_in = busy[cmd_sa];

  // ---------------------------------------------------------------------------
  // bench model

  typedef struct {
    byte_q   egress;
    bit      error;
    int      sa;
  } expect_t;

  expect_t     expected[$];
  int          errors;
  bit [255:0]  sa_key[64];
  bit          sa_armed_model[64];
  bit          sa_exhausted_model[64];
  bit [31:0]   sa_spi[64];
  bit [31:0]   sa_salt[64];
  bit [31:0]   sa_seq[64];
  int          count_encrypted, count_compressed, count_clear, count_crc, count_format, count_sa, count_exhausted, count_in;
  int          seen_encrypted, seen_compressed, seen_clear, seen_crc, seen_format, seen_sa, seen_exhausted, seen_in;

  // ingress word queue
  typedef struct {
    bit [63:0] data;
    bit [1:0]  keep;
    bit        first;
    bit        last;
    bit [5:0]  sa;
    bit        clear;
  } word_t;
  word_t ingress_queue[$];

  logic [3:0] cmd_row;

  task automatic command(int op, int sa, bit [31:0] spi, bit [31:0] salt, bit [31:0] seq, output bit refused,
                         input int row = 0);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = 2'(op);
    cmd_sa = 6'(sa);
    cmd_row = 4'(row);
    cmd_spi = spi;
    cmd_salt = salt;
    cmd_seq = seq;
    @(negedge clk);
    cmd_valid = 1'b0;
    while (!cmd_done) @(negedge clk);
    refused = cmd_refused;
  endtask

  task automatic arm(int sa, bit [31:0] seq);
    bit refused;
    sa_key[sa] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    u_ring.key[sa] = sa_key[sa];
    sa_spi[sa] = $urandom;
    sa_salt[sa] = $urandom;
    sa_seq[sa] = seq;
    for (int row = 0; row < 16; row++) begin
      command(0, sa, 0, 0, 0, refused, row);
    end
    command(1, sa, sa_spi[sa], sa_salt[sa], seq, refused);
    if (refused) begin
      $error("ARM of SA %0d refused", sa);
      errors++;
    end
    sa_armed_model[sa] = 1;
    sa_exhausted_model[sa] = 0;
  endtask

  function automatic byte_q make_copy(byte_q payload, int length);
    byte_q out;
    for (int i = 0; i < length; i++) begin
      out.push_back(((payload.size() != 0) ? payload[i % payload.size()] : 8'h00) ^ 8'hA5 ^ 8'(i));
    end
    return out;
  endfunction

  // Builds one frame, queues its words and its expected outcome.
  task automatic add_frame(int size, int sa, bit clear, bit bad_crc, int plan);
    byte_q frame;
    byte_q covered;
    byte_q payload;
    byte_q lz_payload;
    byte_q plaintext;
    byte_q aad;
    byte_q ciphertext;
    byte_q egress;
    bit [31:0] crc;
    bit [127:0] round_key[15];
    bit [127:0] hash_key;
    bit [127:0] tag;
    bit compressed;
    int copy_length;
    int payload_bytes;
    int pad_bytes;
    word_t word;
    expect_t item;

    for (int i = 0; i < size - 4 && i >= 0; i++) begin
      frame.push_back(8'($urandom));
      covered.push_back(frame[i]);
    end
    crc = crc32(covered);
    if (bad_crc) crc ^= 32'h0000_0100;
    if (size >= 4) frame = {frame, crc[31:24], crc[23:16], crc[15:8], crc[7:0]};
    payload_bytes = size - 28;
    for (int i = 0; i < payload_bytes; i++) payload.push_back(frame[24 + i]);

    // ingress words
    for (int w = 0; w * 8 < size; w++) begin
      word.data = '0;
      for (int b = 0; b < 8 && 8 * w + b < size; b++) word.data[63 - 8 * b -: 8] = frame[8 * w + b];
      word.first = (w == 0);
      word.last = (8 * w + 8 >= size);
      word.keep = (word.last && (size % 8 == 4)) ? 2'b10 : 2'b11;
      word.sa = 6'(sa);
      word.clear = clear;
      ingress_queue.push_back(word);
    end
    count_in++;

    // compressor plan: plan < 0 sends raw
    copy_length = (plan < 0) ? ((payload_bytes > 0) ? payload_bytes % 37 : 0) : plan;
    compressed = (plan >= 0);
    if (!clear) begin
      for (int i = 0; i < payload_bytes && i < 2048; i++) lz_payload.push_back(payload[i]);
      u_lz.expect_payload.push_back(lz_payload);
      u_lz.plan_compressed.push_back(compressed);
      u_lz.plan_length.push_back(copy_length);
    end

    // outcome in table order
    if (size < 28) begin
      count_format++;
      return;
    end
    if (clear) begin
      if (payload_bytes > 2112) begin
        count_format++;
        return;
      end
      count_clear++;
      if (bad_crc) count_crc++;
      item.egress = frame;
      item.error = bad_crc;
      item.sa = sa;
      expected.push_back(item);
      return;
    end
    if (bad_crc) begin
      count_crc++;
      return;
    end
    if (payload_bytes > 2048) begin
      count_format++;
      return;
    end
    if (!sa_armed_model[sa] || sa_exhausted_model[sa]) begin
      count_sa++;
      return;
    end

    plaintext = compressed ? make_copy(lz_payload, copy_length) : payload;
    pad_bytes = (4 - ((plaintext.size() + 2) % 4)) % 4;
    for (int i = 1; i <= pad_bytes; i++) plaintext.push_back(8'(i));
    plaintext.push_back(8'(pad_bytes));
    plaintext.push_back(compressed ? 8'h6C : 8'hFD);
    aad = {sa_spi[sa][31:24], sa_spi[sa][23:16], sa_spi[sa][15:8], sa_spi[sa][7:0],
           sa_seq[sa][31:24], sa_seq[sa][23:16], sa_seq[sa][15:8], sa_seq[sa][7:0]};
    aes256_expand(sa_key[sa], round_key);
    hash_key = aes256_encrypt(round_key, 128'h0);
    gcm_encrypt(round_key, hash_key, {sa_salt[sa], 32'h0, sa_seq[sa]}, aad, plaintext, ciphertext, tag);
    for (int i = 0; i < 24; i++) egress.push_back(frame[i]);
    egress = {egress, aad, 8'h00, 8'h00, 8'h00, 8'h00, aad[4], aad[5], aad[6], aad[7], ciphertext};
    for (int i = 0; i < 16; i++) egress.push_back(tag[127 - 8 * i -: 8]);
    crc = crc32(egress);
    egress = {egress, crc[31:24], crc[23:16], crc[15:8], crc[7:0]};
    item.egress = egress;
    item.error = 0;
    item.sa = sa;
    expected.push_back(item);
    count_encrypted++;
    if (compressed) count_compressed++;
    sa_seq[sa] = sa_seq[sa] + 1;
    if (sa_seq[sa] == 32'hFFFF_FFFF) begin
      sa_exhausted_model[sa] = 1;
      count_exhausted++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // ingress driver and rate check

  bit driving;
  always @(posedge clk) begin
    if (!rst && ingress_valid && ingress_ready) begin
      void'(ingress_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    if (driving && ingress_queue.size() != 0 && !(random_stall && $urandom_range(0, 3) == 0)) begin
      ingress_valid = 1'b1;
      ingress_data = ingress_queue[0].data;
      ingress_keep = ingress_queue[0].keep;
      ingress_first = ingress_queue[0].first;
      ingress_last = ingress_queue[0].last;
      ingress_sa = ingress_queue[0].first ? ingress_queue[0].sa : 6'($urandom);
      ingress_clear = ingress_queue[0].first ? ingress_queue[0].clear : 1'($urandom);
    end else begin
      ingress_valid = 1'b0;
      ingress_data = 'x;
      ingress_first = 1'bx;
      ingress_last = 1'bx;
    end
  end

  // payload words of ordinary frames: never two in consecutive cycles
  int  word_index;
  bit  frame_clear;
  bit  last_was_payload;
  always @(posedge clk) begin
    if (rst) begin
      last_was_payload <= 0;
    end else begin
      if (ingress_valid && ingress_ready) begin
        if (ingress_first) begin
          word_index = 0;
          frame_clear = ingress_clear;
        end
        if (last_was_payload && !ingress_first && word_index >= 3 && !frame_clear) begin
          $error("ingress took payload words of an ordinary frame in consecutive cycles");
          errors++;
        end
        last_was_payload <= !ingress_first && word_index >= 3 && !frame_clear && !ingress_last;
        word_index++;
      end else begin
        last_was_payload <= 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // egress sink and checks

  byte_q   received;
  bit      in_egress_frame;
  int      frames_out;
  longint  cycle;
  longint  first_times[$];
  logic [63:0] held_data;
  logic        held_pending;

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    egress_ready = !(egress_stall && $urandom_range(0, 3) == 0);
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (held_pending && !(egress_valid && egress_data == held_data)) begin
        $error("egress word changed or withdrawn before it was taken");
        errors++;
      end
      held_pending <= egress_valid && !egress_ready;
      held_data <= egress_data;
      if (egress_valid && egress_ready) begin
        if (egress_first) begin
          if (in_egress_frame) begin
            $error("egress_first inside a frame");
            errors++;
          end
          received.delete();
          in_egress_frame = 1;
          first_times.push_back(cycle);
        end else if (!in_egress_frame) begin
          $error("egress word outside a frame");
          errors++;
        end
        for (int b = 0; b < ((egress_keep == 2'b11) ? 8 : 4); b++) received.push_back(egress_data[63 - 8 * b -: 8]);
        if (egress_keep != 2'b11 && !egress_last) begin
          $error("partial egress word before the last");
          errors++;
        end
        if (egress_error && !egress_last) begin
          $error("egress_error without egress_last");
          errors++;
        end
        if (egress_last) begin
          in_egress_frame = 0;
          frames_out++;
          if (expected.size() == 0) begin
            $error("unexpected egress frame of %0d bytes", received.size());
            errors++;
          end else begin
            if (received != expected[0].egress) begin
              for (int i = 0; i < received.size() && i < expected[0].egress.size(); i++) begin
                if (received[i] != expected[0].egress[i]) begin
                  $display("first difference at byte %0d: %02x, expected %02x", i, received[i], expected[0].egress[i]);
                  break;
                end
              end
              $error("egress frame %0d differs: %0d bytes, expected %0d", frames_out, received.size(), expected[0].egress.size());
              errors++;
            end
            if (egress_error != expected[0].error) begin
              $error("egress_error %0b, expected %0b", egress_error, expected[0].error);
              errors++;
            end
            if (!(framer_busy_valid && framer_busy_sa == 6'(expected[0].sa)) && !busy[expected[0].sa]) begin
              $error("SA %0d not busy while its last word leaves", expected[0].sa);
              errors++;
            end
            void'(expected.pop_front());
          end
        end
      end
      seen_encrypted += ev_encrypted;
      seen_compressed += ev_compressed;
      seen_clear += ev_clear;
      seen_crc += ev_crc_error;
      seen_format += ev_drop_format;
      seen_sa += ev_drop_sa;
      seen_exhausted += ev_exhausted;
      seen_in += frame_in;
    end else begin
      held_pending <= 1'b0;
    end
  end

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((ingress_queue.size() != 0 || expected.size() != 0 || desc_valid || u_framer.back_state != 0
            || u_framer.front_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);
    if (waited >= limit) begin
      $error("drain timed out with %0d words, %0d frames expected", ingress_queue.size(), expected.size());
      errors++;
    end
  endtask

  task automatic check_counts(string name);
    if (seen_encrypted != count_encrypted || seen_compressed != count_compressed || seen_clear != count_clear
        || seen_crc != count_crc || seen_format != count_format || seen_sa != count_sa
        || seen_exhausted != count_exhausted || seen_in != count_in) begin
      $error("%s: events enc %0d/%0d cmp %0d/%0d clear %0d/%0d crc %0d/%0d format %0d/%0d sa %0d/%0d exh %0d/%0d in %0d/%0d",
             name, seen_encrypted, count_encrypted, seen_compressed, count_compressed, seen_clear, count_clear,
             seen_crc, count_crc, seen_format, count_format, seen_sa, count_sa, seen_exhausted, count_exhausted,
             seen_in, count_in);
      errors++;
    end
    if (u_buffer.u_raw.used_words != 0 || u_buffer.u_cmp.used_words != 0) begin
      $error("%s: rings not empty after the frames left (raw %0d, compressed %0d words)", name,
             u_buffer.u_raw.used_words, u_buffer.u_cmp.used_words);
      errors++;
    end
    if (u_lz.errors != 0) errors += u_lz.errors;
    u_lz.errors = 0;
    $display("%s: %0d frames out, events enc %0d cmp %0d clear %0d crc %0d format %0d sa %0d exhausted %0d",
             name, frames_out, seen_encrypted, seen_compressed, seen_clear, seen_crc, seen_format, seen_sa, seen_exhausted);
  endtask

  // ---------------------------------------------------------------------------
  // sequence

  int seed;
  bit refused;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    driving = 0;
    cmd_valid = 0;
    seq_rd_sa = 0;
    ingress_valid = 0;
    random_stall = 0;
    egress_stall = 0;
    repeat (4) @(posedge clk);
    @(negedge clk) hold = 1'b0;
    @(negedge clk) rst = 1'b0;
    repeat (3) @(posedge clk);

    // SAs: 1 to 6 armed, 7 near the end of its sequence space, 9 never armed
    for (int sa = 1; sa <= 6; sa++) arm(sa, $urandom);
    arm(7, 32'hFFFF_FFFD);
    command(0, 3, 0, 0, 0, refused);
    if (!refused) begin
      $error("KEY_ROW on an armed SA was accepted");
      errors++;
    end
    command(3, 4, 0, 0, 0, refused);
    if (!refused) begin
      $error("operation 3 was accepted");
      errors++;
    end

    // directed cases
    driving = 1;
    add_frame(28, 1, 0, 0, -1);          // empty payload
    add_frame(32, 1, 0, 0, -1);          // 4 bytes
    add_frame(36, 2, 0, 0, 3);           // compressed, 3 bytes
    add_frame(40, 2, 0, 0, 2);
    add_frame(44, 2, 0, 0, 1);
    add_frame(48, 2, 0, 0, 0);
    for (int size = 4; size <= 24; size += 4) add_frame(size, 1, size % 8 == 0, 0, -1);
    add_frame(28 + 2048, 3, 0, 0, -1);   // largest raw
    add_frame(28 + 2048, 3, 0, 0, 2047);
    add_frame(28 + 2052, 3, 0, 0, -1);   // too long
    add_frame(28 + 2112, 4, 1, 0, -1);   // largest clear
    add_frame(28 + 2116, 4, 1, 0, -1);   // clear, too long
    add_frame(28 + 4000, 4, 0, 0, -1);   // far too long
    add_frame(28 + 100, 5, 1, 1, -1);    // clear, bad CRC
    add_frame(28 + 100, 5, 0, 1, -1);    // bad CRC
    add_frame(28 + 2100, 5, 0, 1, -1);   // bad CRC before length
    add_frame(28 + 64, 9, 0, 0, -1);     // SA not armed
    add_frame(28 + 64, 9, 1, 0, -1);     // clear frames need no SA
    for (int i = 0; i < 3; i++) add_frame(28 + 20, 7, 0, 0, -1);  // exhausts on the second
    drain(200000);
    check_counts("directed");
    if (!sa_exhausted[7] || sa_armed[7] != 1'b1) begin
      $error("SA 7 should be exhausted and armed");
      errors++;
    end
    seq_rd_sa = 7;
    #1;
    if (seq_rd_data != 32'hFFFF_FFFF) begin
      $error("SA 7 sequence %08x", seq_rd_data);
      errors++;
    end

    // random frames with stalls everywhere
    random_stall = 1;
    egress_stall = 1;
    for (int i = 0; i < 250; i++) begin
      int kind;
      int size;
      kind = $urandom_range(0, 99);
      if (kind < 5) size = 4 * $urandom_range(1, 6);
      else if (kind < 15) size = 28 + 4 * $urandom_range(500, 540);
      else size = 28 + 4 * $urandom_range(0, 200);
      add_frame(size, $urandom_range(1, 9), $urandom_range(0, 4) == 0, $urandom_range(0, 19) == 0,
                ($urandom_range(0, 1) == 0) ? -1 : $urandom_range(0, (size > 28) ? ((size - 28 > 2048) ? 2048 : size - 28) : 4));
      if (i == 120) begin
        // DISARM in traffic: frames not yet started drop, so wait for the model
        drain(400000);
        command(2, 6, 0, 0, 0, refused);
        sa_armed_model[6] = 0;
      end
    end
    drain(2000000);
    check_counts("random");

    // sustained 2,048-byte frames, no stalls
    random_stall = 0;
    egress_stall = 0;
    first_times.delete();
    for (int i = 0; i < 24; i++) add_frame(28 + 2048, 1 + i % 5, 0, 0, -1);
    drain(400000);
    check_counts("sustained");
    if (first_times.size() >= 24) begin
      longint span;
      span = first_times[first_times.size() - 1] - first_times[first_times.size() - 17];
      $display("FIGURE framer_cycles_per_2048_frame %0.1f", real'(span) / 16.0);
    end

    if (errors == 0) $display("FRAME TB PASS");
    else $display("FRAME TB FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $error("bench timeout");
    $finish;
  end

endmodule
