// Unit testbench of GHASH, and one GCM case through the AES ring and GHASH
module ghash_tb;
  import aes_model_pkg::*;

  // "The Galois/Counter Mode of Operation (GCM)", McGrew and Viega,
  // Appendix B, test cases 13 and 14: 256-bit zero key, zero 96-bit IV
  localparam block_t GCM_H = 128'hdc95c078a2408989ad48a21492842087;
  localparam block_t GCM14_CIPHER = 128'hcea7403d4d606b6e074ec5d3baf39d18;
  localparam block_t GCM14_TAG = 128'hd0d1c8a799996bf0265b98b5d48ab919;
  localparam block_t GCM13_TAG = 128'h530f8afbc74536b9a963b4f1c4cb738b;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int cycle_count = 0;
  int failures = 0;
  int passes = 0;

  always @(posedge clk)
    cycle_count <= cycle_count + 1;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passes++;
      $display("pass: %s", name);
    end else begin
      failures++;
      $display("FAIL: %s", name);
    end
  endtask

  initial begin
    #400000;
    $fatal(1, "ghash_tb: time-out at cycle %0d", cycle_count);
  end

  // GHASH
  logic         rst;
  logic         gh_start;
  logic [127:0] gh_h;
  logic         gh_valid;
  logic         gh_ready;
  logic [127:0] gh_data;
  logic         gh_last;
  logic         gh_done;
  logic [127:0] gh_result;

  ghash u_ghash (
    .clk       (clk),
    .rst       (rst),
    .gh_start  (gh_start),
    .gh_h      (gh_h),
    .gh_valid  (gh_valid),
    .gh_ready  (gh_ready),
    .gh_data   (gh_data),
    .gh_last   (gh_last),
    .gh_done   (gh_done),
    .gh_result (gh_result)
  );

  // AES ring for the GCM case
  logic         job_valid;
  logic         job_ready;
  logic [5:0]   job_sa;
  logic [95:0]  job_nonce;
  logic [7:0]   job_blocks;
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;
  logic         kw_valid;
  logic         kw_ready;
  logic [5:0]   kw_sa;
  logic [3:0]   kw_row;
  logic [127:0] kw_data;

  aes_ring u_ring (
    .clk        (clk),
    .rst        (rst),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_sa     (job_sa),
    .job_nonce  (job_nonce),
    .job_blocks (job_blocks),
    .ks_valid   (ks_valid),
    .ks_ready   (ks_ready),
    .ks_data    (ks_data),
    .kw_valid   (kw_valid),
    .kw_ready   (kw_ready),
    .kw_sa      (kw_sa),
    .kw_row     (kw_row),
    .kw_data    (kw_data)
  );

  block_t keystream [$];

  always @(posedge clk) begin
    if (!rst && ks_valid && ks_ready)
      keystream.push_back(ks_data);
  end

  // Accepted blocks, for the rate
  int accept_cycle [$];

  always @(posedge clk) begin
    if (!rst && gh_valid && gh_ready)
      accept_cycle.push_back(cycle_count);
  end

  function automatic block_t random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic block_t reference_ghash(input block_t h, input block_t blocks [$]);
    block_t y;
    y = '0;
    foreach (blocks[i])
      y = gf128_mul(y ^ blocks[i], h);
    return y;
  endfunction

  // Drivers start while the clock is low and end at a falling edge
  task automatic start_hash(input block_t h);
    if (clk)
      @(negedge clk);
    gh_start = 1'b1;
    gh_h = h;
    @(negedge clk);
    gh_start = 1'b0;
  endtask

  task automatic hash_blocks(input block_t blocks [$], input int max_gap, output block_t result);
    foreach (blocks[i]) begin
      repeat ($urandom_range(0, max_gap)) @(negedge clk);
      gh_valid = 1'b1;
      gh_data = blocks[i];
      gh_last = (i == blocks.size() - 1);
      do
        @(posedge clk);
      while (!gh_ready);
      @(negedge clk);
      gh_valid = 1'b0;
      gh_data = 'x;
    end
    while (!gh_done)
      @(posedge clk);
    result = gh_result;
    @(negedge clk);
  endtask

  task automatic write_row(input int sa, input int row, input block_t data);
    if (clk)
      @(negedge clk);
    kw_valid = 1'b1;
    kw_sa = 6'(sa);
    kw_row = 4'(row);
    kw_data = data;
    do
      @(posedge clk);
    while (!kw_ready);
    @(negedge clk);
    kw_valid = 1'b0;
  endtask

  initial begin
    block_t h;
    block_t blocks [$];
    block_t result;
    block_t expected;
    block_t tag;
    round_keys_t keys;
    int errors;
    int gaps_wrong;

    build_tables();
    rst = 1'b1;
    gh_start = 1'b0;
    gh_valid = 1'b0;
    gh_last = 1'b0;
    job_valid = 1'b0;
    kw_valid = 1'b0;
    ks_ready = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Software multiply: H times the unit element (bit 127) is H
    check(gf128_mul({1'b1, 127'd0}, GCM_H) == GCM_H, "software GF(2^128) multiply has x^0 in bit 127");

    // Back-to-back messages, blocks offered every cycle
    errors = 0;
    gaps_wrong = 0;
    for (int m = 0; m < 12; m++) begin
      h = random_block();
      blocks.delete();
      repeat ($urandom_range(1, 12))
        blocks.push_back(random_block());
      accept_cycle.delete();
      start_hash(h);
      hash_blocks(blocks, 0, result);
      if (result !== reference_ghash(h, blocks))
        errors++;
      for (int i = 1; i < accept_cycle.size(); i++) begin
        if (accept_cycle[i] - accept_cycle[i - 1] != 4)
          gaps_wrong++;
      end
    end
    check(errors == 0, "twelve messages of 1 to 12 random blocks equal the bitwise GF(2^128) reference");
    check(gaps_wrong == 0, "a block every four cycles when blocks are offered back to back");

    // Random gaps between blocks
    errors = 0;
    for (int m = 0; m < 12; m++) begin
      h = random_block();
      blocks.delete();
      repeat ($urandom_range(1, 8))
        blocks.push_back(random_block());
      start_hash(h);
      hash_blocks(blocks, 6, result);
      if (result !== reference_ghash(h, blocks))
        errors++;
    end
    check(errors == 0, "twelve messages with random gaps between blocks");

    // Corner operands: zero block, all ones, H of one
    blocks = '{'0, '1, {1'b1, 127'd0}, 128'd1};
    start_hash('1);
    hash_blocks(blocks, 0, result);
    check(result === reference_ghash('1, blocks), "corner operands with H all ones");
    start_hash(128'd1);
    hash_blocks(blocks, 0, result);
    check(result === reference_ghash(128'd1, blocks), "corner operands with H = x^127");

    // GCM test case 14 from the AES ring and GHASH: the key rows come from
    // the software expansion of the zero key, H from software AES
    keys = expand_key('0);
    h = encrypt(keys, '0);
    check(h == GCM_H, "software H for the zero key equals the GCM paper's H");
    for (int row = 0; row < 15; row++)
      write_row(7, row, keys[row]);
    write_row(7, 15, h);
    @(negedge clk);
    job_valid = 1'b1;
    job_sa = 6'd7;
    job_nonce = '0;
    job_blocks = 8'd1;
    do
      @(posedge clk);
    while (!job_ready);
    @(negedge clk);
    job_valid = 1'b0;
    while (keystream.size() < 3)
      @(posedge clk);
    check(keystream[0] == GCM_H, "ring gives H first");
    check(keystream[1] == GCM13_TAG, "ring gives E(K, J0), the tag of GCM test case 13");
    check(keystream[2] == GCM14_CIPHER, "ring keystream block for counter 2 gives test case 14 ciphertext cea7403d4d606b6e074ec5d3baf39d18");

    // No additional data; the length block holds len(A) = 0 and len(C) = 128
    blocks = '{keystream[2], {64'd0, 64'd128}};
    start_hash(keystream[0]);
    hash_blocks(blocks, 0, result);
    tag = result ^ keystream[1];
    check(tag == GCM14_TAG, "GHASH and ring give test case 14 tag d0d1c8a799996bf0265b98b5d48ab919");

    // A start in the middle of a message discards it
    h = random_block();
    blocks = '{random_block(), random_block()};
    start_hash(random_block());
    @(negedge clk);
    gh_valid = 1'b1;
    gh_data = random_block();
    gh_last = 1'b0;
    @(negedge clk);
    gh_valid = 1'b0;
    start_hash(h);
    hash_blocks(blocks, 0, result);
    expected = reference_ghash(h, blocks);
    check(result === expected, "a new start in mid-block clears the accumulator");

    $display("ghash unit: %0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $fatal(1, "ghash unit testbench failed");
    $finish;
  end

endmodule
