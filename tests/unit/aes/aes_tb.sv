// Unit testbench of the AES S-box, round unit and ring
module aes_tb;
  import aes_model_pkg::*;

  // FIPS 197, Appendix C.3 (AES-256)
  localparam logic [255:0] FIPS_KEY = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam block_t FIPS_PLAIN = 128'h00112233445566778899aabbccddeeff;
  localparam block_t FIPS_CIPHER = 128'h8ea2b7ca516745bfeafc49904b496089;

  localparam int SPARE_SA = 63;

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
    #2000000;
    $fatal(1, "aes_tb: time-out at cycle %0d", cycle_count);
  end

  // S-box
  logic [7:0] sbox_in;
  logic [7:0] sbox_inverse;
  logic [7:0] sbox_out;

  aes_sbox u_sbox (
    .in_byte    (sbox_in),
    .inverse    (sbox_inverse),
    .inverse_in (sbox_inverse),
    .out_byte   (sbox_out)
  );

  // Round unit on its own, fed back to itself
  logic         round_advance;
  logic         round_load_select;
  logic [127:0] round_load_in;
  logic [127:0] round_key;
  logic         round_key_clear;
  logic         round_skip_mix;
  logic         round_plain;
  logic [127:0] round_out;

  aes_round_unit u_round (
    .clk         (clk),
    .advance     (round_advance),
    .state_in    (round_out),
    .load_select (round_load_select),
    .load_in     (round_load_in),
    .key_in      (round_key),
    .key_clear   (round_key_clear),
    .skip_mix    (round_skip_mix),
    .plain       (round_plain),
    .state_out   (round_out)
  );

  // Ring
  logic         rst;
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

  aes_ring dut (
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

  // Key rows as software holds them
  round_keys_t sa_keys [64];
  block_t      sa_h [64];

  // Expected output stream
  block_t expected [$];
  int     mismatches = 0;
  int     outputs = 0;
  int     pop_cycle [$];
  int     ready_mode = 0;
  int     accept_cycle = 0;

  always @(posedge clk) begin
    if (!rst && ks_valid && ks_ready) begin
      outputs++;
      pop_cycle.push_back(cycle_count);
      if (expected.size() == 0) begin
        mismatches++;
        $display("unexpected block %h at cycle %0d", ks_data, cycle_count);
      end else begin
        if (ks_data !== expected[0]) begin
          mismatches++;
          if (mismatches < 10)
            $display("block %0d: got %h, expected %h at cycle %0d", outputs, ks_data, expected[0], cycle_count);
        end
        void'(expected.pop_front());
      end
    end
  end

  // Consumer: always ready, randomly ready, or at most one block in four cycles
  int ready_phase = 0;

  always @(negedge clk) begin
    ready_phase <= (ready_phase + 1) % 4;
    case (ready_mode)
      0: ks_ready <= 1'b1;
      1: ks_ready <= ($urandom_range(0, 9) < 6);
      default: ks_ready <= (ready_phase == 0);
    endcase
  end

  // Checks on the ring's own state
  int stall_cycles = 0;
  int replay_cycles = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.out_count_q > 4) begin
        mismatches++;
        $display("output FIFO over its depth at cycle %0d", cycle_count);
      end
      if (dut.kw_fire && dut.macro_read[dut.kw_macro]) begin
        mismatches++;
        $display("read and write on one key macro at cycle %0d", cycle_count);
      end
      if (dut.stall)
        stall_cycles++;
      if (dut.replay_q)
        replay_cycles++;
    end
  end

  task automatic reset_ring();
    @(negedge clk);
    rst = 1'b1;
    job_valid = 1'b0;
    kw_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
  endtask

  // Drivers start while the clock is low and end at a falling edge, so
  // that calls in a row offer a new transfer in the very next cycle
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

  task automatic load_sa(input int sa, input logic [255:0] key);
    sa_keys[sa] = expand_key(key);
    sa_h[sa] = encrypt(sa_keys[sa], '0);
    for (int row = 0; row < 15; row++)
      write_row(sa, row, sa_keys[sa][row]);
    write_row(sa, 15, sa_h[sa]);
  endtask

  task automatic submit_job(input int sa, input logic [95:0] nonce, input int blocks);
    if (clk)
      @(negedge clk);
    job_valid = 1'b1;
    job_sa = 6'(sa);
    job_nonce = nonce;
    job_blocks = 8'(blocks);
    do
      @(posedge clk);
    while (!job_ready);
    accept_cycle = cycle_count;
    expected.push_back(sa_h[sa]);
    for (int i = 0; i <= blocks; i++)
      expected.push_back(encrypt(sa_keys[sa], {nonce, 32'(i + 1)}));
    @(negedge clk);
    job_valid = 1'b0;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
  endtask

  function automatic logic [95:0] random_nonce();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [255:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Key row writer, running beside the job driver
  logic key_writes_start = 1'b0;
  logic key_writes_done = 1'b0;

  initial begin
    wait (key_writes_start);
    repeat (60) @(posedge clk);
    for (int row = 0; row < 16; row++) begin
      repeat ($urandom_range(1, 30)) @(posedge clk);
      write_row(SPARE_SA, row, (row == 15) ? sa_h[SPARE_SA] : sa_keys[SPARE_SA][row]);
    end
    key_writes_done = 1'b1;
  end

  initial begin
    int errors;
    int span;
    int latency;
    int stalls_before;
    int replays_before;
    int sizes [10];
    round_keys_t keys;
    block_t state;

    build_tables();
    rst = 1'b1;
    job_valid = 1'b0;
    kw_valid = 1'b0;
    round_advance = 1'b1;
    round_load_select = 1'b0;
    round_key_clear = 1'b0;
    round_skip_mix = 1'b0;

    // Software model against FIPS 197
    keys = expand_key(FIPS_KEY);
    check(encrypt(keys, FIPS_PLAIN) == FIPS_CIPHER, "software AES-256 gives FIPS 197 C.3");

    // Every S-box value
    errors = 0;
    for (int i = 0; i < 256; i++) begin
      sbox_in = 8'(i);
      #1;
      if (sbox_out !== sbox_compute(8'(i)))
        errors++;
    end
    check(errors == 0, "composite-field S-box equals the S-box of FIPS 197 for all 256 inputs");

    // FIPS 197 C.3 through one round unit: whitening, then rounds 1 to 14
    @(negedge clk);
    round_load_select = 1'b1;
    round_load_in = FIPS_PLAIN;
    round_key = keys[0];
    @(negedge clk);
    round_load_select = 1'b0;
    round_plain = 1'b1;
    for (int r = 1; r < 15; r++) begin
      @(negedge clk);
      round_key = keys[r];
      round_plain = 1'b0;
      round_skip_mix = 1'b0;
      @(negedge clk);
      round_skip_mix = (r == 14);
    end
    @(negedge clk);
    check(round_out == FIPS_CIPHER, "round unit gives FIPS 197 C.3 ciphertext 8ea2b7ca516745bfeafc49904b496089");

    // A cleared key passes the loaded block unchanged
    state = {$urandom(), $urandom(), $urandom(), $urandom()};
    round_load_select = 1'b1;
    round_load_in = state;
    round_key_clear = 1'b1;
    round_key = {$urandom(), $urandom(), $urandom(), $urandom()};
    @(negedge clk);
    round_load_select = 1'b0;
    round_key_clear = 1'b0;
    round_plain = 1'b1;
    round_advance = 1'b1;
    @(negedge clk);
    round_advance = 1'b0;
    round_key = '0;
    @(negedge clk);
    check(round_out == state, "round unit passes a block with the key cleared, and holds without advance");

    // Ring: key rows for SAs 0 to 3, SA 0 with the FIPS key
    reset_ring();
    load_sa(0, FIPS_KEY);
    for (int sa = 1; sa < 4; sa++)
      load_sa(sa, random_key());

    // Latency of a job after idle
    ready_mode = 0;
    submit_job(0, 96'h000102030405060708090a0b, 3);
    while (!ks_valid)
      @(posedge clk);
    latency = cycle_count - accept_cycle;
    $display("latency from job accept to H: %0d cycles", latency);
    drain(2000);
    check(mismatches == 0 && expected.size() == 0, "single job on the FIPS key: H, E(K, J0) and three keystream blocks");

    // Sustained rate with back-to-back jobs of 129 blocks
    pop_cycle.delete();
    stalls_before = stall_cycles;
    for (int j = 0; j < 8; j++)
      submit_job(j % 4, random_nonce(), 129);
    drain(20000);
    // Each job gives 131 blocks, H first. Four jobs hold 520 ring blocks, a
    // whole number of the ring's 32-cycle issue pattern, so the span from
    // E(K, J0) of job 2 to that of job 6 does not depend on where J0 falls.
    span = pop_cycle[6 * 131 + 1] - pop_cycle[2 * 131 + 1];
    $display("four jobs of 130 ring blocks in %0d cycles; %0d stall cycles in eight jobs",
             span, stall_cycles - stalls_before);
    check(mismatches == 0 && expected.size() == 0, "eight back-to-back jobs of 129 blocks, keystream equal to software AES");
    check(span <= 4 * 520 + 1, "sustained rate of one ring block every four cycles (at most 2081 cycles for four jobs)");

    // Key writes to a spare SA in mid-job, with a stalling consumer
    ready_mode = 1;
    replays_before = replay_cycles;
    sa_keys[SPARE_SA] = expand_key(random_key());
    sa_h[SPARE_SA] = encrypt(sa_keys[SPARE_SA], '0);
    key_writes_start = 1'b1;
    for (int j = 0; j < 6; j++)
      submit_job(j % 4, random_nonce(), $urandom_range(20, 60));
    wait (key_writes_done);
    drain(20000);
    $display("key writes stopped the ring for %0d cycles", replay_cycles - replays_before);
    check(mismatches == 0 && expected.size() == 0, "sixteen key row writes in mid-job: no block lost or changed");
    check(replay_cycles - replays_before == 16, "each key row write stops the ring for exactly one cycle");
    submit_job(SPARE_SA, random_nonce(), 9);
    drain(2000);
    check(mismatches == 0 && expected.size() == 0, "a job on the rewritten SA uses its new rows");

    // Short jobs back to back, with a consumer of one block in four cycles
    ready_mode = 2;
    sizes = '{0, 1, 0, 2, 0, 0, 3, 1, 0, 5};
    for (int j = 0; j < 10; j++)
      submit_job(j % 4, random_nonce(), sizes[j]);
    drain(5000);
    check(mismatches == 0 && expected.size() == 0, "short jobs back to back (0 to 5 blocks)");

    // Random jobs, random consumer
    ready_mode = 1;
    for (int j = 0; j < 20; j++)
      submit_job($urandom_range(0, 3), random_nonce(), $urandom_range(0, 40));
    drain(20000);
    check(mismatches == 0 && expected.size() == 0, "twenty random jobs with a random consumer");

    // A reset in mid-job empties the ring and keeps the key rows
    submit_job(1, random_nonce(), 100);
    repeat (150) @(posedge clk);
    reset_ring();
    expected.delete();
    ready_mode = 0;
    repeat (10) @(posedge clk);
    check(!ks_valid, "reset empties the output");
    submit_job(1, random_nonce(), 4);
    drain(2000);
    check(mismatches == 0 && expected.size() == 0, "job after a reset in mid-job, key rows kept");

    $display("aes unit: %0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $fatal(1, "aes unit testbench failed");
    $finish;
  end

endmodule
