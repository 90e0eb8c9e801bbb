`timescale 1ns/1ps

// Top of the design, named by the run script
`ifndef CHECK_TOP
`define CHECK_TOP galaxite_ice
`endif

// Shifts a prepared stream into every scan input and records every scan output, with one clock running at a
// time: first clk for clk_cycles, then pclk for pclk_cycles. A chain that mixes clocks can't shift in either.
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk;
  logic pclk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [MAX_CYCLES];

  wire        ingress_ready;
  wire        egress_valid;
  wire [63:0] egress_data;
  wire [1:0]  egress_keep;
  wire        egress_first;
  wire        egress_last;
  wire        egress_error;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;

  // Shift mode: scan_en and test_mode high, both resets released, the other inputs held low
  `CHECK_TOP dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ingress_valid (1'b0),
    .ingress_ready (ingress_ready),
    .ingress_data  (64'd0),
    .ingress_keep  (2'b11),
    .ingress_first (1'b0),
    .ingress_last  (1'b0),
    .ingress_sa    (6'd0),
    .ingress_clear (1'b0),
    .egress_valid  (egress_valid),
    .egress_ready  (1'b0),
    .egress_data   (egress_data),
    .egress_keep   (egress_keep),
    .egress_first  (egress_first),
    .egress_last   (egress_last),
    .egress_error  (egress_error),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // One shift cycle: scan_in is set, scan_out is recorded as it stands before the edge, then the edge
  task automatic shift(input logic [CHAINS-1:0] value, input bit on_pclk, input int file);
    scan_in = value;
    #(HALF_PERIOD_NS / 2);
    $fwrite(file, "%b\n", scan_out);
    #(HALF_PERIOD_NS / 2);
    if (on_pclk)
      pclk = 1'b1;
    else
      clk = 1'b1;
    #HALF_PERIOD_NS;
    clk = 1'b0;
    pclk = 1'b0;
  endtask

  initial begin
    string stream_file;
    string observed_file;
    int clk_cycles;
    int pclk_cycles;
    int file;

    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("clk_cycles=%d", clk_cycles) || !$value$plusargs("pclk_cycles=%d", pclk_cycles))
      $fatal(1, "scan_shift_tb: +stream, +observed, +clk_cycles and +pclk_cycles are needed");
    if (clk_cycles + pclk_cycles > MAX_CYCLES)
      $fatal(1, "scan_shift_tb: %0d cycles, at most %0d", clk_cycles + pclk_cycles, MAX_CYCLES);
    $readmemb(stream_file, stream, 0, clk_cycles + pclk_cycles - 1);

    clk = 1'b0;
    pclk = 1'b0;
    scan_in = '0;
    file = $fopen(observed_file, "w");
    if (file == 0)
      $fatal(1, "scan_shift_tb: can't write %s", observed_file);
    #HALF_PERIOD_NS;

    for (int cycle = 0; cycle < clk_cycles; cycle++)
      shift(stream[cycle], 1'b0, file);
    for (int cycle = 0; cycle < pclk_cycles; cycle++)
      shift(stream[clk_cycles + cycle], 1'b1, file);

    $fclose(file);
    $display("scan_shift_tb: %0d clk and %0d pclk cycles shifted", clk_cycles, pclk_cycles);
    $finish;
  end
endmodule
