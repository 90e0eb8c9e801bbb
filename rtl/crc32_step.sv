// CRC-32 (IEEE 802.3, reflected) over BYTES bytes, byte 0 in the top bits
module crc32_step #(
  parameter int BYTES = 8
) (
  input  logic [31:0]        crc_in,
  input  logic [8*BYTES-1:0] data,
  output logic [31:0]        crc_out
);

  always_comb begin
    logic [31:0] state;
    state = crc_in;
    for (int byte_index = 0; byte_index < BYTES; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (state[0] ^ data[8*(BYTES-1-byte_index) + bit_index]) begin
          state = (state >> 1) ^ 32'hEDB88320;
        end else begin
          state = state >> 1;
        end
      end
    end
    crc_out = state;
  end

endmodule
