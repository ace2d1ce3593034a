// Runs the top-level bench and records the activity of dut between two times
module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  frf_tb bench ();

  real from_ns;
  real to_ns;
  string activity_file;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("POWER WINDOW FAIL: +activity needs +from_ns and +to_ns with from_ns < to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
