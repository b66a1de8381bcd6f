// Operand driver, reference state and result checker for the recurrence lanes.
module op_agent
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,        // the core reset pin
  output logic         op_valid,
  input  logic         op_ready,
  output logic [1:0]   op_seq,
  output logic [7:0]   op_chan,
  output logic         op_first,
  output logic         op_last,
  output logic         op_clear,
  output logic [127:0] op_x,
  output logic [127:0] op_gr,
  output logic [127:0] op_gi,
  input  logic         res_valid,
  input  logic [1:0]   res_seq,
  input  logic [7:0]   res_chan,
  input  logic [127:0] res_y
);

  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int RECENT_WRITE_CYCLES = 128; // write-backs that a reset may cut
  localparam int READY_LOW_BY = 5;          // cycles from rst_n low to op_ready low

  // CONTROL
  bit judge;            // outputs are checked
  bit flush_request;
  int unsigned cycle;

  // REFERENCE STATE
  logic [31:0] stored [LANES][SEQS][CHANS];
  bit          word_known [SEQS][GROUPS];
  int unsigned commit_cycle [SEQS][GROUPS];
  logic [31:0] decay [PARTS][CHANS];
  logic [31:0] decay_other [PARTS][CHANS];  // second candidate while a write's fate is open
  bit          decay_open [PARTS][CHANS];
  bit          decay_known [PARTS][CHANS];
  bit          decay_hold [CHANS];

  // OPEN RUN
  bit          run_open;
  logic [1:0]  run_seq;
  logic [5:0]  run_group;
  logic [1:0]  run_next;
  bit          run_clearing;
  bit          run_other;     // the run depends on an open decay candidate
  logic [31:0] work [LANES][4];
  logic [31:0] work_other [LANES][4];
  logic [31:0] work_clean [LANES][4];  // as if no macro had a stuck bit
  logic [31:0] work_cand [2][LANES][4];  // as if each channel of the run held a candidate word
  bit          last_closed;   // the previous accepted beat closed a run
  logic [1:0]  last_seq;
  logic [5:0]  last_group;

  // EXPECTATIONS AND STATUS
  result_t     expect_q [$];
  bit          op_err_seen;
  bit          fp_seen;
  int          latency;
  int unsigned accepted;
  int unsigned discarded;
  int unsigned results;
  int unsigned first_accept_cycle;
  int unsigned last_accept_cycle;
  int unsigned mark_accepted;
  int unsigned hold_cycles;
  int unsigned main_hits [LANES];
  int unsigned other_hits [LANES];
  int unsigned rst_low_cycles;
  int unsigned low_exponent_hits [LANES][9];  // results by FP32 exponent field 1 to 8
  int unsigned fault_results [LANES];         // results that show a stuck macro bit

  // DIAGNOSIS
  // While lenient is set, a lane value that matches neither expectation is recorded in
  // mismatch_q instead of ending the run; the test that set it judges the list. While
  // cand_on is set, each expectation also carries the values that two candidate decay
  // words would give, so that a record can name the word the channel holds.
  bit          lenient;
  bit          cand_on;
  logic [31:0] cand_word [2];
  mismatch_t   mismatch_q [$];

  // DRIVER STATE
  beat_t       beat_q [$];
  beat_t       current;
  logic [127:0] current_x;
  logic [127:0] current_gr;
  logic [127:0] current_gi;
  bit          presenting;
  bit          pending;
  bit          taken;
  int          gap_left;

  initial begin
    judge = 0;
    lenient = 0;
    cand_on = 0;
    flush_request = 0;
    cycle = 0;
    run_open = 0;
    last_closed = 0;
    op_err_seen = 0;
    fp_seen = 0;
    latency = -1;
    accepted = 0;
    discarded = 0;
    results = 0;
    hold_cycles = 0;
    rst_low_cycles = 0;
    presenting = 0;
    pending = 0;
    taken = 0;
    gap_left = 0;
    for (int s = 0; s < SEQS; s++)
      for (int g = 0; g < GROUPS; g++) begin
        word_known[s][g] = 0;
        commit_cycle[s][g] = 0;
      end
    for (int p = 0; p < PARTS; p++)
      for (int c = 0; c < CHANS; c++) begin
        decay_known[p][c] = 0;
        decay_open[p][c] = 0;
      end
    for (int c = 0; c < CHANS; c++)
      decay_hold[c] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      main_hits[lane] = 0;
      other_hits[lane] = 0;
      fault_results[lane] = 0;
      for (int field = 0; field < 9; field++)
        low_exponent_hits[lane][field] = 0;
    end
    drive_idle();
  end

  // DRIVER
  function automatic void drive_idle();
    op_valid = 0;
    op_seq = 0;
    op_chan = 0;
    op_first = 0;
    op_last = 0;
    op_clear = 0;
    op_x = 0;
    op_gr = 0;
    op_gi = 0;
  endfunction

  function automatic void drive_beat(input beat_t beat);
    op_valid = 1;
    op_seq = beat.seq;
    op_chan = beat.chan;
    op_first = beat.first;
    op_last = beat.last;
    op_clear = beat.clear;
    op_x = current_x;
    op_gr = current_gr;
    op_gi = current_gi;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (taken) begin
        presenting = 0;
        taken = 0;
      end
      if (flush_request) begin
        beat_q.delete();
        presenting = 0;
        pending = 0;
        gap_left = 0;
        flush_request = 0;
      end
      if (!presenting && !pending && beat_q.size() > 0) begin
        current = beat_q.pop_front();
        draw_operands(current);
        pending = 1;
        gap_left = int'(current.gap);
      end
      // A beat waits while a decay write on its channel is in flight, so that
      // every accepted beat has exactly one decay value
      if (pending && gap_left > 0)
        gap_left--;
      else if (pending && (current.probe || !decay_hold[current.chan])) begin
        pending = 0;
        presenting = 1;
      end
      if (presenting)
        drive_beat(current);
      else
        drive_idle();
    end
  end

  function automatic void draw_operands(input beat_t beat);
    current_x = lanes_operand();
    current_gr = lanes_operand();
    current_gi = lanes_operand();
    if (beat.special_percent > 0)
      for (int lane = 0; lane < LANES; lane++) begin
        if ($urandom_range(99) < beat.special_percent)
          current_x[16*lane +: 16] = special_value(beat.special_nan);
        if ($urandom_range(99) < beat.special_percent)
          current_gr[16*lane +: 16] = special_value(beat.special_nan);
        if ($urandom_range(99) < beat.special_percent)
          current_gi[16*lane +: 16] = special_value(beat.special_nan);
      end
    if (beat.tiny)
      for (int lane = 0; lane < LANES; lane++) begin
        current_x[16*lane +: 16] = tiny_operand();
        current_gi[16*lane +: 16] = open_gate();
      end
    if (beat.near_max)
      for (int lane = 0; lane < LANES; lane++) begin
        current_x[16*lane +: 16] = {$urandom_range(1) == 1, 8'hFB, 1'b1, 6'($urandom)};
        current_gr[16*lane +: 16] = open_gate();
        current_gi[16*lane +: 16] = open_gate();
      end
    case (beat.fixed_kind)
      2'd1: current_x[16*beat.fixed_lane +: 16] = beat.fixed_value;
      2'd2: current_gr[16*beat.fixed_lane +: 16] = beat.fixed_value;
      2'd3: current_gi[16*beat.fixed_lane +: 16] = beat.fixed_value;
      default: ;
    endcase
  endfunction

  function automatic bit idle();
    return beat_q.size() == 0 && !presenting && !pending;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("operand beats not accepted within %0d cycles (op_ready stuck low)", limit));
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    wait_idle(limit);
    waited = 0;
    while (expect_q.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d results missing, next seq %0d chan %0d", expect_q.size(), expect_q[0].seq, expect_q[0].chan));
    end
  endtask

  function automatic void push(input beat_t beat);
    beat_q.push_back(beat);
  endfunction

  function automatic int queued();
    return beat_q.size();
  endfunction

  // RUN BUILDERS
  function automatic beat_t make_beat(input int seq, input int group, input int k);
    beat_t beat;
    beat.seq = 2'(seq);
    beat.chan = 8'(4 * group + k);
    beat.first = 0;
    beat.last = 0;
    beat.clear = ($urandom_range(7) == 0); // ignored without op_first
    beat.probe = 0;
    beat.gap = 0;
    beat.special_percent = 0;
    beat.special_nan = 0;
    beat.fixed_kind = 0;
    beat.fixed_lane = 0;
    beat.fixed_value = 0;
    beat.tiny = 0;
    beat.near_max = 0;
    return beat;
  endfunction

  // A run of whole tokens; gap_every > 0 puts a gap of up to gap_max cycles
  // before about one beat in gap_every.
  function automatic void run(input int seq, input int group, input int tokens, input bit clear,
                              input int gap_before = 0, input int gap_every = 0, input int gap_max = 1,
                              input bit probe = 0);
    beat_t beat;
    for (int t = 0; t < tokens; t++)
      for (int k = 0; k < 4; k++) begin
        beat = make_beat(seq, group, k);
        beat.probe = probe;
        beat.first = (t == 0 && k == 0);
        beat.last = (t == tokens - 1 && k == 3);
        if (beat.first)
          beat.clear = clear;
        if (t == 0 && k == 0)
          beat.gap = 16'(gap_before);
        else if (gap_every > 0 && $urandom_range(gap_every - 1) == 0)
          beat.gap = 16'($urandom_range(gap_max, 1));
        push(beat);
      end
  endfunction

  // Clear the word if its state is not known to the bench
  function automatic void run_auto(input int seq, input int group, input int tokens,
                                   input int gap_before = 0, input int gap_every = 0, input int gap_max = 1);
    run(seq, group, tokens, !planned_known(seq, group), gap_before, gap_every, gap_max);
  endfunction

  // Words become known once a queued run on them closes; the queue is scanned
  // so that generators can plan ahead of acceptance.
  function automatic bit planned_known(input int seq, input int group);
    bit known;
    known = word_known[seq][group];
    if (run_open && run_seq == 2'(seq) && run_group == 6'(group))
      known = 1;
    foreach (beat_q[index])
      if (beat_q[index].seq == 2'(seq) && beat_q[index].chan[7:2] == 6'(group) && beat_q[index].first)
        known = 1;
    if (pending || presenting)
      if (current.seq == 2'(seq) && current.chan[7:2] == 6'(group) && current.first)
        known = 1;
    return known;
  endfunction

  // ACCEPTANCE
  // Every beat reads its channel's word from the decay macro of the lane's partition
  function automatic logic [15:0] lane_decay(input int lane, input logic [7:0] chan, input bit other,
                                             input bit clean = 0);
    logic [31:0] word;
    word = other && decay_open[lane / 2][chan] ? decay_other[lane / 2][chan] : decay[lane / 2][chan];
    if (!clean)
      word = 32'(stuck_read(16 + lane / 2, int'(chan), 256'(word)));
    return lane % 2 == 1 ? word[31:16] : word[15:0];
  endfunction

  function automatic logic [15:0] cand_decay(input int lane, input int index);
    return lane % 2 == 1 ? cand_word[index][31:16] : cand_word[index][15:0];
  endfunction

  // A run that does not continue from the state loop reads its word from each lane's macro
  function automatic logic [31:0] state_read(input int lane, input int seq, input int group, input int position);
    logic [127:0] word;
    for (int k = 0; k < 4; k++)
      word[32*k +: 32] = stored[lane][seq][4 * group + k];
    word = 128'(stuck_read(8 + lane, 64 * seq + group, 256'(word)));
    return word[32*position +: 32];
  endfunction

  function automatic bit lane_open(input int lane, input logic [7:0] chan);
    return decay_open[lane / 2][chan];
  endfunction

  function automatic bit rule_broken(input beat_t beat);
    logic [1:0] k;
    k = beat.chan[1:0];
    if (beat.first && k != 0)
      return 1;
    if (beat.last && k != 3)
      return 1;
    if (!beat.first) begin
      if (!run_open)
        return 1;
      if (beat.seq != run_seq || beat.chan[7:2] != run_group || k != run_next)
        return 1;
    end
    return 0;
  endfunction

  function automatic void accept(input beat_t beat);
    result_t expected;
    logic [1:0] k;
    logic [5:0] group;
    logic [31:0] h_old;
    logic [31:0] h_new;
    logic [31:0] h_other;
    logic [31:0] h_clean;
    logic [15:0] x;
    logic [15:0] gr;
    logic [15:0] gi;
    bit clear_token;
    bit continues;

    k = beat.chan[1:0];
    group = beat.chan[7:2];
    accepted++;
    if (accepted == mark_accepted + 1)
      first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    continues = last_closed && beat.seq == last_seq && group == last_group;
    last_closed = 0;

    if (rule_broken(beat)) begin
      discarded++;
      op_err_seen = 1;
      return;
    end

    // Open a run
    if (beat.first) begin
      if (run_open)
        op_err_seen = 1;
      run_open = 1;
      run_seq = beat.seq;
      run_group = group;
      run_clearing = beat.clear;
      run_other = 0;
      if (!beat.clear && !word_known[beat.seq][group])
        fail($sformatf("bench error: run loads seq %0d group %0d whose state is unknown", beat.seq, group));
      for (int lane = 0; lane < LANES; lane++)
        for (int position = 0; position < 4; position++) begin
          work_clean[lane][position] = stored[lane][beat.seq][4 * group + position];
          work[lane][position] = beat.clear || continues ? work_clean[lane][position]
                                                         : state_read(lane, int'(beat.seq), int'(group), position);
          work_other[lane][position] = work[lane][position];
          work_cand[0][lane][position] = work[lane][position];
          work_cand[1][lane][position] = work[lane][position];
        end
    end

    // Update every lane
    clear_token = run_clearing;
    expected.seq = beat.seq;
    expected.chan = beat.chan;
    expected.alt_mask = 0;
    expected.fault_mask = 0;
    expected.cycle = cycle;
    expected.cand0 = 0;
    expected.cand1 = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      x = current_x[16*lane +: 16];
      gr = current_gr[16*lane +: 16];
      gi = current_gi[16*lane +: 16];
      if (!decay_known[lane / 2][beat.chan])
        fail($sformatf("bench error: beat on channel %0d of partition %0d before its decay is loaded", beat.chan, lane / 2));
      if (rglru_model_pkg::special16(x) || rglru_model_pkg::special16(gr) || rglru_model_pkg::special16(gi))
        fp_seen = 1;
      h_old = clear_token ? 32'h0 : work[lane][k];
      h_new = rglru_model_pkg::update(x, gr, gi, lane_decay(lane, beat.chan, 0), clear_token, h_old);
      h_old = clear_token ? 32'h0 : work_other[lane][k];
      h_other = rglru_model_pkg::update(x, gr, gi, lane_decay(lane, beat.chan, 1), clear_token, h_old);
      if (cand_on)
        for (int index = 0; index < 2; index++) begin
          h_old = clear_token ? 32'h0 : work_cand[index][lane][k];
          h_clean = rglru_model_pkg::update(x, gr, gi, cand_decay(lane, index), clear_token, h_old);
          work_cand[index][lane][k] = h_clean;
          if (index == 0)
            expected.cand0[16*lane +: 16] = rglru_model_pkg::bf16(h_clean);
          else
            expected.cand1[16*lane +: 16] = rglru_model_pkg::bf16(h_clean);
        end
      work[lane][k] = h_new;
      work_other[lane][k] = h_other;
      if (stuck_faults.size() > 0) begin
        h_old = clear_token ? 32'h0 : work_clean[lane][k];
        h_clean = rglru_model_pkg::update(x, gr, gi, lane_decay(lane, beat.chan, 0, 1), clear_token, h_old);
        work_clean[lane][k] = h_clean;
        if (rglru_model_pkg::bf16(h_clean) != rglru_model_pkg::bf16(h_new))
          expected.fault_mask[lane] = 1;
      end
      if (h_new[30:23] >= 8'd1 && h_new[30:23] <= 8'd8)
        low_exponent_hits[lane][h_new[30:23]]++;
      expected.y[16*lane +: 16] = rglru_model_pkg::bf16(h_new);
      expected.alt[16*lane +: 16] = rglru_model_pkg::bf16(h_other);
      if (expected.alt[16*lane +: 16] != expected.y[16*lane +: 16])
        expected.alt_mask[lane] = 1;
      if (h_other != h_new)
        run_other = 1;
    end
    expect_q.push_back(expected);

    // Advance or close the run
    run_next = k + 2'd1;
    if (k == 3)
      run_clearing = 0;
    if (beat.last) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int position = 0; position < 4; position++)
          stored[lane][beat.seq][4 * group + position] = work[lane][position];
      word_known[beat.seq][group] = !run_other;
      commit_cycle[beat.seq][group] = cycle;
      run_open = 0;
      last_closed = 1;
      last_seq = beat.seq;
      last_group = group;
    end
  endfunction

  // MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n)
      rst_low_cycles <= rst_low_cycles + 1;
    else
      rst_low_cycles <= 0;

    if (judge) begin
      if ($isunknown(op_ready))
        fail("op_ready unknown");
      if (!rst_n && rst_low_cycles >= READY_LOW_BY && op_ready)
        fail("op_ready high while the core is in reset");
      if (op_valid && !op_ready)
        hold_cycles <= hold_cycles + 1;
    end

    if (op_valid && op_ready === 1'b1) begin
      accept(current);
      taken = 1;
    end

    if (judge)
      check_result();
  end

  function automatic void check_result();
    result_t expected;
    logic [15:0] seen;
    mismatch_t record;
    if ($isunknown(res_valid))
      fail("res_valid unknown");
    if (!res_valid)
      return;
    if (expect_q.size() == 0)
      fail($sformatf("result without a beat: seq %0d chan %0d", res_seq, res_chan));
    expected = expect_q.pop_front();
    results++;
    if (res_seq !== expected.seq || res_chan !== expected.chan)
      fail($sformatf("result order: got seq %0d chan %0d, expected seq %0d chan %0d",
                     res_seq, res_chan, expected.seq, expected.chan));
    for (int lane = 0; lane < LANES; lane++) begin
      seen = res_y[16*lane +: 16];
      if (seen === expected.y[16*lane +: 16]) begin
        if (expected.alt_mask[lane])
          main_hits[lane]++;
        if (expected.fault_mask[lane])
          fault_results[lane]++;
      end
      else if (expected.alt_mask[lane] && seen === expected.alt[16*lane +: 16])
        other_hits[lane]++;
      else if (lenient) begin
        record.seq = int'(expected.seq);
        record.chan = int'(expected.chan);
        record.lane = lane;
        record.seen = seen;
        record.expected = expected.y[16*lane +: 16];
        record.cand0 = cand_on && seen === expected.cand0[16*lane +: 16];
        record.cand1 = cand_on && seen === expected.cand1[16*lane +: 16];
        mismatch_q.push_back(record);
      end
      else
        fail($sformatf("res_y seq %0d chan %0d lane %0d: got %h, expected %h%s",
                       expected.seq, expected.chan, lane, seen, expected.y[16*lane +: 16],
                       expected.alt_mask[lane] ? $sformatf(" or %h", expected.alt[16*lane +: 16]) : ""));
    end
    // Waits in the scheduler after acceptance lengthen the latency, never shorten it
    if (int'(cycle - expected.cycle) < RESULT_LATENCY)
      fail($sformatf("result latency %0d cycles for seq %0d chan %0d, under %0d",
                     cycle - expected.cycle, expected.seq, expected.chan, RESULT_LATENCY));
    if (int'(cycle - expected.cycle) > latency)
      latency = int'(cycle - expected.cycle);
  endfunction

  // HOOKS FOR THE TESTS
  function automatic void set_judge(input bit on);
    judge = on;
  endfunction

  // Throughput is measured from the beat after the given count
  function automatic void mark_at(input int unsigned count);
    mark_accepted = count;
  endfunction

  function automatic void set_decay(input int part, input int chan, input logic [31:0] word);
    decay[part][chan] = word;
    decay_known[part][chan] = 1;
    decay_open[part][chan] = 0;
  endfunction

  // The decay word is either its old value or candidate; both are carried until a probe
  function automatic void open_decay(input int part, input int chan, input logic [31:0] candidate);
    decay_other[part][chan] = candidate;
    decay_open[part][chan] = 1;
  endfunction

  // Lane mismatches are recorded rather than failed, with candidate words for diagnosis
  function automatic void set_lenient(input bit on, input logic [31:0] word0 = 0, input logic [31:0] word1 = 0);
    lenient = on;
    cand_on = on;
    cand_word[0] = word0;
    cand_word[1] = word1;
    if (on)
      mismatch_q.delete();
  endfunction

  function automatic void clear_hits();
    for (int lane = 0; lane < LANES; lane++) begin
      main_hits[lane] = 0;
      other_hits[lane] = 0;
    end
  endfunction

  function automatic void hold_channel(input int chan, input bit on);
    decay_hold[chan] = on;
  endfunction

  function automatic bit presenting_channel(input int chan);
    return presenting && current.chan == 8'(chan);
  endfunction

  // March C- leaves every word at zero
  function automatic void after_bist();
    for (int s = 0; s < SEQS; s++)
      for (int g = 0; g < GROUPS; g++)
        word_known[s][g] = 0;
    for (int p = 0; p < PARTS; p++)
      for (int c = 0; c < CHANS; c++)
        set_decay(p, c, 32'h0);
    run_open = 0;
    last_closed = 0;
  endfunction

  // Called a few cycles after rst_n falls: beats in flight are lost and
  // write-backs near the reset may or may not have landed.
  task automatic core_reset_flush();
    expect_q.delete();
    run_open = 0;
    last_closed = 0;
    op_err_seen = 0;
    fp_seen = 0;
    for (int s = 0; s < SEQS; s++)
      for (int g = 0; g < GROUPS; g++)
        if (cycle - commit_cycle[s][g] < RECENT_WRITE_CYCLES)
          word_known[s][g] = 0;
    flush_request = 1;
    wait (!flush_request);
  endtask

  function automatic void forget_word(input int seq, input int group);
    word_known[seq][group] = 0;
  endfunction

endmodule
