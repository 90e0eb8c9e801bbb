// AES S-box computed in GF((2^4)^2), with no table.
// The byte is mapped into the composite field and inverted there; the output
// map takes it back with the affine matrix folded in. GF(2^4) uses z^4 + z + 1
// and the extension Y^2 + Y + lambda with lambda = z^3 + z (4'hA). The two
// halves have their own ports, because the round unit puts its stage register
// between them: inverse feeds inverse_in one stage later.
module aes_sbox (
  input  logic [7:0] in_byte,
  output logic [7:0] inverse,
  input  logic [7:0] inverse_in,
  output logic [7:0] out_byte
);

  // Columns of the basis changes: entry i is the image of input bit i.
  // The input map sends the AES generator x to the composite element 8'h50,
  // a root of x^8 + x^4 + x^3 + x + 1 there. The output map is the affine
  // matrix times the inverse of the input map; the constant 8'h63 is added last.
  localparam logic [7:0] MAP_IN [8] = '{8'h01, 8'h50, 8'h27, 8'h28,
                                         8'h48, 8'h93, 8'h42, 8'hd3};
  localparam logic [7:0] MAP_OUT [8] = '{8'h1f, 8'hab, 8'had, 8'h9d,
                                          8'h52, 8'h65, 8'h6c, 8'h05};
  localparam logic [3:0] LAMBDA = 4'ha;

  function automatic logic [7:0] map_bits(input logic [7:0] value, input logic [7:0] columns [8]);
    logic [7:0] result;
    result = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (value[i])
        result = result ^ columns[i];
    end
    return result;
  endfunction

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = 7'd0;
    for (int i = 0; i < 4; i++) begin
      if (b[i])
        product = product ^ (7'(a) << i);
    end
    return {product[3] ^ product[6],
            product[2] ^ product[5] ^ product[6],
            product[1] ^ product[4] ^ product[5],
            product[0] ^ product[4]};
  endfunction

  function automatic logic [3:0] gf16_square(input logic [3:0] a);
    return {a[3], a[1] ^ a[3], a[2], a[0] ^ a[2]};
  endfunction

  // Inverse in GF(2^4), written as its algebraic normal form
  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    logic [3:0] q;
    q[0] = a[0] ^ a[1] ^ a[2] ^ (a[0] & a[2]) ^ (a[1] & a[2]) ^ (a[0] & a[1] & a[2])
         ^ a[3] ^ (a[1] & a[2] & a[3]);
    q[1] = (a[0] & a[1]) ^ (a[0] & a[2]) ^ (a[1] & a[2]) ^ a[3] ^ (a[1] & a[3])
         ^ (a[0] & a[1] & a[3]);
    q[2] = (a[0] & a[1]) ^ a[2] ^ (a[0] & a[2]) ^ a[3] ^ (a[0] & a[3])
         ^ (a[0] & a[2] & a[3]);
    q[3] = a[1] ^ a[2] ^ a[3] ^ (a[0] & a[3]) ^ (a[1] & a[3]) ^ (a[2] & a[3])
         ^ (a[1] & a[2] & a[3]);
    return q;
  endfunction

  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  // Into the composite field
  assign composite = map_bits(in_byte, MAP_IN);
  assign high = composite[7:4];
  assign low = composite[3:0];

  // Inverse of high * Y + low
  assign norm = gf16_mul(gf16_square(high), LAMBDA) ^ gf16_mul(high, low) ^ gf16_square(low);
  assign norm_inverse = gf16_inverse(norm);
  assign inverse = {gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)};

  // Back, with the affine transform
  assign out_byte = map_bits(inverse_in, MAP_OUT) ^ 8'h63;

endmodule
