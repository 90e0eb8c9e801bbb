// Reset cases of the register crossing: presetn and rst_n land at every offset
// of a command write, also with a master that holds its access through
// presetn, and each command must run at most once and no access may hang.
`timescale 1ns / 1ps

module apb_regs_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // The core clock is 909 ps, or slower with +clk_ns= to hold the acknowledge
  // up past the next access
  realtime clk_half = 0.4545;

  initial begin
    real clk_ns;
    if ($value$plusargs("clk_ns=%f", clk_ns)) begin
      clk_half = clk_ns / 2.0;
    end
  end

  always #(clk_half) clk = !clk;
  always #5.0 pclk = !pclk;

  logic        core_hold;
  logic        core_rst;
  logic        apb_hold;
  logic        apb_rst;
  logic        core_rst_n_pclk;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic         ctrl_compress_en;
  logic [7:0]   ctrl_margin;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_sa;
  logic [31:0]  cmd_spi;
  logic [31:0]  cmd_salt;
  logic [31:0]  cmd_seq;
  logic         cmd_done = 1'b0;
  logic         cmd_refused = 1'b0;
  logic         kw_valid;
  logic         kw_ready = 1'b0;
  logic [5:0]   kw_sa;
  logic [3:0]   kw_row;
  logic [127:0] kw_data;
  logic [5:0]   seq_rd_sa;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .hold      (core_hold),
    .rst       (core_rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .hold      (apb_hold),
    .rst       (apb_rst)
  );

  sync_2ff u_core_reset_pclk (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_rst_n_pclk)
  );

  apb_regs dut (
    .pclk                  (pclk),
    .apb_hold              (apb_hold),
    .apb_rst               (apb_rst),
    .core_rst_seen_in_pclk (!core_rst_n_pclk),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .apb_irq               (apb_irq),
    .clk                   (clk),
    .core_hold             (core_hold),
    .core_rst              (core_rst),
    .ctrl_compress_en      (ctrl_compress_en),
    .ctrl_margin           (ctrl_margin),
    .cmd_valid             (cmd_valid),
    .cmd_op                (cmd_op),
    .cmd_sa                (cmd_sa),
    .cmd_spi               (cmd_spi),
    .cmd_salt              (cmd_salt),
    .cmd_seq               (cmd_seq),
    .cmd_done              (cmd_done),
    .cmd_refused           (cmd_refused),
    .kw_valid              (kw_valid),
    .kw_ready              (kw_ready),
    .kw_sa                 (kw_sa),
    .kw_row                (kw_row),
    .kw_data               (kw_data),
    .busy                  (64'd0),
    .armed                 (64'd0),
    .exhausted             (64'd0),
    .seq_rd_sa             (seq_rd_sa),
    .seq_rd_data           ({26'd0, seq_rd_sa}),
    .scrub_busy            (1'b0),
    .frames_in_flight      (4'd0),
    .frame_in              (1'b0),
    .ev_encrypted          (1'b0),
    .ev_compressed         (1'b0),
    .ev_clear              (1'b0),
    .ev_crc_error          (1'b0),
    .ev_drop_format        (1'b0),
    .ev_drop_sa            (1'b0),
    .ev_exhausted          (1'b0)
  );

  int errors = 0;
  int commands_run = 0;
  int key_rows = 0;

  int response_cycles = 2;

  // Command responder; a slow one keeps the acknowledge up past a short presetn
  always @(posedge clk) begin
    cmd_done <= 1'b0;
    if (cmd_valid) begin
      commands_run <= commands_run + 1;
      repeat (response_cycles) @(posedge clk);
      cmd_done <= 1'b1;
      cmd_refused <= 1'b0;
    end
  end

  always @(posedge clk) begin
    kw_ready <= kw_valid && !kw_ready;
    if (kw_valid && kw_ready) begin
      key_rows <= key_rows + 1;
    end
  end

  // Watchdog
  initial begin
    #2ms;
    $display("APB FAIL: watchdog");
    $finish;
  end

  // One access; returns 0 when the master gave up after a reset of its own
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic ended);
    int cycles = 0;
    ended = 1'b0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        ended = 1'b1;
        break;
      end
      if (!presetn) break;
      cycles++;
      if (cycles > 100 + int'((response_cycles + 20) * clk_half / 5.0)) begin
        $display("APB FAIL: access to %03h hung", addr);
        errors++;
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One access from a master outside the APB reset, whose setup phase starts
  // six pclk edges in. presetn falls at reset_ns and lasts five pclk cycles,
  // and the access waits through it. setup_edge is the edge of presetn at
  // which the setup phase was sampled, 0 when presetn was high then.
  int presetn_edges = 0;

  always @(posedge pclk) begin
    presetn_edges <= presetn ? 0 : presetn_edges + 1;
  end

  task automatic apb_access_held(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                 input real reset_ns, output logic [31:0] rdata, output logic error,
                                 output logic ended, output int setup_edge);
    int cycles = 0;
    ended = 1'b0;
    @(posedge pclk);
    #1;
    fork
      begin
        #(reset_ns);
        presetn = 1'b0;
        repeat (5) @(posedge pclk);
        #2;
        presetn = 1'b1;
      end
      begin
        repeat (6) @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = wdata;
        @(posedge pclk);
        setup_edge = presetn ? 0 : presetn_edges + 1;
        #1;
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (apb_pready) begin
            ended = 1'b1;
            break;
          end
          cycles++;
          if (cycles > 100 + int'((response_cycles + 20) * clk_half / 5.0)) begin
            break;
          end
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
  endtask

  task automatic check_alive(input string when);
    logic [31:0] rdata;
    logic error;
    logic ended;
    apb_access(1'b0, 12'h100, 32'd0, rdata, error, ended);
    if (!ended || error || rdata[15:0] !== ctrl_expected()) begin
      $display("APB FAIL: CTRL read %s gave %08h, error %b, ended %b", when, rdata, error, ended);
      errors++;
    end
  endtask

  function automatic logic [15:0] ctrl_expected();
    return {ctrl_margin, 7'd0, ctrl_compress_en};
  endfunction

  initial begin
    logic [31:0] rdata;
    logic error;
    logic ended;
    int runs_before;

    repeat (6) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    check_alive("after reset");

    // Back-to-back write and read, each answer its own
    for (int margin = 1; margin < 20; margin++) begin
      apb_access(1'b1, 12'h100, {16'd0, 8'(margin), 8'd1}, rdata, error, ended);
      apb_access(1'b0, 12'h100, 32'd0, rdata, error, ended);
      if (rdata !== {16'd0, 8'(margin), 8'd1} || error) begin
        $display("APB FAIL: CTRL reads %08h after writing margin %0d", rdata, margin);
        errors++;
      end
    end

    // presetn at every offset of a command write
    for (int offset = 0; offset < 280; offset += 3) begin
      response_cycles = (offset < 140) ? 2 : 150;
      runs_before = commands_run;
      fork
        apb_access(1'b1, 12'h104, 32'h0000_0502, rdata, error, ended);
        begin
          #((offset % 140) * 1.0 + 12.0);
          presetn = 1'b0;
          repeat (5) @(posedge pclk);
          presetn = 1'b1;
        end
      join
      repeat (3) @(posedge pclk);
      check_alive($sformatf("after presetn at %0d ns", offset));
      if (commands_run - runs_before > 1) begin
        $display("APB FAIL: presetn at %0d ns ran the command %0d times", offset, commands_run - runs_before);
        errors++;
      end
    end

    // An access that waits through presetn, with the reset at every offset
    // from before its setup phase to late in its crossing. It must end, run
    // at most once, and run normally when its setup phase came after the
    // APB side had stopped taking accesses (the fourth edge of presetn on).
    response_cycles = 2;
    for (int offset = 0; offset < 200; offset += 3) begin
      int setup_edge;
      logic write;
      write = (offset % 2) == 0;
      runs_before = commands_run;
      apb_access_held(write, write ? 12'h104 : 12'h100, 32'h0000_0502, 2.0 + offset * 1.0,
                      rdata, error, ended, setup_edge);
      repeat (3) @(posedge pclk);
      if (!ended) begin
        $display("APB FAIL: %s held through presetn at %0d ns never ended (setup at presetn edge %0d)",
                 write ? "command" : "CTRL read", offset + 2, setup_edge);
        errors++;
      end else if (write && commands_run - runs_before > 1) begin
        $display("APB FAIL: command held through presetn at %0d ns ran %0d times", offset + 2,
                 commands_run - runs_before);
        errors++;
      end else if (write && !error && commands_run - runs_before != 1) begin
        $display("APB FAIL: command held through presetn at %0d ns ended without error but ran %0d times",
                 offset + 2, commands_run - runs_before);
        errors++;
      end else if (!write && !error && rdata[15:0] !== ctrl_expected()) begin
        $display("APB FAIL: CTRL read held through presetn at %0d ns gave %08h", offset + 2, rdata);
        errors++;
      end else if (setup_edge >= 4 && error) begin
        $display("APB FAIL: %s with its setup at presetn edge %0d ended with pslverr",
                 write ? "command" : "CTRL read", setup_edge);
        errors++;
      end
      check_alive($sformatf("after an access held through presetn at %0d ns", offset + 2));
    end

    // rst_n at every offset of a key row write
    response_cycles = 2;
    for (int offset = 0; offset < 140; offset += 3) begin
      fork
        begin
          apb_access(1'b1, 12'h104, 32'h0003_0500, rdata, error, ended);
          if (!ended) begin
            $display("APB FAIL: key row write cut by rst_n at %0d ns never ended", offset);
            errors++;
          end
        end
        begin
          #(offset * 1.0 + 12.0);
          rst_n = 1'b0;
          #(45.0 + 16.0 * clk_half);
          rst_n = 1'b1;
        end
      join
      repeat (4) @(posedge pclk);
      check_alive($sformatf("after rst_n at %0d ns", offset));
    end

    // Core access in core reset ends at once with an error
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    apb_access(1'b0, 12'h140, 32'd0, rdata, error, ended);
    if (!ended || !error || rdata !== 32'd0) begin
      $display("APB FAIL: read in core reset gave %08h, error %b", rdata, error);
      errors++;
    end
    apb_access(1'b0, 12'h000, 32'd0, rdata, error, ended);
    if (error || rdata !== 32'h4749_4345) begin
      $display("APB FAIL: ID in core reset gave %08h, error %b", rdata, error);
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    check_alive("at the end");

    $display("commands run %0d, key rows %0d", commands_run, key_rows);
    if (errors == 0) begin
      $display("APB PASS");
    end else begin
      $display("APB FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
