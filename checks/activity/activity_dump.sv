// Switching activity of the block, from +activity_from_ns (default 0) to the end of the run
module activity_dump;

  string file_name;
  real from_ns;

  initial begin
    if (!$value$plusargs("activity_file=%s", file_name))
      file_name = "activity.saif";
    if (!$value$plusargs("activity_from_ns=%f", from_ns))
      from_ns = 0.0;
    #(from_ns);
    $display("ACTIVITY from %0.3f ns into %s", $realtime, file_name);
    $dumpfile(file_name);
    $dumpvars(0, galaxite_ice_tb.dut);
  end

  final
    $display("ACTIVITY to %0.3f ns", $realtime);

endmodule

bind galaxite_ice_tb activity_dump u_activity_dump ();
