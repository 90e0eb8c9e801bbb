// Frame descriptor queue between ingress and the framer, four entries
module header_queue #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  push_valid,
  input  logic [WIDTH-1:0]      push_data,
  input  logic [5:0]            push_sa,
  output logic                  push_room,

  output logic                  pop_valid,
  input  logic                  pop_ready,
  output logic [WIDTH-1:0]      pop_data,
  output logic [5:0]            pop_sa,

  output logic [3:0]            entry_valid,
  output logic [3:0][5:0]       entry_sa
);

  logic [3:0][WIDTH-1:0] entry_data;
  logic [1:0]            write_index;
  logic [1:0]            read_index;
  logic                  push;
  logic                  pop;

  assign push_room = ~&entry_valid;
  assign push = push_valid & push_room;
  assign pop = pop_valid & pop_ready;

  assign pop_valid = entry_valid[read_index];
  assign pop_data = entry_data[read_index];
  assign pop_sa = entry_sa[read_index];

  // entry storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_index] <= push_data;
      entry_sa[write_index] <= push_sa;
    end
  end

  // occupancy and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (push) begin
        entry_valid[write_index] <= 1'b1;
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        entry_valid[read_index] <= 1'b0;
        read_index <= read_index + 2'd1;
      end
    end
  end

endmodule
