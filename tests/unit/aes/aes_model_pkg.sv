// Plain software AES-256 and GF(2^128) multiply for the unit testbenches
package aes_model_pkg;

  typedef logic [127:0] block_t;
  typedef block_t round_keys_t [15];

  function automatic logic [7:0] gf256_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    logic [7:0] term;
    result = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        result = result ^ term;
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1b : 8'h00);
    end
    return result;
  endfunction

  logic [7:0] sbox_table [256];

  // Inverse as a^254, then the affine map of FIPS 197, section 5.1.1
  function automatic logic [7:0] sbox_compute(input logic [7:0] value);
    logic [7:0] inverse;
    logic [7:0] result;
    inverse = 8'h01;
    for (int i = 0; i < 254; i++)
      inverse = gf256_mul(inverse, value);
    result = 8'h63;
    for (int shift = 0; shift < 5; shift++)
      result = result ^ ((inverse << shift) | (inverse >> (8 - shift)));
    return result;
  endfunction

  // Call once before any other function of the package
  function automatic void build_tables();
    for (int i = 0; i < 256; i++)
      sbox_table[i] = sbox_compute(8'(i));
  endfunction

  function automatic logic [7:0] sbox(input logic [7:0] value);
    return sbox_table[value];
  endfunction

  function automatic logic [7:0] get_byte(input block_t block, input int index);
    return block[127 - 8 * index -: 8];
  endfunction

  function automatic block_t sub_shift(input block_t state);
    block_t result;
    for (int n = 0; n < 16; n++) begin
      int row;
      int column;
      row = n % 4;
      column = n / 4;
      result[127 - 8 * n -: 8] = sbox(get_byte(state, row + 4 * ((column + row) % 4)));
    end
    return result;
  endfunction

  function automatic block_t mix_columns(input block_t state);
    block_t result;
    for (int c = 0; c < 4; c++) begin
      logic [7:0] b [4];
      for (int r = 0; r < 4; r++)
        b[r] = get_byte(state, 4 * c + r);
      for (int r = 0; r < 4; r++)
        result[127 - 8 * (4 * c + r) -: 8] = gf256_mul(b[r], 8'h02) ^ gf256_mul(b[(r + 1) % 4], 8'h03)
                                            ^ b[(r + 2) % 4] ^ b[(r + 3) % 4];
    end
    return result;
  endfunction

  // Key expansion of FIPS 197, section 5.2, for Nk = 8
  function automatic round_keys_t expand_key(input logic [255:0] key);
    logic [31:0] words [60];
    logic [31:0] temp;
    logic [7:0] rcon;
    round_keys_t keys;
    rcon = 8'h01;
    for (int i = 0; i < 8; i++)
      words[i] = key[255 - 32 * i -: 32];
    for (int i = 8; i < 60; i++) begin
      temp = words[i - 1];
      if (i % 8 == 0) begin
        temp = {temp[23:0], temp[31:24]};
        temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
        temp = temp ^ {rcon, 24'h000000};
        rcon = gf256_mul(rcon, 8'h02);
      end else if (i % 8 == 4) begin
        temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
      end
      words[i] = words[i - 8] ^ temp;
    end
    for (int r = 0; r < 15; r++)
      keys[r] = {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]};
    return keys;
  endfunction

  function automatic block_t encrypt(input round_keys_t keys, input block_t plain);
    block_t state;
    state = plain ^ keys[0];
    for (int r = 1; r < 14; r++)
      state = mix_columns(sub_shift(state)) ^ keys[r];
    return sub_shift(state) ^ keys[14];
  endfunction

  // Multiplication of NIST SP 800-38D, section 6.3 (bit 127 is x^0)
  function automatic block_t gf128_mul(input block_t x, input block_t y);
    block_t z;
    block_t v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i])
        z = z ^ v;
      if (v[0])
        v = (v >> 1) ^ {8'he1, 120'd0};
      else
        v = v >> 1;
    end
    return z;
  endfunction

endpackage
