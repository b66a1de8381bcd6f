// Self-checking top-level testbench of the recurrence unit.

// Clock periods and reset lengths come from plusargs, so delays are variables
/* verilator lint_off ZERODLY */
module rglru_tb;
  import bench_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic hclk;
  logic tck;
  logic rst_n;
  logic hresetn;
  logic trst_n;
  bit   tck_run;
  real  period_ns;
  real  clk_phase_ns;
  real  hclk_phase_ns;
  real  tck_phase_ns;

  // DUT PINS
  logic         op_valid;
  logic         op_ready;
  logic [1:0]   op_seq;
  logic [7:0]   op_chan;
  logic         op_first;
  logic         op_last;
  logic         op_clear;
  logic [127:0] op_x;
  logic [127:0] op_gr;
  logic [127:0] op_gi;
  logic         kv_valid;
  logic         kv_ready;
  logic [1:0]   kv_cmd;
  logic [255:0] kv_data;
  logic         res_valid;
  logic [1:0]   res_seq;
  logic [7:0]   res_chan;
  logic [127:0] res_y;
  logic         win_valid;
  logic         win_first;
  logic         win_last;
  logic [255:0] win_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic         hready;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  // RUN SETTINGS
  localparam realtime WATCHDOG = 400us;
  string        test_name;
  int unsigned  seed;
  bit           decay_special_seen;

  // BACKGROUND TRAFFIC
  bit op_background_on;
  bit kv_background_on;
  bit ahb_background_on;
  bit tap_background_on;
  bit op_background_busy;
  bit kv_background_busy;
  bit ahb_background_busy;
  bit tap_background_busy;
  int op_group_low;
  int op_group_high;

  assign scan_en = 1'b0;
  assign scan_in = '0;
  assign hready = hreadyout;

  rglru_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_seq    (op_seq),
    .op_chan   (op_chan),
    .op_first  (op_first),
    .op_last   (op_last),
    .op_clear  (op_clear),
    .op_x      (op_x),
    .op_gr     (op_gr),
    .op_gi     (op_gi),
    .kv_valid  (kv_valid),
    .kv_ready  (kv_ready),
    .kv_cmd    (kv_cmd),
    .kv_data   (kv_data),
    .res_valid (res_valid),
    .res_seq   (res_seq),
    .res_chan  (res_chan),
    .res_y     (res_y),
    .win_valid (win_valid),
    .win_first (win_first),
    .win_last  (win_last),
    .win_data  (win_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  op_agent u_op (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_seq    (op_seq),
    .op_chan   (op_chan),
    .op_first  (op_first),
    .op_last   (op_last),
    .op_clear  (op_clear),
    .op_x      (op_x),
    .op_gr     (op_gr),
    .op_gi     (op_gi),
    .res_valid (res_valid),
    .res_seq   (res_seq),
    .res_chan  (res_chan),
    .res_y     (res_y)
  );

  kv_agent u_kv (
    .clk       (clk),
    .rst_n     (rst_n),
    .kv_valid  (kv_valid),
    .kv_ready  (kv_ready),
    .kv_cmd    (kv_cmd),
    .kv_data   (kv_data),
    .win_valid (win_valid),
    .win_first (win_first),
    .win_last  (win_last),
    .win_data  (win_data)
  );

  ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (hsel),
    .haddr   (haddr),
    .htrans  (htrans),
    .hwrite  (hwrite),
    .hsize   (hsize),
    .hwdata  (hwdata),
    .hready  (hready),
    .hrdata  (hrdata),
    .hresp   (hresp)
  );

  tap_driver u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // CLOCK GENERATION
  // The phases are irrational fractions of the periods, so no two clocks
  // share an edge and the crossings see many relative phases.
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    void'($urandom(seed));
    clk_phase_ns = 0.1732 + 0.0101 * (seed % 7);
    hclk_phase_ns = 0.8414 + 0.0303 * (seed % 5);
    tck_phase_ns = 3.1416 + 0.1717 * (seed % 3);
  end

  initial begin
    clk = 0;
    #1ps;
    #(clk_phase_ns * 1ns);
    forever begin
      clk = 1;
      #(period_ns * 0.5ns);
      clk = 0;
      #(period_ns * 0.5ns);
    end
  end

  initial begin
    hclk = 0;
    #1ps;
    #(hclk_phase_ns * 1ns);
    forever begin
      hclk = 1;
      #1.25ns;
      hclk = 0;
      #1.25ns;
    end
  end

  initial begin
    tck = 0;
    tck_run = 1;
    #1ps;
    #(tck_phase_ns * 1ns);
    forever begin
      if (tck_run)
        tck = 1;
      #10ns;
      tck = 0;
      #10ns;
    end
  end

  // RESETS
  function automatic void judge_all(input bit on);
    u_op.set_judge(on);
    u_kv.set_judge(on);
    u_ahb.set_judge(on);
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // Every reset starts low at time zero; each is released after its own
  // length, the minimum when asked, so a random start state is cleared.
  task automatic power_on(input bit minimum);
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    judge_all(0);
    fork
      begin
        #((minimum ? 16.0 : 40.0) * period_ns * 1ns);
        rst_n = 1;
      end
      begin
        #((minimum ? 8 : 20) * 2.5ns);
        hresetn = 1;
      end
      begin
        #((minimum ? 1 : 3) * 20ns);
        trst_n = 1;
      end
    join
    judge_all(1);
    wait_ready(200);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (op_ready !== 1'b1 || kv_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail("op_ready or kv_ready not high after reset");
    end
  endtask

  // Asserted between clock edges; the agents drop what the reset cuts
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #((0.2 + 0.6 * $urandom_range(1000) / 1000.0) * period_ns * 1ns);
    rst_n = 0;
    fork
      begin
        #(cycles * period_ns * 1ns);
        rst_n = 1;
      end
      begin
        wait_clk(8);
        u_op.core_reset_flush();
        u_kv.core_reset_flush();
      end
    join
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #((0.2 + 0.6 * $urandom_range(1000) / 1000.0) * 2.5ns);
    hresetn = 0;
    u_ahb.reset_idle();
    #(cycles * 2.5ns);
    hresetn = 1;
    decay_special_seen = 0;
  endtask

  task automatic tap_reset(input realtime length);
    trst_n = 0;
    #(length);
    trst_n = 1;
  endtask

  // DECAY STORE
  task automatic load_decay(input int chan_low, input int chan_high);
    logic [31:0] words [$];
    logic [31:0] word;
    for (int part = 0; part < PARTS; part++) begin
      words.delete();
      for (int chan = chan_low; chan <= chan_high; chan++)
        words.push_back(decay_word());
      u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'(chan_low)});
      u_ahb.write_burst(ADDR_DECAY_DATA, words);
      for (int chan = chan_low; chan <= chan_high; chan++)
        u_op.set_decay(part, chan, words[chan - chan_low]);
    end
  endtask

  // Beats on the channel are held back until the write has completed
  task automatic write_decay(input int part, input int chan, input logic [31:0] word);
    u_op.hold_channel(chan, 1);
    while (u_op.presenting_channel(chan))
      @(posedge clk);
    u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'(chan)});
    u_ahb.write_ok(ADDR_DECAY_DATA, word);
    u_op.set_decay(part, chan, word);
    if (rglru_model_pkg::special16(word[15:0]) || rglru_model_pkg::special16(word[31:16]))
      decay_special_seen = 1;
    u_op.hold_channel(chan, 0);
  endtask

  // STATUS
  task automatic check_status(input string when_text);
    logic [31:0] status;
    logic [4:0] expected;
    wait_hclk(12);
    u_ahb.read_ok(ADDR_STATUS, status);
    expected = {decay_special_seen, u_op.fp_seen, u_kv.kv_err_seen, u_op.op_err_seen, 1'b0};
    if (status[4:0] !== expected)
      fail($sformatf("STATUS %s: got %b, expected %b (decay_special fp_special kv_proto_err op_proto_err in_reset)",
                     when_text, status[4:0], expected));
  endtask

  // STATUS WRITES
  // From release 1.2, STATUS bits 1 to 4 are write-one-to-clear. A STATUS write is answered
  // OKAY after at least one wait state, and a read right after it returns 0 in every bit that
  // it cleared. Bit 0 is read-only and a 0 leaves a bit as it is.
  localparam logic [31:0] CLEAR_CORE = 32'h0000_000E;   // op_proto_err, kv_proto_err, fp_special
  localparam logic [31:0] CLEAR_ALL = 32'h0000_001E;

  function automatic logic [4:0] status_model();
    return {decay_special_seen, u_op.fp_seen, u_kv.kv_err_seen, u_op.op_err_seen, 1'b0};
  endfunction

  function automatic void model_clear(input logic [31:0] data);
    if (data[STATUS_OP_ERR])
      u_op.op_err_seen = 0;
    if (data[STATUS_KV_ERR])
      u_kv.kv_err_seen = 0;
    if (data[STATUS_FP])
      u_op.fp_seen = 0;
    if (data[STATUS_DECAY])
      decay_special_seen = 0;
  endfunction

  // A read with no time for a bit to settle; in_reset 2 takes either value of bit 0
  task automatic check_status_now(input string when_text, input int in_reset = 0);
    logic [31:0] status;
    logic [4:0] expected;
    u_ahb.read_ok(ADDR_STATUS, status);
    expected = status_model() | 5'(in_reset == 1);
    if (in_reset == 2)
      expected[STATUS_IN_RESET] = status[STATUS_IN_RESET];
    if (status[4:0] !== expected)
      fail($sformatf("STATUS %s: got %b, expected %b (decay_special fp_special kv_proto_err op_proto_err in_reset)",
                     when_text, status[4:0], expected));
  endtask

  task automatic write_status(input logic [31:0] data, input string when_text, output int waits);
    int resp;
    u_ahb.write(ADDR_STATUS, data, resp);
    if (resp != AHB_OKAY)
      fail($sformatf("STATUS write of %h %s: response %0d, expected OKAY", data, when_text, resp));
    waits = u_ahb.last_waits;
    if (waits < 1)
      fail($sformatf("STATUS write of %h %s took no wait state", data, when_text));
    model_clear(data);
  endtask

  task automatic clear_status(input logic [31:0] data, input string when_text);
    int waits;
    write_status(data, when_text, waits);
    check_status_now($sformatf("right after the write of %h %s", data, when_text));
  endtask

  task automatic drain_all(input int limit = 4000);
    u_op.drain(limit);
    u_kv.drain(limit + 2100);
  endtask

  // BACKGROUND THREADS
  task automatic op_background();
    int seq;
    int group;
    op_background_busy = 1;
    while (op_background_on) begin
      if (u_op.queued() < 24) begin
        seq = $urandom_range(SEQS - 1);
        group = $urandom_range(op_group_high, op_group_low);
        u_op.run_auto(seq, group, $urandom_range(4, 1), $urandom_range(3) == 0 ? $urandom_range(3) : 0);
      end
      else
        @(posedge clk);
    end
    op_background_busy = 0;
  endtask

  task automatic kv_background(input int sweep_at);
    int sweeps_pushed;
    sweeps_pushed = u_kv.sweeps_accepted;
    kv_background_busy = 1;
    while (kv_background_on) begin
      if (u_kv.queued() < 16) begin
        if (!u_kv.streaming() && sweeps_pushed <= u_kv.sweeps_accepted && u_kv.fill >= sweep_at) begin
          u_kv.push(KV_SWEEP);
          sweeps_pushed = u_kv.sweeps_accepted + 1;
        end
        else
          u_kv.write_token();
      end
      else
        @(posedge clk);
    end
    kv_background_busy = 0;
  endtask

  task automatic ahb_background();
    logic [31:0] rdata;
    ahb_background_busy = 1;
    while (ahb_background_on) begin
      u_ahb.read_expect(ADDR_ID, ID_VALUE);
      u_ahb.read_ok(ADDR_STATUS, rdata);
      wait_hclk($urandom_range(6));
    end
    ahb_background_busy = 0;
  endtask

  task automatic tap_background();
    tap_background_busy = 1;
    while (tap_background_on) begin
      if ($urandom_range(1) == 0)
        u_tap.check_idcode();
      else
        u_tap.check_bypass(IR_BYPASS);
    end
    tap_background_busy = 0;
  endtask

  task automatic start_op_background(input int group_low, input int group_high);
    op_group_low = group_low;
    op_group_high = group_high;
    op_background_on = 1;
    fork
      op_background();
    join_none
  endtask

  task automatic start_kv_background(input int sweep_at);
    kv_background_on = 1;
    fork
      kv_background(sweep_at);
    join_none
  endtask

  task automatic start_ahb_background();
    ahb_background_on = 1;
    fork
      ahb_background();
    join_none
  endtask

  task automatic start_tap_background();
    tap_background_on = 1;
    fork
      tap_background();
    join_none
  endtask

  task automatic stop_op_background();
    op_background_on = 0;
    while (op_background_busy)
      @(posedge clk);
  endtask

  task automatic stop_kv_background();
    kv_background_on = 0;
    while (kv_background_busy)
      @(posedge clk);
  endtask

  task automatic stop_ahb_background();
    ahb_background_on = 0;
    while (ahb_background_busy)
      @(posedge hclk);
  endtask

  task automatic stop_tap_background();
    tap_background_on = 0;
    while (tap_background_busy)
      @(posedge clk);
  endtask

  // FIGURES
  function automatic void print_figure(input string name, input real value);
    if (value == $floor(value))
      $display("FIGURE %s %0d", name, int'(value));
    else
      $display("FIGURE %s %0.2f", name, value);
  endfunction

  function automatic real op_cycles_per_token(input int beats_per_token);
    int unsigned beats;
    beats = u_op.accepted - u_op.mark_accepted;
    return real'(u_op.last_accept_cycle - u_op.first_accept_cycle + 1) * beats_per_token / beats;
  endfunction

  // TESTS
  function automatic void beat(input int seq, input int group, input int k, input bit first = 0,
                               input bit last = 0, input bit clear = 0, input int gap = 0);
    beat_t one;
    one = u_op.make_beat(seq, group, k);
    one.first = first;
    one.last = last;
    if (first)
      one.clear = clear;
    one.gap = 16'(gap);
    u_op.push(one);
  endfunction

  // Tokens after the first of a cleared run depend on the decay word
  function automatic void probe_run(input int group);
    u_op.run(0, group, 4, 1, 0, 0, 1, 1);
  endfunction

  // A decay word far from the given one in both lanes
  function automatic logic [31:0] distant_decay(input logic [31:0] word);
    logic [31:0] other;
    for (int half = 0; half < 2; half++)
      other[16*half +: 16] = word[16*half + 7 +: 8] >= 8'd124 ? 16'hBA80 : 16'hC000;
    return other;
  endfunction

  task automatic probe_decay(input int part, input int chan, output bit taken);
    int low;
    int high;
    low = 2 * part;
    high = 2 * part + 1;
    if (u_op.main_hits[low] + u_op.other_hits[low] == 0 || u_op.main_hits[high] + u_op.other_hits[high] == 0)
      fail($sformatf("probe of partition %0d channel %0d could not tell the two decay words apart", part, chan));
    if ((u_op.main_hits[low] > 0 && u_op.other_hits[low] > 0) || (u_op.main_hits[high] > 0 && u_op.other_hits[high] > 0))
      fail($sformatf("partition %0d channel %0d used both decay words", part, chan));
    if ((u_op.other_hits[low] > 0) != (u_op.other_hits[high] > 0))
      fail($sformatf("partition %0d channel %0d: the two lanes disagree on the decay word", part, chan));
    taken = u_op.other_hits[low] > 0;
  endtask

  // WORKLOAD
  task automatic test_workload();
    int pass_seq [6];
    int pass_clear [6];
    int tokens;
    int groups;
    int passes;
    pass_seq = '{0, 1, 2, 3, 0, 1};
    pass_clear = '{1, 1, 1, 1, 0, 0};
    tokens = 8;
    groups = GROUPS;
    passes = 6;
    power_on(0);
    load_decay(0, CHANS - 1);
    u_kv.push(KV_RESTART);
    start_kv_background(RING_TOKENS);
    start_ahb_background();

    // Prefill of the whole layer, one pass per sequence
    u_op.mark_at(u_op.accepted + GROUPS * 4 * tokens);
    for (int pass = 0; pass < passes; pass++)
      for (int group = 0; group < groups; group++)
        u_op.run(pass_seq[pass], group, tokens, pass_clear[pass] == 1);
    u_op.drain(40000);

    stop_kv_background();
    stop_ahb_background();
    drain_all();
    check_status("after the workload");
    if (u_kv.stream_tokens == 0)
      fail("no sweep of 64 tokens or more");
    $display("ring: %0d sweeps, write waits %0d, %0d of them during sweeps", u_kv.sweeps_done,
             u_kv.write_waits, u_kv.sweep_write_waits);
    print_figure("cycles_per_token", op_cycles_per_token(CHANS));
    print_figure("window_cycles_per_token", real'(u_kv.stream_cycles) / u_kv.stream_tokens);
  endtask

  // DECODE
  task automatic test_decode();
    int tokens;
    int seqs;
    int groups;
    tokens = 4;
    seqs = SEQS;
    groups = GROUPS;
    power_on(0);
    load_decay(0, CHANS - 1);
    u_op.mark_at(u_op.accepted + SEQS * CHANS);
    for (int token = 0; token < tokens; token++)
      for (int seq = 0; seq < seqs; seq++)
        for (int group = 0; group < groups; group++)
          u_op.run(seq, group, 1, token == 0);
    u_op.drain(20000);
    check_status("after decode");
    print_figure("decode_cycles_per_token", op_cycles_per_token(CHANS));
  endtask

  // GAPS
  task automatic test_gaps();
    int gap_choice [7];
    gap_choice = '{0, 1, 1, 2, 3, 7, 20};
    power_on(0);
    load_decay(0, 31);
    for (int index = 0; index < 90; index++)
      u_op.run_auto($urandom_range(SEQS - 1), $urandom_range(7), $urandom_range(10, 2),
                    gap_choice[$urandom_range(6)], $urandom_range(4), $urandom_range(3) == 0 ? 9 : 1);
    u_op.drain(20000);
    check_status("after prefill with gaps");
    $display("gaps: %0d beats, %0d cycles with op_ready low", u_op.accepted, u_op.hold_cycles);
  endtask

  // HAZARD
  task automatic test_hazard();
    logic [31:0] slow [8];
    logic [31:0] words [$];
    power_on(0);
    load_decay(0, 31);

    // Channels 16 to 23 decay slowly, a within 1e-4 of 1
    slow = '{32'hB752_B580, 32'hB580_B752, 32'hB8D1_B752, 32'hB752_B8D1,
             32'hB3A0_B580, 32'hB580_B3A0, 32'hB752_B752, 32'hB580_B580};
    for (int part = 0; part < PARTS; part++) begin
      words.delete();
      foreach (slow[index])
        words.push_back(slow[index]);
      u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'd16});
      u_ahb.write_burst(ADDR_DECAY_DATA, words);
      foreach (slow[index])
        u_op.set_decay(part, 16 + index, slow[index]);
    end

    // Slow channels from op_clear, then continued from memory
    for (int seq = 0; seq < SEQS; seq++) begin
      u_op.run(seq, 4, 6, 1);
      u_op.run(seq, 5, 6, 1);
    end
    for (int seq = 0; seq < SEQS; seq++) begin
      u_op.run(seq, 4, 4, 0);
      u_op.run(seq, 5, 4, 0);
    end
    u_op.drain(4000);

    // Continuation, directly or after idle cycles
    for (int index = 0; index < 12; index++) begin
      u_op.run_auto(index % SEQS, 3, $urandom_range(4, 1));
      u_op.run(index % SEQS, 3, $urandom_range(3, 1), 0, index % 4 == 0 ? 0 : $urandom_range(6));
    end
    u_op.drain(4000);

    // Held: 0 to 10 one-token runs on other words before the word comes back
    for (int between = 0; between <= 10; between++) begin
      u_op.run_auto(0, 1, 2);
      for (int other = 0; other < between; other++)
        if (other % 2 == 0)
          u_op.run_auto(1 + other % 3, 1, 1);
        else
          u_op.run_auto(0, 2 + other % 3, 1);
      u_op.run(0, 1, 2, 0);
    end
    u_op.drain(4000);

    // Held behind a run that restarts the same word with op_clear
    for (int between = 1; between <= 6; between++) begin
      u_op.run_auto(2, 6, 2);
      for (int other = 0; other < between; other++)
        u_op.run_auto(3, 6, 1);
      u_op.run(2, 6, 2, 1);
      u_op.run_auto(1, 7, 1);
      u_op.run(2, 6, 1, 0);
    end
    u_op.drain(4000);

    // Dense mix over four words with short gaps
    for (int index = 0; index < 200; index++)
      u_op.run_auto($urandom_range(1), $urandom_range(1) * 7, $urandom_range(2, 1), $urandom_range(3) == 0 ? $urandom_range(3) : 0);
    u_op.drain(8000);
    check_status("after the hazard cases");
    $display("hazard: %0d beats, %0d cycles with op_ready low", u_op.accepted, u_op.hold_cycles);
  endtask

  // RING
  task automatic ring_error_case(input string name);
    u_kv.drain(4000);
    if (!u_kv.kv_err_seen)
      fail($sformatf("bench error: ring case %s expects no error", name));
    check_status(name);
    core_reset(40);
    wait_ready(100);
    check_status($sformatf("after the reset that follows %s", name));
  endtask

  task automatic test_ring();
    power_on(0);
    u_kv.push(KV_RESTART);
    repeat (20)
      u_kv.write_token();
    u_kv.push(KV_SWEEP);
    u_kv.drain(4000);

    // Writes during a sweep
    repeat (80)
      u_kv.write_token();
    u_kv.push(KV_SWEEP);
    repeat (50)
      u_kv.write_token();
    u_kv.drain(8000);
    u_kv.push(KV_SWEEP);
    u_kv.drain(4000);

    // Full ring, with the next writes aimed at slots the sweep has not read
    repeat (RING_TOKENS - u_kv.fill + 10)
      u_kv.write_token();
    u_kv.clear_counts();
    u_kv.push(KV_SWEEP);
    repeat (40)
      u_kv.write_token();
    u_kv.drain(8000);
    $display("ring: overwrite during a full sweep waited %0d cycles", u_kv.sweep_write_waits);
    u_kv.push(KV_SWEEP);
    u_kv.drain(4000);

    // A second sweep and a restart wait for the sweep in progress
    u_kv.push(KV_SWEEP);
    u_kv.push(KV_SWEEP);
    u_kv.drain(8000);
    u_kv.push(KV_SWEEP);
    u_kv.push(KV_RESTART);
    repeat (3)
      u_kv.write_token();
    u_kv.push(KV_SWEEP);
    u_kv.drain(4000);
    check_status("after ring traffic");

    // Sweep in mid-token; the rest of the token must not wait
    u_kv.write_token();
    for (int m = 0; m < 8; m++) begin
      if (m == 4)
        u_kv.push(KV_SWEEP);
      u_kv.push(KV_WRITE);
    end
    u_kv.clear_counts();
    u_kv.wait_idle(40);
    if (u_kv.longest_wait > 2)
      fail($sformatf("ring port waited %0d cycles around a discarded sweep", u_kv.longest_wait));
    u_kv.push(KV_SWEEP);
    ring_error_case("sweep in mid-token");

    // Restart in mid-token
    repeat (3)
      u_kv.write_token();
    for (int m = 0; m < 8; m++) begin
      if (m == 3)
        u_kv.push(KV_RESTART);
      u_kv.push(KV_WRITE);
    end
    u_kv.push(KV_SWEEP);
    ring_error_case("restart in mid-token");

    // Sweep of an empty window
    u_kv.push(KV_SWEEP);
    u_kv.wait_idle(100);
    wait_clk(100);
    ring_error_case("empty sweep");

    // The unused command, at a boundary and in mid-token
    u_kv.write_token();
    u_kv.push(KV_NONE);
    for (int m = 0; m < 8; m++) begin
      if (m == 5)
        u_kv.push(KV_NONE);
      u_kv.push(KV_WRITE);
    end
    u_kv.push(KV_SWEEP);
    ring_error_case("command 3");
    $display("ring: %0d sweeps checked", u_kv.sweeps_done);
  endtask

  // STATUS EVENTS
  // A beat with no run open (op_proto_err), a NaN in op_x of an accepted beat (fp_special) and
  // ring command 3 (kv_proto_err)
  task automatic core_events();
    beat(0, 1, 1);
    single_special(1, 2, 1, bf16_nan());
    u_kv.push(KV_NONE);
  endtask

  // RELEASE 1.2 STATUS WRITES
  // Each bit cleared alone and all together; writes that clear nothing; other sizes; the
  // other registers; a clear among operands at full rate; a clear and a decay write back to
  // back in both orders
  task automatic status_writes();
    logic [31:0] rdata;
    logic [31:0] word;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] nothing [3];
    logic [2:0] sizes [3];
    int resp;
    int resp2;
    int part;
    int chan;
    bit taken;
    for (int index = STATUS_OP_ERR; index <= STATUS_DECAY; index++) begin
      set_every_status_bit($sformatf("clearing bit %0d alone", index));
      clear_status(32'h1 << index, $sformatf("(bit %0d alone)", index));
    end

    // Zeros, bit 0 and the bits above 4 clear nothing; nor does any size but a word
    set_every_status_bit("writes that clear nothing");
    nothing = '{32'h0, 32'h1, 32'hFFFF_FFE1};
    foreach (nothing[index])
      clear_status(nothing[index], "(no bit of 1 to 4)");
    sizes = '{3'd0, 3'd1, 3'd3};
    foreach (sizes[index]) begin
      u_ahb.transfer(ADDR_STATUS, 1, CLEAR_ALL, sizes[index], rdata, resp);
      if (resp != AHB_ERROR)
        fail($sformatf("STATUS write of size %0d not answered with ERROR", sizes[index]));
      check_status_now($sformatf("after a STATUS write of size %0d", sizes[index]));
    end

    // The other registers keep their behaviour
    u_ahb.write_ok(ADDR_ID, CLEAR_ALL);
    u_ahb.read_expect(ADDR_ID, ID_VALUE);
    u_ahb.write_ok(ADDR_BIST, 32'hFFFF_FFFF);
    u_ahb.read_expect(ADDR_BIST, 32'h0, 32'h0FFF_FF03);
    check_status_now("after writes to ID and BIST");

    // All together, also written with ones everywhere; DECAY_DATA keeps the last decay word
    clear_status(CLEAR_ALL, "(every bit)");
    set_every_status_bit("clearing every bit with a word of ones");
    word = u_op.decay[SCRATCH_PART][SCRATCH_CHAN];
    u_ahb.read_ok(ADDR_DECAY_ADDR, rdata);
    clear_status(32'hFFFF_FFFF, "(a word of ones)");
    u_ahb.read_expect(ADDR_DECAY_DATA, word);
    u_ahb.read_expect(ADDR_DECAY_ADDR, rdata, 32'h3FF);

    // Among operands at full rate a clear takes no bubble; a decay write takes one
    clear_among_operands();

    // A clear and a decay write back to back, each in the other's data phase
    for (int order = 0; order < 2; order++) begin
      set_every_status_bit($sformatf("a clear and a decay write back to back, order %0d", order));
      part = 1 + order;
      chan = 61 + 4 * order;
      old_word = u_op.decay[part][chan];
      new_word = distant_decay(old_word);
      u_op.open_decay(part, chan, new_word);
      u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'(chan)});
      if (order == 0)
        u_ahb.write_pair(ADDR_STATUS, CLEAR_ALL, ADDR_DECAY_DATA, new_word, resp, resp2);
      else
        u_ahb.write_pair(ADDR_DECAY_DATA, new_word, ADDR_STATUS, CLEAR_ALL, resp2, resp);
      if (resp != AHB_OKAY || resp2 != AHB_OKAY)
        fail($sformatf("a clear and a decay write back to back (order %0d): responses %0d and %0d", order, resp, resp2));
      model_clear(CLEAR_ALL);
      check_status_now($sformatf("after a clear and a decay write back to back, order %0d", order));
      u_ahb.read_expect(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'(chan)} + 32'h1, 32'h3FF);
      u_ahb.read_expect(ADDR_DECAY_DATA, new_word);
      u_op.clear_hits();
      probe_run(chan / 4);
      u_op.drain(4000);
      probe_decay(part, chan, taken);
      if (!taken)
        fail($sformatf("the decay word written back to back with a clear (order %0d) was not stored", order));
      u_op.set_decay(part, chan, new_word);
    end
  endtask

  // A clear in the middle of a run of 32 tokens on one group, which the unit takes at one beat
  // a cycle, must not lower op_ready. The same with a decay write on a channel that the run
  // does not use shows that the count sees a bubble.
  task automatic clear_among_operands();
    int unsigned start;
    int unsigned holds;
    string what;
    set_every_status_bit("a clear among operands at full rate");
    for (int pass = 0; pass < 2; pass++) begin
      what = "decay write";
      if (pass == 0)
        what = "STATUS clear";
      start = u_op.accepted;
      u_op.run(2, 9, 32, pass == 0);
      while (u_op.accepted < start + 8)
        @(posedge clk);
      holds = u_op.hold_cycles;
      if (pass == 0)
        clear_status(CLEAR_ALL, "among operands at full rate");
      else
        write_decay(1, 100, decay_word());
      if (u_op.accepted >= start + 128)
        fail($sformatf("a %s among operands at full rate ended only after the run's last beat: it waited for the operands",
                       what));
      u_op.wait_idle(2000);
      if (pass == 0 && u_op.hold_cycles != holds)
        fail($sformatf("op_ready fell for %0d cycles during a STATUS clear among operands at full rate",
                       u_op.hold_cycles - holds));
      if (pass == 1 && u_op.hold_cycles == holds)
        fail("bench error: a decay write among operands at full rate took no bubble");
      u_op.drain(4000);
    end
  endtask

  // AHB
  task automatic test_ahb();
    logic [31:0] words [$];
    logic [31:0] rdata;
    logic [31:0] last_word;
    int resp;
    int part;
    int chan;
    int groups;
    groups = GROUPS;
    power_on(0);
    u_ahb.read_expect(ADDR_ID, ID_VALUE);
    check_status("after reset");
    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0, 32'h3FF);
    u_ahb.read_expect(ADDR_DECAY_DATA, 32'h0);
    u_ahb.read_expect(12'h008, 32'h0);
    u_ahb.read_expect(12'h100, 32'h0);
    u_ahb.read_expect(12'hFFC, 32'h0);
    u_ahb.write_ok(12'h100, 32'hDEAD_BEEF);
    u_ahb.read_expect(12'h100, 32'h0);
    u_ahb.write_ok(ADDR_DECAY_ADDR, 32'h0000_02A5);
    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0000_02A5, 32'h3FF);

    // Every decay word in one auto-incrementing burst
    for (int index = 0; index < PARTS * CHANS; index++)
      words.push_back(decay_word());
    u_ahb.write_ok(ADDR_DECAY_ADDR, 32'h0);
    u_ahb.write_burst(ADDR_DECAY_DATA, words);
    for (int index = 0; index < PARTS * CHANS; index++)
      u_op.set_decay(index / CHANS, index % CHANS, words[index]);
    last_word = words[PARTS * CHANS - 1];
    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0, 32'h3FF);
    u_ahb.read_expect(ADDR_DECAY_DATA, last_word);

    // Sizes other than a word
    u_ahb.transfer(ADDR_DECAY_DATA, 1, 32'h1234_5678, 3'd0, rdata, resp);
    if (resp != AHB_ERROR)
      fail("byte write to DECAY_DATA not answered with ERROR");
    u_ahb.transfer(ADDR_ID, 0, 32'h0, 3'd1, rdata, resp);
    if (resp != AHB_ERROR)
      fail("halfword read of ID not answered with ERROR");
    u_ahb.transfer(ADDR_DECAY_ADDR, 1, 32'h0000_0155, 3'd3, rdata, resp);
    if (resp != AHB_ERROR)
      fail("doubleword write to DECAY_ADDR not answered with ERROR");
    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0, 32'h3FF);
    u_ahb.read_expect(ADDR_DECAY_DATA, last_word);

    // Every decay word through the lanes
    for (int group = 0; group < groups; group++)
      u_op.run(0, group, 2, 1);
    u_op.drain(8000);

    // Decay writes between beats on every group
    start_op_background(0, GROUPS - 1);
    for (int index = 0; index < 40; index++) begin
      part = $urandom_range(PARTS - 1);
      chan = $urandom_range(CHANS - 1);
      write_decay(part, chan, decay_word());
      wait_hclk($urandom_range(20));
    end
    stop_op_background();
    u_op.drain(8000);
    for (int group = 0; group < groups; group++)
      u_op.run(1, group, 2, 1);
    u_op.drain(8000);

    // Release 1.2: STATUS writes
    status_writes();

    // A decay write while the core is in reset stores nothing. A STATUS write then is answered
    // OKAY and clears decay_special; the core's bits, which the reset holds clear, are set by
    // the first events after the reset and stay set.
    set_every_status_bit("before a STATUS write while the core is in reset");
    part = 2;
    chan = 77;
    u_op.hold_channel(chan, 1);
    fork
      core_reset(400);
      begin
        wait_clk(20);
        for (int poll = 0; poll < 40; poll++) begin
          u_ahb.read_ok(ADDR_STATUS, rdata);
          if (rdata[STATUS_IN_RESET])
            break;
        end
        if (!rdata[STATUS_IN_RESET])
          fail("STATUS does not show the core in reset");
        u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'(chan)});
        u_ahb.write(ADDR_DECAY_DATA, 32'hBF80_BF80, resp);
        if (resp != AHB_ERROR)
          fail("DECAY_DATA write during core reset not answered with ERROR");
        write_status(CLEAR_ALL, "while the core is in reset", resp);
        check_status_now("after a STATUS write while the core is in reset", 1);
      end
    join
    wait_ready(100);
    core_events();
    u_op.drain(4000);
    u_kv.drain(4000);
    check_status("after the first events that follow a STATUS write during core reset");
    u_op.hold_channel(chan, 0);
    u_op.run(0, chan / 4, 2, 1);
    u_op.drain(4000);
    check_status("at the end");
  endtask

  // BIST
  task automatic bist_wait_done(output logic [21:0] status);
    bit busy_seen;
    busy_seen = 0;
    for (int poll = 0; poll < 200; poll++) begin
      u_tap.read_mbist_status(status);
      if (status[0])
        busy_seen = 1;
      if (status[1])
        break;
    end
    if (!status[1])
      fail($sformatf("BIST not done, MBIST_STAT %b", status));
    if (status[0])
      fail("BIST done with busy still set");
    if (status[21:2] !== 20'h0)
      fail($sformatf("BIST fail flags %b", status[21:2]));
    if (!busy_seen)
      $display("bist: busy was never seen between polls");
  endtask

  task automatic test_bist();
    logic [63:0] unused;
    logic [21:0] status;
    logic [31:0] rdata;
    int waited;
    power_on(0);
    load_decay(0, 31);
    u_tap.reset_to_idle();
    u_tap.check_idcode();
    u_tap.check_bypass(IR_BYPASS);
    u_tap.check_bypass(4'b0101);
    u_tap.read_mbist_status(status);
    if (status !== 22'h0)
      fail($sformatf("MBIST_STAT %b before any BIST", status));

    // Start with beats, write-backs, ring writes and a sweep in flight
    start_op_background(0, 7);
    start_kv_background(32);
    wait_clk(1200);
    u_tap.instruction(IR_MBIST_CTRL);
    u_tap.scan_dr_shift(1, 64'h1, unused);
    stop_op_background();
    stop_kv_background();
    u_op.wait_idle(2000);
    u_kv.wait_idle(4000);
    u_tap.scan_dr_update();
    waited = 0;
    while (op_ready || kv_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 40)
        fail("ports still accept traffic after the BIST start");
    end
    bist_wait_done(status);
    u_ahb.read_ok(ADDR_BIST, rdata);
    if (rdata[1:0] !== 2'b10 || rdata[27:8] !== 20'h0)
      fail($sformatf("BIST register %h after a passing BIST", rdata));
    wait_ready(100);
    drain_all();
    u_op.after_bist();
    u_kv.after_bist();

    // March C- leaves zeros: decay 0 and an empty window
    u_op.run(0, 0, 2, 1);
    repeat (2)
      u_kv.write_token();
    u_kv.push(KV_SWEEP);
    drain_all();

    // Traffic resumes with fresh decay words
    load_decay(0, 31);
    start_op_background(0, 7);
    start_kv_background(16);
    wait_clk(1500);
    stop_op_background();
    stop_kv_background();
    drain_all();
    check_status("after BIST");

    // rst_n clears the BIST result
    core_reset(40);
    wait_ready(100);
    u_tap.read_mbist_status(status);
    if (status !== 22'h0)
      fail($sformatf("MBIST_STAT %b after rst_n", status));

    // trst_n low with tck parked does nothing to the core
    start_op_background(0, 7);
    start_kv_background(16);
    wait_clk(200);
    tck_run = 0;
    #60ns;
    trst_n = 0;
    wait_clk(400);
    u_ahb.read_expect(ADDR_BIST, 32'h0, 32'h0FFF_FF03);
    trst_n = 1;
    #3ns;
    fork
      u_tap.idcode_from_reset();
      begin
        #2ns;
        tck_run = 1;
      end
    join
    stop_op_background();
    stop_kv_background();
    drain_all();

    // A start while rst_n is asserted is ignored
    rst_n = 0;
    wait_clk(8);
    u_op.core_reset_flush();
    u_kv.core_reset_flush();
    u_tap.instruction(IR_MBIST_CTRL);
    u_tap.scan_dr(1, 64'h1, unused);
    wait_clk(40);
    rst_n = 1;
    wait_ready(100);
    for (int poll = 0; poll < 6; poll++) begin
      u_ahb.read_ok(ADDR_BIST, rdata);
      if (rdata[1:0] !== 2'b00)
        fail($sformatf("BIST register %h after a start during rst_n", rdata));
      if (!op_ready)
        fail("op_ready low after a start during rst_n");
      wait_clk(600);
    end
    u_tap.read_mbist_status(status);
    if (status !== 22'h0)
      fail($sformatf("MBIST_STAT %b after a start during rst_n", status));
    start_op_background(0, 7);
    wait_clk(800);
    stop_op_background();
    drain_all();
    check_status("after the start during rst_n");

    // Release 1.2: clears during the BIST drain and during BIST
    bist_clears();
    check_status("at the end");
  endtask

  // Every status bit is set and a sweep of 200 tokens is streaming when BIST starts. A clear
  // of op_proto_err during the drain must end while the window still streams, and a clear of
  // the other bits during BIST must end while BIST is busy, each within 40 wait states.
  task automatic bist_clears();
    logic [63:0] unused;
    logic [21:0] status;
    logic [31:0] rdata;
    int waits;
    int waited;
    set_every_status_bit("before a BIST with clears");
    u_kv.push(KV_RESTART);
    repeat (200)
      u_kv.write_token();
    u_kv.push(KV_SWEEP);
    u_kv.wait_idle(4000);
    u_tap.instruction(IR_MBIST_CTRL);
    u_tap.scan_dr(1, 64'h1, unused);
    waited = 0;
    while (op_ready || kv_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 40)
        fail("ports still accept traffic after the BIST start");
    end
    if (u_kv.window_left() < 200)
      fail("bench error: too little of the sweep left for a clear during the drain");
    write_status(32'h1 << STATUS_OP_ERR, "during the BIST drain", waits);
    if (!u_kv.streaming())
      fail("a STATUS clear during the BIST drain ended only with the drain");
    if (waits > 40)
      fail($sformatf("a STATUS clear during the BIST drain took %0d wait states", waits));
    check_status_now("after a clear during the BIST drain");
    u_kv.drain(4000);
    wait_clk(100);
    u_ahb.read_ok(ADDR_BIST, rdata);
    if (rdata[1:0] !== 2'b01)
      fail($sformatf("bench error: BIST register %h, BIST not running after the drain", rdata));
    write_status(CLEAR_ALL, "during BIST", waits);
    if (waits > 40)
      fail($sformatf("a STATUS clear during BIST took %0d wait states", waits));
    check_status_now("after a clear during BIST");
    u_ahb.read_ok(ADDR_BIST, rdata);
    if (rdata[1:0] !== 2'b01)
      fail($sformatf("bench error: BIST register %h, BIST ended before the clear was checked", rdata));
    bist_wait_done(status);
    wait_ready(100);
    u_op.after_bist();
    u_kv.after_bist();
    check_status("after the BIST with clears");
  endtask

  // FLOATING POINT
  function automatic void special_run(input int seq, input int group, input int tokens, input bit clear,
                                      input int percent, input bit allow_nan_inf);
    beat_t one;
    for (int t = 0; t < tokens; t++)
      for (int k = 0; k < 4; k++) begin
        one = u_op.make_beat(seq, group, k);
        one.first = (t == 0 && k == 0);
        one.last = (t == tokens - 1 && k == 3);
        if (one.first)
          one.clear = clear;
        one.special_percent = 7'(percent);
        one.special_nan = allow_nan_inf;
        u_op.push(one);
      end
  endfunction

  // Every token cleared at its first beat, tiny x in every lane
  function automatic void tiny_run(input int seq, input int group, input int tokens);
    beat_t one;
    for (int t = 0; t < tokens; t++)
      for (int k = 0; k < 4; k++) begin
        one = u_op.make_beat(seq, group, k);
        one.first = (t == 0 && k == 0);
        one.last = (t == tokens - 1 && k == 3);
        if (one.first)
          one.clear = 1;
        one.tiny = 1;
        u_op.push(one);
      end
  endfunction

  // Large x with both gates open, so that u keeps the exponent of x
  function automatic void near_max_run(input int seq, input int group, input int tokens);
    beat_t one;
    for (int t = 0; t < tokens; t++)
      for (int k = 0; k < 4; k++) begin
        one = u_op.make_beat(seq, group, k);
        one.first = (t == 0 && k == 0);
        one.last = (t == tokens - 1 && k == 3);
        if (one.first)
          one.clear = 1;
        one.near_max = 1;
        u_op.push(one);
      end
  endfunction

  // One special value in the third beat of a one-token run
  function automatic void single_special(input int seq, input int group, input int kind, input logic [15:0] value);
    beat_t one;
    for (int k = 0; k < 4; k++) begin
      one = u_op.make_beat(seq, group, k);
      one.first = (k == 0);
      one.last = (k == 3);
      one.clear = 1;
      if (k == 2) begin
        one.fixed_kind = 2'(kind);
        one.fixed_lane = 3'(kind * 3 + 1);
        one.fixed_value = value;
      end
      u_op.push(one);
    end
  endfunction

  task automatic test_fp();
    power_on(0);
    load_decay(0, 15);
    check_status("after reset");

    // Subnormal and zero decay words do not set decay_special
    write_decay(0, 8, {bf16_subnormal(), 16'h8000});
    write_decay(1, 9, {16'h0000, bf16_subnormal()});
    write_decay(2, 10, {bf16_subnormal(), bf16_subnormal()});
    check_status("after subnormal decay words");

    // Subnormal and zero operands do not set fp_special
    for (int group = 0; group < 4; group++)
      special_run(group % SEQS, group, 3, 1, 30, 0);
    u_op.drain(4000);
    check_status("after subnormal operands");

    // Each kind of special value alone sets fp_special
    single_special(0, 1, 1, bf16_inf(0));
    u_op.drain(4000);
    check_status("after an infinity in op_x");
    core_reset(40);
    wait_ready(100);
    check_status("after rst_n");
    single_special(1, 2, 2, bf16_nan());
    u_op.drain(4000);
    check_status("after a NaN in op_gr");
    core_reset(40);
    wait_ready(100);
    single_special(2, 3, 3, bf16_inf(1));
    u_op.drain(4000);
    check_status("after an infinity in op_gi");
    core_reset(40);
    wait_ready(100);
    single_special(3, 0, 3, bf16_nan());
    u_op.drain(4000);
    check_status("after a NaN in op_gi");

    // Mixed special operands over many tokens
    for (int index = 0; index < 24; index++)
      special_run(index % SEQS, index % 4, $urandom_range(4, 1), 1, 10, 1);
    u_op.drain(4000);

    // Tiny results, where BF16 is still normal
    for (int index = 0; index < 32; index++)
      tiny_run(index % SEQS, index / 8, 4);
    u_op.drain(4000);
    for (int lane = 0; lane < LANES; lane++)
      for (int field = 1; field <= 8; field++)
        if (u_op.low_exponent_hits[lane][field] == 0)
          fail($sformatf("bench error: no result in lane %0d with FP32 exponent field %0d", lane, field));
    check_status("after tiny results");

    // An addend at exponent field 251 differs from the special field 255 in one bit. With
    // L = -2, a is near 0 and s near 1, so u takes the exponent of x.
    for (int part = 0; part < PARTS; part++)
      for (int chan = 20; chan < 24; chan++)
        write_decay(part, chan, 32'hC000_C000);
    for (int seq = 0; seq < SEQS; seq++)
      near_max_run(seq, 5, 3);
    u_op.drain(4000);
    check_status("after large addends");

    // Special decay words
    write_decay(2, 12, {bf16_nan(), bf16_inf(1)});
    write_decay(3, 13, {bf16_inf(0), bf16_nan()});
    write_decay(0, 14, {bf16_inf(1), bf16_subnormal()});
    check_status("after NaN and infinite decay words");
    for (int seq = 0; seq < SEQS; seq++)
      u_op.run(seq, 3, 3, 1);
    for (int seq = 0; seq < SEQS; seq++)
      u_op.run(seq, 3, 2, 0);
    u_op.drain(4000);

    // decay_special survives rst_n and falls with hresetn, which leaves the core's bits
    core_reset(40);
    wait_ready(100);
    check_status("after rst_n with decay_special set");
    single_special(0, 2, 1, bf16_nan());
    u_op.drain(4000);
    fabric_reset(20);
    wait_hclk(4);
    check_status("after hresetn");

    // Release 1.2: DECAY_ADDR and DECAY_DATA read their reset values 0, DECAY_DATA until a
    // word is written
    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0, 32'h3FF);
    u_ahb.read_expect(ADDR_DECAY_DATA, 32'h0);
    write_decay(1, 1, 32'hBD00_BC80);
    u_ahb.read_expect(ADDR_DECAY_DATA, 32'hBD00_BC80);
    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h102, 32'h3FF);
  endtask

  // PROTOCOL
  task automatic protocol_case(input string name);
    u_op.drain(4000);
    if (!u_op.op_err_seen)
      fail($sformatf("bench error: case %s expects no error", name));
    check_status(name);
    core_reset(24);
    wait_ready(100);
    check_status($sformatf("after the reset that follows %s", name));
    u_op.run_auto(0, 2, 2);
    u_op.run_auto(1, 3, 1);
  endtask

  task automatic test_protocol();
    power_on(0);
    load_decay(0, 15);
    u_op.run(0, 2, 2, 1);
    u_op.run(1, 3, 2, 1);
    u_op.run(0, 1, 1, 1);
    u_op.drain(4000);
    check_status("after correct traffic");

    // op_first at a position other than 0
    beat(0, 2, 0, 1, 0, 0);
    beat(0, 2, 1, 1, 0, 1);
    beat(0, 2, 1);
    beat(0, 2, 2);
    beat(0, 2, 3, 0, 1);
    protocol_case("op_first at position 1");

    // op_last at a position other than 3, and on a first beat
    beat(0, 2, 0, 1, 0, 0);
    beat(0, 2, 1);
    beat(0, 2, 2, 0, 1);
    beat(0, 2, 2);
    beat(0, 2, 3, 0, 1);
    beat(1, 3, 0, 1, 1, 0);
    u_op.run(1, 3, 1, 0);
    protocol_case("op_last at position 2");

    // Beats with no run open
    u_op.run(0, 2, 1, 0);
    beat(0, 2, 0);
    beat(0, 2, 1);
    beat(1, 3, 3, 0, 1);
    u_op.run(0, 2, 1, 0);
    protocol_case("beats with no run open");

    // Another sequence or group inside a run
    beat(0, 2, 0, 1, 0, 0);
    beat(0, 2, 1);
    beat(1, 2, 2);
    beat(0, 3, 2);
    beat(0, 2, 2);
    beat(0, 2, 3, 0, 1);
    protocol_case("another sequence or group inside a run");

    // Positions out of order
    beat(1, 3, 0, 1, 0, 0);
    beat(1, 3, 1);
    beat(1, 3, 1);
    beat(1, 3, 3);
    beat(1, 3, 0);
    beat(1, 3, 2);
    beat(1, 3, 3);
    beat(1, 3, 0);
    beat(1, 3, 1);
    beat(1, 3, 2);
    beat(1, 3, 3, 0, 1);
    protocol_case("positions out of order");

    // A new run abandons the open one, on the same word, which is then read from memory
    u_op.run(0, 2, 1, 0);
    beat(0, 2, 0, 1, 0, 0);
    for (int k = 1; k < 4; k++)
      beat(0, 2, k);
    beat(0, 2, 0);
    beat(0, 2, 1);
    u_op.run(0, 2, 2, 0);
    protocol_case("a run abandoned for its own word");

    // Abandoned for another word, with the abandoned word loaded later
    beat(1, 3, 0, 1, 0, 0);
    beat(1, 3, 1);
    beat(1, 3, 2);
    u_op.run(0, 1, 1, 1);
    u_op.run(1, 3, 2, 0);
    protocol_case("a run abandoned for another word");

    // Correct traffic continues after a mix of errors
    start_op_background(0, 3);
    wait_clk(300);
    stop_op_background();
    beat(2, 1, 2, 1, 1, 0);
    beat(2, 1, 1);
    u_op.drain(4000);
    start_op_background(0, 3);
    wait_clk(600);
    stop_op_background();
    u_op.drain(4000);
    check_status("after correct traffic");

    // Release 1.2: a clear that meets new events
    clear_meets_events();
    check_status("at the end");
  endtask

  // A STATUS write that clears the core's three bits meets new events at every offset from
  // before the write to after its end: a beat that abandons an open run with a NaN in op_x
  // (op_proto_err and fp_special) and ring command 3 (kv_proto_err). A bit must read 0 after
  // an event accepted before the write began, and 1 after one accepted once the write had
  // ended; between the two it may read either, but once an offset leaves it set, every later
  // offset must as well. An event in the cycle of its clear leaves the bit set, so no offset
  // may clear it once a later-accepted event was kept (the bench cannot see the clear's cycle
  // itself; the bit values are printed).
  task automatic clear_meets_events();
    realtime start;
    realtime done;
    realtime op_time;
    realtime kv_time;
    logic [31:0] status;
    int cycles;
    int waits;
    int first_set [3];
    int bit_index [3];
    string names [3];
    string line;
    int unsigned op_count;
    int unsigned kv_count;
    bit outcome;
    bit after;
    bit_index = '{STATUS_OP_ERR, STATUS_KV_ERR, STATUS_FP};
    names = '{"op_proto_err", "kv_proto_err", "fp_special"};
    foreach (first_set[index])
      first_set[index] = -1;

    // Length of a clear in clk cycles
    core_events();
    u_op.drain(4000);
    u_kv.drain(4000);
    @(posedge hclk);
    start = $realtime;
    write_status(CLEAR_CORE, "alone", waits);
    cycles = int'(($realtime - start) / (period_ns * 1ns));
    line = "";

    for (int offset = -1; offset <= cycles + 4; offset++) begin
      if (!u_op.op_err_seen || !u_op.fp_seen || !u_kv.kv_err_seen) begin
        core_events();
        u_op.drain(4000);
        u_kv.drain(4000);
      end
      beat(3, 3, 0, 1, 0, 1);
      u_op.wait_idle(100);
      op_count = u_op.accepted;
      kv_count = u_kv.accepted;
      if (offset < 0) begin
        abandon_with_nan(3, 3);
        u_kv.push(KV_NONE);
        u_op.wait_idle(100);
        u_kv.wait_idle(100);
        op_time = $realtime;
        kv_time = $realtime;
        wait_clk(8);
        @(posedge hclk);
        start = $realtime;
        write_status(CLEAR_CORE, "after new events", waits);
        done = $realtime;
      end
      else begin
        @(posedge hclk);
        start = $realtime;
        fork
          begin
            write_status(CLEAR_CORE, $sformatf("meeting new events %0d clk cycles after it began", offset), waits);
            done = $realtime;
          end
          begin
            @(posedge clk);
            wait_clk(offset);
            abandon_with_nan(3, 3);
            u_kv.push(KV_NONE);
            while (u_op.accepted == op_count || u_kv.accepted == kv_count) begin
              @(posedge clk);
              if (u_op.accepted != op_count && op_time < start)
                op_time = $realtime;
              if (u_kv.accepted != kv_count && kv_time < start)
                kv_time = $realtime;
            end
            if (op_time < start)
              op_time = $realtime;
            if (kv_time < start)
              kv_time = $realtime;
          end
        join
      end
      u_op.drain(4000);
      u_kv.drain(4000);
      wait_hclk(12);
      u_ahb.read_ok(ADDR_STATUS, status);
      if (status[STATUS_IN_RESET] !== 1'b0 || status[STATUS_DECAY] !== decay_special_seen)
        fail($sformatf("STATUS %b after a clear that met new events at offset %0d", status[4:0], offset));
      line = {line, $sformatf(" %0d:%b%b%b", offset, status[STATUS_OP_ERR], status[STATUS_KV_ERR], status[STATUS_FP])};
      foreach (bit_index[index]) begin
        outcome = status[bit_index[index]];
        after = (index == 1 ? kv_time : op_time) > done;
        if (offset < 0 && outcome)
          fail($sformatf("%s not cleared by a STATUS write after its event", names[index]));
        if (after && !outcome)
          fail($sformatf("%s cleared by a STATUS write that had ended before its event (offset %0d)",
                         names[index], offset));
        if (first_set[index] >= 0 && !outcome)
          fail($sformatf("%s cleared at offset %0d but kept at the earlier offset %0d", names[index], offset,
                         first_set[index]));
        if (outcome && first_set[index] < 0)
          first_set[index] = offset;
      end
      u_op.op_err_seen = status[STATUS_OP_ERR];
      u_kv.kv_err_seen = status[STATUS_KV_ERR];
      u_op.fp_seen = status[STATUS_FP];
    end
    $display("protocol: a clear of %0d clk cycles met events at offsets -1 to %0d (op kv fp):%s", cycles, cycles + 4, line);
    $display("protocol: the events were kept from offset %0d (op_proto_err), %0d (kv_proto_err), %0d (fp_special)",
             first_set[0], first_set[1], first_set[2]);
    // Not a check: the interface does not say that one beat sets both bits in the same cycle
    if (first_set[0] != first_set[2])
      $display("protocol: note: op_proto_err and fp_special, set by the same beat, were kept from different offsets");
  endtask

  // A one-token run with op_first on the open run's word, a NaN in op_x of its first beat
  function automatic void abandon_with_nan(input int seq, input int group);
    beat_t one;
    for (int k = 0; k < 4; k++) begin
      one = u_op.make_beat(seq, group, k);
      one.first = (k == 0);
      one.last = (k == 3);
      one.clear = 1;
      if (k == 0) begin
        one.fixed_kind = 2'd1;
        one.fixed_lane = 3'd5;
        one.fixed_value = bf16_nan();
      end
      u_op.push(one);
    end
  endfunction

  // RESETS
  task automatic test_resets();
    logic [31:0] rdata;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int resp;
    int part;
    int chan;
    bit taken;
    power_on(0);
    load_decay(0, 31);
    u_tap.reset_to_idle();
    start_op_background(0, 5);
    start_kv_background(24);
    start_ahb_background();
    start_tap_background();
    wait_clk(800);

    // rst_n alone; AHB and TAP traffic carry on
    fork
      core_reset(80);
      begin
        wait_clk(30);
        stop_ahb_background();
        u_ahb.read_ok(ADDR_STATUS, rdata);
        if (!rdata[STATUS_IN_RESET])
          fail("STATUS does not show the core in reset");
        start_ahb_background();
      end
    join
    wait_ready(100);
    wait_clk(800);

    // hresetn alone, cutting a decay write in its data phase
    stop_ahb_background();
    part = 1;
    chan = 26;
    old_word = u_op.decay[part][chan];
    new_word = distant_decay(old_word);
    u_op.hold_channel(chan, 1);
    u_op.open_decay(part, chan, new_word);
    u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'(part), 8'(chan)});
    fork
      u_ahb.write(ADDR_DECAY_DATA, new_word, resp);
      begin
        wait_hclk(1 + $urandom_range(2));
        fabric_reset(12);
      end
    join
    while (hreadyout !== 1'b1)
      @(posedge hclk);
    u_ahb.read_expect(ADDR_ID, ID_VALUE);
    check_status("after hresetn");
    wait_clk(400);
    stop_op_background();
    u_op.wait_idle(2000);
    u_op.clear_hits();
    probe_run(chan / 4);
    probe_run(chan / 4 + 1);
    u_op.drain(4000);
    probe_decay(part, chan, taken);
    $display("resets: decay write cut by hresetn was %0s", taken ? "taken" : "not taken");
    u_op.set_decay(part, chan, taken ? new_word : old_word);
    u_op.hold_channel(chan, 0);
    start_op_background(0, 5);
    start_ahb_background();

    // trst_n alone, in the middle of a scan
    stop_tap_background();
    fork
      u_tap.check_idcode();
      begin
        repeat ($urandom_range(40, 3))
          @(posedge tck);
        #1ns;
        tap_reset(20ns);
        u_tap.idcode_from_reset();
      end
    join
    u_tap.check_bypass(IR_BYPASS);
    start_tap_background();
    wait_clk(600);

    stop_op_background();
    stop_kv_background();
    stop_ahb_background();
    stop_tap_background();
    drain_all();
    check_status("before test mode");

    // Release 1.2: a STATUS write in the first cycle after each reset ends
    status_write_after_resets();

    // Test mode, then traffic after a functional reset
    test_mode_resets();
    check_status("after test mode");
    start_op_background(0, 5);
    start_kv_background(24);
    wait_clk(600);
    stop_op_background();
    stop_kv_background();
    drain_all();
    check_status("at the end");
  endtask

  // A STATUS write offered in the first hclk cycle after hresetn rises is held in its address
  // phase and then clears the core's bits, which hresetn left set. One offered in the first
  // hclk cycle after rst_n rises, and one in the first cycle in which both ready signals are
  // high, are answered OKAY and clear decay_special. Events right after each must stay set.
  task automatic status_write_after_resets();
    int waits;
    set_every_status_bit("a STATUS write right after hresetn");
    @(posedge hclk);
    #(0.3 * 2.5ns);
    hresetn = 0;
    u_ahb.reset_idle();
    #(8 * 2.5ns);
    hresetn = 1;
    decay_special_seen = 0;
    write_status(CLEAR_CORE, "offered in the first cycle after hresetn", waits);
    check_status_now("after a STATUS write offered in the first cycle after hresetn");
    u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0, 32'h3FF);
    u_ahb.read_expect(ADDR_DECAY_DATA, 32'h0);

    for (int variant = 0; variant < 2; variant++) begin
      set_every_status_bit($sformatf("a STATUS write right after rst_n (%0d)", variant));
      @(posedge clk);
      #(0.3 * period_ns * 1ns);
      rst_n = 0;
      fork
        begin
          #(16 * period_ns * 1ns);
          rst_n = 1;
        end
        begin
          wait_clk(8);
          u_op.core_reset_flush();
          u_kv.core_reset_flush();
        end
      join
      if (variant == 1)
        while (op_ready !== 1'b1 || kv_ready !== 1'b1) begin
          @(posedge clk);
          #0.1ns;
        end
      write_status(CLEAR_ALL, variant == 0 ? "offered in the first hclk cycle after rst_n"
                                           : "offered in the first cycle with both ready signals high", waits);
      check_status_now($sformatf("after a STATUS write right after rst_n (%0d)", variant), 2);
      wait_ready(100);
      core_events();
      u_op.drain(4000);
      u_kv.drain(4000);
      check_status($sformatf("after events that follow a STATUS write right after rst_n (%0d)", variant));
    end
  endtask

  // TEST MODE RESETS
  // Outputs are sampled just after each edge here, so that a count of edges
  // compares the two modes on equal terms.
  task automatic core_pulse(input int cycles, output int release_edges);
    logic [31:0] rdata;
    @(posedge clk);
    #(0.3 * period_ns * 1ns);
    rst_n = 0;
    fork
      begin
        wait_clk(8);
        u_op.core_reset_flush();
        u_kv.core_reset_flush();
        while (u_op.rst_low_cycles < cycles) begin
          @(posedge clk);
          #0.1ns;
          if (op_ready !== 1'b0 || kv_ready !== 1'b0)
            fail($sformatf("ready high while rst_n is low (test_mode %0d)", test_mode));
        end
      end
      begin
        wait_hclk(12);
        u_ahb.read_ok(ADDR_STATUS, rdata);
        if (!rdata[STATUS_IN_RESET])
          fail($sformatf("STATUS does not show the core in reset (test_mode %0d)", test_mode));
      end
    join
    @(posedge clk);
    #(0.3 * period_ns * 1ns);
    rst_n = 1;
    release_edges = 0;
    do begin
      @(posedge clk);
      #0.1ns;
      release_edges++;
      if (release_edges > 40)
        fail($sformatf("op_ready or kv_ready not high 40 cycles after rst_n rose (test_mode %0d)", test_mode));
    end while (op_ready !== 1'b1 || kv_ready !== 1'b1);
  endtask

  task automatic fabric_pulse(input int cycles, output int low_edges);
    @(posedge hclk);
    #(0.3 * 2.5ns);
    hresetn = 0;
    u_ahb.reset_idle();
    repeat (cycles) begin
      @(posedge hclk);
      #0.1ns;
      if (hreadyout !== 1'b1)
        fail($sformatf("hreadyout low while hresetn is low (test_mode %0d)", test_mode));
    end
    #(0.2 * 2.5ns);
    hresetn = 1;
    decay_special_seen = 0;
    low_edges = 0;
    repeat (6) begin
      @(posedge hclk);
      #0.1ns;
      if (hreadyout !== 1'b1)
        low_edges++;
    end
  endtask

  // With test_mode high and scan_en low, the pins reset the logic directly
  task automatic test_mode_resets();
    int functional_core;
    int functional_fabric;
    int bypass_core;
    int bypass_fabric;
    core_pulse(40, functional_core);
    fabric_pulse(12, functional_fabric);
    u_ahb.read_expect(ADDR_ID, ID_VALUE);

    @(posedge clk);
    #(0.3 * period_ns * 1ns);
    test_mode = 1;
    wait_clk(4);
    core_pulse(40, bypass_core);
    fabric_pulse(12, bypass_fabric);
    u_ahb.read_expect(ADDR_ID, ID_VALUE);
    $display("resets: ready after rst_n rose in %0d edges, %0d in test mode", functional_core, bypass_core);
    $display("resets: hreadyout low after hresetn rose at %0d edges, %0d in test mode", functional_fabric, bypass_fabric);
    if (functional_fabric == 0)
      fail("hreadyout not held low after the release of hresetn");
    if (bypass_fabric != 0)
      fail($sformatf("hreadyout low at %0d edges after hresetn rose in test mode, synchronizer not bypassed", bypass_fabric));
    if (bypass_core >= functional_core)
      fail($sformatf("ready after %0d edges in test mode, not sooner than the %0d of the synchronized reset",
                     bypass_core, functional_core));

    // Back to the functional reset before more traffic
    @(posedge clk);
    #(0.3 * period_ns * 1ns);
    test_mode = 0;
    wait_clk(4);
    fork
      core_reset(40);
      fabric_reset(20);
    join
    wait_ready(100);
    u_ahb.read_expect(ADDR_ID, ID_VALUE);
  endtask

  // MINIMUM RESET LENGTHS AND THE RESET SWEEP
  // One reset at its minimum length, rst_n alone, hresetn alone or both together, asserted
  // in one cycle of a DECAY_DATA write, for every cycle from the write's address phase to
  // the end of its handshake. Before each, every status bit is set. After each, the
  // response, every status bit, DECAY_ADDR, DECAY_DATA and the whole decay store (all 2,048
  // values, through runs of two tokens on every channel) are compared with the model; only
  // the written word may be old or new. A value that is neither is a finding: it is printed
  // with the word that the channel shows, the word is written again and the sweep goes on,
  // and the run fails at its end.
  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_FABRIC = 1;
  localparam int SWEEP_BOTH = 2;
  localparam int SCRATCH_PART = 3;
  localparam int SCRATCH_CHAN = 255;   // takes the special word that sets decay_special

  int       sweep_index;
  int       sweep_findings;
  string    sweep_first_finding;
  realtime  last_hclk_edge;
  int       sweep_okay;
  int       sweep_error;
  int       sweep_aborted;
  int       sweep_taken;
  string    sweep_line;          // each cycle's answer and outcome, for the log

  always @(posedge hclk)
    last_hclk_edge = $realtime;

  function automatic string sweep_name(input int which);
    case (which)
      SWEEP_CORE: return "rst_n";
      SWEEP_FABRIC: return test_mode ? "hresetn with test_mode high" : "hresetn";
      default: return "rst_n and hresetn";
    endcase
  endfunction

  function automatic string resp_letter(input int resp);
    case (resp)
      AHB_OKAY: return "O";
      AHB_ERROR: return "E";
      default: return "D";
    endcase
  endfunction

  function automatic string resp_name(input int resp);
    case (resp)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      default: return "dropped by hresetn";
    endcase
  endfunction

  // Every status bit set: a special word into a scratch channel and a normal word after it,
  // a beat with no run open, a NaN in op_x of an accepted beat, and ring command 3
  task automatic set_every_status_bit(input string name);
    write_decay(SCRATCH_PART, SCRATCH_CHAN, {bf16_nan(), bf16_inf(0)});
    write_decay(SCRATCH_PART, SCRATCH_CHAN, decay_word());
    beat(0, 1, 1);
    single_special(1, 2, 1, bf16_nan());
    u_kv.push(KV_NONE);
    u_op.drain(4000);
    u_kv.drain(4000);
    if (!u_op.op_err_seen || !u_op.fp_seen || !u_kv.kv_err_seen || !decay_special_seen)
      fail("bench error: a status event set no bit in the model");
    check_status($sformatf("with every bit set, before %s", name));
  endtask

  // The reset pulse, timed from the hclk edge before the write's address phase: delay counts
  // clk cycles for rst_n and for both, hclk cycles for hresetn alone
  task automatic sweep_pulse(input int which, input int delay);
    if (which == SWEEP_FABRIC)
      #((0.3 + delay) * 2.5ns);
    else begin
      @(posedge clk);
      #((0.3 + delay) * period_ns * 1ns);
    end
    // no pin edge on an hclk edge
    if (which != SWEEP_CORE && ($realtime == last_hclk_edge || $realtime + 0.05ns >= last_hclk_edge + 2.5ns))
      #0.1ns;
    fork
      begin
        if (which != SWEEP_FABRIC) begin
          rst_n = 0;
          fork
            begin
              #(16 * period_ns * 1ns);
              rst_n = 1;
            end
            begin
              wait_clk(8);
              u_op.core_reset_flush();
              u_kv.core_reset_flush();
            end
          join
        end
      end
      begin
        if (which != SWEEP_CORE) begin
          hresetn = 0;
          u_ahb.reset_idle();
          #(8 * 2.5ns);
          hresetn = 1;
          decay_special_seen = 0;
        end
      end
    join
  endtask

  task automatic sweep_settle();
    wait_ready(200);
    while (hreadyout !== 1'b1)
      @(posedge hclk);
  endtask

  // Runs of two tokens from op_clear on every group, in which the second token of each channel
  // depends on the channel's decay word in every lane, and four more tokens on the group of
  // the written channel. Mismatches are recorded with the values that a word of zeros and the
  // master's word would give, then reported as findings and repaired.
  task automatic store_probe(input string name, input int part, input int chan, input logic [31:0] master_word,
                             input string cand_text, output bit taken, output bit lost);
    mismatch_t records [$];
    int seen_part;
    int seen_chan;
    int lanes;
    int zeros;
    int master;
    string lane_text;
    string word_text;
    string text;
    bit done [int];
    u_op.wait_idle(2000);
    u_op.clear_hits();
    u_op.set_lenient(1, 32'h0, master_word);
    for (int group = 0; group < GROUPS; group++)
      u_op.run(0, group, 2, 1, 0, 0, 1, 1);
    if (part >= 0)
      probe_run(chan / 4);
    u_op.drain(8000);
    records = u_op.mismatch_q;
    u_op.set_lenient(0);
    lost = 0;
    taken = 0;
    foreach (records[index]) begin
      seen_part = records[index].lane / 2;
      seen_chan = records[index].chan;
      if (done.exists(seen_part * CHANS + seen_chan))
        continue;
      done[seen_part * CHANS + seen_chan] = 1;
      lanes = 0;
      zeros = 0;
      master = 0;
      lane_text = "";
      foreach (records[other])
        if (records[other].lane / 2 == seen_part && records[other].chan == seen_chan) begin
          lanes++;
          zeros += records[other].cand0;
          master += records[other].cand1;
          lane_text = {lane_text, $sformatf(" lane %0d got %h expected %h;", records[other].lane,
                                            records[other].seen, records[other].expected)};
        end
      if (zeros == lanes)
        word_text = "a word of zeros";
      else if (master == lanes)
        word_text = $sformatf("%s %h", cand_text, master_word);
      else
        word_text = $sformatf("a word that is neither zeros nor %s", cand_text);
      text = $sformatf("after %s (%s): partition %0d channel %0d holds %s, the model %s;%s",
                       name, part >= 0 ? $sformatf("write of %h to partition %0d channel %0d", master_word, part, chan)
                                       : "no decay word written", seen_part, seen_chan, word_text,
                       seen_part == part && seen_chan == chan ? $sformatf("%h or %h", u_op.decay[part][chan], master_word)
                                                              : $sformatf("%h", u_op.decay[seen_part][seen_chan]),
                       lane_text);
      $display("reset_len: FINDING %s", text);
      if (sweep_findings == 0)
        sweep_first_finding = text;
      sweep_findings++;
      if (seen_part == part && seen_chan == chan)
        lost = 1;
      else
        write_decay(seen_part, seen_chan, u_op.decay[seen_part][seen_chan]);
    end
    if (!lost && part >= 0)
      probe_decay(part, chan, taken);
  endtask

  // One reset in one cycle of a DECAY_DATA write
  task automatic decay_sweep_point(input int which, input int delay);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] last_word;
    logic [31:0] rdata;
    logic [9:0] addr;
    int part;
    int chan;
    int resp;
    bit taken;
    bit lost;
    string name;
    part = sweep_index % PARTS;
    chan = (sweep_index * 37 + 11) % CHANS;
    if (part == SCRATCH_PART && chan == SCRATCH_CHAN)
      chan = SCRATCH_CHAN - 1;
    sweep_index++;
    addr = {2'(part), 8'(chan)};
    name = $sformatf("%s at cycle %0d of a DECAY_DATA write", sweep_name(which), delay);
    set_every_status_bit(name);
    old_word = u_op.decay[part][chan];
    new_word = distant_decay(old_word);
    u_ahb.read_ok(ADDR_DECAY_DATA, last_word);
    u_op.open_decay(part, chan, new_word);
    u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, addr});
    @(posedge hclk);
    fork
      u_ahb.write(ADDR_DECAY_DATA, new_word, resp);
      sweep_pulse(which, delay);
    join
    sweep_settle();
    if (which == SWEEP_CORE && resp == AHB_ABORTED)
      fail($sformatf("bench error: %s: the master dropped the write without hresetn", name));
    case (resp)
      AHB_OKAY: sweep_okay++;
      AHB_ERROR: sweep_error++;
      default: sweep_aborted++;
    endcase

    // Every status bit: rst_n clears the core's, hresetn decay_special
    check_status($sformatf("after %s", name));

    // DECAY_ADDR advances with a stored word; hresetn resets both registers to 0
    if (which == SWEEP_CORE) begin
      u_ahb.read_ok(ADDR_DECAY_ADDR, rdata);
      if (rdata[9:0] !== addr + 10'(resp == AHB_OKAY))
        fail($sformatf("DECAY_ADDR %h after %s answered %s, expected %h", rdata[9:0], name, resp_name(resp),
                       addr + 10'(resp == AHB_OKAY)));
      u_ahb.read_ok(ADDR_DECAY_DATA, rdata);
      if (rdata !== new_word && (resp == AHB_OKAY || rdata !== last_word))
        fail($sformatf("DECAY_DATA %h after %s answered %s, expected %h%s", rdata, name, resp_name(resp),
                       new_word, resp == AHB_OKAY ? "" : $sformatf(" or %h", last_word)));
    end
    else begin
      u_ahb.read_ok(ADDR_DECAY_ADDR, rdata);
      if (rdata[9:0] !== 10'h0)
        fail($sformatf("DECAY_ADDR %h after %s, expected its reset value 0", rdata[9:0], name));
      u_ahb.read_ok(ADDR_DECAY_DATA, rdata);
      if (rdata !== 32'h0)
        fail($sformatf("DECAY_DATA %h after %s, expected 0 until a word is written", rdata, name));
    end

    // The whole store; the written word is the old or the new one
    store_probe(name, part, chan, new_word, "the master's word", taken, lost);
    if (!lost) begin
      if (resp == AHB_OKAY && !taken)
        fail($sformatf("DECAY_DATA write answered OKAY but not stored (%s)", name));
      if (resp == AHB_ERROR && taken)
        fail($sformatf("DECAY_DATA write answered ERROR but stored (%s)", name));
    end
    sweep_taken += taken;
    sweep_line = {sweep_line, $sformatf(" %0d:", delay), resp_letter(resp), lost ? "!" : taken ? "s" : "-"};
    u_op.set_decay(part, chan, taken ? new_word : old_word);
  endtask

  // Release 1.2: one reset in one cycle of a STATUS write that clears every bit. The answer
  // is OKAY unless hresetn drops the transfer. decay_special is cleared in the data phase,
  // so it reads 0 after each. With rst_n the core's bits read 0. With hresetn alone they read
  // 0 after an OKAY, and after a dropped write either all three are cleared or none: the
  // core applies the clear once or not at all. No decay word and neither decay register
  // changes, except that hresetn resets the registers to 0.
  task automatic clear_sweep_point(input int which, input int delay);
    logic [31:0] last_word;
    logic [31:0] last_addr;
    logic [31:0] status;
    logic [4:0] kept;
    logic [4:0] cleared;
    int resp;
    bit taken;
    bit lost;
    bit applied;
    string name;
    string outcome;
    applied = 0;
    name = $sformatf("%s at cycle %0d of a STATUS clear", sweep_name(which), delay);
    set_every_status_bit(name);
    u_ahb.read_ok(ADDR_DECAY_ADDR, last_addr);
    u_ahb.read_ok(ADDR_DECAY_DATA, last_word);
    @(posedge hclk);
    fork
      u_ahb.write(ADDR_STATUS, CLEAR_ALL, resp);
      sweep_pulse(which, delay);
    join
    sweep_settle();
    // The core's bits reach STATUS through a synchronizer that hresetn resets, so they are
    // judged once it has passed them again
    wait_hclk(12);
    if (resp == AHB_ERROR || (which == SWEEP_CORE && resp != AHB_OKAY))
      fail($sformatf("STATUS write %s after %s, expected OKAY", resp_name(resp), name));
    if (resp == AHB_OKAY && u_ahb.last_waits < 1)
      fail($sformatf("STATUS write took no wait state (%s)", name));
    case (resp)
      AHB_OKAY: sweep_okay++;
      default: sweep_aborted++;
    endcase

    // Every status bit
    if (which != SWEEP_FABRIC || resp == AHB_OKAY) begin
      model_clear(CLEAR_ALL);
      check_status_now($sformatf("after %s answered %s", name, resp_name(resp)));
    end
    else begin
      kept = status_model();
      cleared = kept & ~CLEAR_CORE[4:0];
      u_ahb.read_ok(ADDR_STATUS, status);
      if (status[4:0] === cleared) begin
        model_clear(CLEAR_CORE);
        sweep_taken++;
        applied = 1;
      end
      else if (status[4:0] !== kept)
        fail($sformatf("STATUS %b after %s dropped by hresetn, expected %b (not applied) or %b (applied once)",
                       status[4:0], name, kept, cleared));
    end

    // DECAY_ADDR and DECAY_DATA
    if (which == SWEEP_CORE) begin
      u_ahb.read_expect(ADDR_DECAY_ADDR, last_addr, 32'h3FF);
      u_ahb.read_expect(ADDR_DECAY_DATA, last_word);
    end
    else begin
      u_ahb.read_expect(ADDR_DECAY_ADDR, 32'h0, 32'h3FF);
      u_ahb.read_expect(ADDR_DECAY_DATA, 32'h0);
    end

    // The whole store, unchanged
    store_probe(name, -1, 0, last_word, "the last decay word", taken, lost);
    outcome = "";
    if (lost)
      outcome = "!";
    else if (which == SWEEP_FABRIC && resp != AHB_OKAY)
      outcome = applied ? "a" : "-";
    sweep_line = {sweep_line, $sformatf(" %0d:", delay), resp_letter(resp), outcome};
  endtask

  task automatic clear_sweep(input int which, input int cycles);
    string clock;
    sweep_line = "";
    sweep_okay = 0;
    sweep_aborted = 0;
    sweep_taken = 0;
    for (int delay = 0; delay < cycles; delay++)
      clear_sweep_point(which, delay);
    clock = which == SWEEP_FABRIC ? "hclk" : "clk";
    $display("reset_len: %s in %0d %s cycles of a STATUS clear: %0d OKAY, %0d dropped, %0d of them applied",
             sweep_name(which), cycles, clock, sweep_okay, sweep_aborted, sweep_taken);
    $display("reset_len: cycle:answer (OKAY, Dropped) and, for a dropped clear under hresetn alone, a applied or - not:%s",
             sweep_line);
  endtask

  task automatic decay_sweep(input int which, input int cycles);
    string clock;
    sweep_line = "";
    sweep_okay = 0;
    sweep_error = 0;
    sweep_aborted = 0;
    sweep_taken = 0;
    for (int delay = 0; delay < cycles; delay++)
      decay_sweep_point(which, delay);
    clock = which == SWEEP_FABRIC ? "hclk" : "clk";
    $display("reset_len: %s in %0d %s cycles of a DECAY_DATA write: %0d OKAY, %0d ERROR, %0d dropped, stored %0d times",
             sweep_name(which), cycles, clock, sweep_okay, sweep_error, sweep_aborted, sweep_taken);
    $display("reset_len: cycle:answer (OKAY, ERROR, Dropped) and word (stored, - not, ! a finding):%s", sweep_line);
  endtask

  task automatic test_reset_len();
    realtime start;
    realtime length;
    int hcycles;
    logic [31:0] word;
    power_on(1);
    load_decay(0, 47);
    u_tap.reset_to_idle();
    u_tap.check_idcode();

    // Each reset alone at its minimum, in traffic
    start_op_background(0, 4);
    start_kv_background(16);
    wait_clk(400);
    core_reset(16);
    wait_ready(100);
    wait_clk(400);
    fabric_reset(8);
    u_ahb.read_expect(ADDR_ID, ID_VALUE);
    wait_clk(200);
    tap_reset(20ns);
    u_tap.idcode_from_reset();

    // All three together
    wait_clk(200);
    fork
      core_reset(16);
      begin
        #0.3ns;
        fabric_reset(8);
      end
      tap_reset(20ns);
    join
    u_ahb.read_expect(ADDR_ID, ID_VALUE);
    u_tap.idcode_from_reset();
    wait_ready(100);
    wait_clk(400);
    stop_op_background();
    stop_kv_background();
    drain_all();
    check_status("after the minimum resets");

    // The whole store is loaded, so that every value is known
    load_decay(0, CHANS - 1);

    // Length of an undisturbed DECAY_DATA write, from its address phase to the end of its
    // data phase, in hclk cycles
    word = decay_word();
    u_ahb.write_ok(ADDR_DECAY_ADDR, {22'h0, 2'd3, 8'd41});
    @(posedge hclk);
    start = $realtime;
    u_ahb.write_ok(ADDR_DECAY_DATA, word);
    length = $realtime - start;
    u_op.set_decay(3, 41, word);
    hcycles = int'(length / 2.5ns);
    $display("reset_len: a DECAY_DATA write takes %0d hclk cycles from its address phase", hcycles);

    // rst_n, hresetn and both, in each cycle of the write and one after it
    sweep_index = 0;
    sweep_findings = 0;
    decay_sweep(SWEEP_CORE, 2 * hcycles + 2);
    decay_sweep(SWEEP_FABRIC, hcycles + 1);
    decay_sweep(SWEEP_BOTH, 2 * hcycles + 2);

    // With test_mode high the pin resets the fabric logic directly, in the cycle in which it
    // is asserted, so hresetn then reaches every cycle of the handshake
    @(posedge clk);
    #(0.3 * period_ns * 1ns);
    test_mode = 1;
    wait_clk(4);
    decay_sweep(SWEEP_FABRIC, hcycles + 1);
    @(posedge clk);
    #(0.3 * period_ns * 1ns);
    test_mode = 0;
    wait_clk(4);

    // Release 1.2: the same over every cycle of a STATUS write that clears every bit
    set_every_status_bit("measuring a clear");
    @(posedge hclk);
    start = $realtime;
    u_ahb.write_ok(ADDR_STATUS, CLEAR_ALL);
    length = $realtime - start;
    model_clear(CLEAR_ALL);
    hcycles = int'(length / 2.5ns);
    $display("reset_len: a STATUS clear takes %0d hclk cycles from its address phase", hcycles);
    clear_sweep(SWEEP_CORE, 2 * hcycles + 2);
    clear_sweep(SWEEP_FABRIC, hcycles + 1);
    clear_sweep(SWEEP_BOTH, 2 * hcycles + 2);
    @(posedge clk);
    #(0.3 * period_ns * 1ns);
    test_mode = 1;
    wait_clk(4);
    clear_sweep(SWEEP_FABRIC, hcycles + 1);
    @(posedge clk);
    #(0.3 * period_ns * 1ns);
    test_mode = 0;
    wait_clk(4);

    if (sweep_findings > 0)
      fail($sformatf("%0d decay words that the master never wrote; the first %s", sweep_findings,
                     sweep_first_finding));
    check_status("at the end");
  endtask
  // MACRO FAULTS
  // BIST runs as the tester runs it, from the procedure file, and must flag exactly the
  // macros with a stuck bit. Each fault must then show in the results or the window.
  task automatic macro_fault_bist();
    string path;
    logic [63:0] status;
    logic [63:0] expected;
    logic [63:0] mask;
    logic [31:0] rdata;
    logic [MACROS-1:0] flags;
    if (!$value$plusargs("procedure=%s", path))
      path = "tests/cases/bist/procedure.txt";
    read_procedure(path);
    // Release 1.2: the procedure must expect the TAP's IDCODE
    for (int index = 1; index < procedure_steps.size(); index++)
      if (procedure_steps[index - 1].kind == "ir" && procedure_steps[index - 1].data_in[3:0] == IR_IDCODE
          && procedure_steps[index].kind == "dr"
          && ((procedure_steps[index].data_out ^ 64'(IDCODE_VALUE)) & procedure_steps[index].mask) != 64'h0)
        fail($sformatf("BIST procedure %s: the IDCODE step expects %h, the TAP's IDCODE is %h", path,
                       procedure_steps[index].data_out, IDCODE_VALUE));
    expected = 'x;
    mask = '0;
    foreach (procedure_steps[index])
      if (procedure_steps[index].kind == "result") begin
        expected = procedure_steps[index].data_out;
        mask = procedure_steps[index].mask;
      end
    if (mask == 0)
      fail("BIST procedure: no result step");
    flags = stuck_flags();
    for (int flag = 0; flag < MACROS; flag++)
      if (flags[flag])
        expected[procedure_flag_bit[flag]] = 1'b1;
    u_tap.run_procedure(status);
    $display("macro_fault: MBIST_STAT %h, expected %h under mask %h", status, expected, mask);
    if (((status ^ expected) & mask) !== 64'h0)
      fail($sformatf("MBIST_STAT %h after the BIST procedure, expected %h", status, expected));
    u_ahb.read_ok(ADDR_BIST, rdata);
    if (rdata[1:0] !== 2'b10 || rdata[27:8] !== flags)
      fail($sformatf("BIST register %h, expected done and fail flags %b", rdata, flags));
    wait_ready(100);
    u_op.after_bist();
    u_kv.after_bist();
  endtask

  task automatic ring_fault(input stuck_t fault);
    int seen;
    seen = u_kv.fault_beats;
    for (int attempt = 0; attempt < 6 && u_kv.fault_beats == seen; attempt++) begin
      u_kv.push(KV_RESTART);
      for (int token = 0; token < RING_TOKENS; token++)
        u_kv.write_token();
      u_kv.push(KV_SWEEP);
      u_kv.drain(10000);
    end
    seen = u_kv.fault_beats - seen;
    $display("macro_fault: %s, %0d window beats with the stuck bit", macro_text(fault.flag), seen);
    if (seen == 0)
      fail($sformatf("bench error: the %s was never written with the opposite bit", macro_text(fault.flag)));
  endtask

  // The stored word must hold the opposite of the stuck value before a run loads it. A
  // small log decay (a near 1) keeps the loaded state visible in the results.
  task automatic state_fault(input stuck_t fault);
    int lane;
    int seq;
    int group;
    int chan;
    int seen;
    lane = fault.flag - 8;
    seq = fault.addr / GROUPS;
    group = fault.addr % GROUPS;
    chan = 4 * group + fault.bit_index / 32;
    write_decay(lane / 2, chan, 32'hBC80_BC80);
    for (int attempt = 0; attempt < 16; attempt++) begin
      u_op.run(seq, group, 2, 1);
      u_op.run(seq, (group + 1) % GROUPS, 1, 1);
      u_op.drain(4000);
      if (u_op.stored[lane][seq][chan][fault.bit_index % 32] != fault.value)
        break;
    end
    if (u_op.stored[lane][seq][chan][fault.bit_index % 32] == fault.value)
      fail($sformatf("bench error: bit %0d of the state of lane %0d, channel %0d never differed from the stuck value",
                     fault.bit_index % 32, lane, chan));
    seen = u_op.fault_results[lane];
    u_op.run(seq, group, 2, 0);
    u_op.run(seq, (group + 1) % GROUPS, 1, 0);
    u_op.drain(4000);
    seen = u_op.fault_results[lane] - seen;
    $display("macro_fault: %s, %0d results with the stuck bit", macro_text(fault.flag), seen);
    if (seen == 0)
      fail($sformatf("bench error: no result of lane %0d showed the stuck bit", lane));
  endtask

  // Channels whose address differs from the faulty word's in one bit are run as well, with
  // the same bit opposite to the stuck value, so an inverted address bit shows.
  task automatic decay_fault(input stuck_t fault);
    int part;
    int lane;
    int chan;
    int seen;
    logic [31:0] word;
    part = fault.flag - 16;
    lane = 2 * part + fault.bit_index / 16;
    load_decay(0, CHANS - 1);
    for (int neighbour = -1; neighbour < 8; neighbour++) begin
      chan = neighbour < 0 ? fault.addr : fault.addr ^ (1 << neighbour);
      word = u_op.decay[part][chan];
      word[fault.bit_index] = !fault.value;
      write_decay(part, chan, word);
    end
    seen = u_op.fault_results[lane];
    for (int neighbour = -1; neighbour < 8; neighbour++) begin
      chan = neighbour < 0 ? fault.addr : fault.addr ^ (1 << neighbour);
      u_op.run(neighbour < 0 ? 0 : 1, chan / 4, 3, 1);
    end
    u_op.drain(4000);
    seen = u_op.fault_results[lane] - seen;
    $display("macro_fault: %s, %0d results with the stuck bit", macro_text(fault.flag), seen);
    if (seen == 0)
      fail($sformatf("bench error: no result of lane %0d showed the stuck bit", lane));
  endtask

  task automatic test_macro_fault();
    if (stuck_faults.size() == 0)
      fail("macro_fault needs a stuck bit: +stuck_macro, +stuck_addr, +stuck_bit, +stuck_value");
    power_on(0);
    macro_fault_bist();
    u_kv.push(KV_RESTART);
    load_decay(0, CHANS - 1);
    foreach (stuck_faults[entry])
      if (stuck_faults[entry].flag < 8)
        ring_fault(stuck_faults[entry]);
      else if (stuck_faults[entry].flag < 16)
        state_fault(stuck_faults[entry]);
      else
        decay_fault(stuck_faults[entry]);
    drain_all();
    check_status("at the end");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "decode": test_decode();
      "gaps": test_gaps();
      "hazard": test_hazard();
      "ring": test_ring();
      "ahb": test_ahb();
      "bist": test_bist();
      "fp": test_fp();
      "protocol": test_protocol();
      "resets": test_resets();
      "reset_len": test_reset_len();
      "macro_fault": test_macro_fault();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // WATCHDOG AND VERDICT
  initial begin
    op_background_on = 0;
    kv_background_on = 0;
    ahb_background_on = 0;
    tap_background_on = 0;
    op_background_busy = 0;
    kv_background_busy = 0;
    ahb_background_busy = 0;
    tap_background_busy = 0;
    decay_special_seen = 0;
    test_mode = 0;
    read_stuck_faults();
    #1ps;
    run_test(test_name);
    #0.05ns;
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
  end

endmodule
