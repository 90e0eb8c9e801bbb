// Parse decision of one window: token starts of the four positions and the next carry.
// The parse from each of the four possible first free positions is worked out from
// registered lengths alone, so the carry loop closes through one select.
module lz_advance #(
  parameter bit LAZY = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        window_valid,
  input  logic        window_first,
  input  logic [15:0] length,
  input  logic [3:0]  defer,
  input  logic [43:0] distance,
  output logic [3:0]  literal,
  output logic [3:0]  match,
  output logic [15:0] match_length,
  output logic [43:0] match_distance
);

  logic [3:0] take;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      take[i] = length[4*i +: 4] >= 4'd4 && !(LAZY && defer[i]);
    end
  end

  // parse from each first free position
  logic [3:0] start_literal [4];
  logic [3:0] start_match [4];
  logic [2:0] start_carry [4];

  logic [2:0] left;

  always_comb begin
    left = '0;
    for (int s = 0; s < 4; s++) begin
      left = '0;
      start_literal[s] = '0;
      start_match[s] = '0;
      for (int i = s; i < 4; i++) begin
        if (left != 3'd0) begin
          left = left - 3'd1;
        end else if (take[i]) begin
          start_match[s][i] = 1'b1;
          left = 3'(length[4*i +: 4] - 4'd1);
        end else begin
          start_literal[s][i] = 1'b1;
        end
      end
      start_carry[s] = left;
    end
  end

  // carry loop
  logic [2:0] carry;
  logic [2:0] carry_in;
  logic [2:0] carry_next;
  logic [3:0] literal_next;
  logic [3:0] match_next;

  always_comb begin
    carry_in = window_first ? 3'd0 : carry;
    if (carry_in[2]) begin
      literal_next = '0;
      match_next = '0;
      carry_next = {1'b0, carry_in[1:0]};
    end else begin
      literal_next = start_literal[carry_in[1:0]];
      match_next = start_match[carry_in[1:0]];
      carry_next = start_carry[carry_in[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry <= '0;
    end else if (advance && window_valid) begin
      carry <= carry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      literal <= literal_next;
      match <= match_next;
      match_length <= length;
      match_distance <= distance;
    end
  end

endmodule
