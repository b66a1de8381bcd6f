// Bench wrapper that writes every pin of the design and the BIST request to a VCD.
module trace_top;

  rglru_tb tb ();

  // BIST REQUEST
  // The pins show when the TAP starts BIST but not when the drain and the March end,
  // so the request that holds the core is traced beside them. mbist_ctrl is the same
  // in both releases.
  logic bist_req;

  assign bist_req = tb.dut.u_mbist_ctrl.bist_req;

  initial begin
    string name;
    if (!$value$plusargs("trace=%s", name)) begin
      name = "trace.vcd";
    end
    $dumpfile(name);
    $dumpvars(1, trace_top);
    $dumpvars(1, tb);
  end

endmodule
