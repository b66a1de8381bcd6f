diff -ruN a/tb/ahb_master.sv b/tb/ahb_master.sv
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -23,6 +23,7 @@
   int unsigned hcycle;
   int unsigned last_start;            // hclk cycle of the last address phase
   int unsigned last_end;              // hclk cycle at which the last data phase ended
+  int          last_waits;            // cycles with hreadyout low in the last data phase
 
   initial begin
     judge = 0;
@@ -97,6 +98,7 @@
       if (hready === 1'b1) begin
         rdata = hrdata;
         last_end = hcycle;
+        last_waits = waited - 1;
         if (hresp === 1'b1) begin
           if (!error_first && judge)
             fail("AHB ERROR response without its first cycle");
@@ -193,6 +195,29 @@
     busy = 0;
   endtask
 
+  // Two writes back to back, the second's address phase in the first's data phase
+  task automatic write_pair(input logic [11:0] addr0, input logic [31:0] data0, input logic [11:0] addr1,
+                            input logic [31:0] data1, output int resp0, output int resp1);
+    bit ok;
+    logic [31:0] unused;
+    lock();
+    #(DRIVE_DELAY);
+    address(addr0, 1, 3'd2);
+    hwdata = data0;
+    wait_ready(ok);
+    if (!ok)
+      fail("hresetn during a pair of writes");
+    #(DRIVE_DELAY);
+    address(addr1, 1, 3'd2);
+    hwdata = data0;
+    data_phase(resp0, unused);
+    #(DRIVE_DELAY);
+    idle();
+    hwdata = data1;
+    data_phase(resp1, unused);
+    busy = 0;
+  endtask
+
   // The bench's master shares the fabric reset, so it drops its transfer
   function automatic void reset_idle();
     idle();
diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -29,7 +29,7 @@
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A1F_1001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A1F_1001;  // version field 2 from release 1.2
 
   // RING COMMANDS
   localparam logic [1:0] KV_WRITE = 2'd0;
diff -ruN a/tb/rglru_tb.sv b/tb/rglru_tb.sv
--- a/tb/rglru_tb.sv
+++ b/tb/rglru_tb.sv
@@ -364,6 +364,58 @@
                      when_text, status[4:0], expected));
   endtask
 
+  // STATUS WRITES
+  // From release 1.2, STATUS bits 1 to 4 are write-one-to-clear. A STATUS write is answered
+  // OKAY after at least one wait state, and a read right after it returns 0 in every bit that
+  // it cleared. Bit 0 is read-only and a 0 leaves a bit as it is.
+  localparam logic [31:0] CLEAR_CORE = 32'h0000_000E;   // op_proto_err, kv_proto_err, fp_special
+  localparam logic [31:0] CLEAR_ALL = 32'h0000_001E;
+
+  function automatic logic [4:0] status_model();
+    return {decay_special_seen, u_op.fp_seen, u_kv.kv_err_seen, u_op.op_err_seen, 1'b0};
+  endfunction
+
+  function automatic void model_clear(input logic [31:0] data);
+    if (data[STATUS_OP_ERR])
+      u_op.op_err_seen = 0;
+    if (data[STATUS_KV_ERR])
+      u_kv.kv_err_seen = 0;
+    if (data[STATUS_FP])
+      u_op.fp_seen = 0;
+    if (data[STATUS_DECAY])
+      decay_special_seen = 0;
+  endfunction
+
+  // A read with no time for a bit to settle; in_reset 2 takes either value of bit 0
+  task automatic check_status_now(input string when_text, input int in_reset = 0);
+    logic [31:0] status;
+    logic [4:0] expected;
+    u_ahb.read_ok(ADDR_STATUS, status);
+    expected = status_model() | 5'(in_reset == 1);
+    if (in_reset == 2)
+      expected[STATUS_IN_RESET] = status[STATUS_IN_RESET];
+    if (status[4:0] !== expected)
+      fail($sformatf("STATUS %s: got %b, expected %b (decay_special fp_special kv_proto_err op_proto_err in_reset)",
+                     when_text, status[4:0], expected));
+  endtask
+
+  task automatic write_status(input logic [31:0] data, input string when_text, output int waits);
+    int resp;
+    u_ahb.write(ADDR_STATUS, data, resp);
+    if (resp != AHB_OKAY)
+      fail($sformatf("STATUS write of %h %s: response %0d, expected OKAY", data, when_text, resp));
+    waits = u_ahb.last_waits;
+    if (waits < 1)
+      fail($sformatf("STATUS write of %h %s took no wait state", data, when_text));
+    model_clear(data);
+  endtask
+
+  task automatic clear_status(input logic [31:0] data, input string when_text);
+    int waits;
+    write_status(data, when_text, waits);
+    check_status_now($sformatf("right after the write of %h %s", data, when_text));
+  endtask
+
   task automatic drain_all(input int limit = 4000);
     u_op.drain(limit);
     u_kv.drain(limit + 2100);
@@ -772,6 +824,131 @@
     $display("ring: %0d sweeps checked", u_kv.sweeps_done);
   endtask
 
+  // STATUS EVENTS
+  // A beat with no run open (op_proto_err), a NaN in op_x of an accepted beat (fp_special) and
+  // ring command 3 (kv_proto_err)
+  task automatic core_events();
+    beat(0, 1, 1);
+    single_special(1, 2, 1, bf16_nan());
+    u_kv.push(KV_NONE);
+  endtask
+
+  // RELEASE 1.2 STATUS WRITES
+  // Each bit cleared alone and all together; writes that clear nothing; other sizes; the
+  // other registers; a clear among operands at full rate; a clear and a decay write back to
+  // back in both orders
+  task automatic status_writes();
+    logic [31:0] rdata;
+    logic [31:0] word;
+    logic [31:0] old_word;
+    logic [31:0] new_word;
+    logic [31:0] nothing [3];
+    logic [2:0] sizes [3];
+    int resp;
+    int resp2;
+    int part;
+    int chan;
+    bit taken;
+    for (int index = STATUS_OP_ERR; index <= STATUS_DECAY; index++) begin
+      set_every_status_bit($sformatf("clearing bit %0d alone", index));
+      clear_status(32'h1 << index, $sformatf("(bit %0d alone)", index));
+    end
+
+    // Zeros, bit 0 and the bits above 4 clear nothing; nor does any size but a word
+    set_every_status_bit("writes that clear nothing");
+    nothing = '{32'h0, 32'h1, 32'hFFFF_FFE1};
+    foreach (nothing[index])
+      clear_status(nothing[index], "(no bit of 1 to 4)");
+    sizes = '{3'd0, 3'd1, 3'd3};
+    foreach (sizes[index]) begin
+      u_ahb.transfer(ADDR_STATUS, 1, CLEAR_ALL, sizes[index], rdata, resp);
+      if (resp != AHB_ERROR)
+        fail($sformatf("STATUS write of size %0d not answered with ERROR", sizes[index]));
+      check_status_now($sformatf("after a STATUS write of size %0d", sizes[index]));
+    end
+
+    // The other registers keep their behaviour
+    u_ahb.write_ok(ADDR_ID, CLEAR_ALL);
+    u_ahb.read_expect(ADDR_ID, ID_VALUE);
+    u_ahb.write_ok(ADDR_BIST, 32'hFFFF_FFFF);
+    u_ahb.read_expect(ADDR_BIST, 32'h0, 32'h0FFF_FF03);
+    check_status_now("after writes to ID and BIST");
+
+    // All together, also written with ones everywhere; DECAY_DATA keeps the last decay word
+    clear_status(CLEAR_ALL, "(every bit)");
+    set_every_status_bit("clearing every bit with a word of ones");
+    word = u_op.decay[SCRATCH_PART][SCRATCH_CHAN];
+    u_ahb.read_ok(ADDR_DECAY_ADDR, rdata);
+    clear_status(32'hFFFF_FFFF, "(a word of ones)");
+    u_ahb.read_expect(ADDR_DECAY_DATA, word);
+    u_ahb.read_expect(ADDR_DECAY_ADDR, rdata, 32'h3FF);
+
+    // Among operands at full rate a clear takes no bubble; a decay write takes one
+    clear_among_operands();
+
+    // A clear and a decay write back to back, each in the other's data phase
+    for (int order = 0; order < 2; order++) begin
+      set_every_status_bit($sformatf("a clear and a decay write back to back, order %0d", order));
+      part = 1 + order;
+      chan = 61 + 4 * order;
+      old_word = u_op.decay[part][chan];
+      new_word = distant_decay(old_word);
+      u_op.open_decay(part, chan, new_word);
+      u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'(chan)});
+      if (order == 0)
+        u_ahb.write_pair(ADDR_STATUS, CLEAR_ALL, ADDR_DECAY_DATA, new_word, resp, resp2);
+      else
+        u_ahb.write_pair(ADDR_DECAY_DATA, new_word, ADDR_STATUS, CLEAR_ALL, resp2, resp);
+      if (resp != AHB_OKAY || resp2 != AHB_OKAY)
+        fail($sformatf("a clear and a decay write back to back (order %0d): responses %0d and %0d", order, resp, resp2));
+      model_clear(CLEAR_ALL);
+      check_status_now($sformatf("after a clear and a decay write back to back, order %0d", order));
+      u_ahb.read_expect(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'(chan)} + 32'h1, 32'h3FF);
+      u_ahb.read_expect(ADDR_DECAY_DATA, new_word);
+      u_op.clear_hits();
+      probe_run(chan / 4);
+      u_op.drain(4000);
+      probe_decay(part, chan, taken);
+      if (!taken)
+        fail($sformatf("the decay word written back to back with a clear (order %0d) was not stored", order));
+      u_op.set_decay(part, chan, new_word);
+    end
+  endtask
+
+  // A clear in the middle of a run of 32 tokens on one group, which the unit takes at one beat
+  // a cycle, must not lower op_ready. The same with a decay write on a channel that the run
+  // does not use shows that the count sees a bubble.
+  task automatic clear_among_operands();
+    int unsigned start;
+    int unsigned holds;
+    string what;
+    set_every_status_bit("a clear among operands at full rate");
+    for (int pass = 0; pass < 2; pass++) begin
+      what = "decay write";
+      if (pass == 0)
+        what = "STATUS clear";
+      start = u_op.accepted;
+      u_op.run(2, 9, 32, pass == 0);
+      while (u_op.accepted < start + 8)
+        @(posedge clk);
+      holds = u_op.hold_cycles;
+      if (pass == 0)
+        clear_status(CLEAR_ALL, "among operands at full rate");
+      else
+        write_decay(1, 100, decay_word());
+      if (u_op.accepted >= start + 128)
+        fail($sformatf("a %s among operands at full rate ended only after the run's last beat: it waited for the operands",
+                       what));
+      u_op.wait_idle(2000);
+      if (pass == 0 && u_op.hold_cycles != holds)
+        fail($sformatf("op_ready fell for %0d cycles during a STATUS clear among operands at full rate",
+                       u_op.hold_cycles - holds));
+      if (pass == 1 && u_op.hold_cycles == holds)
+        fail("bench error: a decay write among operands at full rate took no bubble");
+      u_op.drain(4000);
+    end
+  endtask
+
   // AHB
   task automatic test_ahb();
     logic [31:0] words [$];
@@ -785,6 +962,8 @@
     power_on(0);
     u_ahb.read_expect(ADDR_ID, ID_VALUE);
     check_status("after reset");
+    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0, 32'h3FF);
+    u_ahb.read_expect(ADDR_DECAY_DATA, 32'h0);
     u_ahb.read_expect(12'h008, 32'h0);
     u_ahb.read_expect(12'h100, 32'h0);
     u_ahb.read_expect(12'hFFC, 32'h0);
@@ -836,7 +1015,13 @@
       u_op.run(1, group, 2, 1);
     u_op.drain(8000);
 
-    // A decay write while the core is in reset stores nothing
+    // Release 1.2: STATUS writes
+    status_writes();
+
+    // A decay write while the core is in reset stores nothing. A STATUS write then is answered
+    // OKAY and clears decay_special; the core's bits, which the reset holds clear, are set by
+    // the first events after the reset and stay set.
+    set_every_status_bit("before a STATUS write while the core is in reset");
     part = 2;
     chan = 77;
     u_op.hold_channel(chan, 1);
@@ -855,9 +1040,15 @@
         u_ahb.write(ADDR_DECAY_DATA, 32'hBF80_BF80, resp);
         if (resp != AHB_ERROR)
           fail("DECAY_DATA write during core reset not answered with ERROR");
+        write_status(CLEAR_ALL, "while the core is in reset", resp);
+        check_status_now("after a STATUS write while the core is in reset", 1);
       end
     join
     wait_ready(100);
+    core_events();
+    u_op.drain(4000);
+    u_kv.drain(4000);
+    check_status("after the first events that follow a STATUS write during core reset");
     u_op.hold_channel(chan, 0);
     u_op.run(0, chan / 4, 2, 1);
     u_op.drain(4000);
@@ -998,9 +1189,64 @@
     wait_clk(800);
     stop_op_background();
     drain_all();
+    check_status("after the start during rst_n");
+
+    // Release 1.2: clears during the BIST drain and during BIST
+    bist_clears();
     check_status("at the end");
   endtask
 
+  // Every status bit is set and a sweep of 200 tokens is streaming when BIST starts. A clear
+  // of op_proto_err during the drain must end while the window still streams, and a clear of
+  // the other bits during BIST must end while BIST is busy, each within 40 wait states.
+  task automatic bist_clears();
+    logic [63:0] unused;
+    logic [21:0] status;
+    logic [31:0] rdata;
+    int waits;
+    int waited;
+    set_every_status_bit("before a BIST with clears");
+    u_kv.push(KV_RESTART);
+    repeat (200)
+      u_kv.write_token();
+    u_kv.push(KV_SWEEP);
+    u_kv.wait_idle(4000);
+    u_tap.instruction(IR_MBIST_CTRL);
+    u_tap.scan_dr(1, 64'h1, unused);
+    waited = 0;
+    while (op_ready || kv_ready) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 40)
+        fail("ports still accept traffic after the BIST start");
+    end
+    if (u_kv.window_left() < 200)
+      fail("bench error: too little of the sweep left for a clear during the drain");
+    write_status(32'h1 << STATUS_OP_ERR, "during the BIST drain", waits);
+    if (!u_kv.streaming())
+      fail("a STATUS clear during the BIST drain ended only with the drain");
+    if (waits > 40)
+      fail($sformatf("a STATUS clear during the BIST drain took %0d wait states", waits));
+    check_status_now("after a clear during the BIST drain");
+    u_kv.drain(4000);
+    wait_clk(100);
+    u_ahb.read_ok(ADDR_BIST, rdata);
+    if (rdata[1:0] !== 2'b01)
+      fail($sformatf("bench error: BIST register %h, BIST not running after the drain", rdata));
+    write_status(CLEAR_ALL, "during BIST", waits);
+    if (waits > 40)
+      fail($sformatf("a STATUS clear during BIST took %0d wait states", waits));
+    check_status_now("after a clear during BIST");
+    u_ahb.read_ok(ADDR_BIST, rdata);
+    if (rdata[1:0] !== 2'b01)
+      fail($sformatf("bench error: BIST register %h, BIST ended before the clear was checked", rdata));
+    bist_wait_done(status);
+    wait_ready(100);
+    u_op.after_bist();
+    u_kv.after_bist();
+    check_status("after the BIST with clears");
+  endtask
+
   // FLOATING POINT
   function automatic void special_run(input int seq, input int group, input int tokens, input bit clear,
                                       input int percent, input bit allow_nan_inf);
@@ -1148,6 +1394,14 @@
     fabric_reset(20);
     wait_hclk(4);
     check_status("after hresetn");
+
+    // Release 1.2: DECAY_ADDR and DECAY_DATA read their reset values 0, DECAY_DATA until a
+    // word is written
+    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0, 32'h3FF);
+    u_ahb.read_expect(ADDR_DECAY_DATA, 32'h0);
+    write_decay(1, 1, 32'hBD00_BC80);
+    u_ahb.read_expect(ADDR_DECAY_DATA, 32'hBD00_BC80);
+    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h102, 32'h3FF);
   endtask
 
   // PROTOCOL
@@ -1250,9 +1504,152 @@
     wait_clk(600);
     stop_op_background();
     u_op.drain(4000);
+    check_status("after correct traffic");
+
+    // Release 1.2: a clear that meets new events
+    clear_meets_events();
     check_status("at the end");
   endtask
 
+  // A STATUS write that clears the core's three bits meets new events at every offset from
+  // before the write to after its end: a beat that abandons an open run with a NaN in op_x
+  // (op_proto_err and fp_special) and ring command 3 (kv_proto_err). A bit must read 0 after
+  // an event accepted before the write began, and 1 after one accepted once the write had
+  // ended; between the two it may read either, but once an offset leaves it set, every later
+  // offset must as well. An event in the cycle of its clear leaves the bit set, so no offset
+  // may clear it once a later-accepted event was kept (the bench cannot see the clear's cycle
+  // itself; the bit values are printed).
+  task automatic clear_meets_events();
+    realtime start;
+    realtime done;
+    realtime op_time;
+    realtime kv_time;
+    logic [31:0] status;
+    int cycles;
+    int waits;
+    int first_set [3];
+    int bit_index [3];
+    string names [3];
+    string line;
+    int unsigned op_count;
+    int unsigned kv_count;
+    bit outcome;
+    bit after;
+    bit_index = '{STATUS_OP_ERR, STATUS_KV_ERR, STATUS_FP};
+    names = '{"op_proto_err", "kv_proto_err", "fp_special"};
+    foreach (first_set[index])
+      first_set[index] = -1;
+
+    // Length of a clear in clk cycles
+    core_events();
+    u_op.drain(4000);
+    u_kv.drain(4000);
+    @(posedge hclk);
+    start = $realtime;
+    write_status(CLEAR_CORE, "alone", waits);
+    cycles = int'(($realtime - start) / (period_ns * 1ns));
+    line = "";
+
+    for (int offset = -1; offset <= cycles + 4; offset++) begin
+      if (!u_op.op_err_seen || !u_op.fp_seen || !u_kv.kv_err_seen) begin
+        core_events();
+        u_op.drain(4000);
+        u_kv.drain(4000);
+      end
+      beat(3, 3, 0, 1, 0, 1);
+      u_op.wait_idle(100);
+      op_count = u_op.accepted;
+      kv_count = u_kv.accepted;
+      if (offset < 0) begin
+        abandon_with_nan(3, 3);
+        u_kv.push(KV_NONE);
+        u_op.wait_idle(100);
+        u_kv.wait_idle(100);
+        op_time = $realtime;
+        kv_time = $realtime;
+        wait_clk(8);
+        @(posedge hclk);
+        start = $realtime;
+        write_status(CLEAR_CORE, "after new events", waits);
+        done = $realtime;
+      end
+      else begin
+        @(posedge hclk);
+        start = $realtime;
+        fork
+          begin
+            write_status(CLEAR_CORE, $sformatf("meeting new events %0d clk cycles after it began", offset), waits);
+            done = $realtime;
+          end
+          begin
+            @(posedge clk);
+            wait_clk(offset);
+            abandon_with_nan(3, 3);
+            u_kv.push(KV_NONE);
+            while (u_op.accepted == op_count || u_kv.accepted == kv_count) begin
+              @(posedge clk);
+              if (u_op.accepted != op_count && op_time < start)
+                op_time = $realtime;
+              if (u_kv.accepted != kv_count && kv_time < start)
+                kv_time = $realtime;
+            end
+            if (op_time < start)
+              op_time = $realtime;
+            if (kv_time < start)
+              kv_time = $realtime;
+          end
+        join
+      end
+      u_op.drain(4000);
+      u_kv.drain(4000);
+      wait_hclk(12);
+      u_ahb.read_ok(ADDR_STATUS, status);
+      if (status[STATUS_IN_RESET] !== 1'b0 || status[STATUS_DECAY] !== decay_special_seen)
+        fail($sformatf("STATUS %b after a clear that met new events at offset %0d", status[4:0], offset));
+      line = {line, $sformatf(" %0d:%b%b%b", offset, status[STATUS_OP_ERR], status[STATUS_KV_ERR], status[STATUS_FP])};
+      foreach (bit_index[index]) begin
+        outcome = status[bit_index[index]];
+        after = (index == 1 ? kv_time : op_time) > done;
+        if (offset < 0 && outcome)
+          fail($sformatf("%s not cleared by a STATUS write after its event", names[index]));
+        if (after && !outcome)
+          fail($sformatf("%s cleared by a STATUS write that had ended before its event (offset %0d)",
+                         names[index], offset));
+        if (first_set[index] >= 0 && !outcome)
+          fail($sformatf("%s cleared at offset %0d but kept at the earlier offset %0d", names[index], offset,
+                         first_set[index]));
+        if (outcome && first_set[index] < 0)
+          first_set[index] = offset;
+      end
+      u_op.op_err_seen = status[STATUS_OP_ERR];
+      u_kv.kv_err_seen = status[STATUS_KV_ERR];
+      u_op.fp_seen = status[STATUS_FP];
+    end
+    $display("protocol: a clear of %0d clk cycles met events at offsets -1 to %0d (op kv fp):%s", cycles, cycles + 4, line);
+    $display("protocol: the events were kept from offset %0d (op_proto_err), %0d (kv_proto_err), %0d (fp_special)",
+             first_set[0], first_set[1], first_set[2]);
+    // Not a check: the interface does not say that one beat sets both bits in the same cycle
+    if (first_set[0] != first_set[2])
+      $display("protocol: note: op_proto_err and fp_special, set by the same beat, were kept from different offsets");
+  endtask
+
+  // A one-token run with op_first on the open run's word, a NaN in op_x of its first beat
+  function automatic void abandon_with_nan(input int seq, input int group);
+    beat_t one;
+    for (int k = 0; k < 4; k++) begin
+      one = u_op.make_beat(seq, group, k);
+      one.first = (k == 0);
+      one.last = (k == 3);
+      one.clear = 1;
+      if (k == 0) begin
+        one.fixed_kind = 2'd1;
+        one.fixed_lane = 3'd5;
+        one.fixed_value = bf16_nan();
+      end
+      u_op.push(one);
+    end
+  endfunction
+
   // RESETS
   task automatic test_resets();
     logic [31:0] rdata;
@@ -1343,6 +1740,9 @@
     drain_all();
     check_status("before test mode");
 
+    // Release 1.2: a STATUS write in the first cycle after each reset ends
+    status_write_after_resets();
+
     // Test mode, then traffic after a functional reset
     test_mode_resets();
     check_status("after test mode");
@@ -1355,6 +1755,57 @@
     check_status("at the end");
   endtask
 
+  // A STATUS write offered in the first hclk cycle after hresetn rises is held in its address
+  // phase and then clears the core's bits, which hresetn left set. One offered in the first
+  // hclk cycle after rst_n rises, and one in the first cycle in which both ready signals are
+  // high, are answered OKAY and clear decay_special. Events right after each must stay set.
+  task automatic status_write_after_resets();
+    int waits;
+    set_every_status_bit("a STATUS write right after hresetn");
+    @(posedge hclk);
+    #(0.3 * 2.5ns);
+    hresetn = 0;
+    u_ahb.reset_idle();
+    #(8 * 2.5ns);
+    hresetn = 1;
+    decay_special_seen = 0;
+    write_status(CLEAR_CORE, "offered in the first cycle after hresetn", waits);
+    check_status_now("after a STATUS write offered in the first cycle after hresetn");
+    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0, 32'h3FF);
+    u_ahb.read_expect(ADDR_DECAY_DATA, 32'h0);
+
+    for (int variant = 0; variant < 2; variant++) begin
+      set_every_status_bit($sformatf("a STATUS write right after rst_n (%0d)", variant));
+      @(posedge clk);
+      #(0.3 * period_ns * 1ns);
+      rst_n = 0;
+      fork
+        begin
+          #(16 * period_ns * 1ns);
+          rst_n = 1;
+        end
+        begin
+          wait_clk(8);
+          u_op.core_reset_flush();
+          u_kv.core_reset_flush();
+        end
+      join
+      if (variant == 1)
+        while (op_ready !== 1'b1 || kv_ready !== 1'b1) begin
+          @(posedge clk);
+          #0.1ns;
+        end
+      write_status(CLEAR_ALL, variant == 0 ? "offered in the first hclk cycle after rst_n"
+                                           : "offered in the first cycle with both ready signals high", waits);
+      check_status_now($sformatf("after a STATUS write right after rst_n (%0d)", variant), 2);
+      wait_ready(100);
+      core_events();
+      u_op.drain(4000);
+      u_kv.drain(4000);
+      check_status($sformatf("after events that follow a STATUS write right after rst_n (%0d)", variant));
+    end
+  endtask
+
   // TEST MODE RESETS
   // Outputs are sampled just after each edge here, so that a count of edges
   // compares the two modes on equal terms.
@@ -1577,7 +2028,7 @@
   // the written channel. Mismatches are recorded with the values that a word of zeros and the
   // master's word would give, then reported as findings and repaired.
   task automatic store_probe(input string name, input int part, input int chan, input logic [31:0] master_word,
-                             output bit taken, output bit lost);
+                             input string cand_text, output bit taken, output bit lost);
     mismatch_t records [$];
     int seen_part;
     int seen_chan;
@@ -1593,7 +2044,8 @@
     u_op.set_lenient(1, 32'h0, master_word);
     for (int group = 0; group < GROUPS; group++)
       u_op.run(0, group, 2, 1, 0, 0, 1, 1);
-    probe_run(chan / 4);
+    if (part >= 0)
+      probe_run(chan / 4);
     u_op.drain(8000);
     records = u_op.mismatch_q;
     u_op.set_lenient(0);
@@ -1620,11 +2072,12 @@
       if (zeros == lanes)
         word_text = "a word of zeros";
       else if (master == lanes)
-        word_text = $sformatf("the master's word %h", master_word);
+        word_text = $sformatf("%s %h", cand_text, master_word);
       else
-        word_text = "a word that is neither zeros nor the master's word";
-      text = $sformatf("after %s (write of %h to partition %0d channel %0d): partition %0d channel %0d holds %s, the model %s;%s",
-                       name, master_word, part, chan, seen_part, seen_chan, word_text,
+        word_text = $sformatf("a word that is neither zeros nor %s", cand_text);
+      text = $sformatf("after %s (%s): partition %0d channel %0d holds %s, the model %s;%s",
+                       name, part >= 0 ? $sformatf("write of %h to partition %0d channel %0d", master_word, part, chan)
+                                       : "no decay word written", seen_part, seen_chan, word_text,
                        seen_part == part && seen_chan == chan ? $sformatf("%h or %h", u_op.decay[part][chan], master_word)
                                                               : $sformatf("%h", u_op.decay[seen_part][seen_chan]),
                        lane_text);
@@ -1637,7 +2090,7 @@
       else
         write_decay(seen_part, seen_chan, u_op.decay[seen_part][seen_chan]);
     end
-    if (!lost)
+    if (!lost && part >= 0)
       probe_decay(part, chan, taken);
   endtask
 
@@ -1705,7 +2158,7 @@
     end
 
     // The whole store; the written word is the old or the new one
-    store_probe(name, part, chan, new_word, taken, lost);
+    store_probe(name, part, chan, new_word, "the master's word", taken, lost);
     if (!lost) begin
       if (resp == AHB_OKAY && !taken)
         fail($sformatf("DECAY_DATA write answered OKAY but not stored (%s)", name));
@@ -1717,6 +2170,101 @@
     u_op.set_decay(part, chan, taken ? new_word : old_word);
   endtask
 
+  // Release 1.2: one reset in one cycle of a STATUS write that clears every bit. The answer
+  // is OKAY unless hresetn drops the transfer. decay_special is cleared in the data phase,
+  // so it reads 0 after each. With rst_n the core's bits read 0. With hresetn alone they read
+  // 0 after an OKAY, and after a dropped write either all three are cleared or none: the
+  // core applies the clear once or not at all. No decay word and neither decay register
+  // changes, except that hresetn resets the registers to 0.
+  task automatic clear_sweep_point(input int which, input int delay);
+    logic [31:0] last_word;
+    logic [31:0] last_addr;
+    logic [31:0] status;
+    logic [4:0] kept;
+    logic [4:0] cleared;
+    int resp;
+    bit taken;
+    bit lost;
+    bit applied;
+    string name;
+    string outcome;
+    applied = 0;
+    name = $sformatf("%s at cycle %0d of a STATUS clear", sweep_name(which), delay);
+    set_every_status_bit(name);
+    u_ahb.read_ok(ADDR_DECAY_ADDR, last_addr);
+    u_ahb.read_ok(ADDR_DECAY_DATA, last_word);
+    @(posedge hclk);
+    fork
+      u_ahb.write(ADDR_STATUS, CLEAR_ALL, resp);
+      sweep_pulse(which, delay);
+    join
+    sweep_settle();
+    // The core's bits reach STATUS through a synchronizer that hresetn resets, so they are
+    // judged once it has passed them again
+    wait_hclk(12);
+    if (resp == AHB_ERROR || (which == SWEEP_CORE && resp != AHB_OKAY))
+      fail($sformatf("STATUS write %s after %s, expected OKAY", resp_name(resp), name));
+    if (resp == AHB_OKAY && u_ahb.last_waits < 1)
+      fail($sformatf("STATUS write took no wait state (%s)", name));
+    case (resp)
+      AHB_OKAY: sweep_okay++;
+      default: sweep_aborted++;
+    endcase
+
+    // Every status bit
+    if (which != SWEEP_FABRIC || resp == AHB_OKAY) begin
+      model_clear(CLEAR_ALL);
+      check_status_now($sformatf("after %s answered %s", name, resp_name(resp)));
+    end
+    else begin
+      kept = status_model();
+      cleared = kept & ~CLEAR_CORE[4:0];
+      u_ahb.read_ok(ADDR_STATUS, status);
+      if (status[4:0] === cleared) begin
+        model_clear(CLEAR_CORE);
+        sweep_taken++;
+        applied = 1;
+      end
+      else if (status[4:0] !== kept)
+        fail($sformatf("STATUS %b after %s dropped by hresetn, expected %b (not applied) or %b (applied once)",
+                       status[4:0], name, kept, cleared));
+    end
+
+    // DECAY_ADDR and DECAY_DATA
+    if (which == SWEEP_CORE) begin
+      u_ahb.read_expect(ADDR_DECAY_ADDR, last_addr, 32'h3FF);
+      u_ahb.read_expect(ADDR_DECAY_DATA, last_word);
+    end
+    else begin
+      u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0, 32'h3FF);
+      u_ahb.read_expect(ADDR_DECAY_DATA, 32'h0);
+    end
+
+    // The whole store, unchanged
+    store_probe(name, -1, 0, last_word, "the last decay word", taken, lost);
+    outcome = "";
+    if (lost)
+      outcome = "!";
+    else if (which == SWEEP_FABRIC && resp != AHB_OKAY)
+      outcome = applied ? "a" : "-";
+    sweep_line = {sweep_line, $sformatf(" %0d:", delay), resp_letter(resp), outcome};
+  endtask
+
+  task automatic clear_sweep(input int which, input int cycles);
+    string clock;
+    sweep_line = "";
+    sweep_okay = 0;
+    sweep_aborted = 0;
+    sweep_taken = 0;
+    for (int delay = 0; delay < cycles; delay++)
+      clear_sweep_point(which, delay);
+    clock = which == SWEEP_FABRIC ? "hclk" : "clk";
+    $display("reset_len: %s in %0d %s cycles of a STATUS clear: %0d OKAY, %0d dropped, %0d of them applied",
+             sweep_name(which), cycles, clock, sweep_okay, sweep_aborted, sweep_taken);
+    $display("reset_len: cycle:answer (OKAY, Dropped) and, for a dropped clear under hresetn alone, a applied or - not:%s",
+             sweep_line);
+  endtask
+
   task automatic decay_sweep(input int which, input int cycles);
     string clock;
     sweep_line = "";
@@ -1808,6 +2356,28 @@
     test_mode = 0;
     wait_clk(4);
 
+    // Release 1.2: the same over every cycle of a STATUS write that clears every bit
+    set_every_status_bit("measuring a clear");
+    @(posedge hclk);
+    start = $realtime;
+    u_ahb.write_ok(ADDR_STATUS, CLEAR_ALL);
+    length = $realtime - start;
+    model_clear(CLEAR_ALL);
+    hcycles = int'(length / 2.5ns);
+    $display("reset_len: a STATUS clear takes %0d hclk cycles from its address phase", hcycles);
+    clear_sweep(SWEEP_CORE, 2 * hcycles + 2);
+    clear_sweep(SWEEP_FABRIC, hcycles + 1);
+    clear_sweep(SWEEP_BOTH, 2 * hcycles + 2);
+    @(posedge clk);
+    #(0.3 * period_ns * 1ns);
+    test_mode = 1;
+    wait_clk(4);
+    clear_sweep(SWEEP_FABRIC, hcycles + 1);
+    @(posedge clk);
+    #(0.3 * period_ns * 1ns);
+    test_mode = 0;
+    wait_clk(4);
+
     if (sweep_findings > 0)
       fail($sformatf("%0d decay words that the master never wrote; the first %s", sweep_findings,
                      sweep_first_finding));
@@ -1826,6 +2396,13 @@
     if (!$value$plusargs("procedure=%s", path))
       path = "tests/cases/bist/procedure.txt";
     read_procedure(path);
+    // Release 1.2: the procedure must expect the TAP's IDCODE
+    for (int index = 1; index < procedure_steps.size(); index++)
+      if (procedure_steps[index - 1].kind == "ir" && procedure_steps[index - 1].data_in[3:0] == IR_IDCODE
+          && procedure_steps[index].kind == "dr"
+          && ((procedure_steps[index].data_out ^ 64'(IDCODE_VALUE)) & procedure_steps[index].mask) != 64'h0)
+        fail($sformatf("BIST procedure %s: the IDCODE step expects %h, the TAP's IDCODE is %h", path,
+                       procedure_steps[index].data_out, IDCODE_VALUE));
     expected = 'x;
     mask = '0;
     foreach (procedure_steps[index])
diff -ruN a/tests/cases/bist/procedure.txt b/tests/cases/bist/procedure.txt
--- a/tests/cases/bist/procedure.txt
+++ b/tests/cases/bist/procedure.txt
@@ -20,7 +20,7 @@
 
 reset      5
 ir         IDCODE      0001
-dr         32  00000000  1A1F1001  FFFFFFFF
+dr         32  00000000  2A1F1001  FFFFFFFF
 
 ir         MBIST_CTRL  1000
 dr         1   1         0         0
