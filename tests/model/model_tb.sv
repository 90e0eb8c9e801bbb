// Self-test of the reference model
module model_tb;
  import ice_model_pkg::*;

  int passed;
  int failed;
  bit [31:0] random_state = 32'h2545_F491;

  function automatic void check(bit ok, string name);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // xorshift32, so the run is the same in every simulator
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned count);
    return next_random() % count;
  endfunction

  function automatic byte_q hex(string text);
    byte_q bytes;
    bit [7:0] value;
    int digits;
    byte character;
    int nibble;
    digits = 0;
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (character >= "0" && character <= "9") begin
        nibble = int'(character) - int'("0");
      end else if (character >= "a" && character <= "f") begin
        nibble = int'(character) - int'("a") + 10;
      end else if (character >= "A" && character <= "F") begin
        nibble = int'(character) - int'("A") + 10;
      end else begin
        continue;
      end
      value = {value[3:0], 4'(nibble)};
      digits++;
      if (digits % 2 == 0) begin
        bytes.push_back(value);
      end
    end
    return bytes;
  endfunction

  function automatic string show(byte_q bytes);
    string text;
    text = "";
    foreach (bytes[i]) begin
      text = {text, $sformatf("%02x", bytes[i])};
    end
    return text;
  endfunction

  function automatic bit same(byte_q a, byte_q b);
    if (a.size() != b.size()) begin
      return 0;
    end
    foreach (a[i]) begin
      if (a[i] != b[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic byte_q slice(byte_q bytes, int first, int count);
    byte_q part;
    for (int i = first; i < first + count && i < bytes.size(); i++) begin
      part.push_back(bytes[i]);
    end
    return part;
  endfunction

  function automatic byte_q word_bytes(bit [31:0] word);
    byte_q bytes;
    bytes = {word[31:24], word[23:16], word[15:8], word[7:0]};
    return bytes;
  endfunction

  // Distances of every match token, walked apart from the decoder under test
  function automatic void note_distances(byte_q tokens, ref bit seen[2048]);
    int in_pos;
    int covered;
    bit [7:0] flag;
    in_pos = 0;
    covered = 0;
    while (in_pos < tokens.size()) begin
      flag = tokens[in_pos];
      in_pos++;
      for (int i = 0; i < 8 && in_pos <= tokens.size(); i++) begin
        if (covered > 0) begin
          covered--;
        end else if (flag[7 - i] && in_pos + 1 < tokens.size()) begin
          seen[{tokens[in_pos][2:0], tokens[in_pos + 1]}] = 1'b1;
          covered = int'(tokens[in_pos][7:5]) + 3;
          in_pos += 2;
        end else begin
          in_pos++;
        end
      end
    end
  endfunction

  // Payload generators
  function automatic byte_q random_payload(int size);
    byte_q bytes;
    for (int i = 0; i < size; i++) begin
      bytes.push_back(8'(next_random()));
    end
    return bytes;
  endfunction

  function automatic byte_q compressible_payload(int size);
    byte_q bytes;
    int count;
    int distance;
    while (bytes.size() < size) begin
      if (bytes.size() > 0 && pick(2) == 0) begin
        count = 3 + pick(14);
        distance = 1 + pick(bytes.size() < 2047 ? bytes.size() : 2047);
        for (int j = 0; j < count && bytes.size() < size; j++) begin
          bytes.push_back(bytes[bytes.size() - distance]);
        end
      end else begin
        bytes.push_back(8'h41 + 8'(pick(6)));
      end
    end
    return bytes;
  endfunction

  function automatic byte_q run_payload(int size);
    byte_q bytes;
    int count;
    bit [7:0] value;
    while (bytes.size() < size) begin
      count = 1 + pick(40);
      value = 8'(next_random());
      for (int j = 0; j < count && bytes.size() < size; j++) begin
        bytes.push_back(value);
      end
    end
    return bytes;
  endfunction

  function automatic byte_q ingress_frame(byte_q header, byte_q payload);
    byte_q bytes;
    bytes = {header, payload};
    return {bytes, word_bytes(crc32(bytes))};
  endfunction

  // Opens an egress frame with the SA's rows and returns the plaintext
  function automatic bit open_frame(ice_model model, int sa, byte_q ingress, byte_q egress,
                                    output byte_q plaintext);
    bit [127:0] round_key[15];
    bit [127:0] tag;
    bit [31:0] frame_seq;
    byte_q aad;
    byte_q ciphertext;
    byte_q again;
    int text_bytes;
    bit ok;
    ok = 1;
    text_bytes = egress.size() - 24 - 16 - 16 - 4;
    ok &= same(slice(egress, 0, 24), slice(ingress, 0, 24));
    ok &= same(slice(egress, 24, 4), word_bytes(model.spi[sa]));
    frame_seq = {egress[28], egress[29], egress[30], egress[31]};
    ok &= same(slice(egress, 32, 8), {8'h00, 8'h00, 8'h00, 8'h00, word_bytes(frame_seq)});
    ok &= (crc32(slice(egress, 0, egress.size() - 4)) == {egress[egress.size() - 4], egress[egress.size() - 3],
                                                          egress[egress.size() - 2], egress[egress.size() - 1]});
    for (int r = 0; r < 15; r++) begin
      round_key[r] = model.key_row[sa][r];
    end
    aad = {word_bytes(model.spi[sa]), word_bytes(frame_seq)};
    ciphertext = slice(egress, 40, text_bytes);
    gcm_encrypt(round_key, model.key_row[sa][15], {model.salt[sa], 32'h0, frame_seq}, aad, ciphertext, plaintext, tag);
    gcm_encrypt(round_key, model.key_row[sa][15], {model.salt[sa], 32'h0, frame_seq}, aad, plaintext, again, tag);
    for (int i = 0; i < 16; i++) begin
      ok &= (egress[40 + text_bytes + i] == tag[127 - 8 * i -: 8]);
    end
    ok &= (text_bytes % 4 == 0) && (text_bytes >= 4);
    return ok;
  endfunction

  // Strips padding, pad length and next header; 0 if the trailer is malformed
  function automatic bit strip_trailer(byte_q plaintext, output byte_q body, output bit [7:0] next_header);
    int pad_bytes;
    next_header = plaintext[plaintext.size() - 1];
    pad_bytes = int'(plaintext[plaintext.size() - 2]);
    if (pad_bytes > 3 || plaintext.size() < pad_bytes + 2) begin
      return 0;
    end
    body = slice(plaintext, 0, plaintext.size() - 2 - pad_bytes);
    for (int i = 1; i <= pad_bytes; i++) begin
      if (plaintext[body.size() + i - 1] != 8'(i)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  bit [127:0] round_key[15];
  bit [127:0] rows[16];
  bit [127:0] tag;
  byte_q ciphertext;
  byte_q decoded;
  byte_q tokens;
  byte_q payload;

  initial begin
    passed = 0;
    failed = 0;

    // FIPS 197, Appendix C.3 (AES-256 example vector)
    aes256_expand(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f, round_key);
    check(aes256_encrypt(round_key, 128'h00112233445566778899aabbccddeeff) == 128'h8ea2b7ca516745bfeafc49904b496089,
          "FIPS 197 C.3 cipher");

    // FIPS 197, Appendix A.3 (expansion of a 256-bit cipher key), w[56] to w[59]
    aes256_expand(256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4, round_key);
    check(round_key[14] == 128'hfe4890d1e6188d0b046df344706c631e, "FIPS 197 A.3 last round key");

    // CRC-32 check value of the interface document
    check(crc32(hex("313233343536373839")) == 32'hCBF43926, "CRC-32 check value");

    // The Galois/Counter Mode of Operation (GCM), McGrew and Viega, Appendix B, test cases 13 and 14
    key_rows(256'h0, rows);
    for (int r = 0; r < 15; r++) begin
      round_key[r] = rows[r];
    end
    check(rows[15] == 128'hdc95c078a2408989ad48a21492842087, "GCM test case 13 H");
    gcm_encrypt(round_key, rows[15], 96'h0, hex(""), hex(""), ciphertext, tag);
    check(ciphertext.size() == 0 && tag == 128'h530f8afbc74536b9a963b4f1c4cb738b, "GCM test case 13 tag");
    gcm_encrypt(round_key, rows[15], 96'h0, hex(""), hex("00000000000000000000000000000000"), ciphertext, tag);
    check(same(ciphertext, hex("cea7403d4d606b6e074ec5d3baf39d18")), "GCM test case 14 ciphertext");
    check(tag == 128'hd0d1c8a799996bf0265b98b5d48ab919, "GCM test case 14 tag");

    // Same document, Appendix B, test cases 15 and 16
    key_rows(256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308, rows);
    for (int r = 0; r < 15; r++) begin
      round_key[r] = rows[r];
    end
    check(rows[15] == 128'hacbef20579b4b8ebce889bac8732dad7, "GCM test case 15 H");
    payload = hex({"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                   "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"});
    gcm_encrypt(round_key, rows[15], 96'hcafebabefacedbaddecaf888, hex(""), payload, ciphertext, tag);
    check(same(ciphertext, hex({"522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa",
                                "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad"})),
          "GCM test case 15 ciphertext");
    check(tag == 128'hb094dac5d93471bdec1a502270e3cc6c, "GCM test case 15 tag");
    gcm_encrypt(round_key, rows[15], 96'hcafebabefacedbaddecaf888, hex("feedfacedeadbeeffeedfacedeadbeefabaddad2"),
                slice(payload, 0, 60), ciphertext, tag);
    check(same(ciphertext, hex({"522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa",
                                "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662"})),
          "GCM test case 16 ciphertext");
    check(tag == 128'h76fc6ece0f4e1768cddf8853bb2d551b, "GCM test case 16 tag");

    token_cases();
    decoder_cases();
    round_trips();
    close_repeats();
    frame_cases();
    command_cases();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "model self-test failed");
    end
    $finish;
  end

  // Example of the interface document, and a hand-worked case for each parse
  task automatic token_cases();
    ice_model model;
    byte_q example;
    byte_q lazy_case;
    example = hex("41424344 41424344 41424344");
    for (bit [1:0] lazy = 0; lazy < 2; lazy++) begin
      model = new(lazy[0]);
      tokens = model.lz_compress(example);
      check(same(tokens, hex("08 41424344 8004 00")), $sformatf("interface example, lazy %0d: %s", lazy, show(tokens)));
      check(same(lz_decompress(tokens), example), $sformatf("interface example decodes, lazy %0d", lazy));
    end

    // Position 16 matches 4 bytes at distance 16 and position 17 matches 7 at distance 12
    lazy_case = hex("41424344 7a424344 45464748 71727374 41424344 45464748 75767778");
    model = new(0);
    tokens = model.lz_compress(lazy_case);
    check(same(tokens, hex("00 41424344 7a424344 00 45464748 71727374 88 0010 000c 00 75767778")),
          $sformatf("greedy parse case: %s", show(tokens)));
    model = new(1);
    tokens = model.lz_compress(lazy_case);
    check(same(tokens, hex("00 41424344 7a424344 00 45464748 71727374 40 41 600c 00 75767778")),
          $sformatf("lazy parse case: %s", show(tokens)));

    // Exactly two bytes longer at 17 is enough to defer
    lazy_case = hex("41424344 7a424344 4546477a 71727374 41424344 45464748 31323334");
    tokens = model.lz_compress(lazy_case);
    check(same(tokens, hex("00 41424344 7a424344 00 4546477a 71727374 40 41 400c 48 00 31323334")),
          $sformatf("lazy parse defers for two bytes more: %s", show(tokens)));

    // Position 17 matches only one byte longer than 16, so lazy matching keeps 16
    lazy_case = hex("41424344 7a424344 45467a7a 71727374 41424344 45464748 31323334");
    tokens = model.lz_compress(lazy_case);
    check(same(tokens, hex("00 41424344 7a424344 00 45467a7a 71727374 80 0010 45464748 00 31323334")),
          $sformatf("lazy parse keeps a match one byte shorter: %s", show(tokens)));

    // Positions 8 and 9 hash to one bank, so 9 loses and its repeat of 0 is not seen
    model = new(0);
    tokens = model.lz_compress(hex("41424344 65666768 63414243 446b6c6d 6e6f7071 72737475"));
    check(same(tokens, hex("00 41424344 65666768 00 63414243 446b6c6d 00 6e6f7071 72737475")),
          $sformatf("losing lane sees no candidate: %s", show(tokens)));

    // Epoch 1 comes back after 31 frames. Way 0 then holds epoch 31, and way 1
    // the entry of 31 frames before, which is a valid candidate again because
    // position 9 loses its bank in this frame and inserts nothing.
    model = new(0);
    void'(model.lz_compress(hex("4b4c4d4e 4f505152 62474849 4a535455")));
    for (int i = 0; i < 29; i++) begin
      void'(model.lz_compress(hex("")));
    end
    void'(model.lz_compress(hex("4748494a")));
    tokens = model.lz_compress(hex("4b4c4d4e 4f505152 61474849 4a565758 4748494a 595a3132"));
    check(same(tokens, hex("00 4b4c4d4e 4f505152 00 61 4748494a 565758 80 0007 595a3132")),
          $sformatf("lookup takes the first current way, not only way 0: %s", show(tokens)));

    // Empty payload, and every epoch from 1 to 31 and back to 1
    model = new(0);
    tokens = model.lz_compress(hex(""));
    check(tokens.size() == 0 && model.epoch == 2, "empty payload gives no bytes and steps the epoch");
    for (int i = 0; i < 30; i++) begin
      void'(model.lz_compress(hex("")));
    end
    check(model.epoch == 1, "epoch wraps from 31 to 1");
  endtask

  // The decoder must refuse every stream that the format does not allow
  task automatic decoder_cases();
    check(lz_decode(hex("08 41424344 8004 00"), decoded) && same(decoded, hex("41424344 41424344 41424344")),
          "decoder takes the interface example");
    check(lz_decode(hex("00 41424344"), decoded) && same(decoded, hex("41424344")), "decoder stops where its input stops");
    check(!lz_decode(hex("08 41424344 9804 00"), decoded), "decoder refuses nonzero bits 4:3");
    check(!lz_decode(hex("08 41424344 8000 00"), decoded), "decoder refuses distance 0");
    check(!lz_decode(hex("80 0001"), decoded), "decoder refuses a distance before the payload");
    check(!lz_decode(hex("0c 41424344 8004 0004"), decoded), "decoder refuses a token inside a match");
    check(!lz_decode(hex("08 41424344 80"), decoded), "decoder refuses a cut token");
    check(!lz_decode(hex("01 41"), decoded), "decoder refuses a flag past the end");
    check(!lz_decode(hex("00 41424344 45464748 00"), decoded), "decoder refuses a group with no positions");
  endtask

  // Compress then decompress, on random, compressible and run-heavy payloads
  task automatic round_trips();
    ice_model greedy;
    ice_model lazy;
    byte_q greedy_tokens;
    byte_q lazy_tokens;
    int size;
    int kind;
    int differ;
    int bad;
    greedy = new(0);
    lazy = new(1);
    differ = 0;
    bad = 0;
    for (int n = 0; n < 240; n++) begin
      case (n)
        0: size = 0;
        1: size = 2048;
        2: size = 2047;
        default: size = (n < 16) ? n : pick(2049);
      endcase
      kind = n % 3;
      payload = (kind == 0) ? random_payload(size) : (kind == 1) ? compressible_payload(size) : run_payload(size);
      greedy_tokens = greedy.lz_compress(payload);
      lazy_tokens = lazy.lz_compress(payload);
      if (!lz_decode(greedy_tokens, decoded) || !same(decoded, payload)) begin
        bad++;
        $display("round trip, greedy, payload %0d of %0d bytes, kind %0d", n, size, kind);
      end
      if (!lz_decode(lazy_tokens, decoded) || !same(decoded, payload)) begin
        bad++;
        $display("round trip, lazy, payload %0d of %0d bytes, kind %0d", n, size, kind);
      end
      if (!same(greedy_tokens, lazy_tokens)) begin
        differ++;
      end
    end
    check(bad == 0, $sformatf("480 round trips, %0d wrong", bad));
    check(differ > 0, $sformatf("lazy parse differs from greedy on %0d of 240 payloads", differ));

    // The 2,048-byte limit: a longer payload is compressed as its first 2,048 bytes
    payload = run_payload(2100);
    tokens = greedy.lz_compress(payload);
    check(lz_decode(tokens, decoded) && same(decoded, slice(payload, 0, 2048)), "payload over 2,048 bytes is cut");
  endtask

  // Repeats at distances 1 to 7, each right after a frame whose bytes would
  // extend the match if the window still held them
  task automatic close_repeats();
    ice_model model;
    bit seen[2048];
    byte_q pattern;
    byte_q prime;
    int bad;
    int missing;
    bad = 0;
    foreach (seen[i]) begin
      seen[i] = 1'b0;
    end
    for (bit [1:0] lazy = 0; lazy < 2; lazy++) begin
      model = new(lazy[0]);
      for (int distance = 1; distance <= 7; distance++) begin
        for (int offset = 0; offset < 4; offset++) begin
          for (int trial = 0; trial < 8; trial++) begin
            pattern = random_payload(distance);
            payload = random_payload(8 + offset);
            for (int i = 0; i < 16 + pick(12); i++) begin
              payload.push_back(pattern[i % distance]);
            end
            prime = payload;
            for (int i = payload.size(); i < payload.size() + 16; i++) begin
              prime.push_back(prime[i - distance]);
            end
            payload = {payload, random_payload(16)};
            void'(model.lz_compress(prime));
            tokens = model.lz_compress(payload);
            if (!lz_decode(tokens, decoded) || !same(decoded, payload)) begin
              bad++;
              $display("close repeat, lazy %0d, distance %0d: %s", lazy, distance, show(payload));
            end
            note_distances(tokens, seen);
          end
        end
      end
    end
    check(bad == 0, $sformatf("close repeats after a matching frame, %0d wrong", bad));
    missing = 0;
    for (int distance = 1; distance <= 7; distance++) begin
      missing += seen[distance] ? 0 : 1;
    end
    check(missing == 0, $sformatf("close repeats give tokens at distances 1 to 7, %0d missing", missing));

    // The frame before holds WXYZ at 8 to 11, which must not lengthen the match at 4
    model = new(0);
    void'(model.lz_compress(hex("5758595a 5758595a 5758595a")));
    tokens = model.lz_compress(hex("5758595a 5758595a 51515151"));
    check(same(tokens, hex("08 5758595a 0004 00 51515151")), $sformatf("stale window case: %s", show(tokens)));
  endtask

  function automatic byte_q frame_header();
    byte_q header;
    for (int i = 0; i < 24; i++) begin
      header.push_back(8'(8'hA0 + i));
    end
    return header;
  endfunction

  // Outcomes, ESP fields, counters and exhaustion through frame()
  task automatic frame_cases();
    ice_model model;
    outcome_e outcome;
    byte_q ingress;
    byte_q egress;
    byte_q plaintext;
    byte_q body;
    bit [7:0] next_header;
    bit egress_error;
    bit compressed;
    int unsigned epoch;
    int unsigned expect_in;
    int unsigned expect_encrypted;
    int unsigned expect_compressed;
    int unsigned expect_clear;
    int unsigned expect_crc;
    int unsigned expect_format;
    int unsigned expect_sa;
    bit refused;
    model = new(0);
    expect_in = 0;
    expect_encrypted = 0;
    expect_compressed = 0;
    expect_clear = 0;
    expect_crc = 0;
    expect_format = 0;
    expect_sa = 0;

    // SA 5 with the key of FIPS 197 C.3
    key_rows(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f, rows);
    refused = 0;
    for (int r = 0; r < 16; r++) begin
      refused |= model.command(0, 5, r, rows[r], 0, 0, 0, 0);
    end
    refused |= model.command(1, 5, 0, 0, 32'h1122_3344, 32'hCAFE_BABE, 32'd7, 0);
    check(!refused && model.armed[5] && model.seq[5] == 7, "key rows and ARM accepted");

    // Compressible payload
    payload = {};
    for (int i = 0; i < 64; i++) begin
      payload.push_back(8'h41 + 8'(i % 4));
    end
    ingress = ingress_frame(frame_header(), payload);
    outcome = model.frame(ingress, 5, 0, egress, egress_error, compressed);
    expect_in++;
    expect_encrypted++;
    expect_compressed++;
    check(outcome == OUT_ENCRYPTED && compressed && !egress_error, "compressible frame is sent compressed");
    check(egress[28] == 0 && egress[29] == 0 && egress[30] == 0 && egress[31] == 7 && model.seq[5] == 8,
          "frame carries S = 7 and the SA moves to 8");
    check(open_frame(model, 5, ingress, egress, plaintext), "compressed frame fields, tag and CRC");
    check(strip_trailer(plaintext, body, next_header) && next_header == 8'h6C
          && same(lz_decompress(body), payload), "compressed frame trailer and payload");

    // Random payload goes raw
    payload = random_payload(256);
    ingress = ingress_frame(frame_header(), payload);
    outcome = model.frame(ingress, 5, 0, egress, egress_error, compressed);
    expect_in++;
    expect_encrypted++;
    check(outcome == OUT_ENCRYPTED && !compressed, "random frame is sent raw");
    check(open_frame(model, 5, ingress, egress, plaintext), "raw frame fields, tag and CRC");
    check(strip_trailer(plaintext, body, next_header) && next_header == 8'hFD && same(body, payload)
          && plaintext.size() == 260, "raw frame trailer, padding and payload");
    check(egress.size() == 24 + 16 + 260 + 16 + 4, "raw frame length");

    // Length monitor at its boundary: 8 compressed bytes against 12
    payload = hex("41424344 41424344 41424344");
    model.margin = 4;
    outcome = model.frame(ingress_frame(frame_header(), payload), 5, 0, egress, egress_error, compressed);
    check(outcome == OUT_ENCRYPTED && compressed, "8 + margin 4 <= 12 goes compressed");
    model.margin = 5;
    outcome = model.frame(ingress_frame(frame_header(), payload), 5, 0, egress, egress_error, compressed);
    check(outcome == OUT_ENCRYPTED && !compressed, "8 + margin 5 > 12 goes raw");
    model.margin = 0;
    model.compress_en = 0;
    outcome = model.frame(ingress_frame(frame_header(), payload), 5, 0, egress, egress_error, compressed);
    check(outcome == OUT_ENCRYPTED && !compressed, "compression disabled goes raw");
    model.compress_en = 1;
    model.margin = 8;
    expect_in += 3;
    expect_encrypted += 3;
    expect_compressed++;

    // Empty payload: 2 bytes of padding, pad length and next header
    ingress = ingress_frame(frame_header(), hex(""));
    outcome = model.frame(ingress, 5, 0, egress, egress_error, compressed);
    expect_in++;
    expect_encrypted++;
    check(outcome == OUT_ENCRYPTED && !compressed && egress.size() == 64, "empty payload is encrypted raw");
    check(open_frame(model, 5, ingress, egress, plaintext) && same(plaintext, hex("01 02 02 fd")),
          "empty payload plaintext");

    // Drops, each stepping the epoch when the frame is not clear
    epoch = model.epoch;
    ingress = ingress_frame(frame_header(), random_payload(64));
    ingress[30] ^= 8'h01;
    outcome = model.frame(ingress, 5, 0, egress, egress_error, compressed);
    expect_in++;
    expect_crc++;
    check(outcome == DROP_CRC && egress.size() == 0 && model.epoch == epoch % 31 + 1, "bad CRC is dropped");

    epoch = model.epoch;
    outcome = model.frame(slice(frame_header(), 0, 20), 5, 0, egress, egress_error, compressed);
    expect_in++;
    expect_format++;
    check(outcome == DROP_FORMAT && model.epoch == epoch % 31 + 1, "short frame is dropped and steps the epoch");
    outcome = model.frame(slice(frame_header(), 0, 20), 5, 1, egress, egress_error, compressed);
    expect_in++;
    expect_format++;
    check(outcome == DROP_FORMAT && model.epoch == epoch % 31 + 1, "short clear frame is dropped");

    outcome = model.frame(ingress_frame(frame_header(), random_payload(2052)), 5, 0, egress, egress_error, compressed);
    expect_in++;
    expect_format++;
    check(outcome == DROP_FORMAT, "2,052-byte payload is dropped");
    ingress = ingress_frame(frame_header(), random_payload(2052));
    ingress[40] ^= 8'h80;
    outcome = model.frame(ingress, 5, 0, egress, egress_error, compressed);
    expect_in++;
    expect_crc++;
    check(outcome == DROP_CRC, "oversized frame with a bad CRC counts as a CRC error");

    epoch = model.epoch;
    outcome = model.frame(ingress_frame(frame_header(), random_payload(32)), 6, 0, egress, egress_error, compressed);
    expect_in++;
    expect_sa++;
    check(outcome == DROP_SA && model.epoch == epoch % 31 + 1, "frame on an unarmed SA is dropped");

    // Clear frames
    epoch = model.epoch;
    ingress = ingress_frame(frame_header(), random_payload(2112));
    outcome = model.frame(ingress, 6, 1, egress, egress_error, compressed);
    expect_in++;
    expect_clear++;
    check(outcome == OUT_CLEAR && same(egress, ingress) && !egress_error && model.epoch == epoch,
          "clear 2,112-byte frame leaves unchanged");
    ingress[100] ^= 8'h04;
    outcome = model.frame(ingress, 6, 1, egress, egress_error, compressed);
    expect_in++;
    expect_clear++;
    expect_crc++;
    check(outcome == OUT_CLEAR && same(egress, ingress) && egress_error, "clear frame with a bad CRC is flagged");
    outcome = model.frame(ingress_frame(frame_header(), random_payload(2116)), 6, 1, egress, egress_error, compressed);
    expect_in++;
    expect_format++;
    check(outcome == DROP_FORMAT, "clear 2,116-byte payload is dropped");

    // Exhaustion: the last sequence number sent is 0xFFFFFFFE
    refused = model.command(2, 5, 0, 0, 0, 0, 0, 0);
    for (int r = 0; r < 16; r++) begin
      refused |= model.command(0, 5, r, rows[r], 0, 0, 0, 0);
    end
    refused |= model.command(1, 5, 0, 0, 32'h1122_3344, 32'hCAFE_BABE, 32'hFFFF_FFFD, 0);
    outcome = model.frame(ingress_frame(frame_header(), random_payload(16)), 5, 0, egress, egress_error, compressed);
    check(!refused && outcome == OUT_ENCRYPTED && !model.exhausted[5] && !model.irq_status, "S = 0xFFFFFFFD is sent");
    outcome = model.frame(ingress_frame(frame_header(), random_payload(16)), 5, 0, egress, egress_error, compressed);
    check(outcome == OUT_ENCRYPTED && model.exhausted[5] && model.irq_status && model.seq[5] == 32'hFFFF_FFFF,
          "S = 0xFFFFFFFE is sent and the SA is exhausted");
    outcome = model.frame(ingress_frame(frame_header(), random_payload(16)), 5, 0, egress, egress_error, compressed);
    check(outcome == DROP_SA, "exhausted SA drops its frames");
    refused = model.command(1, 5, 0, 0, 32'h1122_3344, 32'hCAFE_BABE, 32'd0, 0);
    check(refused && model.exhausted[5], "ARM without a fresh key is refused");
    refused = model.command(2, 5, 0, 0, 0, 0, 0, 0);
    for (int r = 0; r < 16; r++) begin
      refused |= model.command(0, 5, r, rows[r], 0, 0, 0, 0);
    end
    refused |= model.command(1, 5, 0, 0, 32'h1122_3344, 32'hCAFE_BABE, 32'd0, 0);
    check(!refused && !model.exhausted[5] && model.armed[5], "ARM after a new key clears exhausted");
    expect_in += 3;
    expect_encrypted += 2;
    expect_sa++;

    check(model.frames_in == expect_in && model.frames_encrypted == expect_encrypted
          && model.frames_compressed == expect_compressed && model.frames_clear == expect_clear
          && model.crc_errors == expect_crc && model.drop_format == expect_format && model.drop_sa == expect_sa,
          $sformatf("counters %0d %0d %0d %0d %0d %0d %0d", model.frames_in, model.frames_encrypted,
                    model.frames_compressed, model.frames_clear, model.crc_errors, model.drop_format, model.drop_sa));

    // Core reset keeps the key rows and nothing else
    model.core_reset();
    check(!model.armed[5] && !model.irq_status && model.frames_in == 0 && model.crc_errors == 0
          && model.compress_en && model.margin == 8 && model.epoch == 1 && model.key_row[5][15] == rows[15],
          "core reset");
  endtask

  task automatic command_cases();
    ice_model model;
    model = new(0);
    check(!model.command(0, 9, 3, 128'h1234, 0, 0, 0, 0) && model.key_row[9][3] == 128'h1234, "KEY_ROW on an idle SA");
    check(model.command(0, 9, 3, 128'h5678, 0, 0, 0, 1) && model.key_row[9][3] == 128'h1234, "KEY_ROW on a busy SA");
    check(model.command(1, 9, 0, 0, 1, 2, 3, 1) && !model.armed[9], "ARM on a busy SA");
    check(model.command(1, 9, 0, 0, 1, 2, 3, 0) && !model.armed[9], "ARM without a fresh key");
    for (int r = 0; r < 16; r++) begin
      void'(model.command(0, 9, r, 128'(r), 0, 0, 0, 0));
      if (r == 7) begin
        void'(model.command(0, 9, 9, 128'(r), 0, 0, 0, 0));
      end
    end
    check(model.command(1, 9, 0, 0, 1, 2, 3, 0) && !model.armed[9], "ARM after rows out of order");
    for (int r = 0; r < 16; r++) begin
      void'(model.command(0, 9, r, 128'(r), 0, 0, 0, 0));
    end
    check(!model.command(1, 9, 0, 0, 1, 2, 3, 0) && model.armed[9] && model.spi[9] == 1 && model.salt[9] == 2
          && model.seq[9] == 3, "ARM");
    check(model.command(1, 9, 0, 0, 1, 2, 3, 0), "second ARM without a new key");
    check(model.command(0, 9, 3, 128'h5678, 0, 0, 0, 0) && model.key_row[9][3] == 128'd3, "KEY_ROW on an armed SA");
    model.core_reset();
    check(model.command(1, 9, 0, 0, 1, 2, 3, 0) && !model.armed[9], "ARM after a core reset needs a new key");
    check(model.command(3, 9, 0, 0, 0, 0, 0, 0), "op 3 is refused");
    check(!model.command(2, 9, 0, 0, 0, 0, 0, 1) && !model.armed[9], "DISARM on a busy SA");
  endtask

endmodule
