// One AES round in two stages, holding two blocks.
// Stage A takes the S-box inversion and ShiftRows while its round key arrives
// from the key macro and is registered. Stage B takes the S-box output map,
// MixColumns, which the last round skips, and adds the registered key. The
// ring also uses stage A to load or pass a plain block, which stage B then
// takes without the output map and MixColumns.
module aes_round_unit (
  input  logic         clk,
  input  logic         advance,
  input  logic [127:0] state_in,
  input  logic         load_select,
  input  logic [127:0] load_in,
  input  logic [127:0] key_in,
  input  logic         key_clear,
  input  logic         skip_mix,
  input  logic         plain,
  output logic [127:0] state_out
);

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // Byte n of a block sits in bits 127 - 8n to 120 - 8n; row n mod 4, column n / 4
  function automatic logic [7:0] block_byte(input logic [127:0] block, input int index);
    return block[127 - 8 * index -: 8];
  endfunction

  logic [127:0] inverted;
  logic [127:0] shifted;
  logic [127:0] substituted;
  logic [127:0] mixed;
  logic [127:0] state_a_d;
  logic [127:0] key_d;
  logic [127:0] state_b_d;
  logic [127:0] state_a_q;
  logic [127:0] key_q;
  logic [127:0] state_b_q;

  // SubBytes, inversion in stage A and output map in stage B
  for (genvar n = 0; n < 16; n++) begin : g_sbox
    aes_sbox u_sbox (
      .in_byte    (state_in[127 - 8 * n -: 8]),
      .inverse    (inverted[127 - 8 * n -: 8]),
      .inverse_in (state_a_q[127 - 8 * n -: 8]),
      .out_byte   (substituted[127 - 8 * n -: 8])
    );
  end

  // ShiftRows: row r moves left by r columns
  for (genvar n = 0; n < 16; n++) begin : g_shift
    localparam int ROW = n % 4;
    localparam int COLUMN = n / 4;
    localparam int SOURCE = ROW + 4 * ((COLUMN + ROW) % 4);
    assign shifted[127 - 8 * n -: 8] = inverted[127 - 8 * SOURCE -: 8];
  end

  // MixColumns
  for (genvar c = 0; c < 4; c++) begin : g_mix
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    assign b0 = block_byte(substituted, 4 * c);
    assign b1 = block_byte(substituted, 4 * c + 1);
    assign b2 = block_byte(substituted, 4 * c + 2);
    assign b3 = block_byte(substituted, 4 * c + 3);
    assign mixed[127 - 32 * c -: 8] = xtime(b0 ^ b1) ^ b1 ^ b2 ^ b3;
    assign mixed[119 - 32 * c -: 8] = xtime(b1 ^ b2) ^ b2 ^ b3 ^ b0;
    assign mixed[111 - 32 * c -: 8] = xtime(b2 ^ b3) ^ b3 ^ b0 ^ b1;
    assign mixed[103 - 32 * c -: 8] = xtime(b3 ^ b0) ^ b0 ^ b1 ^ b2;
  end

  // Stage A
  assign state_a_d = load_select ? load_in : shifted;
  assign key_d = key_clear ? 128'd0 : key_in;

  always_ff @(posedge clk) begin
    if (advance) begin
      state_a_q <= state_a_d;
      key_q <= key_d;
    end
  end

  // Stage B
  always_comb begin
    if (plain)
      state_b_d = state_a_q ^ key_q;
    else if (skip_mix)
      state_b_d = substituted ^ key_q;
    else
      state_b_d = mixed ^ key_q;
  end

  always_ff @(posedge clk) begin
    if (advance)
      state_b_q <= state_b_d;
  end

  assign state_out = state_b_q;

endmodule
