// Reference model of Galaxite-ICE, frame by frame and window by window
package ice_model_pkg;

  typedef byte unsigned byte_q[$];
  typedef enum int {OUT_ENCRYPTED, OUT_CLEAR, DROP_FORMAT, DROP_CRC, DROP_SA} outcome_e;

  localparam int HEADER_BYTES = 24;
  localparam int CRC_BYTES = 4;
  localparam int MIN_FRAME_BYTES = HEADER_BYTES + CRC_BYTES;
  localparam int MAX_CLEAR_PAYLOAD = 2112;
  localparam int MAX_PAYLOAD = 2048;
  localparam int LZ_SPAN = 2048;
  localparam bit [7:0] NEXT_HEADER_COMPRESSED = 8'h6C;
  localparam bit [7:0] NEXT_HEADER_RAW = 8'hFD;
  localparam bit [7:0] CTRL_RESET_MARGIN = 8'd8;

  localparam int OP_KEY_ROW = 0;
  localparam int OP_ARM = 1;
  localparam int OP_DISARM = 2;

  // CRC-32
  function automatic bit [31:0] crc32(byte_q data);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'h0, data[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // AES S-box, FIPS 197 section 5.1.1
  localparam bit [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  function automatic bit [7:0] xtime(bit [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1B : 8'h00);
  endfunction

  function automatic bit [31:0] sub_word(bit [31:0] w);
    return {SBOX[w[31:24]], SBOX[w[23:16]], SBOX[w[15:8]], SBOX[w[7:0]]};
  endfunction

  // Key expansion, FIPS 197 section 5.2
  function automatic void aes256_expand(bit [255:0] key, output bit [127:0] round_key[15]);
    bit [31:0] w[60];
    bit [31:0] temp;
    bit [7:0] rcon;
    rcon = 8'h01;
    for (int i = 0; i < 8; i++) begin
      w[i] = key[255 - 32 * i -: 32];
    end
    for (int i = 8; i < 60; i++) begin
      temp = w[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      w[i] = w[i - 8] ^ temp;
    end
    for (int r = 0; r < 15; r++) begin
      round_key[r] = {w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]};
    end
  endfunction

  // Byte i of the state is bits 127-8i:120-8i, row i % 4, column i / 4
  function automatic bit [127:0] aes256_encrypt(bit [127:0] round_key[15], bit [127:0] block);
    bit [7:0] state[16];
    bit [7:0] shifted[16];
    bit [7:0] a0, a1, a2, a3;
    bit [127:0] x;
    x = block ^ round_key[0];
    for (int round = 1; round <= 14; round++) begin
      for (int i = 0; i < 16; i++) begin
        state[i] = x[127 - 8 * i -: 8];
      end

      // SubBytes and ShiftRows
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          shifted[4 * c + r] = SBOX[state[4 * ((c + r) % 4) + r]];
        end
      end

      // MixColumns
      if (round != 14) begin
        for (int c = 0; c < 4; c++) begin
          a0 = shifted[4 * c];
          a1 = shifted[4 * c + 1];
          a2 = shifted[4 * c + 2];
          a3 = shifted[4 * c + 3];
          shifted[4 * c] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          shifted[4 * c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          shifted[4 * c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          shifted[4 * c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end
      end

      for (int i = 0; i < 16; i++) begin
        x[127 - 8 * i -: 8] = shifted[i];
      end
      x = x ^ round_key[round];
    end
    return x;
  endfunction

  function automatic void key_rows(bit [255:0] key, output bit [127:0] rows[16]);
    bit [127:0] round_key[15];
    aes256_expand(key, round_key);
    for (int r = 0; r < 15; r++) begin
      rows[r] = round_key[r];
    end
    rows[15] = aes256_encrypt(round_key, 128'h0);
  endfunction

  // GF(2^128) product in the GCM bit order (bit 127 of the vector is the first bit)
  function automatic bit [127:0] gf_multiply(bit [127:0] x, bit [127:0] y);
    bit [127:0] z;
    bit [127:0] v;
    z = '0;
    v = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i]) begin
        z = z ^ v;
      end
      v = v[0] ? ((v >> 1) ^ {8'hE1, 120'h0}) : (v >> 1);
    end
    return z;
  endfunction

  function automatic bit [127:0] ghash_absorb(bit [127:0] digest, bit [127:0] hash_key, byte_q data);
    bit [127:0] block;
    for (int base = 0; base < data.size(); base += 16) begin
      block = '0;
      for (int j = 0; j < 16 && base + j < data.size(); j++) begin
        block[127 - 8 * j -: 8] = data[base + j];
      end
      digest = gf_multiply(digest ^ block, hash_key);
    end
    return digest;
  endfunction

  // GCM with a 96-bit nonce, so J0 = nonce || 1 and the first data counter is 2
  function automatic void gcm_encrypt(bit [127:0] round_key[15], bit [127:0] hash_key, bit [95:0] nonce,
                                      byte_q aad, byte_q plaintext,
                                      output byte_q ciphertext, output bit [127:0] tag);
    bit [127:0] keystream;
    bit [127:0] digest;
    bit [63:0] aad_bits;
    bit [63:0] text_bits;
    ciphertext = {};
    for (int base = 0; base < plaintext.size(); base += 16) begin
      keystream = aes256_encrypt(round_key, {nonce, 32'(base / 16 + 2)});
      for (int j = 0; j < 16 && base + j < plaintext.size(); j++) begin
        ciphertext.push_back(plaintext[base + j] ^ keystream[127 - 8 * j -: 8]);
      end
    end
    digest = '0;
    digest = ghash_absorb(digest, hash_key, aad);
    digest = ghash_absorb(digest, hash_key, ciphertext);
    aad_bits = 64'(aad.size()) << 3;
    text_bits = 64'(ciphertext.size()) << 3;
    digest = gf_multiply(digest ^ {aad_bits, text_bits}, hash_key);
    tag = digest ^ aes256_encrypt(round_key, {nonce, 32'd1});
  endfunction

  // Token decoder, written from the format alone. It returns 0 on a stream that
  // the format does not allow, with the bytes decoded up to that point.
  function automatic bit lz_decode(byte_q compressed, output byte_q payload);
    int in_pos;
    int covered;
    int group_positions;
    int length;
    int distance;
    bit [7:0] flag;
    bit [7:0] first;
    payload = {};
    in_pos = 0;
    covered = 0;
    while (in_pos < compressed.size()) begin
      flag = compressed[in_pos];
      in_pos++;
      group_positions = 0;
      for (int i = 0; i < 8; i++) begin
        if (covered > 0) begin
          if (flag[7 - i]) begin
            return 0;
          end
          covered--;
          group_positions++;
          continue;
        end

        // end of input: the rest of the group lies past the payload
        if (in_pos >= compressed.size()) begin
          if (group_positions == 0 || (flag & (8'hFF >> i)) != 0) begin
            return 0;
          end
          return 1;
        end

        if (flag[7 - i]) begin
          if (in_pos + 1 >= compressed.size()) begin
            return 0;
          end
          first = compressed[in_pos];
          length = int'(first[7:5]) + 4;
          distance = int'({first[2:0], compressed[in_pos + 1]});
          in_pos += 2;
          if (first[4:3] != 2'b00 || distance == 0 || distance > payload.size()) begin
            return 0;
          end
          for (int j = 0; j < length; j++) begin
            payload.push_back(payload[payload.size() - distance]);
          end
          covered = length - 1;
        end else begin
          payload.push_back(compressed[in_pos]);
          in_pos++;
        end
        group_positions++;
      end
    end
    return 1;
  endfunction

  function automatic byte_q lz_decompress(byte_q compressed);
    byte_q payload;
    void'(lz_decode(compressed, payload));
    return payload;
  endfunction

  typedef enum bit [1:0] {POSITION_COVERED, POSITION_LITERAL, POSITION_MATCH} position_kind_e;

  class ice_model;
    bit lazy;
    bit compress_en;
    byte unsigned margin;
    bit armed[64];
    bit exhausted[64];
    bit key_fresh[64];
    int load_sa;
    int load_row;
    bit [31:0] spi[64];
    bit [31:0] salt[64];
    bit [31:0] seq[64];
    bit [127:0] key_row[64][16];
    bit irq_status;
    int unsigned frames_in;
    int unsigned frames_encrypted;
    int unsigned frames_compressed;
    int unsigned frames_clear;
    int unsigned crc_errors;
    int unsigned drop_format;
    int unsigned drop_sa;

    // Compressor state: way 0 is the newest, tag in bits 15:11, position in bits 10:0
    bit [15:0] hash_table[4][128][4];
    int unsigned epoch;

    function new(bit lazy = 0);
      this.lazy = lazy;
      foreach (key_row[s, r]) begin
        key_row[s][r] = '0;
      end
      core_reset();
    endfunction

    function void core_reset();
      compress_en = 1'b1;
      margin = CTRL_RESET_MARGIN;
      for (int s = 0; s < 64; s++) begin
        armed[s] = 1'b0;
        exhausted[s] = 1'b0;
        key_fresh[s] = 1'b0;
        spi[s] = '0;
        salt[s] = '0;
        seq[s] = '0;
      end
      load_sa = -1;
      load_row = 0;
      irq_status = 1'b0;
      frames_in = 0;
      frames_encrypted = 0;
      frames_compressed = 0;
      frames_clear = 0;
      crc_errors = 0;
      drop_format = 0;
      drop_sa = 0;
      foreach (hash_table[b, r, w]) begin
        hash_table[b][r][w] = '0;
      end
      epoch = 1;
    endfunction

    function bit command(int op, int sa, int row, bit [127:0] key_stage,
                         bit [31:0] spi_stage, salt_stage, seq_stage, bit sa_busy);
      int s;
      s = sa & 63;
      case (op & 3)
        OP_KEY_ROW: begin
          if (armed[s] || sa_busy) begin
            return 1'b1;
          end
          key_row[s][row & 15] = key_stage;
          key_fresh[s] = 1'b0;

          // fresh key: rows 0 to 15 of one SA in order
          if ((row & 15) == 0) begin
            load_sa = s;
            load_row = 1;
          end else if (load_sa == s && load_row == (row & 15)) begin
            load_row = load_row + 1;
          end else begin
            load_sa = -1;
            load_row = 0;
          end
          if (load_sa == s && load_row == 16) begin
            key_fresh[s] = 1'b1;
            load_sa = -1;
            load_row = 0;
          end
        end
        OP_ARM: begin
          if (sa_busy || !key_fresh[s]) begin
            return 1'b1;
          end
          key_fresh[s] = 1'b0;
          spi[s] = spi_stage;
          salt[s] = salt_stage;
          seq[s] = seq_stage;
          exhausted[s] = seq_stage == 32'hFFFF_FFFF;
          armed[s] = 1'b1;
        end
        OP_DISARM: begin
          armed[s] = 1'b0;
        end
        default: begin
          return 1'b1;
        end
      endcase
      return 1'b0;
    endfunction

    // Length of the common prefix of positions c and p, at most 8 and within the span
    local function int match_length(byte_q payload, int span, int candidate, int position);
      int length;
      length = 0;
      while (length < 8 && position + length < span
             && payload[candidate + length] == payload[position + length]) begin
        length++;
      end
      return length;
    endfunction

    function byte_q lz_compress(byte_q payload);
      int span;
      int length[];
      int distance[];
      position_kind_e kind[];
      bit [3:0] banks_taken;
      bit [10:0] hash_value;
      bit [8:0] hash;
      bit [1:0] bank[4];
      bit [6:0] row[4];
      bit winner[4];
      bit [15:0] way;
      int position;
      byte_q tokens;
      int flag_index;

      span = payload.size() < LZ_SPAN ? payload.size() : LZ_SPAN;
      length = new[span];
      distance = new[span];

      // Lookups and inserts, window by window
      for (int base = 0; base < span; base += 4) begin
        banks_taken = '0;
        for (int lane = 0; lane < 4; lane++) begin
          position = base + lane;
          winner[lane] = 1'b0;
          if (position >= span) begin
            continue;
          end
          length[position] = 0;
          distance[position] = 0;
          if (position + 3 >= span) begin
            continue;
          end
          hash_value = 11'(payload[position]) ^ (11'(payload[position + 1]) << 1)
                     ^ (11'(payload[position + 2]) << 2) ^ (11'(payload[position + 3]) << 3);
          hash = hash_value[8:0] ^ {7'h0, hash_value[10:9]};
          bank[lane] = hash[1:0];
          row[lane] = hash[8:2];
          if (banks_taken[bank[lane]]) begin
            continue;
          end
          banks_taken[bank[lane]] = 1'b1;
          winner[lane] = 1'b1;
          for (int w = 0; w < 4; w++) begin
            way = hash_table[bank[lane]][row[lane]][w];
            if (int'(way[15:11]) == epoch && int'(way[10:0]) < position) begin
              length[position] = match_length(payload, span, int'(way[10:0]), position);
              distance[position] = position - int'(way[10:0]);
              break;
            end
          end
        end

        // The window's inserts land after all of its lookups
        for (int lane = 0; lane < 4; lane++) begin
          if (winner[lane]) begin
            for (int w = 3; w > 0; w--) begin
              hash_table[bank[lane]][row[lane]][w] = hash_table[bank[lane]][row[lane]][w - 1];
            end
            hash_table[bank[lane]][row[lane]][0] = {5'(epoch), 11'(base + lane)};
          end
        end
      end
      epoch = (epoch == 31) ? 1 : epoch + 1;

      // Parse
      kind = new[span];
      position = 0;
      while (position < span) begin
        if (length[position] >= 4
            && !(lazy && position + 1 < span && length[position + 1] >= length[position] + 2)) begin
          kind[position] = POSITION_MATCH;
          position += length[position];
        end else begin
          kind[position] = POSITION_LITERAL;
          position++;
        end
      end

      // One flag byte per eight positions, then their tokens
      tokens = {};
      for (int base = 0; base < span; base += 8) begin
        flag_index = tokens.size();
        tokens.push_back(8'h00);
        for (int i = 0; i < 8 && base + i < span; i++) begin
          position = base + i;
          if (kind[position] == POSITION_LITERAL) begin
            tokens.push_back(payload[position]);
          end else if (kind[position] == POSITION_MATCH) begin
            tokens[flag_index] = tokens[flag_index] | (8'h80 >> i);
            tokens.push_back({3'(length[position] - 4), 2'b00, 3'(distance[position] >> 8)});
            tokens.push_back(8'(distance[position]));
          end
        end
      end
      return tokens;
    endfunction

    function outcome_e frame(byte_q frame_bytes, int sa, bit clear,
                             output byte_q egress, output bit egress_error, output bit compressed);
      int size;
      int payload_bytes;
      int s;
      byte_q payload;
      byte_q covered_bytes;
      byte_q copy;
      byte_q plaintext;
      byte_q aad;
      byte_q ciphertext;
      bit [31:0] received_crc;
      bit [31:0] frame_seq;
      bit [31:0] egress_crc;
      bit crc_good;
      bit [127:0] round_key[15];
      bit [127:0] tag;
      int pad_bytes;

      egress = {};
      egress_error = 1'b0;
      compressed = 1'b0;
      s = sa & 63;
      size = frame_bytes.size();
      frames_in++;

      // Short frame: an ordinary frame still steps the epoch with an empty payload
      if (size < MIN_FRAME_BYTES) begin
        drop_format++;
        if (!clear) begin
          void'(lz_compress(payload));
        end
        return DROP_FORMAT;
      end

      payload_bytes = size - MIN_FRAME_BYTES;
      for (int i = 0; i < size - CRC_BYTES; i++) begin
        covered_bytes.push_back(frame_bytes[i]);
      end
      for (int i = 0; i < payload_bytes; i++) begin
        payload.push_back(frame_bytes[HEADER_BYTES + i]);
      end
      received_crc = {frame_bytes[size - 4], frame_bytes[size - 3], frame_bytes[size - 2], frame_bytes[size - 1]};
      crc_good = (crc32(covered_bytes) == received_crc);

      // Clear frames
      if (clear) begin
        if (payload_bytes > MAX_CLEAR_PAYLOAD) begin
          drop_format++;
          return DROP_FORMAT;
        end
        frames_clear++;
        if (!crc_good) begin
          crc_errors++;
        end
        egress = frame_bytes;
        egress_error = !crc_good;
        return OUT_CLEAR;
      end

      // The compressor sees every ordinary frame before its outcome is known
      copy = lz_compress(payload);

      if (!crc_good) begin
        crc_errors++;
        return DROP_CRC;
      end
      if (payload_bytes > MAX_PAYLOAD) begin
        drop_format++;
        return DROP_FORMAT;
      end
      if (!armed[s] || exhausted[s]) begin
        drop_sa++;
        return DROP_SA;
      end

      // Length monitor
      compressed = compress_en && copy.size() <= MAX_PAYLOAD
                   && copy.size() + int'(margin) <= payload_bytes;

      // ESP plaintext: payload, padding 1, 2, 3, pad length, next header
      plaintext = compressed ? copy : payload;
      pad_bytes = (4 - ((plaintext.size() + 2) % 4)) % 4;
      for (int i = 1; i <= pad_bytes; i++) begin
        plaintext.push_back(8'(i));
      end
      plaintext.push_back(8'(pad_bytes));
      plaintext.push_back(compressed ? NEXT_HEADER_COMPRESSED : NEXT_HEADER_RAW);

      frame_seq = seq[s];
      aad = {spi[s][31:24], spi[s][23:16], spi[s][15:8], spi[s][7:0],
             frame_seq[31:24], frame_seq[23:16], frame_seq[15:8], frame_seq[7:0]};
      for (int r = 0; r < 15; r++) begin
        round_key[r] = key_row[s][r];
      end
      gcm_encrypt(round_key, key_row[s][15], {salt[s], 32'h0, frame_seq}, aad, plaintext, ciphertext, tag);

      // Egress frame
      for (int i = 0; i < HEADER_BYTES; i++) begin
        egress.push_back(frame_bytes[i]);
      end
      egress = {egress, aad, 8'h00, 8'h00, 8'h00, 8'h00,
                frame_seq[31:24], frame_seq[23:16], frame_seq[15:8], frame_seq[7:0], ciphertext};
      for (int i = 0; i < 16; i++) begin
        egress.push_back(tag[127 - 8 * i -: 8]);
      end
      egress_crc = crc32(egress);
      egress = {egress, egress_crc[31:24], egress_crc[23:16], egress_crc[15:8], egress_crc[7:0]};

      // Sequence number and exhaustion
      seq[s] = frame_seq + 1;
      if (seq[s] == 32'hFFFF_FFFF) begin
        exhausted[s] = 1'b1;
        irq_status = 1'b1;
      end
      frames_encrypted++;
      if (compressed) begin
        frames_compressed++;
      end
      return OUT_ENCRYPTED;
    endfunction
  endclass

endpackage
