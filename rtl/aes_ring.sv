// AES-256 counter-mode engine: four two-stage round units in a ring of eight
// slots that moves one position a cycle. A slot takes a counter block through
// rounds 1 to 14 in three and a half laps, hands the result to the output FIFO
// after unit 1, and is refilled on its way through units 2 and 3: unit 2 loads
// the next counter block and adds K0, unit 3 passes it on, and unit 0 starts
// round 1. Per job the output is H, E(K, J0) and then the keystream blocks.
module aes_ring #(
  parameter int OUT_DEPTH = 4,
  parameter int H_DEPTH = 2
) (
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
  input  logic         kw_valid,
  output logic         kw_ready,
  input  logic [5:0]   kw_sa,
  input  logic [3:0]   kw_row,
  input  logic [127:0] kw_data
);

  localparam int OUT_BITS = $clog2(OUT_DEPTH);
  localparam int H_BITS = $clog2(H_DEPTH);

  // The lap of round r is (r - 1) / 4, so a key row address is {sa, lap}.
  // A slot on its way to round 1 has whiten set and lap 3, which is also
  // the address of K0 in macro 2 and of H in macro 3.
  typedef struct packed {
    logic       busy;
    logic       whiten;
    logic       first;
    logic [1:0] lap;
    logic [5:0] sa;
  } slot_tag_t;

  slot_tag_t    tag_a_q [4];
  slot_tag_t    tag_b_q [4];
  slot_tag_t    enter_a [4];
  slot_tag_t    refill_tag;

  logic         advance;
  logic         stall;
  logic [127:0] unit_out [4];
  logic [511:0] key_data;

  logic         counter_pending;
  logic         counter_first;
  logic [5:0]   counter_sa;
  logic [127:0] counter_block;

  logic         slot_free;
  logic         recycled;
  logic         spaced;
  logic         refill_now;
  logic         refill_q;
  logic [1:0]   since_q;
  logic         issue_first_q;
  logic [5:0]   issue_sa_q;
  logic [127:0] issue_block_q;

  logic [3:0]   read_need;
  logic [31:0]  read_addr;
  logic [3:0]   macro_read;
  logic [31:0]  macro_addr;
  logic         kw_fire;
  logic [1:0]   kw_macro;
  logic         replay_q;
  logic         replay_en_q;
  logic [1:0]   replay_macro_q;
  logic [7:0]   replay_addr_q;

  logic         exit_pending;
  logic         exit_push;
  logic         h_early;
  logic         h_late;
  logic         h_push;
  logic         h_sent_q;
  logic         h_write;
  logic [127:0] h_data_q [H_DEPTH];
  logic [H_BITS-1:0] h_wr_q;
  logic [H_BITS-1:0] h_rd_q;
  logic [H_BITS:0]   h_reserved_q;
  logic         h_room;

  logic [127:0] out_data_q [OUT_DEPTH];
  logic [OUT_BITS-1:0] out_wr_q;
  logic [OUT_BITS-1:0] out_rd_q;
  logic [OUT_BITS:0]   out_count_q;
  logic         out_pop;
  logic         out_room;
  logic         out_push;
  logic [127:0] out_push_data;

  // Counter scheduler
  aes_counter u_counter (
    .clk        (clk),
    .rst        (rst),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_sa     (job_sa),
    .job_nonce  (job_nonce),
    .job_blocks (job_blocks),
    .take       (refill_now),
    .pending    (counter_pending),
    .next_first (counter_first),
    .next_sa    (counter_sa),
    .next_block (counter_block)
  );

  // Ring stall: a replayed key read, a full output FIFO, or H still to send
  assign stall = replay_q | (exit_pending & ~out_room) | h_late;
  assign advance = ~stall;

  // Tags of the slots entering stage A
  assign refill_tag = '{busy: 1'b1, whiten: 1'b1, first: issue_first_q, lap: 2'd3, sa: issue_sa_q};

  always_comb begin
    enter_a[0] = tag_b_q[3];
    if (tag_b_q[3].whiten) begin
      enter_a[0].whiten = 1'b0;
      enter_a[0].lap = 2'd0;
    end else begin
      enter_a[0].lap = tag_b_q[3].lap + 2'd1;
    end

    enter_a[1] = tag_b_q[0];

    if (refill_q)
      enter_a[2] = refill_tag;
    else if (exit_pending)
      enter_a[2] = '0;
    else
      enter_a[2] = tag_b_q[1];

    enter_a[3] = tag_b_q[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int u = 0; u < 4; u++) begin
        tag_a_q[u] <= '0;
        tag_b_q[u] <= '0;
      end
    end else if (advance) begin
      for (int u = 0; u < 4; u++) begin
        tag_a_q[u] <= enter_a[u];
        tag_b_q[u] <= tag_a_q[u];
      end
    end
  end

  // Refill decision for the slot in stage B of unit 1. A slot that has just
  // finished is refilled whenever work is waiting. An idle slot is refilled
  // only four cycles after the last issue, because back-to-back issues into
  // idle slots would bunch the output and fill the FIFO.
  assign slot_free = ~tag_a_q[1].busy | (tag_a_q[1].lap == 2'd3);
  assign recycled = tag_a_q[1].busy & (tag_a_q[1].lap == 2'd3);
  assign spaced = (since_q == 2'd3);
  assign refill_now = advance & slot_free & counter_pending
                    & (~counter_first | h_room) & (recycled | spaced);

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_q <= 1'b0;
      since_q <= 2'd3;
    end else if (advance) begin
      refill_q <= refill_now;
      if (refill_now)
        since_q <= 2'd0;
      else if (!spaced)
        since_q <= since_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_now) begin
      issue_first_q <= counter_first;
      issue_sa_q <= counter_sa;
      issue_block_q <= counter_block;
    end
  end

  // Key reads, presented a cycle before the slot enters stage A
  assign read_need[0] = tag_a_q[3].busy;
  assign read_addr[7:0] = {tag_a_q[3].sa, tag_a_q[3].whiten ? 2'd0 : tag_a_q[3].lap + 2'd1};

  assign read_need[1] = tag_a_q[0].busy;
  assign read_addr[15:8] = {tag_a_q[0].sa, tag_a_q[0].lap};

  assign read_need[2] = (tag_a_q[1].busy & (tag_a_q[1].lap != 2'd3)) | refill_now;
  assign read_addr[23:16] = refill_now ? {counter_sa, 2'd3} : {tag_a_q[1].sa, tag_a_q[1].lap};

  assign read_need[3] = tag_a_q[2].busy & (~tag_a_q[2].whiten | tag_a_q[2].first);
  assign read_addr[31:24] = {tag_a_q[2].sa, tag_a_q[2].lap};

  // Key row write. The write takes its macro's read at a moving edge; the
  // ring then stops for one cycle in which that read is replayed, because
  // the write leaves the macro's read data undefined.
  assign kw_ready = advance & ~rst;
  assign kw_fire = kw_valid & kw_ready;

  always_ff @(posedge clk) begin
    if (rst)
      replay_q <= 1'b0;
    else
      replay_q <= kw_fire;
  end

  always_ff @(posedge clk) begin
    if (kw_fire) begin
      replay_en_q <= read_need[kw_macro];
      replay_macro_q <= kw_macro;
      replay_addr_q <= read_addr[8 * kw_macro +: 8];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_read
    logic displaced;
    logic replay_here;
    assign displaced = kw_fire & (kw_macro == 2'(m));
    assign replay_here = replay_q & replay_en_q & (replay_macro_q == 2'(m));
    assign macro_read[m] = ~rst & ((advance & read_need[m] & ~displaced) | replay_here);
    assign macro_addr[8 * m +: 8] = replay_q ? replay_addr_q : read_addr[8 * m +: 8];
  end

  key_store u_keys (
    .clk         (clk),
    .read_en     (macro_read),
    .read_addr   (macro_addr),
    .write_en    (kw_fire),
    .write_sa    (kw_sa),
    .write_row   (kw_row),
    .write_data  (kw_data),
    .write_macro (kw_macro),
    .read_data   (key_data)
  );

  // Round units
  aes_round_unit u_unit0 (
    .clk         (clk),
    .advance     (advance),
    .state_in    (unit_out[3]),
    .load_select (1'b0),
    .load_in     (128'd0),
    .key_in      (key_data[127:0]),
    .key_clear   (1'b0),
    .skip_mix    (1'b0),
    .plain       (1'b0),
    .state_out   (unit_out[0])
  );

  // Round 14 skips MixColumns
  aes_round_unit u_unit1 (
    .clk         (clk),
    .advance     (advance),
    .state_in    (unit_out[0]),
    .load_select (1'b0),
    .load_in     (128'd0),
    .key_in      (key_data[255:128]),
    .key_clear   (1'b0),
    .skip_mix    (tag_a_q[1].lap == 2'd3),
    .plain       (1'b0),
    .state_out   (unit_out[1])
  );

  // Refill: load the counter block, then add K0
  aes_round_unit u_unit2 (
    .clk         (clk),
    .advance     (advance),
    .state_in    (unit_out[1]),
    .load_select (refill_q),
    .load_in     (issue_block_q),
    .key_in      (key_data[383:256]),
    .key_clear   (1'b0),
    .skip_mix    (1'b0),
    .plain       (tag_a_q[2].whiten),
    .state_out   (unit_out[2])
  );

  // Refill: pass the whitened block on to unit 0
  aes_round_unit u_unit3 (
    .clk         (clk),
    .advance     (advance),
    .state_in    (unit_out[2]),
    .load_select (enter_a[3].whiten),
    .load_in     (unit_out[2]),
    .key_in      (key_data[511:384]),
    .key_clear   (enter_a[3].whiten),
    .skip_mix    (1'b0),
    .plain       (tag_a_q[3].whiten),
    .state_out   (unit_out[3])
  );

  // H is read when a J0 slot passes unit 3 and waits here until the
  // previous job's blocks have left
  assign h_write = advance & enter_a[3].whiten & enter_a[3].first;
  assign h_room = (h_reserved_q != (H_BITS + 1)'(H_DEPTH));

  always_ff @(posedge clk) begin
    if (h_write)
      h_data_q[h_wr_q] <= key_data[511:384];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_wr_q <= '0;
      h_rd_q <= '0;
      h_reserved_q <= '0;
    end else begin
      if (h_write)
        h_wr_q <= (h_wr_q == H_BITS'(H_DEPTH - 1)) ? '0 : h_wr_q + 1'b1;
      if (h_push)
        h_rd_q <= (h_rd_q == H_BITS'(H_DEPTH - 1)) ? '0 : h_rd_q + 1'b1;
      if ((refill_now & counter_first) & ~h_push)
        h_reserved_q <= h_reserved_q + 1'b1;
      else if (~(refill_now & counter_first) & h_push)
        h_reserved_q <= h_reserved_q - 1'b1;
    end
  end

  // H goes out just before E(K, J0): while J0 is in its last stage B if no
  // other block leaves then, else in a stall in front of J0
  assign exit_pending = tag_b_q[1].busy & (tag_b_q[1].lap == 2'd3);
  assign h_early = tag_a_q[1].busy & tag_a_q[1].first & (tag_a_q[1].lap == 2'd3)
                 & ~exit_pending & ~h_sent_q;
  assign h_late = exit_pending & tag_b_q[1].first & ~h_sent_q;
  assign h_push = (h_early | h_late) & out_room;
  assign exit_push = exit_pending & advance;

  always_ff @(posedge clk) begin
    if (rst)
      h_sent_q <= 1'b0;
    else if (h_push)
      h_sent_q <= 1'b1;
    else if (exit_push & tag_b_q[1].first)
      h_sent_q <= 1'b0;
  end

  // Output FIFO
  assign ks_valid = (out_count_q != '0);
  assign ks_data = out_data_q[out_rd_q];
  assign out_pop = ks_valid & ks_ready;
  // Room is judged on the registered count alone, without this cycle's pop,
  // so that ks_ready stays off the stall and the key macro inputs
  assign out_room = (out_count_q != (OUT_BITS + 1)'(OUT_DEPTH));
  assign out_push = exit_push | h_push;
  assign out_push_data = h_push ? h_data_q[h_rd_q] : unit_out[1];

  always_ff @(posedge clk) begin
    if (out_push)
      out_data_q[out_wr_q] <= out_push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_wr_q <= '0;
      out_rd_q <= '0;
      out_count_q <= '0;
    end else begin
      if (out_push)
        out_wr_q <= (out_wr_q == OUT_BITS'(OUT_DEPTH - 1)) ? '0 : out_wr_q + 1'b1;
      if (out_pop)
        out_rd_q <= (out_rd_q == OUT_BITS'(OUT_DEPTH - 1)) ? '0 : out_rd_q + 1'b1;
      if (out_push & ~out_pop)
        out_count_q <= out_count_q + 1'b1;
      else if (~out_push & out_pop)
        out_count_q <= out_count_q - 1'b1;
    end
  end

endmodule
