// Gate-level activity window

`timescale 1ns / 1ps

module gate_activity_tb;

  localparam real PROGRESS_NS = 5000.0;

  real   open_ns;
  real   close_ns;
  string saif;

  plt_search_tb bench ();

  // Report the simulated time now and then
  initial begin
    forever begin
      #(PROGRESS_NS);
      $display("gate_activity: %0.0f ns simulated", $realtime);
      $fflush();
    end
  end

  // Count from open_ns to close_ns, then stop the bench. Without the plusargs the bench runs to its own end.
  initial begin
    if ($value$plusargs("activity_open_ns=%f", open_ns) && $value$plusargs("activity_close_ns=%f", close_ns)
        && $value$plusargs("activity_saif=%s", saif)) begin
      #(open_ns);
      $dumpfile(saif);
      $dumpvars;
      $display("gate_activity: counting from %0.3f ns", $realtime);
      $fflush();
      #(close_ns - open_ns);
      $display("gate_activity: counting stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
