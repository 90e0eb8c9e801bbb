// Simulation model of the two-port 128x64 register file macro
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  reg [63:0] mem [0:127];

  // Read, held until the next read
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Write, bit by bit under the mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Checks of how the design uses the macro. They arm once both enables have been low for QUIET_PERIODS clock
  // periods (+period_ns), as a core reset holds them, so a random start is judged only after reset. A run that
  // ends unarmed fails. Scan shift clocks every port whatever its enable, and turns them off (+no_macro_checks).
  localparam integer QUIET_PERIODS = 32;

  real       period_ns = 0.0;
  reg        checks_on = 1'b0;
  reg        armed = 1'b0;
  reg        quiet = 1'b0;
  real       quiet_start = 0.0;
  real       read_time = -1.0;
  real       write_time = -1.0;
  reg        read_on = 1'b0;
  reg        write_on = 1'b0;
  reg  [6:0] read_row = 7'd0;
  reg  [6:0] write_row = 7'd0;
  reg        read_flagged = 1'b0;
  reg        write_flagged = 1'b0;
  reg        row_flagged = 1'b0;

  // Arming, sampled once a period until it happens
  initial begin
    if ($test$plusargs("no_macro_checks")) begin
      checks_on = 1'b0;
    end else if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("%m: no +period_ns, so the macro checks can't arm");
    end else begin
      checks_on = 1'b1;
      while (!armed) begin
        #(period_ns);
        if (ren_in === 1'b0 && wen_in === 1'b0) begin
          if (!quiet) begin
            quiet = 1'b1;
            quiet_start = $realtime;
          end else if ($realtime - quiet_start >= QUIET_PERIODS * period_ns) begin
            armed = 1'b1;
          end
        end else begin
          quiet = 1'b0;
        end
      end
      $display("%m: checks armed at %0.3f ns", $realtime);
    end
  end

  // An enable that rises between two samples ends the quiet stretch
  always @(ren_in or wen_in) begin
    if (ren_in !== 1'b0 || wen_in !== 1'b0)
      quiet = 1'b0;
  end

  // Edges without the enable, and one row read and written in one cycle, which is both clocks rising together
  always @(posedge rclk) begin
    read_time = $realtime;
    read_on = ren_in === 1'b1;
    read_row = raddr_in;
    if (armed && !read_on && !read_flagged) begin
      read_flagged = 1'b1;
      $error("%m: rclk rose with ren_in %b", ren_in);
    end
    if (armed && read_on && write_on && write_time == read_time && read_row === write_row && !row_flagged) begin
      row_flagged = 1'b1;
      $error("%m: read and write of row %0d in one cycle", read_row);
    end
  end

  always @(posedge wclk) begin
    write_time = $realtime;
    write_on = wen_in === 1'b1;
    write_row = waddr_in;
    if (armed && !write_on && !write_flagged) begin
      write_flagged = 1'b1;
      $error("%m: wclk rose with wen_in %b", wen_in);
    end
    if (armed && read_on && write_on && write_time == read_time && read_row === write_row && !row_flagged) begin
      row_flagged = 1'b1;
      $error("%m: read and write of row %0d in one cycle", write_row);
    end
  end

  final begin
    if (checks_on && !armed)
      $error("%m: macro checks never armed, ren_in and wen_in were never low together for %0d periods",
             QUIET_PERIODS);
  end

endmodule
