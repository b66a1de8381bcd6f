diff -ru a/tb/ahb_master.sv d/tb/ahb_master.sv
--- a/tb/ahb_master.sv	2026-12-26 12:58:28.835518353 +0000
+++ d/tb/ahb_master.sv	2026-12-26 14:39:31.936119029 +0000
@@ -24,11 +24,13 @@
   int unsigned last_start;            // hclk cycle of the last address phase
   int unsigned last_end;              // hclk cycle at which the last data phase ended
   int          last_waits;            // cycles with hreadyout low in the last data phase
+  realtime     last_start_time;       // hclk edge that ended the last single transfer's address phase
 
   initial begin
     judge = 0;
     busy = 0;
     hcycle = 0;
+    last_start_time = 0;
     idle();
     hwdata = 0;
   end
@@ -132,6 +134,7 @@
       return;
     end
     last_start = hcycle;
+    last_start_time = $realtime;
     #(DRIVE_DELAY);
     idle();
     hwdata = wdata;
@@ -228,4 +231,83 @@
     judge = on;
   endfunction
 
+  // RELEASE 1.4: DATA PHASE OF EVERY DECAY_DATA WRITE
+  // A monitor of the bus, apart from the transfer tasks, times the data phase of every
+  // DECAY_DATA write as the interface counts it: hclk cycles from the first cycle after the
+  // address phase up to and including the one at whose end hreadyout is sampled high (1 with
+  // no wait state; an ERROR ends in its second cycle). It is held against DECAY_PHASE_MAX, or
+  // DECAY_PHASE_MAX_BIST if the bench had BIST started (bist_bound, kept by the bench from a
+  // start until the ports have been open for a while) at its start or its end. The interface
+  // bounds a transfer with neither reset asserted during it: a write whose data phase begins
+  // less than 50 ns after a fall of rst_n, or during which rst_n falls, is counted apart and
+  // not judged, and one that hresetn cuts is dropped.
+  bit          bist_bound;
+  realtime     core_reset_fall;       // last fall of rst_n, from the bench
+  bit          watch_on;
+  int          watch_cycles;
+  bit          watch_bist;
+  realtime     watch_start;
+  string       watch_text;
+  int          decay_phases [2];      // judged, without and with BIST
+  int          longest_decay_phase [2];
+  int          decay_phases_reset;    // beside a fall of rst_n, not judged
+
+  initial begin
+    bist_bound = 0;
+    core_reset_fall = 0;
+    watch_on = 0;
+    decay_phases = '{0, 0};
+    longest_decay_phase = '{0, 0};
+    decay_phases_reset = 0;
+  end
+
+  always @(posedge hclk) begin
+    if (!hresetn)
+      watch_on = 0;
+    else begin
+      if (watch_on) begin
+        watch_cycles++;
+        watch_bist |= bist_bound;
+        // Still waiting past the bound fails at once, not only when the phase ends
+        if (hready !== 1'b1 && judge && core_reset_fall <= watch_start - 50ns
+            && watch_cycles + 1 > (watch_bist ? DECAY_PHASE_MAX_BIST : DECAY_PHASE_MAX))
+          fail($sformatf("DECAY_DATA write still waiting after %0d hclk cycles of its data phase, over the bound of %0d %s",
+                         watch_cycles, watch_bist ? DECAY_PHASE_MAX_BIST : DECAY_PHASE_MAX,
+                         watch_bist ? $sformatf("with BIST") : $sformatf("without BIST")));
+        if (hready === 1'b1) begin
+          watch_on = 0;
+          if (core_reset_fall > watch_start - 50ns)
+            decay_phases_reset++;
+          else begin
+            decay_phases[watch_bist]++;
+            if (watch_cycles > longest_decay_phase[watch_bist])
+              longest_decay_phase[watch_bist] = watch_cycles;
+            if (judge && watch_cycles > (watch_bist ? DECAY_PHASE_MAX_BIST : DECAY_PHASE_MAX)) begin
+              watch_text = hresp === 1'b1 ? $sformatf("ERROR") : $sformatf("OKAY");
+              if (watch_bist)
+                watch_text = $sformatf("%s after a data phase of %0d hclk cycles, over the bound of %0d with BIST",
+                                       watch_text, watch_cycles, DECAY_PHASE_MAX_BIST);
+              else
+                watch_text = $sformatf("%s after a data phase of %0d hclk cycles, over the bound of %0d without BIST",
+                                       watch_text, watch_cycles, DECAY_PHASE_MAX);
+              fail({"DECAY_DATA write answered ", watch_text});
+            end
+          end
+        end
+      end
+      if (hready === 1'b1 && hsel === 1'b1 && htrans === 2'b10 && hwrite === 1'b1 && haddr == ADDR_DECAY_DATA) begin
+        watch_on = 1;
+        watch_cycles = 0;
+        watch_bist = bist_bound;
+        watch_start = $realtime;
+      end
+    end
+  end
+
+  function automatic void report_decay_phases();
+    $display("ahb: DECAY_DATA data phases: %0d without BIST (longest %0d, bound %0d), %0d with BIST (longest %0d, bound %0d), %0d beside a fall of rst_n (not judged)",
+             decay_phases[0], longest_decay_phase[0], DECAY_PHASE_MAX, decay_phases[1], longest_decay_phase[1],
+             DECAY_PHASE_MAX_BIST, decay_phases_reset);
+  endfunction
+
 endmodule
diff -ru a/tb/bench_pkg.sv d/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv	2026-12-26 12:58:28.835518353 +0000
+++ d/tb/bench_pkg.sv	2026-12-26 13:22:04.371534867 +0000
@@ -29,7 +29,16 @@
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h2A1F_1001;  // version field 2 from release 1.2
+  localparam logic [31:0] IDCODE_VALUE = 32'h3A1F_1001;  // version field 3 from release 1.4
+
+  // RELEASE 1.4: LONGEST DATA PHASE OF A DECAY_DATA WRITE
+  // hclk cycles from the first cycle after the address phase up to and including the cycle at
+  // whose end hreadyout is sampled high (a transfer with no wait state takes 1), with neither
+  // reset asserted during the transfer (interface, Decay writes)
+  localparam int DECAY_PHASE_MAX = 19;           // without BIST
+  localparam int DECAY_PHASE_MAX_BIST = 20;      // with BIST, its drain included
+  localparam int DECAY_PHASE_REFUSED = 11;       // a write first seen while BIST is busy (ERROR)
+  localparam int CLEAR_PHASE_MAX = 10;           // a STATUS write that sends a clear
 
   // RING COMMANDS
   localparam logic [1:0] KV_WRITE = 2'd0;
diff -ru a/tb/op_agent.sv d/tb/op_agent.sv
--- a/tb/op_agent.sv	2026-12-26 12:58:28.835518353 +0000
+++ d/tb/op_agent.sv	2026-12-26 13:22:34.609195469 +0000
@@ -624,6 +624,21 @@
     last_closed = 0;
   endfunction
 
+  // Release 1.4: rst_n ended a BIST run at an unknown point of March C-, which may have
+  // cleared any number of words; every state and decay word is unknown until written again
+  function automatic void forget_all();
+    for (int s = 0; s < SEQS; s++)
+      for (int g = 0; g < GROUPS; g++)
+        word_known[s][g] = 0;
+    for (int p = 0; p < PARTS; p++)
+      for (int c = 0; c < CHANS; c++) begin
+        decay_known[p][c] = 0;
+        decay_open[p][c] = 0;
+      end
+    run_open = 0;
+    last_closed = 0;
+  endfunction
+
   // Called a few cycles after rst_n falls: beats in flight are lost and
   // write-backs near the reset may or may not have landed.
   task automatic core_reset_flush();
diff -ru a/tb/rglru_tb.sv d/tb/rglru_tb.sv
--- a/tb/rglru_tb.sv	2026-12-26 12:58:28.835518353 +0000
+++ d/tb/rglru_tb.sv	2026-12-26 14:34:21.168495797 +0000
@@ -13,6 +13,7 @@
   logic hresetn;
   logic trst_n;
   bit   tck_run;
+  realtime tck_shift;   // release 1.4: delays the next rising tck edge, and every later one
   real  period_ns;
   real  clk_phase_ns;
   real  hclk_phase_ns;
@@ -226,6 +227,7 @@
   initial begin
     tck = 0;
     tck_run = 1;
+    tck_shift = 0;
     #1ps;
     #(tck_phase_ns * 1ns);
     forever begin
@@ -234,6 +236,10 @@
       #10ns;
       tck = 0;
       #10ns;
+      if (tck_shift > 0) begin
+        #(tck_shift);
+        tck_shift = 0;
+      end
     end
   end
 
@@ -1193,6 +1199,9 @@
 
     // Release 1.2: clears during the BIST drain and during BIST
     bist_clears();
+
+    // Release 1.4: DECAY_DATA writes that meet BIST are refused
+    refused_writes();
     check_status("at the end");
   endtask
 
@@ -2337,24 +2346,28 @@
     hcycles = int'(length / 2.5ns);
     $display("reset_len: a DECAY_DATA write takes %0d hclk cycles from its address phase", hcycles);
 
-    // rst_n, hresetn and both, in each cycle of the write and one after it
+    // rst_n, hresetn and both, in each cycle of the write and one after it. With test_mode
+    // high (pass 3) the pin resets the fabric logic directly, in the cycle in which it is
+    // asserted, so hresetn then reaches every cycle of the handshake. Release 1.4: the sweeps
+    // are called from one place, since Verilator inlines a task at every call.
     sweep_index = 0;
     sweep_findings = 0;
-    decay_sweep(SWEEP_CORE, 2 * hcycles + 2);
-    decay_sweep(SWEEP_FABRIC, hcycles + 1);
-    decay_sweep(SWEEP_BOTH, 2 * hcycles + 2);
-
-    // With test_mode high the pin resets the fabric logic directly, in the cycle in which it
-    // is asserted, so hresetn then reaches every cycle of the handshake
-    @(posedge clk);
-    #(0.3 * period_ns * 1ns);
-    test_mode = 1;
-    wait_clk(4);
-    decay_sweep(SWEEP_FABRIC, hcycles + 1);
-    @(posedge clk);
-    #(0.3 * period_ns * 1ns);
-    test_mode = 0;
-    wait_clk(4);
+    for (int pass = 0; pass < 4; pass++) begin
+      if (pass == 3) begin
+        @(posedge clk);
+        #(0.3 * period_ns * 1ns);
+        test_mode = 1;
+        wait_clk(4);
+      end
+      decay_sweep(pass == 0 ? SWEEP_CORE : pass == 2 ? SWEEP_BOTH : SWEEP_FABRIC,
+                  pass == 0 || pass == 2 ? 2 * hcycles + 2 : hcycles + 1);
+      if (pass == 3) begin
+        @(posedge clk);
+        #(0.3 * period_ns * 1ns);
+        test_mode = 0;
+        wait_clk(4);
+      end
+    end
 
     // Release 1.2: the same over every cycle of a STATUS write that clears every bit
     set_every_status_bit("measuring a clear");
@@ -2365,24 +2378,678 @@
     model_clear(CLEAR_ALL);
     hcycles = int'(length / 2.5ns);
     $display("reset_len: a STATUS clear takes %0d hclk cycles from its address phase", hcycles);
-    clear_sweep(SWEEP_CORE, 2 * hcycles + 2);
-    clear_sweep(SWEEP_FABRIC, hcycles + 1);
-    clear_sweep(SWEEP_BOTH, 2 * hcycles + 2);
-    @(posedge clk);
-    #(0.3 * period_ns * 1ns);
-    test_mode = 1;
-    wait_clk(4);
-    clear_sweep(SWEEP_FABRIC, hcycles + 1);
-    @(posedge clk);
-    #(0.3 * period_ns * 1ns);
-    test_mode = 0;
-    wait_clk(4);
+    for (int pass = 0; pass < 4; pass++) begin
+      if (pass == 3) begin
+        @(posedge clk);
+        #(0.3 * period_ns * 1ns);
+        test_mode = 1;
+        wait_clk(4);
+      end
+      clear_sweep(pass == 0 ? SWEEP_CORE : pass == 2 ? SWEEP_BOTH : SWEEP_FABRIC,
+                  pass == 0 || pass == 2 ? 2 * hcycles + 2 : hcycles + 1);
+      if (pass == 3) begin
+        @(posedge clk);
+        #(0.3 * period_ns * 1ns);
+        test_mode = 0;
+        wait_clk(4);
+      end
+    end
+
+    // Release 1.4: the same resets over a DECAY_DATA write that BIST refuses in its drain
+    u_tap.instruction(IR_MBIST_CTRL);
+    refused_sweeps();
 
     if (sweep_findings > 0)
       fail($sformatf("%0d decay words that the master never wrote; the first %s", sweep_findings,
                      sweep_first_finding));
     check_status("at the end");
   endtask
+  // RELEASE 1.4: REFUSED DECAY WRITES
+  // The core refuses, with ERROR, a DECAY_DATA write that it sees in any clk cycle in which
+  // bist_req is high, from the start's arrival through the drain and March C- until BIST ends;
+  // a write sent before bist_req rises is answered OKAY and one first seen after it falls is
+  // taken as any other. At the pins bist_req shows as kv_ready, which is low while it is high
+  // and otherwise high here, since no ring command is offered. The bench times the writes
+  // against the first clk edge at which kv_ready is seen low after a start (the rise) or high
+  // again after BIST (the fall), and counts the offset of a write as the clk cycle, from that
+  // edge, in which its address phase ends.
+  //
+  // March C-'s first element writes 0 upwards, so word 255 of every macro keeps its value
+  // longest. Writes that meet a BIST start are aimed at partition M3_PART channel M3_CHAN,
+  // loaded before, and rst_n ends the run long before March C- can reach that word, which the
+  // lanes then read back.
+  localparam int M3_PART = 1;
+  localparam int M3_CHAN = 255;
+  localparam int RISE_LAST = 3;                  // last offset of the sweep over the rise
+  localparam realtime RISE_SENT = 8ns;           // an address phase this long before the Update-DR
+                                                 // edge is sent before bist_req can rise
+  localparam int M3_LIMIT = 150;                 // clk cycles from the rise to rst_n, at most
+  localparam int FALL_FIRST = -12;               // offsets of the sweep over the fall
+  localparam int FALL_LAST = 3;
+  localparam int FALL_BUSY = -10;                // from here down a write is seen while BIST is busy
+  localparam realtime CORE_SEES = 5ns;           // address phase to the core's first sight of a request
+  localparam int REFUSE_DRAIN_TOKENS = 32;       // ring tokens that stream through a BIST drain
+
+  realtime rise_lead;      // from the Update-DR edge to the rise seen at the pins
+  realtime fall_lead;      // from the Update-DR edge to the fall seen at the pins
+  int      first_refused;  // offset of the first refused write of the sweep over the rise
+
+  // The first hclk edge at or after a time
+  function automatic realtime next_hclk_edge(input realtime after);
+    return last_hclk_edge + $ceil((after - last_hclk_edge) / 2.5ns) * 2.5ns;
+  endfunction
+
+  // The first clk edge at which kv_ready is sampled at the given value
+  task automatic wait_kv_ready(input bit value, input int limit, output realtime seen_at);
+    int waited;
+    waited = 0;
+    do begin
+      @(posedge clk);
+      waited++;
+      if (waited > limit)
+        fail($sformatf("kv_ready not %0d within %0d cycles of a BIST start", value, limit));
+    end while (kv_ready !== value);
+    seen_at = $realtime;
+  endtask
+
+  // Nothing in flight, so that every start drains alike
+  task automatic bist_quiet_ports();
+    drain_all();
+    wait_clk(40);
+    if (op_ready !== 1'b1 || kv_ready !== 1'b1)
+      fail("bench error: a port is not ready before a BIST start");
+  endtask
+
+  // The BIST register read over AHB until done, which must come with no fail flag
+  task automatic bist_register_done(input string name);
+    logic [31:0] rdata;
+    for (int poll = 0; poll < 40; poll++) begin
+      u_ahb.read_ok(ADDR_BIST, rdata);
+      if (rdata[1])
+        break;
+    end
+    if (rdata[1:0] !== 2'b10 || rdata[27:8] !== 20'h0)
+      fail($sformatf("BIST register %h after %s, expected done and no fail flag", rdata, name));
+  endtask
+
+  task automatic expect_decay_registers(input string name, input logic [9:0] addr, input logic [31:0] word);
+    logic [31:0] rdata;
+    u_ahb.read_ok(ADDR_DECAY_ADDR, rdata);
+    if (rdata[9:0] !== addr)
+      fail($sformatf("DECAY_ADDR %h after %s, expected %h", rdata[9:0], name, addr));
+    u_ahb.read_ok(ADDR_DECAY_DATA, rdata);
+    if (rdata !== word)
+      fail($sformatf("DECAY_DATA %h after %s, expected the word written, %h", rdata, name, word));
+  endtask
+
+  // One BIST start from the TAP (MBIST_CTRL in the instruction register) with a DECAY_DATA write
+  // of word aimed so that its address phase ends target clk cycles after the rise (at_fall 0) or
+  // the fall (at_fall 1), lead after the Update-DR edge. hclk edges are two clk cycles apart, so
+  // the next tck edge is delayed by one clk period when that puts an hclk edge in the cycle
+  // aimed at. Returns the offset measured at the pins and the edge it is counted from.
+  task automatic bist_write_point(input bit at_fall, input int target, input realtime lead, input logic [31:0] word,
+                                  output int offset, output int resp, output realtime seen);
+    logic [63:0] unused;
+    realtime period;
+    realtime from;
+    realtime predicted;
+    realtime address_edge;
+    realtime shift;
+    realtime rise;
+    period = period_ns * 1ns;
+    u_tap.scan_dr_shift(1, 64'h1, unused);
+    from = u_tap.last_edge;
+    shift = -1ns;
+    for (int late = 0; late < 2 && shift < 0; late++) begin
+      predicted = from + 40ns + late * period + lead + target * period;
+      address_edge = next_hclk_edge(predicted);
+      if (address_edge - predicted < period)
+        shift = late * period;
+    end
+    if (shift < 0)
+      fail("bench error: no hclk edge in the clk cycle aimed at");
+    if (address_edge - 2.45ns <= $realtime)
+      fail($sformatf("bench error: offset %0d lies before the write can be offered", target));
+    tck_shift = shift;
+    fork
+      u_tap.scan_dr_update();
+      begin
+        #(address_edge - 2.45ns - $realtime);
+        u_ahb.write(ADDR_DECAY_DATA, word, resp);
+      end
+      begin
+        wait_kv_ready(0, 400, rise);
+        seen = rise;
+        if (at_fall)
+          wait_kv_ready(1, 6000, seen);
+      end
+    join
+    if (u_tap.update_edge - (from + 40ns + shift) > 0.01ns || u_tap.update_edge - (from + 40ns + shift) < -0.01ns)
+      fail($sformatf("bench error: Update-DR at %0t, expected %0t", u_tap.update_edge, from + 40ns + shift));
+    if (u_ahb.last_start_time - address_edge > 0.01ns || u_ahb.last_start_time - address_edge < -0.01ns)
+      fail($sformatf("bench error: the write's address phase ended at %0t, expected %0t", u_ahb.last_start_time,
+                     address_edge));
+    offset = int'($floor((u_ahb.last_start_time - seen) / period));
+  endtask
+
+  // A DECAY_DATA write in the BIST drain, while a sweep of 100 tokens streams: ERROR within the
+  // data phase of a refused write, DECAY_ADDR unmoved, DECAY_DATA the refused word. rst_n then
+  // ends BIST before the drain has ended, so March C- never takes a macro, and the aimed word
+  // must read its old value in every lane of its group (the whole store is checked after each
+  // refused write of the reset sweeps in reset_len).
+  task automatic refused_in_drain();
+    logic [31:0] old_word;
+    logic [31:0] new_word;
+    logic [9:0] addr;
+    logic [31:0] rdata;
+    logic [63:0] unused;
+    int resp;
+    int phase;
+    int waited;
+    bit taken;
+    string name;
+    name = "a DECAY_DATA write during the BIST drain";
+    addr = {2'(M3_PART), 8'(M3_CHAN)};
+    old_word = decay_word();
+    new_word = distant_decay(old_word);
+    write_decay(M3_PART, M3_CHAN, old_word);
+    u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, addr});
+    u_kv.push(KV_RESTART);
+    repeat (100)
+      u_kv.write_token();
+    u_kv.push(KV_SWEEP);
+    u_kv.wait_idle(4000);
+    u_tap.scan_dr(1, 64'h1, unused);
+    waited = 0;
+    while (op_ready !== 1'b0 || kv_ready !== 1'b0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 40)
+        fail("ports still accept traffic after the BIST start");
+    end
+    u_op.open_decay(M3_PART, M3_CHAN, new_word);
+    u_ahb.write(ADDR_DECAY_DATA, new_word, resp);
+    phase = u_ahb.last_waits + 1;
+    if (!u_kv.streaming())
+      fail("bench error: the drain ended before the write during it did");
+    if (resp != AHB_ERROR)
+      fail($sformatf("%s answered %s, expected ERROR", name, resp_name(resp)));
+    if (phase > DECAY_PHASE_REFUSED)
+      fail($sformatf("%s took a data phase of %0d hclk cycles, a refused write at most %0d", name, phase,
+                     DECAY_PHASE_REFUSED));
+    expect_decay_registers(name, addr, new_word);
+    u_ahb.read_ok(ADDR_BIST, rdata);
+    if (rdata[1:0] !== 2'b01)
+      fail($sformatf("BIST register %h during the drain, expected busy", rdata));
+    if (u_kv.window_left() < 16)
+      fail("bench error: too little of the drain left for rst_n");
+    core_reset(16);
+    wait_ready(200);
+    u_ahb.read_expect(ADDR_BIST, 32'h0, 32'h0FFF_FF03);
+    u_op.clear_hits();
+    probe_run(M3_CHAN / 4);
+    u_op.drain(4000);
+    probe_decay(M3_PART, M3_CHAN, taken);
+    if (taken)
+      fail($sformatf("%s was refused with ERROR and stored", name));
+    u_op.set_decay(M3_PART, M3_CHAN, old_word);
+    $display("bist: %s: ERROR after %0d hclk cycles, nothing stored", name, phase);
+  endtask
+
+  // Every status bit set, then during March C- a DECAY_DATA write of a NaN and an infinity:
+  // ERROR, decay_special set, DECAY_ADDR unmoved, DECAY_DATA the refused word. A STATUS clear
+  // then, within the data phase of a clear, with BIST still busy after it. The fall is measured
+  // for the sweep over it. Once done reads 1, the first write is OKAY at the address DECAY_ADDR
+  // holds and is stored.
+  task automatic refused_in_march();
+    logic [31:0] special;
+    logic [31:0] word;
+    logic [31:0] rdata;
+    logic [63:0] unused;
+    logic [9:0] addr;
+    realtime rise;
+    realtime fall;
+    int resp;
+    int phase;
+    int waits;
+    bit taken;
+    string name;
+    name = "a DECAY_DATA write during March C-";
+    set_every_status_bit("a DECAY_DATA write and a STATUS clear during March C-");
+    clear_status(32'h1 << STATUS_DECAY, "(decay_special, before a refused special word)");
+    addr = {2'd2, 8'd200};
+    u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, addr});
+    bist_quiet_ports();
+    u_tap.scan_dr_shift(1, 64'h1, unused);
+    fork
+      u_tap.scan_dr_update();
+      wait_kv_ready(0, 400, rise);
+    join
+    for (int poll = 0; poll < 10; poll++) begin
+      u_ahb.read_ok(ADDR_BIST, rdata);
+      if (rdata[0])
+        break;
+    end
+    if (rdata[1:0] !== 2'b01)
+      fail($sformatf("BIST register %h after a start, expected busy", rdata));
+    wait_clk(300);
+    special = {bf16_nan(), bf16_inf(1)};
+    u_ahb.write(ADDR_DECAY_DATA, special, resp);
+    phase = u_ahb.last_waits + 1;
+    if (resp != AHB_ERROR)
+      fail($sformatf("%s answered %s, expected ERROR", name, resp_name(resp)));
+    if (phase > DECAY_PHASE_REFUSED)
+      fail($sformatf("%s took a data phase of %0d hclk cycles, a refused write at most %0d", name, phase,
+                     DECAY_PHASE_REFUSED));
+    decay_special_seen = 1;
+    expect_decay_registers(name, addr, special);
+    check_status_now("after a refused write of a NaN and an infinity during March C-");
+
+    // A STATUS clear is taken during BIST as before
+    write_status(CLEAR_ALL, "during March C-", waits);
+    if (waits + 1 > CLEAR_PHASE_MAX)
+      fail($sformatf("a STATUS clear during March C- took a data phase of %0d hclk cycles, over %0d", waits + 1,
+                     CLEAR_PHASE_MAX));
+    check_status_now("after a clear during March C-");
+    u_ahb.read_ok(ADDR_BIST, rdata);
+    if (rdata[1:0] !== 2'b01)
+      fail($sformatf("bench error: BIST register %h, BIST ended before the clear was checked", rdata));
+    if (kv_ready !== 1'b0)
+      fail("bench error: kv_ready high during March C-");
+    wait_kv_ready(1, 6000, fall);
+    fall_lead = fall - u_tap.update_edge;
+    rise_lead = rise - u_tap.update_edge;
+    bist_register_done("a BIST run with a refused write and a clear");
+    u_op.after_bist();
+    u_kv.after_bist();
+    $display("bist: %s: ERROR after %0d hclk cycles; the rise came %0.2f ns and the fall %0.2f ns after the Update-DR edge",
+             name, phase, rise_lead / 1ns, fall_lead / 1ns);
+
+    // The first write after BIST, done having been read as 1
+    word = decay_word();
+    u_op.open_decay(2, 200, word);
+    u_ahb.write(ADDR_DECAY_DATA, word, resp);
+    if (resp != AHB_OKAY)
+      fail($sformatf("the first DECAY_DATA write after BIST answered %s", resp_name(resp)));
+    expect_decay_registers("the first DECAY_DATA write after BIST", addr + 10'd1, word);
+    u_op.clear_hits();
+    probe_run(200 / 4);
+    u_op.drain(4000);
+    probe_decay(2, 200, taken);
+    if (!taken)
+      fail("the first DECAY_DATA write after BIST was answered OKAY and not stored");
+    u_op.set_decay(2, 200, word);
+    check_status("after the first write after BIST");
+  endtask
+
+  // Offsets first to last must each have an outcome, and the ERROR answers must lie on the
+  // given side of the OKAY answers
+  task automatic sweep_outcomes(input string what, input int outcome [int], input int first, input int last,
+                                input bit error_after, output string line);
+    int okay_seen;
+    int error_seen;
+    line = "";
+    okay_seen = 0;
+    error_seen = 0;
+    for (int offset = first; offset <= last; offset++) begin
+      if (!outcome.exists(offset))
+        fail($sformatf("bench error: no write at offset %0d of the sweep over %s", offset, what));
+      line = {line, $sformatf(" %0d:%s", offset, outcome[offset] == AHB_OKAY ? "O" : "E")};
+      if (outcome[offset] == AHB_OKAY)
+        okay_seen++;
+      else
+        error_seen++;
+      if (error_after && outcome[offset] == AHB_OKAY && error_seen > 0)
+        fail($sformatf("over %s a write at offset %0d was answered OKAY after one at an earlier offset was refused",
+                       what, offset));
+      if (!error_after && outcome[offset] != AHB_OKAY && okay_seen > 0)
+        fail($sformatf("over %s a write at offset %0d was refused after one at an earlier offset was answered OKAY",
+                       what, offset));
+    end
+    if (okay_seen == 0 || error_seen == 0)
+      fail($sformatf("bench error: the sweep over %s did not cross it:%s", what, line));
+  endtask
+
+  // The aimed word, read through the lanes after rst_n ended a BIST run: March C- may have
+  // cleared words below it, so the other fifteen words of its group are written again first.
+  task automatic m3_read_back(input string name, input logic [31:0] old_word, input logic [31:0] new_word,
+                              output bit taken);
+    logic [31:0] words [$];
+    mismatch_t records [$];
+    int zeros;
+    string note;
+    u_op.forget_all();
+    for (int part = 0; part < PARTS; part++) begin
+      words.delete();
+      for (int chan = 4 * (M3_CHAN / 4); chan < 4 * (M3_CHAN / 4) + 4; chan++)
+        if (part != M3_PART || chan != M3_CHAN)
+          words.push_back(decay_word());
+      u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'(4 * (M3_CHAN / 4))});
+      u_ahb.write_burst(ADDR_DECAY_DATA, words);
+      for (int index = 0; index < words.size(); index++)
+        u_op.set_decay(part, 4 * (M3_CHAN / 4) + index, words[index]);
+    end
+    u_op.set_decay(M3_PART, M3_CHAN, old_word);
+    u_op.open_decay(M3_PART, M3_CHAN, new_word);
+    u_op.clear_hits();
+    u_op.set_lenient(1, 32'h0, new_word);
+    probe_run(M3_CHAN / 4);
+    u_op.drain(4000);
+    records = u_op.mismatch_q;
+    u_op.set_lenient(0);
+    if (records.size() > 0) begin
+      zeros = 0;
+      foreach (records[index])
+        zeros += records[index].cand0;
+      note = "";
+      if (zeros == records.size())
+        note = ": a word of zeros, March C- reached it before rst_n (bench error)";
+      fail($sformatf("after %s, partition %0d channel %0d reads neither its old word %h nor the written %h%s (seq %0d chan %0d lane %0d got %h)",
+                     name, records[0].lane / 2, records[0].chan, old_word, new_word, note,
+                     records[0].seq, records[0].chan, records[0].lane, records[0].seen));
+    end
+    probe_decay(M3_PART, M3_CHAN, taken);
+  endtask
+
+  // The sweeps over the rise (pass 0) and the fall (pass 1) of bist_req.
+  //
+  // Rise: one short BIST run a point, from the offset whose address phase is RISE_SENT before
+  // the Update-DR edge to RISE_LAST. Each write aims at the M3 word, rst_n ends the run as soon
+  // as it is answered, and the word is read back. Offset 0 and later must be ERROR (kv_ready was
+  // already low), an address phase RISE_SENT before the Update-DR edge OKAY; in between either,
+  // OKAY with the word stored and DECAY_ADDR advanced, ERROR with neither, and no OKAY after an
+  // ERROR at an earlier offset.
+  //
+  // Fall: one whole BIST run a point, each with a write near its end. March C- leaves every
+  // word at 0, so the written word reads back as itself if stored. Offset 0 and later must be
+  // OKAY (kv_ready was high before the address phase), FALL_BUSY and earlier ERROR; in between
+  // either, with no ERROR after an OKAY. The cycles between the last refused write and the fall
+  // must be those between the first refused write and the rise: kv_ready follows bist_req alike
+  // on both edges, and the core refuses a write first seen in the last cycle of bist_req as one
+  // first seen in its first.
+  task automatic edge_sweeps();
+    logic [31:0] old_word;
+    logic [31:0] new_word;
+    logic [9:0] addr;
+    realtime seen;
+    int outcome [int];
+    int first;
+    int last;
+    int offset;
+    int resp;
+    int part;
+    int chan;
+    int tries;
+    int boundary;
+    bit taken;
+    string edge_name;
+    string name;
+    string line;
+    for (int pass = 0; pass < 2; pass++) begin
+      outcome.delete();
+      edge_name = pass == 1 ? $sformatf("the fall of bist_req") : $sformatf("the rise of bist_req");
+      first = pass == 1 ? FALL_FIRST : -int'($ceil((rise_lead + RISE_SENT) / (period_ns * 1ns))) - 1;
+      last = pass == 1 ? FALL_LAST : RISE_LAST;
+      tries = 0;
+      for (int target = first; target <= last; target++) begin
+        if (outcome.exists(target))
+          continue;
+        tries++;
+        if (tries > last - first + 5)
+          fail($sformatf("bench error: offset %0d of the sweep over %s not reached", target, edge_name));
+        if (pass == 0) begin
+          part = M3_PART;
+          chan = M3_CHAN;
+          old_word = decay_word();
+          new_word = distant_decay(old_word);
+          write_decay(part, chan, old_word);
+        end
+        else begin
+          part = tries % PARTS;
+          chan = (tries * 37 + 5) % CHANS;
+          old_word = 32'h0;
+          for (int half = 0; half < 2; half++)
+            new_word[16*half +: 16] = {1'b1, $urandom_range(1) == 1 ? 8'h7F : 8'h80, 7'($urandom)};
+        end
+        addr = {2'(part), 8'(chan)};
+        u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, addr});
+        bist_quiet_ports();
+        bist_write_point(pass == 1, target, pass == 1 ? fall_lead : rise_lead, new_word, offset, resp, seen);
+        name = $sformatf("a DECAY_DATA write at offset %0d from %s", offset, edge_name);
+        if (pass == 0) begin
+          rise_lead = seen - u_tap.update_edge;
+          if ($realtime - seen > M3_LIMIT * period_ns * 1ns)
+            fail($sformatf("bench error: %s ended too late for rst_n to stop March C- before word %0d", name, M3_CHAN));
+          core_reset(16);
+          wait_ready(200);
+        end
+        else begin
+          fall_lead = seen - u_tap.update_edge;
+          bist_register_done(name);
+          u_op.after_bist();
+          u_kv.after_bist();
+        end
+        if (resp != AHB_OKAY && resp != AHB_ERROR)
+          fail($sformatf("bench error: %s was dropped", name));
+        if (offset >= 0 && resp != (pass == 1 ? AHB_OKAY : AHB_ERROR))
+          fail($sformatf("%s answered %s: kv_ready was %0d before its address phase", name, resp_name(resp), pass));
+        if (pass == 0 && u_ahb.last_start_time < u_tap.update_edge - RISE_SENT && resp != AHB_OKAY)
+          fail($sformatf("%s answered ERROR, its address phase %0.2f ns before the Update-DR edge", name,
+                         (u_tap.update_edge - u_ahb.last_start_time) / 1ns));
+        if (pass == 1 && offset <= FALL_BUSY && resp != AHB_ERROR)
+          fail($sformatf("%s answered OKAY: the core saw it while BIST was busy", name));
+        expect_decay_registers(name, addr + 10'(resp == AHB_OKAY), new_word);
+        if (pass == 0)
+          m3_read_back(name, old_word, new_word, taken);
+        else begin
+          u_op.open_decay(part, chan, new_word);
+          u_op.clear_hits();
+          probe_run(chan / 4);
+          u_op.drain(4000);
+          probe_decay(part, chan, taken);
+        end
+        if (resp == AHB_OKAY && !taken)
+          fail($sformatf("%s answered OKAY and not stored", name));
+        if (resp == AHB_ERROR && taken)
+          fail($sformatf("%s refused with ERROR and stored", name));
+        u_op.set_decay(part, chan, taken ? new_word : old_word);
+        if (outcome.exists(offset) && outcome[offset] != resp)
+          fail($sformatf("two writes at offset %0d from %s were answered differently", offset, edge_name));
+        outcome[offset] = resp;
+        if (offset != target)
+          target--;
+      end
+      sweep_outcomes(edge_name, outcome, first, last, pass == 0, line);
+      $display("bist: writes around %s (offset in clk cycles from the first edge with kv_ready %0d):%s", edge_name,
+               pass, line);
+      if (pass == 0) begin
+        first_refused = last + 1;
+        for (int index = last; index >= first; index--)
+          if (outcome[index] == AHB_ERROR)
+            first_refused = index;
+        $display("bist: the first refused write of the rise at offset %0d", first_refused);
+      end
+      else begin
+        boundary = first - 1;
+        for (int index = first; index <= last; index++)
+          if (outcome[index] == AHB_ERROR)
+            boundary = index;
+        $display("bist: the last refused write of the fall at offset %0d, the first of the rise at %0d", boundary,
+                 first_refused);
+        if (boundary < first_refused)
+          fail($sformatf("the last write refused before the fall of bist_req is at offset %0d, the first refused at its rise at %0d: a write first seen in a cycle of bist_req high was taken",
+                         boundary, first_refused));
+        if (boundary > first_refused)
+          fail($sformatf("the last write refused before the fall of bist_req is at offset %0d, the first refused at its rise at %0d: a write first seen after bist_req fell was refused",
+                         boundary, first_refused));
+      end
+    end
+  endtask
+
+  task automatic refused_writes();
+    u_tap.instruction(IR_MBIST_CTRL);
+    refused_in_drain();
+    refused_in_march();
+    edge_sweeps();
+    load_decay(0, 31);
+  endtask
+
+  // RESETS OVER A REFUSED WRITE
+  // BIST started from the TAP while a sweep of REFUSE_DRAIN_TOKENS tokens streams, so that its
+  // drain outlasts a point and March C- never touches a macro
+  task automatic start_bist_in_drain();
+    logic [63:0] unused;
+    int waited;
+    u_tap.scan_dr_shift(1, 64'h1, unused);
+    u_kv.push(KV_RESTART);
+    repeat (REFUSE_DRAIN_TOKENS)
+      u_kv.write_token();
+    u_kv.push(KV_SWEEP);
+    u_kv.wait_idle(4000);
+    u_tap.scan_dr_update();
+    waited = 0;
+    while (op_ready !== 1'b0 || kv_ready !== 1'b0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 40)
+        fail("ports still accept traffic after the BIST start");
+    end
+    if (u_kv.window_left() < 8 * (REFUSE_DRAIN_TOKENS - 8))
+      fail("bench error: too little of the drain left");
+  endtask
+
+  // One reset at its minimum length in one cycle of a DECAY_DATA write made during the BIST
+  // drain. With hresetn alone, rst_n then ends BIST while the drain still streams. After each,
+  // as after a reset in a write that BIST does not meet: every status bit, DECAY_ADDR,
+  // DECAY_DATA and the whole decay store. A refused write is never stored: hresetn never lets
+  // it end OKAY; with rst_n alone the answer is ERROR unless the core can have seen the
+  // request only once out of reset, and then OKAY with the word stored.
+  task automatic refused_sweep_point(input int which, input int delay);
+    logic [31:0] old_word;
+    logic [31:0] new_word;
+    logic [31:0] last_word;
+    logic [31:0] rdata;
+    logic [9:0] addr;
+    int part;
+    int chan;
+    int resp;
+    bit taken;
+    bit lost;
+    bit seen_busy;
+    string name;
+    part = sweep_index % PARTS;
+    chan = (sweep_index * 37 + 11) % CHANS;
+    if (part == SCRATCH_PART && chan == SCRATCH_CHAN)
+      chan = SCRATCH_CHAN - 1;
+    sweep_index++;
+    addr = {2'(part), 8'(chan)};
+    name = $sformatf("%s at cycle %0d of a refused DECAY_DATA write", sweep_name(which), delay);
+    set_every_status_bit(name);
+    old_word = u_op.decay[part][chan];
+    new_word = distant_decay(old_word);
+    u_ahb.read_ok(ADDR_DECAY_DATA, last_word);
+    u_op.open_decay(part, chan, new_word);
+    u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, addr});
+    start_bist_in_drain();
+    @(posedge hclk);
+    fork
+      u_ahb.write(ADDR_DECAY_DATA, new_word, resp);
+      sweep_pulse(which, delay);
+    join
+    if (which == SWEEP_FABRIC) begin
+      while (hreadyout !== 1'b1)
+        @(posedge hclk);
+      if (!u_kv.streaming())
+        fail($sformatf("bench error: %s: the BIST drain ended before rst_n", name));
+      core_reset(16);
+    end
+    sweep_settle();
+    u_ahb.read_expect(ADDR_BIST, 32'h0, 32'h0FFF_FF03);
+    if (which == SWEEP_CORE && resp == AHB_ABORTED)
+      fail($sformatf("bench error: %s: the master dropped the write without hresetn", name));
+    case (resp)
+      AHB_OKAY: sweep_okay++;
+      AHB_ERROR: sweep_error++;
+      default: sweep_aborted++;
+    endcase
+    // The core saw the request while BIST was busy, and so refused it, unless rst_n reset the
+    // core first
+    seen_busy = which == SWEEP_CORE && u_ahb.core_reset_fall >= u_ahb.last_start_time + CORE_SEES;
+    if (resp == AHB_OKAY && which != SWEEP_CORE)
+      fail($sformatf("a refused DECAY_DATA write answered OKAY (%s)", name));
+    if (resp == AHB_OKAY && seen_busy)
+      fail($sformatf("a DECAY_DATA write answered OKAY although the core saw it while BIST was busy (%s)", name));
+
+    check_status($sformatf("after %s", name));
+    if (which == SWEEP_CORE) begin
+      u_ahb.read_ok(ADDR_DECAY_ADDR, rdata);
+      if (rdata[9:0] !== addr + 10'(resp == AHB_OKAY))
+        fail($sformatf("DECAY_ADDR %h after %s answered %s, expected %h", rdata[9:0], name, resp_name(resp),
+                       addr + 10'(resp == AHB_OKAY)));
+      u_ahb.read_ok(ADDR_DECAY_DATA, rdata);
+      if (rdata !== new_word && (resp == AHB_OKAY || seen_busy || rdata !== last_word))
+        fail($sformatf("DECAY_DATA %h after %s answered %s, expected %h%s", rdata, name, resp_name(resp),
+                       new_word, resp == AHB_OKAY || seen_busy ? "" : $sformatf(" or %h", last_word)));
+    end
+    else begin
+      u_ahb.read_ok(ADDR_DECAY_ADDR, rdata);
+      if (rdata[9:0] !== 10'h0)
+        fail($sformatf("DECAY_ADDR %h after %s, expected its reset value 0", rdata[9:0], name));
+      u_ahb.read_ok(ADDR_DECAY_DATA, rdata);
+      if (rdata !== 32'h0)
+        fail($sformatf("DECAY_DATA %h after %s, expected 0 until a word is written", rdata, name));
+    end
+
+    store_probe(name, part, chan, new_word, "the master's word", taken, lost);
+    if (!lost) begin
+      if (resp == AHB_OKAY && !taken)
+        fail($sformatf("DECAY_DATA write answered OKAY but not stored (%s)", name));
+      if (resp != AHB_OKAY && taken)
+        fail($sformatf("a refused DECAY_DATA write was stored (%s answered %s)", name, resp_name(resp)));
+    end
+    sweep_taken += taken;
+    sweep_line = {sweep_line, $sformatf(" %0d:", delay), resp_letter(resp), lost ? "!" : taken ? "s" : "-"};
+    u_op.set_decay(part, chan, taken ? new_word : old_word);
+  endtask
+
+  // The length of a refused write from its address phase, in hclk cycles, and then rst_n,
+  // hresetn and both in each cycle of one and the cycle after it. Each task is called from
+  // one place only, since Verilator inlines a task at every call.
+  task automatic refused_sweeps();
+    realtime start;
+    int hcycles;
+    int resp;
+    int which;
+    int cycles;
+    string clock;
+    u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'(SCRATCH_PART), 8'(SCRATCH_CHAN)});
+    start_bist_in_drain();
+    @(posedge hclk);
+    start = $realtime;
+    u_ahb.write(ADDR_DECAY_DATA, u_op.decay[SCRATCH_PART][SCRATCH_CHAN], resp);
+    hcycles = int'(($realtime - start) / 2.5ns);
+    if (resp != AHB_ERROR)
+      fail($sformatf("a DECAY_DATA write during the BIST drain answered %s", resp_name(resp)));
+    core_reset(16);
+    wait_ready(200);
+    $display("reset_len: a refused DECAY_DATA write takes %0d hclk cycles from its address phase", hcycles);
+    for (int pass = 0; pass < 3; pass++) begin
+      which = pass == 0 ? SWEEP_CORE : pass == 1 ? SWEEP_FABRIC : SWEEP_BOTH;
+      cycles = which == SWEEP_FABRIC ? hcycles + 1 : 2 * hcycles + 2;
+      sweep_line = "";
+      sweep_okay = 0;
+      sweep_error = 0;
+      sweep_aborted = 0;
+      sweep_taken = 0;
+      for (int delay = 0; delay < cycles; delay++)
+        refused_sweep_point(which, delay);
+      clock = which == SWEEP_FABRIC ? "hclk" : "clk";
+      $display("reset_len: %s in %0d %s cycles of a refused DECAY_DATA write: %0d OKAY, %0d ERROR, %0d dropped, stored %0d times",
+               sweep_name(which), cycles, clock, sweep_okay, sweep_error, sweep_aborted, sweep_taken);
+      $display("reset_len: cycle:answer (OKAY, ERROR, Dropped) and word (stored, - not, ! a finding):%s", sweep_line);
+    end
+  endtask
+
   // MACRO FAULTS
   // BIST runs as the tester runs it, from the procedure file, and must flag exactly the
   // macros with a stuck bit. Each fault must then show in the results or the window.
@@ -2524,6 +3191,37 @@
     check_status("at the end");
   endtask
 
+  // RELEASE 1.4: THE BOUND THAT A DECAY_DATA WRITE'S DATA PHASE IS HELD TO
+  // The bound with BIST applies from any start of BIST that the TAP driver makes until the
+  // ports have accepted traffic for 64 clk cycles with rst_n high; the master leaves writes
+  // beside a fall of rst_n unjudged.
+  int unsigned bist_starts_seen;
+  int          bist_quiet;
+
+  initial begin
+    bist_starts_seen = 0;
+    bist_quiet = 0;
+  end
+
+  always @(posedge clk) begin
+    if (u_tap.mbist_starts != bist_starts_seen) begin
+      bist_starts_seen = u_tap.mbist_starts;
+      u_ahb.bist_bound = 1;
+      bist_quiet = 0;
+    end
+    else if (kv_ready === 1'b1 && rst_n === 1'b1) begin
+      if (bist_quiet < 64)
+        bist_quiet++;
+      else
+        u_ahb.bist_bound = 0;
+    end
+    else
+      bist_quiet = 0;
+  end
+
+  always @(negedge rst_n)
+    u_ahb.core_reset_fall = $realtime;
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
@@ -2557,6 +3255,7 @@
     read_stuck_faults();
     #1ps;
     run_test(test_name);
+    u_ahb.report_decay_phases();
     #0.05ns;
     $display("BENCH PASS");
     $finish;
diff -ru a/tb/tap_driver.sv d/tb/tap_driver.sv
--- a/tb/tap_driver.sv	2026-12-26 12:58:28.835518353 +0000
+++ d/tb/tap_driver.sv	2026-12-26 13:23:43.930918515 +0000
@@ -14,13 +14,28 @@
   bit busy;
   bit cut;      // trst_n fell since the last walk from a known state
 
-  always @(negedge trst_n)
+  // Release 1.4: the instruction in the register, the data last shifted, the starts of BIST
+  // and the rising tck edge that entered Update-DR in the last data scan
+  logic [3:0]  current_ir;
+  logic [63:0] last_dr_in;
+  int unsigned mbist_starts;
+  realtime     update_edge;
+  realtime     last_edge;     // the rising tck edge of the last step
+
+  always @(negedge trst_n) begin
     cut = 1;
+    current_ir = IR_IDCODE;
+  end
 
   initial begin
     tms = 1;
     tdi = 0;
     busy = 0;
+    current_ir = IR_IDCODE;
+    last_dr_in = '0;
+    mbist_starts = 0;
+    update_edge = 0;
+    last_edge = 0;
   end
 
   // One rising edge with the given TMS and TDI; TDO is taken just before it
@@ -32,6 +47,7 @@
     tms = tms_value;
     tdi = tdi_value;
     @(posedge tck);
+    last_edge = $realtime;
     tdo_value = tdo;
     #(DRIVE_DELAY);
   endtask
@@ -53,6 +69,7 @@
     repeat (5)
       move(1);
     move(0);
+    current_ir = IR_IDCODE;
     busy = 0;
   endtask
 
@@ -70,6 +87,7 @@
     end
     move(1);
     move(0);
+    current_ir = code;
     busy = 0;
   endtask
 
@@ -82,6 +100,7 @@
     move(0);
     move(0);
     data_out = '0;
+    last_dr_in = data_in;
     for (int bit_index = 0; bit_index < length; bit_index++) begin
       step(bit_index == length - 1, data_in[bit_index], out);
       data_out[bit_index] = out;
@@ -91,8 +110,11 @@
 
   // From Pause-DR through Exit2-DR and Update-DR to Run-Test/Idle
   task automatic scan_dr_update();
+    if (current_ir == IR_MBIST_CTRL && last_dr_in[0] && !cut)
+      mbist_starts++;
     move(1);
     move(1);
+    update_edge = last_edge;
     move(0);
     busy = 0;
   endtask
@@ -141,6 +163,7 @@
     lock();
     cut = 0;
     move(0);
+    current_ir = IR_IDCODE;
     busy = 0;
     scan_dr(32, 64'h0, data_out);
     if (data_out[31:0] !== IDCODE_VALUE)
@@ -168,6 +191,7 @@
           repeat (procedure_steps[index].length)
             move(1);
           move(0);
+          current_ir = IR_IDCODE;
           busy = 0;
         end
         "wait": begin
