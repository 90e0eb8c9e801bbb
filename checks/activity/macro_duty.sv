// Cycles in which each SRAM port is read or written, counted at the rising edge of its clock. A port counts over
// the whole run and over a steady window: by default from the 5th frame's first ingress word to the 21st's, as
// the workload's rate figure is taken, or from +duty_from_ns to +duty_to_ns where both are given.

package macro_duty_pkg;
  bit in_window;
endpackage

// Steady window, from the frame starts taken at ingress or from the run's time
module macro_duty_window (
  input clk,
  input ingress_valid,
  input ingress_ready,
  input ingress_first
);

  int frame_starts;
  real from_ns;
  real to_ns;
  bit by_time;

  initial begin
    frame_starts = 0;
    by_time = $value$plusargs("duty_from_ns=%f", from_ns) && $value$plusargs("duty_to_ns=%f", to_ns);
    macro_duty_pkg::in_window = 1'b0;
  end

  // The flag is changed after the edge, so every port sees it as it stood before the edge
  always @(posedge clk) begin
    if (ingress_valid === 1'b1 && ingress_ready === 1'b1 && ingress_first === 1'b1)
      frame_starts <= frame_starts + 1;
  end

  always @(negedge clk) begin
    if (by_time)
      macro_duty_pkg::in_window <= $realtime >= from_ns && $realtime < to_ns;
    else
      macro_duty_pkg::in_window <= frame_starts >= 5 && frame_starts < 21;
  end

endmodule

// One port: the cycles of the run and those in which the port is accessed
module macro_duty_port #(
  parameter string MACRO = "fakeram_256x128",
  parameter string PORT = "read"
) (
  input clk,
  input access
);

  longint cycles;
  longint accessed;
  longint window_cycles;
  longint window_accessed;

  initial begin
    cycles = 0;
    accessed = 0;
    window_cycles = 0;
    window_accessed = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    accessed <= accessed + (access === 1'b1);
    if (macro_duty_pkg::in_window) begin
      window_cycles <= window_cycles + 1;
      window_accessed <= window_accessed + (access === 1'b1);
    end
  end

  final
    $display("DUTY %m %s %s %0d %0d %0d %0d", MACRO, PORT, accessed, cycles, window_accessed, window_cycles);

endmodule

bind galaxite_ice macro_duty_window u_duty_window (
  .clk           (clk),
  .ingress_valid (ingress_valid),
  .ingress_ready (ingress_ready),
  .ingress_first (ingress_first)
);

bind fakeram_256x128 macro_duty_port #(.MACRO("fakeram_256x128"), .PORT("read"))
  u_duty_read (.clk(clk), .access(ce_in & ~we_in));
bind fakeram_256x128 macro_duty_port #(.MACRO("fakeram_256x128"), .PORT("write"))
  u_duty_write (.clk(clk), .access(ce_in & we_in));
bind fakeregfile_128x64 macro_duty_port #(.MACRO("fakeregfile_128x64"), .PORT("read"))
  u_duty_read (.clk(rclk), .access(ren_in));
bind fakeregfile_128x64 macro_duty_port #(.MACRO("fakeregfile_128x64"), .PORT("write"))
  u_duty_write (.clk(wclk), .access(wen_in));
