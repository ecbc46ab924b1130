module power_window;

  real from_ns;
  real to_ns;
  string saif;

  // the SAIF of one window, after which the run ends
  initial
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_saif=%s", saif)) begin
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, fuling_tcc_tb.dut);
      #(to_ns - from_ns);
      $finish;
    end

endmodule

bind fuling_tcc_tb power_window u_power_window ();
