// Token encoder: packs each window's literals and match tokens, joins two windows
// under their flag byte and packs the groups into 16-byte words for the compressed
// ring. A frame's result waits in the result queue until its last word has left
// the word queue, so the framer never reads a word that is not in the ring yet.
module lz_encoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,

  input  logic         window_valid,
  input  logic         window_data,
  input  logic         window_last,
  input  logic [9:0]   window_index,
  input  logic [31:0]  window_word,
  input  logic [3:0]   literal,
  input  logic [3:0]   match,
  input  logic [15:0]  match_length,
  input  logic [43:0]  match_distance,

  output logic         event_valid,
  output logic         event_last,
  output logic [3:0]   event_bytes,
  output logic [11:0]  payload_len,
  input  logic [11:0]  copy_len,
  input  logic         compressed,

  output logic         room_next,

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

  // tokens of one window
  logic [3:0]  is_literal;
  logic [3:0]  is_match;
  logic [15:0] token;
  logic [2:0]  token_size;
  logic [39:0] token_bytes;
  logic [2:0]  token_count;

  always_comb begin
    is_literal = literal & {4{window_valid && window_data}};
    is_match = match & {4{window_valid && window_data}};
    token = '0;
    token_size = '0;
    token_bytes = '0;
    token_count = '0;
    for (int i = 0; i < 4; i++) begin
      if (is_match[i]) begin
        token = {3'(match_length[4*i +: 4] - 4'd4), 2'b00, match_distance[11*i +: 11]};
        token_size = 3'd2;
      end else if (is_literal[i]) begin
        token = {window_word[31-8*i -: 8], 8'h00};
        token_size = 3'd1;
      end else begin
        token = '0;
        token_size = 3'd0;
      end
      token_bytes = token_bytes | ({token, 24'h000000} >> {token_count, 3'b000});
      token_count = token_count + token_size;
    end
  end

  logic        half_valid;
  logic        half_data;
  logic        half_last;
  logic        half_odd;
  logic [11:0] half_payload;
  logic [39:0] half_bytes;
  logic [2:0]  half_count;
  logic [3:0]  half_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else if (advance) begin
      half_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      half_data <= window_data;
      half_last <= window_last;
      half_odd <= window_index[0];
      half_payload <= {window_index, 2'b00} + {9'd0, window_data, 2'b00};
      half_bytes <= token_bytes;
      half_count <= token_count;
      half_flags <= {is_match[0], is_match[1], is_match[2], is_match[3]};
    end
  end

  // group of two windows under one flag byte
  logic        pending;
  logic [39:0] pending_bytes;
  logic [2:0]  pending_count;
  logic [3:0]  pending_flags;
  logic        emit;
  logic        hold_half;
  logic [7:0]  flag_byte;
  logic [39:0] first_bytes;
  logic [2:0]  first_count;
  logic [39:0] second_bytes;
  logic [2:0]  second_count;
  logic [87:0] group_bytes;
  logic [3:0]  group_count;

  always_comb begin
    emit = 1'b0;
    hold_half = 1'b0;
    flag_byte = '0;
    first_bytes = '0;
    first_count = '0;
    second_bytes = '0;
    second_count = '0;
    if (half_valid && half_data && half_odd) begin
      emit = 1'b1;
      flag_byte = {pending_flags, half_flags};
      first_bytes = pending_bytes;
      first_count = pending_count;
      second_bytes = half_bytes;
      second_count = half_count;
    end else if (half_valid && half_data && half_last) begin
      emit = 1'b1;
      flag_byte = {half_flags, 4'h0};
      first_bytes = half_bytes;
      first_count = half_count;
    end else if (half_valid && half_data) begin
      hold_half = 1'b1;
    end else if (half_valid && pending) begin
      emit = 1'b1;
      flag_byte = {pending_flags, 4'h0};
      first_bytes = pending_bytes;
      first_count = pending_count;
    end
    group_bytes = {flag_byte, first_bytes, 40'd0} | ({8'h00, second_bytes, 40'd0} >> {first_count, 3'b000});
    group_count = emit ? 4'd1 + {1'b0, first_count} + {1'b0, second_count} : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (advance && half_valid) begin
      pending <= hold_half;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && hold_half) begin
      pending_bytes <= half_bytes;
      pending_count <= half_count;
      pending_flags <= half_flags;
    end
  end

  logic        pack_valid;
  logic        pack_last;
  logic [87:0] pack_bytes;
  logic [3:0]  pack_count;
  logic [11:0] pack_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
    end else if (advance) begin
      pack_valid <= half_valid && (emit || half_last);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pack_last <= half_last;
      pack_bytes <= group_bytes;
      pack_count <= group_count;
      pack_payload <= half_payload;
    end
  end

  assign event_valid = pack_valid;
  assign event_last = pack_last;
  assign event_bytes = pack_count;
  assign payload_len = pack_payload;

  // word packing
  logic [127:0] fill_bytes;
  logic [3:0]   fill;
  logic [4:0]   fill_total;
  logic [207:0] combined;
  logic         full;
  logic [127:0] rest_bytes;
  logic [4:0]   rest_fill;
  logic         flush;
  logic [7:0]   frame_words;
  logic         push_full;
  logic         push_flush;

  always_comb begin
    fill_total = {1'b0, fill} + {1'b0, pack_count};
    combined = {fill_bytes, 80'd0} | ({pack_bytes, 120'd0} >> {fill, 3'b000});
    full = pack_valid && fill_total >= 5'd16;
    if (full) begin
      rest_bytes = {combined[79:0], 48'd0};
      rest_fill = fill_total - 5'd16;
    end else begin
      rest_bytes = combined[207:80];
      rest_fill = fill_total;
    end
    flush = pack_valid && pack_last && rest_fill != 5'd0;
    push_full = advance && full && frame_words < 8'd128;
    push_flush = advance && flush && frame_words + {7'd0, full} < 8'd128;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      fill_bytes <= '0;
      frame_words <= '0;
    end else if (advance && pack_valid) begin
      if (pack_last) begin
        fill <= '0;
        fill_bytes <= '0;
        frame_words <= '0;
      end else begin
        fill <= rest_fill[3:0];
        fill_bytes <= rest_bytes;
        frame_words <= frame_words + {7'd0, push_full};
      end
    end
  end

  // word queue
  logic [127:0] queue_word [4];
  logic [2:0]   queue_count;
  logic [2:0]   queue_kept;
  logic [2:0]   queue_next;
  logic         queue_pop;
  logic         push_first;
  logic         push_second;
  logic [127:0] first_word;

  assign queue_pop = cmp_wr_valid && cmp_wr_ready;
  assign queue_kept = queue_count - {2'd0, queue_pop};
  assign push_first = push_full || push_flush;
  assign push_second = push_full && push_flush;
  assign first_word = push_full ? combined[207:80] : rest_bytes;
  assign queue_next = queue_kept + {2'd0, push_first} + {2'd0, push_second};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      cmp_wr_valid <= 1'b0;
    end else begin
      queue_count <= queue_next;
      cmp_wr_valid <= queue_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (push_first && queue_kept == 3'(e)) begin
        queue_word[e] <= first_word;
      end else if (push_second && queue_kept + 3'd1 == 3'(e)) begin
        queue_word[e] <= rest_bytes;
      end else if (queue_pop && e < 3) begin
        queue_word[e] <= queue_word[e+1];
      end
    end
  end

  assign cmp_wr_data = queue_word[0];

  // start address of the frame's copy
  logic       frame_open;
  logic [8:0] frame_start;
  logic [8:0] start_now;

  assign start_now = frame_open ? frame_start : cmp_wr_ptr + {6'd0, queue_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else if (advance && pack_valid) begin
      frame_open <= !pack_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && pack_valid && !frame_open) begin
      frame_start <= start_now;
    end
  end

  // result queue
  logic [1:0]  result_full;
  logic [30:0] result_entry [2];
  logic [2:0]  result_wait [2];
  logic [2:0]  result_wait_next [2];
  logic        result_push;
  logic        result_pop;
  logic [1:0]  result_kept;
  logic [1:0]  result_count;
  logic [30:0] result_new;
  logic [8:0]  result_words;

  assign result_push = advance && pack_valid && pack_last;
  assign result_words = {1'b0, frame_words} + {8'd0, push_full} + {8'd0, push_flush};
  assign result_new = {compressed, copy_len, start_now, result_words};
  assign res_valid = result_full[0] && result_wait[0] == 3'd0;
  assign result_pop = res_valid && res_ready;
  assign result_count = {1'b0, result_full[0]} + {1'b0, result_full[1]};
  assign result_kept = result_count - {1'b0, result_pop};

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      result_wait_next[e] = result_wait[e];
      if (queue_pop && result_wait[e] != 3'd0) begin
        result_wait_next[e] = result_wait[e] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_full <= '0;
    end else begin
      if (result_pop) begin
        result_full <= {1'b0, result_full[1]};
      end
      if (result_push && result_kept == 2'd0) begin
        result_full[0] <= 1'b1;
      end
      if (result_push && result_kept == 2'd1) begin
        result_full[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_push && result_kept == 2'd0) begin
      result_entry[0] <= result_new;
      result_wait[0] <= queue_next;
    end else if (result_pop) begin
      result_entry[0] <= result_entry[1];
      result_wait[0] <= result_wait_next[1];
    end else begin
      result_wait[0] <= result_wait_next[0];
    end
    if (result_push && result_kept == 2'd1) begin
      result_entry[1] <= result_new;
      result_wait[1] <= queue_next;
    end else begin
      result_wait[1] <= result_wait_next[1];
    end
  end

  assign res_compressed = result_entry[0][30];
  assign res_len = result_entry[0][29:18];
  assign res_start = result_entry[0][17:9];
  assign res_words = result_entry[0][8:0];

  // room for the next cycle's words and result
  assign room_next = queue_next <= 3'd2 && result_kept + {1'b0, result_push} <= 2'd1;

endmodule
