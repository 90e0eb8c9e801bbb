// Simulation model of the single-port 256x128 SRAM macro
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  timeunit 1ns;
  timeprecision 1ps;

  reg [127:0] mem [0:255];

  // A write leaves the read data as it was
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

  // Check of how the design uses the macro: clocked only while ce_in is high. It arms once ce_in has been low for
  // QUIET_PERIODS clock periods (+period_ns), as a core reset holds it, so a random start is judged only after
  // reset. A run that ends unarmed fails. Scan shift clocks the macro whatever ce_in, and turns it off
  // (+no_macro_checks).
  localparam integer QUIET_PERIODS = 32;

  real period_ns = 0.0;
  reg  checks_on = 1'b0;
  reg  armed = 1'b0;
  reg  quiet = 1'b0;
  real quiet_start = 0.0;
  reg  flagged = 1'b0;

  // Arming, sampled once a period until it happens
  initial begin
    if ($test$plusargs("no_macro_checks")) begin
      checks_on = 1'b0;
    end else if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("%m: no +period_ns, so the macro check can't arm");
    end else begin
      checks_on = 1'b1;
      while (!armed) begin
        #(period_ns);
        if (ce_in === 1'b0) begin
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

  // A rise between two samples ends the quiet stretch
  always @(ce_in) begin
    if (ce_in !== 1'b0)
      quiet = 1'b0;
  end

  // Edges without the enable
  always @(posedge clk) begin
    if (armed && ce_in !== 1'b1 && !flagged) begin
      flagged = 1'b1;
      $error("%m: clk rose with ce_in %b", ce_in);
    end
  end

  final begin
    if (checks_on && !armed)
      $error("%m: macro check never armed, ce_in was never low for %0d periods", QUIET_PERIODS);
  end

endmodule
