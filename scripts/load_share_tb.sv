// Workload window dump

module load_share_tb;

  plt_search_tb bench ();

  // Dump the design over the window only
  initial begin
    real from_ns;
    real to_ns;
    string dump_file;
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", dump_file)) begin
      #(from_ns);
      $display("load_share_tb: dump from %0.1f ns", $realtime);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("load_share_tb: dump to %0.1f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
