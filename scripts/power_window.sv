// ============================================================================
// power_window.sv    testbench wrapper that dumps one power window
// ============================================================================

`timescale 1ns/1ps

module power_window;

  bajada_cm_tb bench ();

  string dump_file;
  real   from_ns;
  real   to_ns;

  // Without +power_vcd the bench runs to its own end, untraced
  initial begin
    if ($value$plusargs("power_vcd=%s", dump_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) ||
          !$value$plusargs("power_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("POWER FAIL window not given or empty");
        $fatal(1);
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER window %0.3f to %0.3f ns dumped", from_ns, to_ns);
      $finish;
    end
  end

endmodule
