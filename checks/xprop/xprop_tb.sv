`timescale 1ns/1ps

// Top of the design, named by the run script
`ifndef CHECK_TOP
`define CHECK_TOP galaxite_ice
`endif

// Both resets for their minimum lengths from an unknown start, the table scrub, then idle inputs and one APB read
// of STATUS. Every control output is sampled at each falling edge of its clock from the end of the scrub on and
// must never be X or Z.
module xprop_tb;
  localparam real CLK_HALF_NS = 0.4545;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real RST_N_LOW_NS = 60.0;
  localparam int RST_N_LOW_CYCLES = 8;
  localparam int PRESETN_LOW_CYCLES = 4;
  localparam int SCRUB_WAIT_CYCLES = 200;
  localparam int IDLE_CYCLES = 400;
  localparam int READ_TIMEOUT_CYCLES = 32;
  localparam int TAIL_CYCLES = 50;
  localparam logic [11:0] STATUS_ADDRESS = 12'h108;
  localparam logic [31:0] STATUS_IDLE = 32'h0;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic [11:0] apb_paddr;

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
  wire [15:0] scan_out;

  `CHECK_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (1'b0),
    .ingress_ready (ingress_ready),
    .ingress_data  (64'd0),
    .ingress_keep  (2'b00),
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
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #CLK_HALF_NS clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #PCLK_PHASE_NS;
    forever #PCLK_HALF_NS pclk = ~pclk;
  end

  // X and Z samples of the control outputs
  bit checking;
  int unknown_samples;
  int clk_samples;
  int pclk_samples;
  string first_unknown;
  int unknown_by_output [string];

  function automatic void sample(string name, logic [1:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (unknown_samples == 0)
          first_unknown = $sformatf("%s bit %0d = %b at %0.3f ns", name, bit_index, value[bit_index], $realtime);
        unknown_samples++;
        unknown_by_output[name]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      sample("ingress_ready", {1'b0, ingress_ready}, 1);
      sample("egress_valid", {1'b0, egress_valid}, 1);
      sample("egress_first", {1'b0, egress_first}, 1);
      sample("egress_last", {1'b0, egress_last}, 1);
      sample("egress_keep", egress_keep, 2);
      sample("egress_error", {1'b0, egress_error}, 1);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_samples++;
      sample("apb_pready", {1'b0, apb_pready}, 1);
      sample("apb_pslverr", {1'b0, apb_pslverr}, 1);
      sample("apb_irq", {1'b0, apb_irq}, 1);
    end
  end

  int clk_edges_in_reset;
  always @(posedge clk) begin
    if (!rst_n)
      clk_edges_in_reset++;
  end

  initial begin
    bit read_done;
    logic [31:0] read_data;
    logic read_error;
    int failures;

    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'd0;

    // Resets for their minimum lengths
    fork
      begin
        #RST_N_LOW_NS;
        while (clk_edges_in_reset < RST_N_LOW_CYCLES)
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PRESETN_LOW_CYCLES) @(posedge pclk);
        #1.0;
        presetn = 1'b1;
      end
    join
    $display("xprop_tb: rst_n released at %0.3f ns after %0d clk edges, presetn after %0d pclk edges", $realtime,
             clk_edges_in_reset, PRESETN_LOW_CYCLES);

    // Table scrub, then idle
    repeat (SCRUB_WAIT_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // One read of STATUS
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_paddr = STATUS_ADDRESS;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < READ_TIMEOUT_CYCLES && !read_done; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        read_done = 1'b1;
        read_data = apb_prdata;
        read_error = apb_pslverr;
      end
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'd0;
    repeat (TAIL_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("xprop_tb: %0d clk and %0d pclk samples, %0d unknown", clk_samples, pclk_samples, unknown_samples);
    if (unknown_samples != 0) begin
      $display("xprop_tb: first unknown output %s", first_unknown);
      foreach (unknown_by_output[name])
        $display("xprop_tb: %s unknown in %0d samples", name, unknown_by_output[name]);
      failures++;
    end
    if (!read_done) begin
      $display("xprop_tb: the STATUS read got no apb_pready in %0d pclk cycles", READ_TIMEOUT_CYCLES);
      failures++;
    end else begin
      $display("xprop_tb: STATUS read %h, apb_pslverr %b", read_data, read_error);
      if (read_data !== STATUS_IDLE || read_error !== 1'b0) begin
        $display("xprop_tb: STATUS must read %h without error", STATUS_IDLE);
        failures++;
      end
    end
    if (failures != 0)
      $error("xprop_tb: FAIL");
    else
      $display("xprop_tb: PASS");
    $finish;
  end
endmodule
