// LZ compressor of the payload stream, one window of four positions a cycle.
// A window is hashed and looked up in the table, compared with its candidates in
// the lanes' copies of the frame, parsed by lz_advance and packed by lz_encoder.
// Every stage moves on one registered enable, so the pipeline freezes as a whole,
// and a window leaves the input stage only with the beat behind it.
module lz_compressor #(
  parameter bit LAZY = 1'b0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [31:0]  cmp_data,
  input  logic         cmp_word,
  input  logic         cmp_first,
  input  logic         cmp_last,

  input  logic [7:0]   ctrl_margin,
  input  logic         ctrl_compress_en,
  output logic         scrub_busy,

  output logic         cmp_wr_valid,
  input  logic         cmp_wr_ready,
  output logic [127:0] cmp_wr_data,
  input  logic [8:0]   cmp_wr_ptr,

  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_compressed,
  output logic [11:0]  res_len,
  output logic [8:0]   res_start,
  output logic [8:0]   res_words
);

  // stage numbers of the window pipeline
  localparam int HASH = 1;
  localparam int READ = 4;
  localparam int COMPARE = 5;
  localparam int LENGTH = 6;
  localparam int LAZY_STAGE = 7;
  localparam int DECIDE = 8;
  localparam int ENCODE = 9;
  localparam int STAGES = 10;

  logic advance;
  logic room_next;

  // input queue
  localparam int QUEUE_DEPTH = 4;

  logic [34:0] queue_beat [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [2:0]  queue_kept;
  logic [2:0]  queue_next;
  logic        queue_push;
  logic        queue_take;
  logic        head_first;
  logic        head_last;
  logic        head_data;
  logic [31:0] head_word;

  assign queue_push = cmp_valid && cmp_ready;
  assign queue_take = advance && queue_count != 3'd0;
  assign queue_kept = queue_count - {2'd0, queue_take};
  assign queue_next = queue_kept + {2'd0, queue_push};
  assign {head_first, head_last, head_data, head_word} = queue_beat[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      cmp_ready <= 1'b0;
    end else begin
      queue_count <= queue_next;
      cmp_ready <= !scrub_busy && queue_next < 3'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_push && queue_kept == 3'(e)) begin
        queue_beat[e] <= {cmp_first, cmp_last, cmp_word, cmp_data};
      end else if (queue_take && e < QUEUE_DEPTH - 1) begin
        queue_beat[e] <= queue_beat[e+1];
      end
    end
  end

  // window slots
  logic [STAGES-1:0] slot_valid;
  logic [STAGES-1:0] slot_data;
  logic [STAGES-1:0] slot_first;
  logic [STAGES-1:0] slot_last;
  logic [9:0]        slot_index [STAGES];
  logic [31:0]       slot_word [STAGES];
  logic [4:0]        slot_epoch [2];
  logic [4:0]        epoch;
  logic [9:0]        next_index;

  // The enable drives every stage, so it is set a cycle ahead from the next state
  // of the queues and of the input stage.
  logic input_waits;

  assign input_waits = advance ? queue_count != 3'd0 && !head_last : slot_valid[0] && !slot_last[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= room_next && !scrub_busy && (!input_waits || queue_next != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      epoch <= 5'd1;
      next_index <= '0;
    end else if (advance) begin
      slot_valid <= {slot_valid[STAGES-2:0], queue_count != 3'd0};
      if (queue_count != 3'd0) begin
        next_index <= head_first ? 10'd1 : next_index + 10'd1;
        if (head_last) begin
          epoch <= epoch == 5'd31 ? 5'd1 : epoch + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slot_data <= {slot_data[STAGES-2:0], head_data};
      slot_first <= {slot_first[STAGES-2:0], head_first};
      slot_last <= {slot_last[STAGES-2:0], head_last};
      slot_index[0] <= head_first ? 10'd0 : next_index;
      slot_word[0] <= head_word;
      slot_epoch[0] <= epoch;
      slot_epoch[1] <= slot_epoch[0];
      for (int s = 1; s < STAGES; s++) begin
        slot_index[s] <= slot_index[s-1];
        slot_word[s] <= slot_word[s-1];
      end
    end
  end

  // hash stage
  logic        hash_next;
  logic [55:0] hash_span;
  logic [3:0]  hash_valid;
  logic [7:0]  hash_bank;
  logic [27:0] hash_row;

  assign hash_next = !slot_last[HASH] && slot_valid[HASH-1] && slot_data[HASH-1];
  assign hash_span = {slot_word[HASH], slot_word[HASH-1][31:8]};
  assign hash_valid[0] = slot_valid[HASH] && slot_data[HASH];
  assign hash_valid[1] = hash_valid[0] && hash_next;
  assign hash_valid[2] = hash_valid[0] && hash_next;
  assign hash_valid[3] = hash_valid[0] && hash_next;

  // table
  logic [3:0]  cand_valid;
  logic [43:0] cand_pos;

  lz_table u_table (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance),
    .epoch      (slot_epoch[HASH]),
    .window     (slot_index[HASH][8:0]),
    .hash_valid (hash_valid),
    .hash_bank  (hash_bank),
    .hash_row   (hash_row),
    .scrub_busy (scrub_busy),
    .cand_valid (cand_valid),
    .cand_pos   (cand_pos)
  );

  // frame copy write, one 8-byte word at every odd window
  logic        write_en;
  logic [63:0] write_data;

  assign write_en = advance && slot_valid[READ] && slot_data[READ] && slot_index[READ][0];
  assign write_data = {slot_word[READ+1], slot_word[READ]};

  // lookahead words at and past the write pointer
  logic [63:0] ahead_low;
  logic [63:0] ahead_high;
  logic [63:0] ahead_even;
  logic [63:0] ahead_odd;

  always_comb begin
    if (slot_index[READ][0]) begin
      ahead_low = {slot_word[READ+1], slot_word[READ]};
      ahead_high = {slot_word[READ-1], slot_word[READ-2]};
    end else begin
      ahead_low = {slot_word[READ], slot_word[READ-1]};
      ahead_high = {slot_word[READ-2], 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ahead_even <= slot_index[READ][1] ? ahead_high : ahead_low;
      ahead_odd <= slot_index[READ][1] ? ahead_low : ahead_high;
    end
  end

  // current bytes and payload end
  logic [87:0] current_span;
  logic        more_one;
  logic        more_two;

  assign current_span = {slot_word[COMPARE], slot_word[COMPARE-1], slot_word[COMPARE-2][31:8]};
  assign more_one = !slot_last[COMPARE] && slot_valid[COMPARE-1] && slot_data[COMPARE-1];
  assign more_two = more_one && !slot_last[COMPARE-1] && slot_valid[COMPARE-2] && slot_data[COMPARE-2];

  // lanes
  logic [3:0]  length_now [4];
  logic [3:0]  length [4];
  logic [3:0]  neighbour_length [4];
  logic [15:0] match_length;
  logic [3:0]  defer;
  logic [43:0] distance;
  logic        next_window;

  assign next_window = !slot_last[LAZY_STAGE] && slot_valid[LENGTH] && slot_data[LENGTH];
  assign neighbour_length[0] = length[1];
  assign neighbour_length[1] = length[2];
  assign neighbour_length[2] = length[3];
  assign neighbour_length[3] = next_window ? length_now[0] : 4'd0;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [7:0] byte_valid;

    for (genvar j = 0; j < 8; j++) begin : g_byte
      if (i + j < 4) begin : g_word
        assign byte_valid[j] = 1'b1;
      end else if (i + j < 8) begin : g_next
        assign byte_valid[j] = more_one;
      end else begin : g_after
        assign byte_valid[j] = more_two;
      end
    end

    lz_lane #(
      .LAZY (LAZY)
    ) u_lane (
      .clk              (clk),
      .advance          (advance),
      .hash_bytes       (hash_span[55-8*i -: 32]),
      .hash_bank        (hash_bank[2*i +: 2]),
      .hash_row         (hash_row[7*i +: 7]),
      .cand_valid       (cand_valid[i]),
      .cand_pos         (cand_pos[11*i +: 11]),
      .position         ({slot_index[READ][8:0], 2'(i)}),
      .written_words    (slot_index[READ][8:1]),
      .write_en         (write_en),
      .write_odd        (slot_index[READ][1]),
      .write_row        (slot_index[READ][8:2]),
      .write_data       (write_data),
      .ahead_even       (ahead_even),
      .ahead_odd        (ahead_odd),
      .current_bytes    (current_span[87-8*i -: 64]),
      .byte_valid       (byte_valid),
      .length_now       (length_now[i]),
      .length           (length[i]),
      .neighbour_length (neighbour_length[i]),
      .match_length     (match_length[4*i +: 4]),
      .defer            (defer[i]),
      .distance         (distance[11*i +: 11])
    );
  end

  // parse
  logic [3:0]  literal;
  logic [3:0]  match;
  logic [15:0] token_length;
  logic [43:0] token_distance;

  lz_advance #(
    .LAZY (LAZY)
  ) u_advance (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .window_valid   (slot_valid[DECIDE] && slot_data[DECIDE]),
    .window_first   (slot_first[DECIDE]),
    .length         (match_length),
    .defer          (defer),
    .distance       (distance),
    .literal        (literal),
    .match          (match),
    .match_length   (token_length),
    .match_distance (token_distance)
  );

  // tokens and words
  logic        event_valid;
  logic        event_last;
  logic [3:0]  event_bytes;
  logic [11:0] payload_len;
  logic [11:0] copy_len;
  logic        compressed;

  lz_encoder u_encoder (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .window_valid   (slot_valid[ENCODE]),
    .window_data    (slot_data[ENCODE]),
    .window_last    (slot_last[ENCODE]),
    .window_index   (slot_index[ENCODE]),
    .window_word    (slot_word[ENCODE]),
    .literal        (literal),
    .match          (match),
    .match_length   (token_length),
    .match_distance (token_distance),
    .event_valid    (event_valid),
    .event_last     (event_last),
    .event_bytes    (event_bytes),
    .payload_len    (payload_len),
    .copy_len       (copy_len),
    .compressed     (compressed),
    .room_next      (room_next),
    .cmp_wr_valid   (cmp_wr_valid),
    .cmp_wr_ready   (cmp_wr_ready),
    .cmp_wr_data    (cmp_wr_data),
    .cmp_wr_ptr     (cmp_wr_ptr),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_compressed (res_compressed),
    .res_len        (res_len),
    .res_start      (res_start),
    .res_words      (res_words)
  );

  length_monitor u_monitor (
    .clk              (clk),
    .rst              (rst),
    .advance          (advance),
    .event_valid      (event_valid),
    .event_last       (event_last),
    .event_bytes      (event_bytes),
    .payload_len      (payload_len),
    .ctrl_margin      (ctrl_margin),
    .ctrl_compress_en (ctrl_compress_en),
    .copy_len         (copy_len),
    .compressed       (compressed)
  );

endmodule
