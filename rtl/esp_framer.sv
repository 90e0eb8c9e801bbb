// ESP framer. A front stage decides the outcome of the frame at the head of the
// descriptor queue, reads and advances its SA and hands the AES job to the ring
// while the back stage is still sending the frame before it. The back stage
// sends the header, the ESP header and IV, the ciphertext at 4 bytes a cycle,
// the tag and a new CRC as chunks into the egress packer, and feeds GHASH.
// Ciphertext is written back into the keystream block it came from, so that
// block becomes the GHASH input.
module esp_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [191:0] desc_header,
  input  logic [5:0]   desc_sa,
  input  logic         desc_clear,
  input  logic [11:0]  desc_len,
  input  logic         desc_short,
  input  logic         desc_crc_ok,
  input  logic [31:0]  desc_rx_crc,
  input  logic [8:0]   desc_raw_start,
  input  logic [8:0]   desc_raw_words,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic         res_compressed,
  input  logic [11:0]  res_len,
  input  logic [8:0]   res_start,
  input  logic [8:0]   res_words,

  output logic         raw_rd_en,
  output logic [8:0]   raw_rd_addr,
  input  logic [127:0] raw_rd_data,
  output logic         raw_free_valid,
  output logic [8:0]   raw_free_words,
  output logic         cmp_rd_en,
  output logic [8:0]   cmp_rd_addr,
  input  logic [127:0] cmp_rd_data,
  output logic         cmp_free_valid,
  output logic [8:0]   cmp_free_words,

  output logic [5:0]   ctx_sa,
  input  logic         ctx_armed,
  input  logic         ctx_exhausted,
  input  logic [31:0]  ctx_spi,
  input  logic [31:0]  ctx_salt,
  input  logic [31:0]  ctx_seq,
  output logic         ctx_update,
  output logic [31:0]  ctx_update_seq,
  output logic         ctx_update_exhausted,
  input  logic         ctx_grant,

  output logic         job_valid,
  input  logic         job_ready,
  output logic [5:0]   job_sa,
  output logic [95:0]  job_nonce,
  output logic [7:0]   job_blocks,

  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [127:0] ks_data,

  output logic         gh_start,
  output logic [127:0] gh_h,
  output logic         gh_valid,
  input  logic         gh_ready,
  output logic [127:0] gh_data,
  output logic         gh_last,
  input  logic         gh_done,
  input  logic [127:0] gh_result,

  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [63:0]  egress_data,
  output logic [1:0]   egress_keep,
  output logic         egress_first,
  output logic         egress_last,
  output logic         egress_error,

  output logic         busy_sa_valid,
  output logic [5:0]   busy_sa,

  output logic         ev_encrypted,
  output logic         ev_compressed,
  output logic         ev_clear,
  output logic         ev_crc_error,
  output logic         ev_drop_format,
  output logic         ev_drop_sa,
  output logic         ev_exhausted
);

  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_ENCRYPT = 2'd2;

  localparam logic [11:0] CLEAR_LIMIT = 12'd2112;
  localparam logic [11:0] PAYLOAD_LIMIT = 12'd2048;

  localparam logic [7:0] NEXT_COMPRESSED = 8'h6C;
  localparam logic [7:0] NEXT_RAW = 8'hFD;

  // ---------------------------------------------------------------------------
  // Front: outcome, SA read and update, AES job

  logic        front_valid;
  logic [1:0]  front_kind;
  logic        front_crc_error;
  logic        front_drop_format;
  logic        front_drop_sa;
  logic        front_compressed;
  logic [31:0] front_spi;
  logic [31:0] front_seq;
  logic [8:0]  front_start;
  logic [11:0] front_bytes;
  logic [9:0]  front_units;
  logic [1:0]  front_pad;
  logic [7:0]  front_blocks;
  logic [8:0]  front_cmp_words;

  logic        front_look;
  logic        front_commit;
  logic [1:0]  decide_kind;
  logic        decide_crc_error;
  logic        decide_drop_format;
  logic        decide_drop_sa;
  logic [11:0] payload_bytes;
  logic [1:0]  pad_bytes;
  logic [11:0] data_bytes;
  logic [11:0] block_round;
  logic        back_take;

  assign front_look = ~front_valid & desc_valid & (desc_clear | res_valid) & ~job_valid;
  assign ctx_sa = desc_sa;

  // outcomes in the order of the table
  always_comb begin
    decide_kind = KIND_DROP;
    decide_crc_error = 1'b0;
    decide_drop_format = 1'b0;
    decide_drop_sa = 1'b0;
    if (desc_short) begin
      decide_drop_format = 1'b1;
    end else if (desc_clear) begin
      if (desc_len > CLEAR_LIMIT) begin
        decide_drop_format = 1'b1;
      end else begin
        decide_kind = KIND_CLEAR;
        decide_crc_error = ~desc_crc_ok;
      end
    end else if (~desc_crc_ok) begin
      decide_crc_error = 1'b1;
    end else if (desc_len > PAYLOAD_LIMIT) begin
      decide_drop_format = 1'b1;
    end else if (~ctx_armed | ctx_exhausted) begin
      decide_drop_sa = 1'b1;
    end else begin
      decide_kind = KIND_ENCRYPT;
    end
  end

  assign ctx_update = front_look & (decide_kind == KIND_ENCRYPT);
  assign ctx_update_seq = ctx_seq + 32'd1;
  assign ctx_update_exhausted = ctx_update_seq == 32'hFFFFFFFF;
  assign front_commit = front_look & (~ctx_update | ctx_grant);

  // data field sizes
  assign payload_bytes = (~desc_clear & res_compressed) ? res_len : desc_len;
  assign pad_bytes = 2'd2 - payload_bytes[1:0];
  assign data_bytes = payload_bytes + {10'd0, pad_bytes} + 12'd2;
  assign block_round = data_bytes + 12'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
    end else if (front_commit) begin
      front_valid <= 1'b1;
    end else if (back_take) begin
      front_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (front_commit) begin
      front_kind <= decide_kind;
      front_crc_error <= decide_crc_error;
      front_drop_format <= decide_drop_format;
      front_drop_sa <= decide_drop_sa;
      front_compressed <= ~desc_clear & res_compressed;
      front_spi <= ctx_spi;
      front_seq <= ctx_seq;
      front_start <= (~desc_clear & res_compressed) ? res_start : desc_raw_start;
      front_cmp_words <= desc_clear ? 9'd0 : res_words;
      if (decide_kind == KIND_ENCRYPT) begin
        front_bytes <= payload_bytes;
        front_units <= data_bytes[11:2];
        front_pad <= pad_bytes;
        front_blocks <= block_round[11:4];
      end else begin
        front_bytes <= desc_len;
        front_units <= desc_len[11:2];
        front_pad <= 2'd0;
        front_blocks <= 8'd0;
      end
    end
  end

  // AES job
  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (front_commit & ctx_update) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (front_commit & ctx_update) begin
      job_sa <= desc_sa;
      job_nonce <= {ctx_salt, 32'h0, ctx_seq};
      job_blocks <= block_round[11:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_exhausted <= 1'b0;
    end else begin
      ev_exhausted <= front_commit & ctx_update & ctx_update_exhausted;
    end
  end

  // ---------------------------------------------------------------------------
  // Back: frame sequence

  typedef enum logic [2:0] {
    BACK_IDLE,
    BACK_HEADER,
    BACK_DATA,
    BACK_TAG_HIGH,
    BACK_TAG_LOW,
    BACK_CRC
  } back_state_t;

  back_state_t  back_state;
  logic         back_encrypt;
  logic         back_compressed;
  logic [2:0][63:0] back_header;
  logic [31:0]  back_rx_crc;
  logic         back_crc_error;
  logic [5:0]   back_sa;
  logic [31:0]  back_spi;
  logic [31:0]  back_seq;
  logic [1:0]   back_pad;
  logic [11:0]  back_data_bytes;
  logic [8:0]   back_raw_words;
  logic [8:0]   back_cmp_words;
  logic [2:0]   header_index;
  logic [9:0]   units_left;
  logic [1:0]   unit_lane;
  logic [12:0]  unit_offset;
  logic [1:0]   tail_frames;

  // A frame that will be sent waits until the last word of the one before has
  // left, so the single busy entry always names the frame on the egress port.
  assign back_take = (back_state == BACK_IDLE) & front_valid & ((front_kind == KIND_DROP) | (tail_frames == 2'd0));
  assign desc_ready = back_take;
  assign res_ready = back_take & ~desc_clear;

  // chunk register
  logic        chunk_valid;
  logic        chunk_ready;
  logic [63:0] chunk_data;
  logic        chunk_wide;
  logic        chunk_first;
  logic        chunk_last;
  logic        chunk_error;
  logic        chunk_free;
  logic        chunk_load;
  logic [63:0] load_data;
  logic        load_wide;
  logic        load_first;
  logic        load_last;

  assign chunk_free = ~chunk_valid | chunk_ready;

  // payload word reader
  logic [1:0][127:0] text_word;
  logic [1:0]        text_full;
  logic              text_read_index;
  logic              text_write_index;
  logic              text_inflight;
  logic [8:0]        text_addr;
  logic [7:0]        text_left;
  logic              text_fetch;
  logic              text_pop;
  logic [127:0]      text_current;
  logic [11:0]       text_round;

  assign text_fetch = (back_state != BACK_IDLE) & (text_left != 8'd0) & ({1'b0, text_full[0]} + {1'b0, text_full[1]} + {1'b0, text_inflight} < 2'd2);
  assign raw_rd_en = text_fetch & ~back_compressed;
  assign cmp_rd_en = text_fetch & back_compressed;
  assign raw_rd_addr = text_addr;
  assign cmp_rd_addr = text_addr;
  assign text_current = text_word[text_read_index];
  assign text_round = front_bytes + 12'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      text_full <= '0;
      text_read_index <= 1'b0;
      text_write_index <= 1'b0;
      text_inflight <= 1'b0;
      text_left <= '0;
    end else begin
      text_inflight <= text_fetch;
      if (back_take) begin
        text_left <= (front_kind == KIND_DROP) ? 8'd0 : text_round[11:4];
      end else if (text_fetch) begin
        text_left <= text_left - 8'd1;
      end
      if (text_inflight) begin
        text_full[text_write_index] <= 1'b1;
        text_write_index <= ~text_write_index;
      end
      if (text_pop) begin
        text_full[text_read_index] <= 1'b0;
        text_read_index <= ~text_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_take) begin
      text_addr <= front_start;
    end else if (text_fetch) begin
      text_addr <= text_addr + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (text_inflight) begin
      text_word[text_write_index] <= back_compressed ? cmp_rd_data : raw_rd_data;
    end
  end

  // keystream blocks, H and E(K, J0)
  typedef enum logic [1:0] {
    KS_HASH_KEY,
    KS_J0,
    KS_STREAM,
    KS_DONE
  } ks_state_t;

  ks_state_t         ks_state;
  logic [1:0][127:0] ks_block;
  logic [1:0]        ks_full;
  logic              ks_read_index;
  logic              ks_write_index;
  logic [7:0]        ks_left;
  logic              ks_take;
  logic [127:0]      tag_block;
  logic              ks_current_full;

  always_comb begin
    ks_ready = 1'b0;
    if (back_encrypt & (back_state != BACK_IDLE)) begin
      case (ks_state)
        KS_HASH_KEY: ks_ready = 1'b1;
        KS_J0:       ks_ready = 1'b1;
        KS_STREAM:   ks_ready = ~ks_full[ks_write_index];
        default:     ks_ready = 1'b0;
      endcase
    end
  end

  assign ks_take = ks_valid & ks_ready;
  assign gh_start = ks_take & (ks_state == KS_HASH_KEY);
  assign gh_h = ks_data;
  assign ks_current_full = ks_full[ks_read_index];

  // GHASH input sequence
  typedef enum logic [2:0] {
    GH_WAIT_START,
    GH_AAD,
    GH_TEXT,
    GH_LENGTH,
    GH_WAIT_DONE,
    GH_TAG
  } gh_state_t;

  gh_state_t gh_state;
  logic      gh_free;

  assign gh_free = ~gh_valid | gh_ready;

  // ciphertext unit
  logic         unit_last;
  logic         block_end;
  logic         text_needed;
  logic         text_last_use;
  logic [12:0]  offset_ahead;
  logic [31:0]  plain_unit;
  logic [31:0]  key_unit;
  logic [31:0]  cipher_unit;
  logic [127:0] cipher_block;
  logic         unit_go;
  logic         clear_go;
  logic [7:0]   next_header;

  assign unit_last = units_left == 10'd1;
  assign block_end = (unit_lane == 2'd3) | unit_last;
  assign text_needed = unit_offset[12];
  assign offset_ahead = unit_offset + 13'd4;
  assign text_last_use = text_needed & ((unit_lane == 2'd3) | ~offset_ahead[12]);
  assign next_header = back_compressed ? NEXT_COMPRESSED : NEXT_RAW;

  // 32-bit lane of the current block, as a select of constant slices
  always_comb begin
    case (unit_lane)
      2'd0: key_unit = ks_block[ks_read_index][127:96];
      2'd1: key_unit = ks_block[ks_read_index][95:64];
      2'd2: key_unit = ks_block[ks_read_index][63:32];
      default: key_unit = ks_block[ks_read_index][31:0];
    endcase
  end

  // Bytes past the payload are the trailer: pad bytes 1, 2, 3, the pad length
  // and the next header.
  always_comb begin
    logic [31:0] text_unit;
    case (unit_lane)
      2'd0: text_unit = text_current[127:96];
      2'd1: text_unit = text_current[95:64];
      2'd2: text_unit = text_current[63:32];
      default: text_unit = text_current[31:0];
    endcase
    for (int index = 0; index < 4; index++) begin
      logic [12:0] position;
      logic [2:0]  trailer_index;
      position = unit_offset + 13'(index);
      trailer_index = position[2:0];
      if (position[12]) begin
        plain_unit[31 - 8 * index -: 8] = text_unit[31 - 8 * index -: 8];
      end else if (trailer_index < {1'b0, back_pad}) begin
        plain_unit[31 - 8 * index -: 8] = {5'd0, trailer_index} + 8'd1;
      end else if (trailer_index == {1'b0, back_pad}) begin
        plain_unit[31 - 8 * index -: 8] = {6'd0, back_pad};
      end else begin
        plain_unit[31 - 8 * index -: 8] = next_header;
      end
    end
  end

  assign cipher_unit = plain_unit ^ key_unit;

  // The last block is zero past the last unit.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (2'(lane) == unit_lane) begin
        cipher_block[127 - 32 * lane -: 32] = cipher_unit;
      end else if (2'(lane) > unit_lane) begin
        cipher_block[127 - 32 * lane -: 32] = 32'h0;
      end else begin
        cipher_block[127 - 32 * lane -: 32] = ks_block[ks_read_index][127 - 32 * lane -: 32];
      end
    end
  end

  assign unit_go = (back_state == BACK_DATA) & back_encrypt & chunk_free & ks_current_full
                 & (~text_needed | text_full[text_read_index])
                 & (~block_end | (gh_free & (gh_state == GH_TEXT)));
  assign clear_go = (back_state == BACK_DATA) & ~back_encrypt & chunk_free & text_full[text_read_index];

  always_comb begin
    text_pop = 1'b0;
    if (unit_go) begin
      text_pop = text_last_use;
    end else if (clear_go) begin
      text_pop = unit_lane[1] | (units_left <= 10'd2);
    end
  end

  // keystream buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      ks_state <= KS_DONE;
      ks_full <= '0;
      ks_read_index <= 1'b0;
      ks_write_index <= 1'b0;
    end else begin
      if (back_take) begin
        ks_state <= KS_HASH_KEY;
      end else if (ks_take) begin
        case (ks_state)
          KS_HASH_KEY: ks_state <= KS_J0;
          KS_J0:       ks_state <= KS_STREAM;
          default:     ks_state <= (ks_left == 8'd1) ? KS_DONE : KS_STREAM;
        endcase
      end
      if (ks_take & (ks_state == KS_STREAM)) begin
        ks_full[ks_write_index] <= 1'b1;
        ks_write_index <= ~ks_write_index;
      end
      if (unit_go & block_end) begin
        ks_full[ks_read_index] <= 1'b0;
        ks_read_index <= ~ks_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_take) begin
      ks_left <= front_blocks;
    end else if (ks_take & (ks_state == KS_STREAM)) begin
      ks_left <= ks_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ks_take & (ks_state == KS_STREAM)) begin
      ks_block[ks_write_index] <= ks_data;
    end
    // The ciphertext lane replaces the keystream lane that made it. The store
    // is written as constant slices because a variable part-select into a
    // memory word was read wrongly by the mutation tool's front end.
    for (int lane = 0; lane < 4; lane++) begin
      if (unit_go && unit_lane == 2'(lane)) begin
        ks_block[ks_read_index][127 - 32 * lane -: 32] <= cipher_unit;
      end
    end
  end

  // E(K, J0) is kept here and becomes the tag when GHASH ends.
  always_ff @(posedge clk) begin
    if (ks_take & (ks_state == KS_J0)) begin
      tag_block <= ks_data;
    end else if (gh_done & (gh_state == GH_WAIT_DONE)) begin
      tag_block <= tag_block ^ gh_result;
    end
  end

  // GHASH input register
  always_ff @(posedge clk) begin
    if (rst) begin
      gh_state <= GH_TAG;
      gh_valid <= 1'b0;
    end else begin
      if (gh_free) begin
        gh_valid <= 1'b0;
      end
      if (back_take) begin
        gh_state <= GH_WAIT_START;
      end else begin
        case (gh_state)
          GH_WAIT_START: begin
            if (gh_start) begin
              gh_state <= GH_AAD;
            end
          end
          GH_AAD: begin
            if (gh_free) begin
              gh_valid <= 1'b1;
              gh_state <= GH_TEXT;
            end
          end
          GH_TEXT: begin
            if (unit_go & block_end) begin
              gh_valid <= 1'b1;
              if (unit_last) begin
                gh_state <= GH_LENGTH;
              end
            end
          end
          GH_LENGTH: begin
            if (gh_free) begin
              gh_valid <= 1'b1;
              gh_state <= GH_WAIT_DONE;
            end
          end
          GH_WAIT_DONE: begin
            if (gh_done) begin
              gh_state <= GH_TAG;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gh_free) begin
      if (gh_state == GH_AAD) begin
        gh_data <= {back_spi, back_seq, 64'h0};
        gh_last <= 1'b0;
      end else if (gh_state == GH_LENGTH) begin
        gh_data <= {64'd64, 49'd0, back_data_bytes, 3'b000};
        gh_last <= 1'b1;
      end else begin
        gh_data <= cipher_block;
        gh_last <= 1'b0;
      end
    end
  end

  // chunk selection
  logic [31:0] crc_state;
  logic [31:0] crc_base;
  logic [31:0] crc_wide;
  logic [31:0] crc_narrow;
  logic [31:0] crc_next;

  always_comb begin
    chunk_load = 1'b0;
    load_data = 64'h0;
    load_wide = 1'b1;
    load_first = 1'b0;
    load_last = 1'b0;
    case (back_state)
      BACK_HEADER: begin
        chunk_load = chunk_free;
        load_first = header_index == 3'd0;
        case (header_index)
          3'd0:    load_data = back_header[0];
          3'd1:    load_data = back_header[1];
          3'd2:    load_data = back_header[2];
          3'd3:    load_data = {back_spi, back_seq};
          default: load_data = {32'h0, back_seq};
        endcase
      end
      BACK_DATA: begin
        if (back_encrypt) begin
          chunk_load = unit_go;
          load_data = {cipher_unit, 32'h0};
          load_wide = 1'b0;
        end else begin
          chunk_load = clear_go;
          load_data = unit_lane[1] ? text_current[63:0] : text_current[127:64];
          load_wide = units_left >= 10'd2;
        end
      end
      BACK_TAG_HIGH: begin
        chunk_load = chunk_free & (gh_state == GH_TAG);
        load_data = tag_block[127:64];
      end
      BACK_TAG_LOW: begin
        chunk_load = chunk_free;
        load_data = tag_block[63:0];
      end
      BACK_CRC: begin
        chunk_load = chunk_free;
        load_data = {back_encrypt ? ~crc_next : back_rx_crc, 32'h0};
        load_wide = 1'b0;
        load_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else if (chunk_free) begin
      chunk_valid <= chunk_load;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_load) begin
      chunk_data <= load_data;
      chunk_wide <= load_wide;
      chunk_first <= load_first;
      chunk_last <= load_last;
      chunk_error <= load_last & back_crc_error & ~back_encrypt;
    end
  end

  // CRC over every chunk that leaves, so the CRC chunk sees the one before it
  assign crc_base = chunk_first ? 32'hFFFFFFFF : crc_state;

  crc32_step #(.BYTES(8)) u_crc_wide (
    .crc_in  (crc_base),
    .data    (chunk_data),
    .crc_out (crc_wide)
  );

  crc32_step #(.BYTES(4)) u_crc_narrow (
    .crc_in  (crc_base),
    .data    (chunk_data[63:32]),
    .crc_out (crc_narrow)
  );

  assign crc_next = (chunk_valid & chunk_ready) ? (chunk_wide ? crc_wide : crc_narrow) : crc_state;

  always_ff @(posedge clk) begin
    crc_state <= crc_next;
  end

  // back state
  always_ff @(posedge clk) begin
    if (rst) begin
      back_state <= BACK_IDLE;
    end else begin
      case (back_state)
        BACK_IDLE: begin
          if (back_take & (front_kind != KIND_DROP)) begin
            back_state <= BACK_HEADER;
          end
        end
        BACK_HEADER: begin
          if (chunk_load & (header_index == (back_encrypt ? 3'd4 : 3'd2))) begin
            back_state <= (units_left == 10'd0) ? BACK_CRC : BACK_DATA;
          end
        end
        BACK_DATA: begin
          if (unit_go & unit_last) begin
            back_state <= BACK_TAG_HIGH;
          end
          if (clear_go & (units_left <= 10'd2)) begin
            back_state <= BACK_CRC;
          end
        end
        BACK_TAG_HIGH: begin
          if (chunk_load) begin
            back_state <= BACK_TAG_LOW;
          end
        end
        BACK_TAG_LOW: begin
          if (chunk_load) begin
            back_state <= BACK_CRC;
          end
        end
        default: begin
          if (chunk_load) begin
            back_state <= BACK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (back_take) begin
      back_encrypt <= front_kind == KIND_ENCRYPT;
      back_compressed <= front_compressed;
      back_header <= {desc_header[63:0], desc_header[127:64], desc_header[191:128]};
      back_rx_crc <= desc_rx_crc;
      back_crc_error <= front_crc_error;
      back_spi <= front_spi;
      back_seq <= front_seq;
      back_pad <= front_pad;
      back_data_bytes <= {front_units, 2'b00};
      back_raw_words <= desc_raw_words;
      back_cmp_words <= front_cmp_words;
      header_index <= 3'd0;
      units_left <= front_units;
      unit_lane <= 2'd0;
      unit_offset <= -{1'b0, front_bytes};
    end else begin
      if (chunk_load & (back_state == BACK_HEADER)) begin
        header_index <= header_index + 3'd1;
      end
      if (unit_go) begin
        units_left <= units_left - 10'd1;
        unit_lane <= unit_lane + 2'd1;
        unit_offset <= unit_offset + 13'd4;
      end
      if (clear_go) begin
        units_left <= (units_left >= 10'd2) ? units_left - 10'd2 : 10'd0;
        unit_lane <= unit_lane + 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_take & (front_kind != KIND_DROP)) begin
      back_sa <= desc_sa;
    end
  end

  // frees and events
  logic frame_end;

  assign frame_end = chunk_load & (back_state == BACK_CRC);

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_free_valid <= 1'b0;
      cmp_free_valid <= 1'b0;
      ev_encrypted <= 1'b0;
      ev_compressed <= 1'b0;
      ev_clear <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_drop_format <= 1'b0;
      ev_drop_sa <= 1'b0;
    end else begin
      raw_free_valid <= (back_take & (front_kind == KIND_DROP)) | frame_end;
      cmp_free_valid <= (back_take & (front_kind == KIND_DROP)) | frame_end;
      ev_encrypted <= back_take & (front_kind == KIND_ENCRYPT);
      ev_compressed <= back_take & (front_kind == KIND_ENCRYPT) & front_compressed;
      ev_clear <= back_take & (front_kind == KIND_CLEAR);
      ev_crc_error <= back_take & front_crc_error;
      ev_drop_format <= back_take & front_drop_format;
      ev_drop_sa <= back_take & front_drop_sa;
    end
  end

  always_ff @(posedge clk) begin
    if (back_take) begin
      raw_free_words <= desc_raw_words;
      cmp_free_words <= front_cmp_words;
    end else begin
      raw_free_words <= back_raw_words;
      cmp_free_words <= back_cmp_words;
    end
  end

  // busy: from the take until the frame's last word leaves

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_frames <= '0;
    end else begin
      tail_frames <= tail_frames + {1'b0, frame_end} - {1'b0, egress_valid & egress_ready & egress_last};
    end
  end

  assign busy_sa_valid = (back_state != BACK_IDLE) | (tail_frames != 2'd0);
  assign busy_sa = back_sa;

  // egress
  egress_packer u_packer (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .chunk_valid  (chunk_valid),
    .chunk_ready  (chunk_ready),
    .chunk_data   (chunk_data),
    .chunk_wide   (chunk_wide),
    .chunk_first  (chunk_first),
    .chunk_last   (chunk_last),
    .chunk_error  (chunk_error),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .egress_keep  (egress_keep),
    .egress_first (egress_first),
    .egress_last  (egress_last),
    .egress_error (egress_error)
  );

endmodule
