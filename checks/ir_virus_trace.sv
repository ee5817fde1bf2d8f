module ir_virus_trace;
  ntd_tb bench ();

  string file;
  real from_ns;
  real to_ns;

  // trace only the virus window and stop at its end
  initial begin
    if ($value$plusargs("trace_file=%s", file)) begin
      void'($value$plusargs("trace_from_ns=%f", from_ns));
      void'($value$plusargs("trace_to_ns=%f", to_ns));
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars;
      #((to_ns - from_ns) * 1ns);
      $finish;
    end
  end
endmodule
