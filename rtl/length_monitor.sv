// Compressed length of the frame so far, and the choice between compressed and raw copy.
module length_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        event_valid,
  input  logic        event_last,
  input  logic [3:0]  event_bytes,
  input  logic [11:0] payload_len,
  input  logic [7:0]  ctrl_margin,
  input  logic        ctrl_compress_en,
  output logic [11:0] copy_len,
  output logic        compressed
);

  logic [11:0] total;
  logic [12:0] with_margin;

  assign copy_len = total + {8'd0, event_bytes};
  assign with_margin = {1'b0, copy_len} + {5'd0, ctrl_margin};
  assign compressed = ctrl_compress_en && copy_len <= 12'd2048 && with_margin <= {1'b0, payload_len};

  always_ff @(posedge clk) begin
    if (rst) begin
      total <= '0;
    end else if (advance && event_valid) begin
      total <= event_last ? 12'd0 : copy_len;
    end
  end

endmodule
