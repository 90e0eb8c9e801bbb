// Unit testbench of lz_compressor: reference parse, own decoder, stalls and rate
module tb_lz #(
  parameter bit LAZY = 1'b0,
  parameter int SEED = 1
);

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         cmp_valid = 1'b0;
  logic         cmp_ready;
  logic [31:0]  cmp_data = '0;
  logic         cmp_word = 1'b0;
  logic         cmp_first = 1'b0;
  logic         cmp_last = 1'b0;
  logic [7:0]   ctrl_margin = 8'd8;
  logic         ctrl_compress_en = 1'b1;
  logic         scrub_busy;
  logic         cmp_wr_valid;
  logic         cmp_wr_ready = 1'b1;
  logic [127:0] cmp_wr_data;
  logic [8:0]   cmp_wr_ptr = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic         res_compressed;
  logic [11:0]  res_len;
  logic [8:0]   res_start;
  logic [8:0]   res_words;

  always #1 clk = !clk;

  lz_compressor #(
    .LAZY (LAZY)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (cmp_ready),
    .cmp_data         (cmp_data),
    .cmp_word         (cmp_word),
    .cmp_first        (cmp_first),
    .cmp_last         (cmp_last),
    .ctrl_margin      (ctrl_margin),
    .ctrl_compress_en (ctrl_compress_en),
    .scrub_busy       (scrub_busy),
    .cmp_wr_valid     (cmp_wr_valid),
    .cmp_wr_ready     (cmp_wr_ready),
    .cmp_wr_data      (cmp_wr_data),
    .cmp_wr_ptr       (cmp_wr_ptr),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_compressed   (res_compressed),
    .res_len          (res_len),
    .res_start        (res_start),
    .res_words        (res_words)
  );

  typedef byte unsigned bytes_t[$];

  // the project's reference model runs beside the bench's own
  ice_model_pkg::ice_model reference = new(LAZY);

  // reference table and parse
  logic [15:0] model_way [512][4];
  int          model_epoch = 1;

  function automatic int match_length(bytes_t data, int c, int p);
    int n = 0;
    for (int j = 0; j < 8; j++) begin
      if (p + j >= data.size() || data[c+j] != data[p+j]) begin
        break;
      end
      n++;
    end
    return n;
  endfunction

  function automatic bytes_t model_frame(bytes_t data);
    int     size = data.size();
    int     len [] = new[size + 1];
    int     far [] = new[size + 1];
    bytes_t out;
    int     p;
    for (int q = 0; q <= size; q++) begin
      len[q] = 0;
      far[q] = 0;
    end
    for (int k = 0; 4 * k < size; k++) begin
      bit hashed [4];
      bit wins [4];
      int bucket [4];
      for (int i = 0; i < 4; i++) begin
        int q = 4 * k + i;
        hashed[i] = q + 3 < size;
        if (hashed[i]) begin
          int v = int'(data[q]) ^ (int'(data[q+1]) << 1) ^ (int'(data[q+2]) << 2) ^ (int'(data[q+3]) << 3);
          bucket[i] = (v & 511) ^ ((v >> 9) & 3);
        end
      end
      for (int i = 0; i < 4; i++) begin
        wins[i] = hashed[i];
        for (int j = 0; j < i; j++) begin
          if (hashed[j] && (bucket[j] & 3) == (bucket[i] & 3)) begin
            wins[i] = 0;
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        int q = 4 * k + i;
        if (wins[i]) begin
          for (int w = 0; w < 4; w++) begin
            int tag = int'(model_way[bucket[i]][w][15:11]);
            int c = int'(model_way[bucket[i]][w][10:0]);
            if (tag == model_epoch && c < q) begin
              len[q] = match_length(data, c, q);
              far[q] = q - c;
              break;
            end
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (wins[i]) begin
          for (int w = 3; w > 0; w--) begin
            model_way[bucket[i]][w] = model_way[bucket[i]][w-1];
          end
          model_way[bucket[i]][0] = {5'(model_epoch), 11'(4 * k + i)};
        end
      end
    end

    // parse and tokens
    p = 0;
    for (int g = 0; 8 * g < size; g++) begin
      byte unsigned flag = 0;
      bytes_t tokens;
      for (int b = 0; b < 8; b++) begin
        int q = 8 * g + b;
        if (q < p || q >= size) begin
          continue;
        end
        if (len[q] >= 4 && !(LAZY && len[q+1] >= len[q] + 2)) begin
          flag[7-b] = 1'b1;
          tokens.push_back({3'(len[q] - 4), 2'b00, 3'(far[q] >> 8)});
          tokens.push_back(8'(far[q]));
          p = q + len[q];
        end else begin
          tokens.push_back(data[q]);
          p = q + 1;
        end
      end
      out.push_back(flag);
      out = {out, tokens};
    end
    model_epoch = model_epoch == 31 ? 1 : model_epoch + 1;
    return out;
  endfunction

  // decoder of the token format
  function automatic bytes_t decode(bytes_t in);
    bytes_t out;
    int     ip = 0;
    int     g = 0;
    while (ip < in.size()) begin
      byte unsigned flag = in[ip];
      ip++;
      for (int b = 0; b < 8; b++) begin
        int q = 8 * g + b;
        if (q < out.size()) begin
          if (flag[7-b]) begin
            $error("flag set on covered position %0d", q);
          end
          continue;
        end
        if (ip >= in.size()) begin
          break;
        end
        if (flag[7-b]) begin
          int n = int'(in[ip][7:5]) + 4;
          int d = int'({in[ip][2:0], in[ip+1]});
          ip += 2;
          if (d == 0 || d > out.size()) begin
            $error("distance %0d at position %0d", d, q);
            return out;
          end
          for (int j = 0; j < n; j++) begin
            out.push_back(out[out.size() - d]);
          end
        end else begin
          out.push_back(in[ip]);
          ip++;
        end
      end
      g++;
    end
    return out;
  endfunction

  // expected results in frame order
  typedef struct {
    bytes_t payload;
    bytes_t copy;
    string  name;
  } frame_t;

  frame_t expected [$];
  int     errors = 0;
  int     frames_checked = 0;
  int     copy_bytes = 0;

  // compressed ring
  logic [127:0] ring_words [$];
  int           ring_total = 0;
  int           ring_stall_pct = 0;
  int           result_stall_pct = 0;

  always @(posedge clk) begin
    if (cmp_wr_valid && cmp_wr_ready) begin
      ring_words.push_back(cmp_wr_data);
      cmp_wr_ptr <= cmp_wr_ptr + 9'd1;
    end
    cmp_wr_ready <= $urandom_range(99) >= ring_stall_pct;
    res_ready <= $urandom_range(99) >= result_stall_pct;
  end

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      check_result();
    end
  end

  // no control output is unknown once reset has been seen
  always @(posedge clk) begin
    if (!rst && $isunknown({cmp_ready, scrub_busy, cmp_wr_valid, res_valid})) begin
      $error("control output unknown");
      errors++;
    end
  end

  task automatic check_result();
    frame_t      f;
    bytes_t      got;
    int          size;
    int          words;
    bit          want_compressed;
    if (expected.size() == 0) begin
      $error("result with no frame outstanding");
      errors++;
      return;
    end
    f = expected.pop_front();
    size = f.copy.size();
    words = (size + 15) / 16;
    if (words > 128) begin
      words = 128;
    end
    want_compressed = ctrl_compress_en && size <= 2048 && size + int'(ctrl_margin) <= f.payload.size();
    if (res_len != 12'(size) || res_words != 9'(words) || res_start != 9'(ring_total) || res_compressed != want_compressed) begin
      $error("%s: result len %0d words %0d start %0d compressed %0d, want %0d %0d %0d %0d",
             f.name, res_len, res_words, res_start, res_compressed, size, words, ring_total % 512, want_compressed);
      errors++;
    end
    if (ring_words.size() < words) begin
      $error("%s: result before its words", f.name);
      errors++;
      return;
    end
    for (int w = 0; w < words; w++) begin
      logic [127:0] word = ring_words.pop_front();
      for (int b = 0; b < 16; b++) begin
        got.push_back(word[127-8*b -: 8]);
      end
    end
    ring_total = (ring_total + words) % 512;
    for (int q = 0; q < size && q < 2048; q++) begin
      if (got[q] != f.copy[q]) begin
        $error("%s: byte %0d is %02x, model %02x", f.name, q, got[q], f.copy[q]);
        errors++;
        break;
      end
    end
    for (int q = size; q < 16 * words; q++) begin
      if (got[q] != 0) begin
        $error("%s: fill byte %0d is %02x", f.name, q, got[q]);
        errors++;
        break;
      end
    end
    if (size <= 2048) begin
      got = size == 0 ? bytes_t'{} : got[0:size-1];
      if (decode(got) != f.payload) begin
        $error("%s: copy does not decode to the payload", f.name);
        errors++;
      end
    end
    frames_checked++;
    copy_bytes += size;
  endtask

  // stream driver
  int input_gap_pct = 0;

  // inputs change at the falling edge, away from the sampling edge
  task automatic send_beat(logic [31:0] data, logic word, logic first, logic last);
    while ($urandom_range(99) < input_gap_pct) begin
      @(negedge clk);
    end
    cmp_valid = 1'b1;
    cmp_data = data;
    cmp_word = word;
    cmp_first = first;
    cmp_last = last;
    while (!cmp_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cmp_valid = 1'b0;
  endtask

  task automatic send_frame(string name, bytes_t data, bit end_beat = 0, bytes_t want = bytes_t'{});
    frame_t f;
    int     beats = data.size() / 4;
    f.payload = data;
    f.copy = model_frame(data);
    f.name = name;
    if (reference.lz_compress(data) != f.copy) begin
      $error("%s: the two reference models differ", name);
      errors++;
    end
    if (want.size() != 0 && f.copy != want) begin
      $error("%s: model copy differs from the given one", name);
      errors++;
    end
    expected.push_back(f);
    for (int b = 0; b < beats; b++) begin
      send_beat({data[4*b], data[4*b+1], data[4*b+2], data[4*b+3]}, 1'b1, b == 0, b == beats - 1 && !end_beat);
    end
    if (beats == 0 || end_beat) begin
      send_beat(32'd0, 1'b0, beats == 0, 1'b1);
    end
  endtask

  // payloads
  function automatic bytes_t random_bytes(int size, int alphabet);
    bytes_t data;
    for (int q = 0; q < size; q++) begin
      data.push_back(8'($urandom_range(alphabet - 1)));
    end
    return data;
  endfunction

  function automatic bytes_t runs(int size);
    bytes_t data;
    while (data.size() < size) begin
      byte unsigned value = 8'($urandom_range(255));
      int run = $urandom_range(1, 40);
      for (int j = 0; j < run && data.size() < size; j++) begin
        data.push_back(value);
      end
    end
    return data;
  endfunction

  function automatic bytes_t period(int size, bytes_t pattern, int stop);
    bytes_t data;
    for (int q = 0; q < size; q++) begin
      data.push_back(q < stop ? pattern[q % pattern.size()] : 8'($urandom_range(255)));
    end
    return data;
  endfunction

  function automatic bytes_t text_like(int size);
    bytes_t data;
    string  words [8] = '{"fibre ", "channel ", "frame ", "switch ", "port ", "link ", "the ", "of "};
    while (data.size() < size) begin
      string w = words[$urandom_range(7)];
      for (int j = 0; j < w.len() && data.size() < size; j++) begin
        data.push_back(w[j]);
      end
    end
    return data;
  endfunction

  // run
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // cycles at which frames start during the rate run
  logic measure = 1'b0;
  int   first_beats [$];

  always @(posedge clk) begin
    if (measure && cmp_valid && cmp_ready && cmp_first) begin
      first_beats.push_back(cycle);
    end
  end

  task automatic wait_results();
    int limit = cycle + 200000;
    while (expected.size() != 0 && cycle < limit) begin
      @(posedge clk);
    end
    if (expected.size() != 0) begin
      $error("%0d results missing", expected.size());
      errors++;
    end
  endtask

  // A +seed=N plusarg takes the place of SEED, so that one build runs every seed
  initial begin
    bytes_t example;
    int     start_cycle;
    int     seed;
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int b = 0; b < 512; b++) begin
      for (int w = 0; w < 4; w++) begin
        model_way[b][w] = '0;
      end
    end

    repeat (10) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!scrub_busy) begin
      $error("scrub_busy low right after reset");
      errors++;
    end
    start_cycle = cycle;
    while (scrub_busy) begin
      @(negedge clk);
    end
    $display("scrub took %0d cycles", cycle - start_cycle);

    // example of the format description
    example = '{8'h41, 8'h42, 8'h43, 8'h44, 8'h41, 8'h42, 8'h43, 8'h44, 8'h41, 8'h42, 8'h43, 8'h44};
    send_frame("example", example, 1'b0, '{8'h08, 8'h41, 8'h42, 8'h43, 8'h44, 8'h80, 8'h04, 8'h00});
    wait_results();

    // mixed frames with stalls
    input_gap_pct = 20;
    ring_stall_pct = 30;
    result_stall_pct = 30;
    send_frame("empty", example[0:-1]);
    send_frame("random 2048", random_bytes(2048, 256));
    send_frame("zeros 2048", random_bytes(2048, 1));
    send_frame("runs 2048", runs(2048));
    send_frame("text 1024", text_like(1024));
    send_frame("empty after", example[0:-1]);
    send_frame("alphabet4 2048 end beat", random_bytes(2048, 4), 1'b1);
    send_frame("four", random_bytes(4, 2));
    send_frame("eight end beat", random_bytes(8, 2), 1'b1);
    // a close match must not run on into the last frame's bytes
    for (int d = 1; d <= 7; d++) begin
      automatic bytes_t pattern = random_bytes(d, 256);
      for (int stop = 5; stop <= 24; stop += 3) begin
        send_frame($sformatf("period %0d whole", d), period(64, pattern, 64));
        send_frame($sformatf("period %0d stop %0d", d, stop), period(64, pattern, stop), stop[0]);
      end
    end
    wait_results();

    // epoch wrap, small frames
    input_gap_pct = 10;
    for (int f = 0; f < 40; f++) begin
      automatic int size = 4 * $urandom_range(0, 40);
      send_frame($sformatf("small %0d", f), f % 3 == 0 ? text_like(size) : random_bytes(size, 1 + f % 6));
    end
    wait_results();

    // heavy stalls
    input_gap_pct = 50;
    ring_stall_pct = 70;
    result_stall_pct = 80;
    for (int f = 0; f < 6; f++) begin
      send_frame($sformatf("stalled %0d", f), text_like(4 * $urandom_range(1, 512)), f[0]);
    end
    wait_results();

    // rate of back-to-back frames
    input_gap_pct = 0;
    ring_stall_pct = 0;
    result_stall_pct = 0;
    measure = 1'b1;
    for (int f = 0; f < 8; f++) begin
      send_frame($sformatf("rate %0d", f), f[0] ? random_bytes(2048, 256) : text_like(2048));
    end
    measure = 1'b0;
    wait_results();
    begin
      automatic int per_frame = (first_beats[7] - first_beats[1]) / 6;
      $display("back-to-back 2048-byte frames: %0d cycles a frame (first beats at %p)", per_frame, first_beats);
      if (per_frame > 516) begin
        $error("rate %0d cycles a frame, over 516", per_frame);
        errors++;
      end
    end

    $display("%0d frames checked, %0d copy bytes, %0d errors", frames_checked, copy_bytes, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
