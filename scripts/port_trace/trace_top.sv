// Bench wrapper that writes the bench's own signals, and so every pin of the design, to a VCD.
module trace_top;

  rglru_tb tb ();

  initial begin
    string name;
    if (!$value$plusargs("trace=%s", name)) begin
      name = "trace.vcd";
    end
    $dumpfile(name);
    $dumpvars(1, tb);
  end

endmodule
