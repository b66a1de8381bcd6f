diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -72,8 +72,21 @@
     logic [7:0] alt_mask;
     logic [7:0] fault_mask;  // lanes whose value shows a stuck macro bit
     logic [31:0] cycle;
+    logic [127:0] cand0;     // as if the beat's channel held candidate word 0 (diagnosis only)
+    logic [127:0] cand1;     // as if it held candidate word 1
   } result_t;
 
+  // A lane value that differed from the model while mismatches are only recorded
+  typedef struct {
+    int seq;
+    int chan;
+    int lane;
+    logic [15:0] seen;
+    logic [15:0] expected;
+    bit cand0;               // the value is what candidate word 0 gives
+    bit cand1;
+  } mismatch_t;
+
   typedef struct packed {
     logic [1:0] cmd;
     logic [15:0] gap;
diff -ruN a/tb/op_agent.sv b/tb/op_agent.sv
--- a/tb/op_agent.sv
+++ b/tb/op_agent.sv
@@ -49,6 +49,7 @@
   logic [31:0] work [LANES][4];
   logic [31:0] work_other [LANES][4];
   logic [31:0] work_clean [LANES][4];  // as if no macro had a stuck bit
+  logic [31:0] work_cand [2][LANES][4];  // as if each channel of the run held a candidate word
   bit          last_closed;   // the previous accepted beat closed a run
   logic [1:0]  last_seq;
   logic [5:0]  last_group;
@@ -71,6 +72,16 @@
   int unsigned low_exponent_hits [LANES][9];  // results by FP32 exponent field 1 to 8
   int unsigned fault_results [LANES];         // results that show a stuck macro bit
 
+  // DIAGNOSIS
+  // While lenient is set, a lane value that matches neither expectation is recorded in
+  // mismatch_q instead of ending the run; the test that set it judges the list. While
+  // cand_on is set, each expectation also carries the values that two candidate decay
+  // words would give, so that a record can name the word the channel holds.
+  bit          lenient;
+  bit          cand_on;
+  logic [31:0] cand_word [2];
+  mismatch_t   mismatch_q [$];
+
   // DRIVER STATE
   beat_t       beat_q [$];
   beat_t       current;
@@ -84,6 +95,8 @@
 
   initial begin
     judge = 0;
+    lenient = 0;
+    cand_on = 0;
     flush_request = 0;
     cycle = 0;
     run_open = 0;
@@ -325,6 +338,10 @@
     return lane % 2 == 1 ? word[31:16] : word[15:0];
   endfunction
 
+  function automatic logic [15:0] cand_decay(input int lane, input int index);
+    return lane % 2 == 1 ? cand_word[index][31:16] : cand_word[index][15:0];
+  endfunction
+
   // A run that does not continue from the state loop reads its word from each lane's macro
   function automatic logic [31:0] state_read(input int lane, input int seq, input int group, input int position);
     logic [127:0] word;
@@ -400,6 +417,8 @@
           work[lane][position] = beat.clear || continues ? work_clean[lane][position]
                                                          : state_read(lane, int'(beat.seq), int'(group), position);
           work_other[lane][position] = work[lane][position];
+          work_cand[0][lane][position] = work[lane][position];
+          work_cand[1][lane][position] = work[lane][position];
         end
     end
 
@@ -410,6 +429,8 @@
     expected.alt_mask = 0;
     expected.fault_mask = 0;
     expected.cycle = cycle;
+    expected.cand0 = 0;
+    expected.cand1 = 0;
     for (int lane = 0; lane < LANES; lane++) begin
       x = current_x[16*lane +: 16];
       gr = current_gr[16*lane +: 16];
@@ -422,6 +443,16 @@
       h_new = rglru_model_pkg::update(x, gr, gi, lane_decay(lane, beat.chan, 0), clear_token, h_old);
       h_old = clear_token ? 32'h0 : work_other[lane][k];
       h_other = rglru_model_pkg::update(x, gr, gi, lane_decay(lane, beat.chan, 1), clear_token, h_old);
+      if (cand_on)
+        for (int index = 0; index < 2; index++) begin
+          h_old = clear_token ? 32'h0 : work_cand[index][lane][k];
+          h_clean = rglru_model_pkg::update(x, gr, gi, cand_decay(lane, index), clear_token, h_old);
+          work_cand[index][lane][k] = h_clean;
+          if (index == 0)
+            expected.cand0[16*lane +: 16] = rglru_model_pkg::bf16(h_clean);
+          else
+            expected.cand1[16*lane +: 16] = rglru_model_pkg::bf16(h_clean);
+        end
       work[lane][k] = h_new;
       work_other[lane][k] = h_other;
       if (stuck_faults.size() > 0) begin
@@ -489,6 +520,7 @@
   function automatic void check_result();
     result_t expected;
     logic [15:0] seen;
+    mismatch_t record;
     if ($isunknown(res_valid))
       fail("res_valid unknown");
     if (!res_valid)
@@ -510,6 +542,16 @@
       end
       else if (expected.alt_mask[lane] && seen === expected.alt[16*lane +: 16])
         other_hits[lane]++;
+      else if (lenient) begin
+        record.seq = int'(expected.seq);
+        record.chan = int'(expected.chan);
+        record.lane = lane;
+        record.seen = seen;
+        record.expected = expected.y[16*lane +: 16];
+        record.cand0 = cand_on && seen === expected.cand0[16*lane +: 16];
+        record.cand1 = cand_on && seen === expected.cand1[16*lane +: 16];
+        mismatch_q.push_back(record);
+      end
       else
         fail($sformatf("res_y seq %0d chan %0d lane %0d: got %h, expected %h%s",
                        expected.seq, expected.chan, lane, seen, expected.y[16*lane +: 16],
@@ -545,6 +587,16 @@
     decay_open[part][chan] = 1;
   endfunction
 
+  // Lane mismatches are recorded rather than failed, with candidate words for diagnosis
+  function automatic void set_lenient(input bit on, input logic [31:0] word0 = 0, input logic [31:0] word1 = 0);
+    lenient = on;
+    cand_on = on;
+    cand_word[0] = word0;
+    cand_word[1] = word1;
+    if (on)
+      mismatch_q.delete();
+  endfunction
+
   function automatic void clear_hits();
     for (int lane = 0; lane < LANES; lane++) begin
       main_hits[lane] = 0;
diff -ruN a/tb/rglru_tb.sv b/tb/rglru_tb.sv
--- a/tb/rglru_tb.sv
+++ b/tb/rglru_tb.sv
@@ -1458,35 +1458,88 @@
     u_ahb.read_expect(ADDR_ID, ID_VALUE);
   endtask
 
-  // MINIMUM RESET LENGTHS
-  // One reset pulse at a given delay into a DECAY_DATA write, then a probe of
-  // the written channel and of its neighbour.
-  task automatic reset_in_handshake(input bit fabric, input int delay, output bit taken, output int resp);
-    logic [31:0] old_word;
-    logic [31:0] new_word;
-    int part;
-    int chan;
-    part = delay % PARTS;
-    chan = 20 + delay % 11;
-    old_word = u_op.decay[part][chan];
-    new_word = distant_decay(old_word);
-    u_op.hold_channel(chan, 1);
-    u_op.open_decay(part, chan, new_word);
-    u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'(chan)});
+  // MINIMUM RESET LENGTHS AND THE RESET SWEEP
+  // One reset at its minimum length, rst_n alone, hresetn alone or both together, asserted
+  // in one cycle of a DECAY_DATA write, for every cycle from the write's address phase to
+  // the end of its handshake. Before each, every status bit is set. After each, the
+  // response, every status bit, DECAY_ADDR, DECAY_DATA and the whole decay store (all 2,048
+  // values, through runs of two tokens on every channel) are compared with the model; only
+  // the written word may be old or new. A value that is neither is a finding: it is printed
+  // with the word that the channel shows, the word is written again and the sweep goes on,
+  // and the run fails at its end.
+  localparam int SWEEP_CORE = 0;
+  localparam int SWEEP_FABRIC = 1;
+  localparam int SWEEP_BOTH = 2;
+  localparam int SCRATCH_PART = 3;
+  localparam int SCRATCH_CHAN = 255;   // takes the special word that sets decay_special
+
+  int       sweep_index;
+  int       sweep_findings;
+  string    sweep_first_finding;
+  realtime  last_hclk_edge;
+  int       sweep_okay;
+  int       sweep_error;
+  int       sweep_aborted;
+  int       sweep_taken;
+  string    sweep_line;          // each cycle's answer and outcome, for the log
+
+  always @(posedge hclk)
+    last_hclk_edge = $realtime;
+
+  function automatic string sweep_name(input int which);
+    case (which)
+      SWEEP_CORE: return "rst_n";
+      SWEEP_FABRIC: return test_mode ? "hresetn with test_mode high" : "hresetn";
+      default: return "rst_n and hresetn";
+    endcase
+  endfunction
+
+  function automatic string resp_letter(input int resp);
+    case (resp)
+      AHB_OKAY: return "O";
+      AHB_ERROR: return "E";
+      default: return "D";
+    endcase
+  endfunction
+
+  function automatic string resp_name(input int resp);
+    case (resp)
+      AHB_OKAY: return "OKAY";
+      AHB_ERROR: return "ERROR";
+      default: return "dropped by hresetn";
+    endcase
+  endfunction
+
+  // Every status bit set: a special word into a scratch channel and a normal word after it,
+  // a beat with no run open, a NaN in op_x of an accepted beat, and ring command 3
+  task automatic set_every_status_bit(input string name);
+    write_decay(SCRATCH_PART, SCRATCH_CHAN, {bf16_nan(), bf16_inf(0)});
+    write_decay(SCRATCH_PART, SCRATCH_CHAN, decay_word());
+    beat(0, 1, 1);
+    single_special(1, 2, 1, bf16_nan());
+    u_kv.push(KV_NONE);
+    u_op.drain(4000);
+    u_kv.drain(4000);
+    if (!u_op.op_err_seen || !u_op.fp_seen || !u_kv.kv_err_seen || !decay_special_seen)
+      fail("bench error: a status event set no bit in the model");
+    check_status($sformatf("with every bit set, before %s", name));
+  endtask
+
+  // The reset pulse, timed from the hclk edge before the write's address phase: delay counts
+  // clk cycles for rst_n and for both, hclk cycles for hresetn alone
+  task automatic sweep_pulse(input int which, input int delay);
+    if (which == SWEEP_FABRIC)
+      #((0.3 + delay) * 2.5ns);
+    else begin
+      @(posedge clk);
+      #((0.3 + delay) * period_ns * 1ns);
+    end
+    // no pin edge on an hclk edge
+    if (which != SWEEP_CORE && ($realtime == last_hclk_edge || $realtime + 0.05ns >= last_hclk_edge + 2.5ns))
+      #0.1ns;
     fork
-      u_ahb.write(ADDR_DECAY_DATA, new_word, resp);
       begin
-        @(posedge hclk);
-        #0.3ns;
-        if (fabric) begin
-          #(delay * 2.5ns);
-          hresetn = 0;
-          u_ahb.reset_idle();
-          #20ns;
-          hresetn = 1;
-        end
-        else begin
-          #(delay * period_ns * 1ns);
+        if (which != SWEEP_FABRIC) begin
           rst_n = 0;
           fork
             begin
@@ -1501,30 +1554,188 @@
           join
         end
       end
+      begin
+        if (which != SWEEP_CORE) begin
+          hresetn = 0;
+          u_ahb.reset_idle();
+          #(8 * 2.5ns);
+          hresetn = 1;
+          decay_special_seen = 0;
+        end
+      end
     join
+  endtask
+
+  task automatic sweep_settle();
+    wait_ready(200);
     while (hreadyout !== 1'b1)
       @(posedge hclk);
-    u_ahb.read_expect(ADDR_ID, ID_VALUE);
-    wait_ready(100);
+  endtask
+
+  // Runs of two tokens from op_clear on every group, in which the second token of each channel
+  // depends on the channel's decay word in every lane, and four more tokens on the group of
+  // the written channel. Mismatches are recorded with the values that a word of zeros and the
+  // master's word would give, then reported as findings and repaired.
+  task automatic store_probe(input string name, input int part, input int chan, input logic [31:0] master_word,
+                             output bit taken, output bit lost);
+    mismatch_t records [$];
+    int seen_part;
+    int seen_chan;
+    int lanes;
+    int zeros;
+    int master;
+    string lane_text;
+    string word_text;
+    string text;
+    bit done [int];
+    u_op.wait_idle(2000);
     u_op.clear_hits();
+    u_op.set_lenient(1, 32'h0, master_word);
+    for (int group = 0; group < GROUPS; group++)
+      u_op.run(0, group, 2, 1, 0, 0, 1, 1);
     probe_run(chan / 4);
-    if (chan % 4 == 3)
-      probe_run(chan / 4 + 1);
-    u_op.drain(4000);
-    probe_decay(part, chan, taken);
-    if (resp == AHB_OKAY && !taken)
-      fail($sformatf("DECAY_DATA write answered OKAY but not stored (reset at %0d)", delay));
+    u_op.drain(8000);
+    records = u_op.mismatch_q;
+    u_op.set_lenient(0);
+    lost = 0;
+    taken = 0;
+    foreach (records[index]) begin
+      seen_part = records[index].lane / 2;
+      seen_chan = records[index].chan;
+      if (done.exists(seen_part * CHANS + seen_chan))
+        continue;
+      done[seen_part * CHANS + seen_chan] = 1;
+      lanes = 0;
+      zeros = 0;
+      master = 0;
+      lane_text = "";
+      foreach (records[other])
+        if (records[other].lane / 2 == seen_part && records[other].chan == seen_chan) begin
+          lanes++;
+          zeros += records[other].cand0;
+          master += records[other].cand1;
+          lane_text = {lane_text, $sformatf(" lane %0d got %h expected %h;", records[other].lane,
+                                            records[other].seen, records[other].expected)};
+        end
+      if (zeros == lanes)
+        word_text = "a word of zeros";
+      else if (master == lanes)
+        word_text = $sformatf("the master's word %h", master_word);
+      else
+        word_text = "a word that is neither zeros nor the master's word";
+      text = $sformatf("after %s (write of %h to partition %0d channel %0d): partition %0d channel %0d holds %s, the model %s;%s",
+                       name, master_word, part, chan, seen_part, seen_chan, word_text,
+                       seen_part == part && seen_chan == chan ? $sformatf("%h or %h", u_op.decay[part][chan], master_word)
+                                                              : $sformatf("%h", u_op.decay[seen_part][seen_chan]),
+                       lane_text);
+      $display("reset_len: FINDING %s", text);
+      if (sweep_findings == 0)
+        sweep_first_finding = text;
+      sweep_findings++;
+      if (seen_part == part && seen_chan == chan)
+        lost = 1;
+      else
+        write_decay(seen_part, seen_chan, u_op.decay[seen_part][seen_chan]);
+    end
+    if (!lost)
+      probe_decay(part, chan, taken);
+  endtask
+
+  // One reset in one cycle of a DECAY_DATA write
+  task automatic decay_sweep_point(input int which, input int delay);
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
+    string name;
+    part = sweep_index % PARTS;
+    chan = (sweep_index * 37 + 11) % CHANS;
+    if (part == SCRATCH_PART && chan == SCRATCH_CHAN)
+      chan = SCRATCH_CHAN - 1;
+    sweep_index++;
+    addr = {2'(part), 8'(chan)};
+    name = $sformatf("%s at cycle %0d of a DECAY_DATA write", sweep_name(which), delay);
+    set_every_status_bit(name);
+    old_word = u_op.decay[part][chan];
+    new_word = distant_decay(old_word);
+    u_ahb.read_ok(ADDR_DECAY_DATA, last_word);
+    u_op.open_decay(part, chan, new_word);
+    u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, addr});
+    @(posedge hclk);
+    fork
+      u_ahb.write(ADDR_DECAY_DATA, new_word, resp);
+      sweep_pulse(which, delay);
+    join
+    sweep_settle();
+    if (which == SWEEP_CORE && resp == AHB_ABORTED)
+      fail($sformatf("bench error: %s: the master dropped the write without hresetn", name));
+    case (resp)
+      AHB_OKAY: sweep_okay++;
+      AHB_ERROR: sweep_error++;
+      default: sweep_aborted++;
+    endcase
+
+    // Every status bit: rst_n clears the core's, hresetn decay_special
+    check_status($sformatf("after %s", name));
+
+    // DECAY_ADDR advances with a stored word; hresetn resets both registers to 0
+    if (which == SWEEP_CORE) begin
+      u_ahb.read_ok(ADDR_DECAY_ADDR, rdata);
+      if (rdata[9:0] !== addr + 10'(resp == AHB_OKAY))
+        fail($sformatf("DECAY_ADDR %h after %s answered %s, expected %h", rdata[9:0], name, resp_name(resp),
+                       addr + 10'(resp == AHB_OKAY)));
+      u_ahb.read_ok(ADDR_DECAY_DATA, rdata);
+      if (rdata !== new_word && (resp == AHB_OKAY || rdata !== last_word))
+        fail($sformatf("DECAY_DATA %h after %s answered %s, expected %h%s", rdata, name, resp_name(resp),
+                       new_word, resp == AHB_OKAY ? "" : $sformatf(" or %h", last_word)));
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
+    // The whole store; the written word is the old or the new one
+    store_probe(name, part, chan, new_word, taken, lost);
+    if (!lost) begin
+      if (resp == AHB_OKAY && !taken)
+        fail($sformatf("DECAY_DATA write answered OKAY but not stored (%s)", name));
+      if (resp == AHB_ERROR && taken)
+        fail($sformatf("DECAY_DATA write answered ERROR but stored (%s)", name));
+    end
+    sweep_taken += taken;
+    sweep_line = {sweep_line, $sformatf(" %0d:", delay), resp_letter(resp), lost ? "!" : taken ? "s" : "-"};
     u_op.set_decay(part, chan, taken ? new_word : old_word);
-    u_op.hold_channel(chan, 0);
+  endtask
+
+  task automatic decay_sweep(input int which, input int cycles);
+    string clock;
+    sweep_line = "";
+    sweep_okay = 0;
+    sweep_error = 0;
+    sweep_aborted = 0;
+    sweep_taken = 0;
+    for (int delay = 0; delay < cycles; delay++)
+      decay_sweep_point(which, delay);
+    clock = which == SWEEP_FABRIC ? "hclk" : "clk";
+    $display("reset_len: %s in %0d %s cycles of a DECAY_DATA write: %0d OKAY, %0d ERROR, %0d dropped, stored %0d times",
+             sweep_name(which), cycles, clock, sweep_okay, sweep_error, sweep_aborted, sweep_taken);
+    $display("reset_len: cycle:answer (OKAY, ERROR, Dropped) and word (stored, - not, ! a finding):%s", sweep_line);
   endtask
 
   task automatic test_reset_len();
     realtime start;
     realtime length;
-    int cycles;
-    int taken_count;
-    int resp;
-    bit taken;
+    int hcycles;
     logic [31:0] word;
     power_on(1);
     load_decay(0, 47);
@@ -1563,32 +1774,45 @@
     drain_all();
     check_status("after the minimum resets");
 
-    // Length of an undisturbed DECAY_DATA write, in clk cycles
+    // The whole store is loaded, so that every value is known
+    load_decay(0, CHANS - 1);
+
+    // Length of an undisturbed DECAY_DATA write, from its address phase to the end of its
+    // data phase, in hclk cycles
     word = decay_word();
     u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'd3, 8'd41});
+    @(posedge hclk);
     start = $realtime;
     u_ahb.write_ok(ADDR_DECAY_DATA, word);
     length = $realtime - start;
     u_op.set_decay(3, 41, word);
-    cycles = int'(length / (period_ns * 1ns)) + 4;
-    $display("reset_len: a decay write takes about %0d clk cycles", cycles);
+    hcycles = int'(length / 2.5ns);
+    $display("reset_len: a DECAY_DATA write takes %0d hclk cycles from its address phase", hcycles);
 
-    // rst_n, then hresetn, at each cycle of the handshake
-    taken_count = 0;
-    for (int delay = 0; delay < cycles; delay++) begin
-      reset_in_handshake(0, delay, taken, resp);
-      taken_count += taken;
-    end
-    $display("reset_len: rst_n in %0d cycles of a decay write, taken %0d times", cycles, taken_count);
-    taken_count = 0;
-    for (int delay = 0; delay < cycles / 2 + 2; delay++) begin
-      reset_in_handshake(1, delay, taken, resp);
-      taken_count += taken;
-    end
-    $display("reset_len: hresetn in %0d cycles of a decay write, taken %0d times", cycles / 2 + 2, taken_count);
+    // rst_n, hresetn and both, in each cycle of the write and one after it
+    sweep_index = 0;
+    sweep_findings = 0;
+    decay_sweep(SWEEP_CORE, 2 * hcycles + 2);
+    decay_sweep(SWEEP_FABRIC, hcycles + 1);
+    decay_sweep(SWEEP_BOTH, 2 * hcycles + 2);
+
+    // With test_mode high the pin resets the fabric logic directly, in the cycle in which it
+    // is asserted, so hresetn then reaches every cycle of the handshake
+    @(posedge clk);
+    #(0.3 * period_ns * 1ns);
+    test_mode = 1;
+    wait_clk(4);
+    decay_sweep(SWEEP_FABRIC, hcycles + 1);
+    @(posedge clk);
+    #(0.3 * period_ns * 1ns);
+    test_mode = 0;
+    wait_clk(4);
+
+    if (sweep_findings > 0)
+      fail($sformatf("%0d decay words that the master never wrote; the first %s", sweep_findings,
+                     sweep_first_finding));
     check_status("at the end");
   endtask
-
   // MACRO FAULTS
   // BIST runs as the tester runs it, from the procedure file, and must flag exactly the
   // macros with a stuck bit. Each fault must then show in the results or the window.
