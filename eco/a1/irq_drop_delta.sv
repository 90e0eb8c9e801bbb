// Drop interrupt of A1 and B1 at the base's register boundary: the logic that the RTL patch adds to apb_regs,
// written over the nets that the base already has. core_run is a net of the core reset tree that is high out of
// reset. Registers give their QN nets (the _n inputs), the two new
// status and enable registers are spare flip-flops, and irq_line and core_rdata[1] keep their old next-state nets,
// to which the new terms are joined. The access decode comes from joins.svh, which takes each term from the base
// where the base has it (a _join input) and decodes the rest from the registers.
module irq_drop_delta (
  input  logic       core_run,
  input  logic [2:0] core_state_n,
  input  logic       core_write_n,
  input  logic [9:0] core_word_n,
  input  logic       core_wdata1_n,
  input  logic       drop_format_n,
  input  logic       drop_sa_n,
  input  logic       drop_status_n,
  input  logic       drop_enable_n,
  input  logic       line_base,
  input  logic       rdata1_base,
  input  logic       exec_join,
  input  logic       word_high_join,
  input  logic       is_status_join,
  input  logic       is_enable_join,
  input  logic       wr_status_join,
  input  logic       wr_enable_join,
  input  logic       rd_status_join,
  input  logic       rd_enable_join,
  input  logic       rdata1_input,
  input  logic       line_in_0,
  input  logic       line_in_1,
  output logic       drop_status_d,
  output logic       drop_enable_d,
  output logic       line_d,
  output logic       rdata1_d,
  output logic       rdata1_input_d,
  output logic       line_in_0_d,
  output logic       line_in_1_d
);

  localparam logic [2:0] CORE_EXEC = 3'd1;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h043;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h044;

  logic exec;
  logic word_high;
  logic is_status;
  logic is_enable;
  logic wr_status;
  logic wr_enable;
  logic rd_status;
  logic rd_enable;
  logic drop_status;
  logic drop_enable;
  logic rdata1_term;

`include "joins.svh"

  assign drop_status = !drop_status_n;
  assign drop_enable = !drop_enable_n;

  // Set by either drop, which wins over a clear written in the same cycle
  assign drop_status_d = core_run && (!drop_format_n || !drop_sa_n || (drop_status && !(wr_status && !core_wdata1_n)));
  assign drop_enable_d = core_run && (wr_enable ? !core_wdata1_n : drop_enable);

  // The base's next states are 0 wherever these terms are 1: its irq_line takes bit 0 alone, and its read data
  // bit 1 is 0 at both addresses. joins.svh joins the read term at the flip-flop (rdata1_d) or into the gate
  // before it (rdata1_input_d).
  // The gate that joins each old next state is written out, so that it takes a spare beside the flip-flop or the
  // gate that it feeds, and the old net keeps its short wire.
  // joins.svh also joins the irq_line term, into the gate before the flip-flop or at it.
  logic line_term_n;
  logic line_either;
  logic rdata1_term_n;
  assign rdata1_term = (rd_status && drop_status) || (rd_enable && drop_enable);
  assign rdata1_term_n = !rdata1_term;

endmodule
