// =============================================================================
// power_trace_tb.sv
// Testbench wrapper that records one activity window
// =============================================================================

`timescale 1ns/1ps

module power_trace_tb;

  `BENCH_TOP bench ();

  real   from_ns;
  real   to_ns;
  string file;

  // Without a window the testbench runs as it is. A window may end with the
  // testbench's own finish at the same time.
  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)
        && $value$plusargs("trace_file=%s", file)) begin
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("TRACE %s from %0.3f ns to %0.3f ns", file, from_ns, to_ns);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
