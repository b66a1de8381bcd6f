// Ring command driver, ring model and window stream checker.
module kv_agent
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         kv_valid,
  input  logic         kv_ready,
  output logic [1:0]   kv_cmd,
  output logic [255:0] kv_data,
  input  logic         win_valid,
  input  logic         win_first,
  input  logic         win_last,
  input  logic [255:0] win_data
);

  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int READY_LOW_BY = 5;

  typedef struct packed {
    logic [255:0] data;
    logic first;
    logic last;
    logic faulty;  // shows a stuck macro bit
  } window_beat_t;

  // CONTROL
  bit judge;
  bit flush_request;
  int unsigned cycle;

  // RING MODEL
  logic [255:0] ring [RING_TOKENS][8];
  int           head;
  int           fill;
  int           chunk;
  bit           kv_err_seen;

  // WINDOW EXPECTATION
  window_beat_t window_q [$];
  int unsigned  sweeps_accepted;
  int unsigned  sweeps_done;
  int unsigned  beat_in_sweep;
  int unsigned  last_beat_cycle;
  int unsigned  sweep_start_cycle;
  int unsigned  stream_cycles;      // of the sweeps counted for the figure
  int unsigned  stream_tokens;
  int unsigned  figure_min_tokens;

  // COUNTS
  int unsigned  accepted;
  int unsigned  write_waits;
  int unsigned  sweep_write_waits;
  int unsigned  rst_low_cycles;
  int unsigned  current_wait;
  int unsigned  longest_wait;       // of any accepted command since clear_counts
  int unsigned  fault_beats;        // window beats that show a stuck macro bit

  // DRIVER STATE
  kv_beat_t     command_q [$];
  kv_beat_t     current;
  logic [255:0] current_data;
  bit           presenting;
  bit           pending;
  bit           taken;
  int           gap_left;

  initial begin
    judge = 0;
    flush_request = 0;
    cycle = 0;
    head = 0;
    fill = 0;
    chunk = 0;
    kv_err_seen = 0;
    sweeps_accepted = 0;
    sweeps_done = 0;
    beat_in_sweep = 0;
    stream_cycles = 0;
    stream_tokens = 0;
    figure_min_tokens = 64;
    accepted = 0;
    write_waits = 0;
    sweep_write_waits = 0;
    rst_low_cycles = 0;
    current_wait = 0;
    longest_wait = 0;
    fault_beats = 0;
    presenting = 0;
    pending = 0;
    taken = 0;
    gap_left = 0;
    drive_idle();
  end

  // DRIVER
  function automatic void drive_idle();
    kv_valid = 0;
    kv_cmd = 0;
    kv_data = 0;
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
        command_q.delete();
        presenting = 0;
        pending = 0;
        gap_left = 0;
        flush_request = 0;
      end
      if (!presenting && !pending && command_q.size() > 0) begin
        current = command_q.pop_front();
        current_data = random_chunk();
        pending = 1;
        gap_left = int'(current.gap);
      end
      if (pending && gap_left > 0)
        gap_left--;
      else if (pending) begin
        pending = 0;
        presenting = 1;
      end
      if (presenting) begin
        kv_valid = 1;
        kv_cmd = current.cmd;
        kv_data = current_data;
      end
      else
        drive_idle();
    end
  end

  function automatic bit idle();
    return command_q.size() == 0 && !presenting && !pending;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("ring command not accepted within %0d cycles (kv_ready stuck low)", limit));
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    wait_idle(limit);
    waited = 0;
    while (window_q.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("window stream stopped with %0d beats missing", window_q.size()));
    end
  endtask

  function automatic void push(input logic [1:0] cmd, input int gap = 0);
    kv_beat_t beat;
    beat.cmd = cmd;
    beat.gap = 16'(gap);
    command_q.push_back(beat);
  endfunction

  function automatic void write_token();
    for (int m = 0; m < 8; m++)
      push(KV_WRITE);
  endfunction

  function automatic int queued();
    return command_q.size();
  endfunction

  // ACCEPTANCE
  function automatic void accept(input kv_beat_t beat);
    window_beat_t window_beat;
    int slot;
    accepted++;
    if (current_wait > longest_wait)
      longest_wait = current_wait;
    case (beat.cmd)
      KV_WRITE: begin
        ring[head][chunk] = current_data;
        chunk++;
        if (chunk == 8) begin
          chunk = 0;
          head = (head + 1) % RING_TOKENS;
          if (fill < RING_TOKENS)
            fill++;
        end
      end
      KV_SWEEP: begin
        if (chunk != 0 || fill == 0)
          kv_err_seen = 1;
        else begin
          sweeps_accepted++;
          for (int token = 0; token < fill; token++) begin
            slot = (head - fill + token + RING_TOKENS) % RING_TOKENS;
            // Chunk m of the token in slot s is word s of ring macro m
            for (int m = 0; m < 8; m++) begin
              window_beat.data = stuck_read(m, slot, ring[slot][m]);
              window_beat.faulty = window_beat.data != ring[slot][m];
              window_beat.first = (token == 0 && m == 0);
              window_beat.last = (token == fill - 1 && m == 7);
              window_q.push_back(window_beat);
            end
          end
        end
      end
      KV_RESTART: begin
        if (chunk != 0)
          kv_err_seen = 1;
        else begin
          head = 0;
          fill = 0;
        end
      end
      default:
        kv_err_seen = 1;
    endcase
  endfunction

  // MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n)
      rst_low_cycles <= rst_low_cycles + 1;
    else
      rst_low_cycles <= 0;

    if (judge) begin
      if ($isunknown(kv_ready))
        fail("kv_ready unknown");
      if (!rst_n && rst_low_cycles >= READY_LOW_BY && kv_ready)
        fail("kv_ready high while the core is in reset");
    end

    if (kv_valid && kv_ready !== 1'b1) begin
      current_wait <= current_wait + 1;
      if (kv_cmd == KV_WRITE) begin
        write_waits <= write_waits + 1;
        if (window_q.size() > 0)
          sweep_write_waits <= sweep_write_waits + 1;
      end
    end

    if (kv_valid && kv_ready === 1'b1) begin
      accept(current);
      current_wait <= 0;
      taken = 1;
    end

    if (judge)
      check_window();
  end

  function automatic void check_window();
    window_beat_t expected;
    if ($isunknown(win_valid))
      fail("win_valid unknown");
    if (!win_valid)
      return;
    if (window_q.size() == 0)
      fail("window beat without a sweep");
    expected = window_q.pop_front();
    if (win_data !== expected.data)
      fail($sformatf("window beat %0d of sweep %0d: got %h, expected %h",
                     beat_in_sweep, sweeps_done, win_data, expected.data));
    if (win_first !== expected.first || win_last !== expected.last)
      fail($sformatf("window beat %0d of sweep %0d: win_first %b win_last %b, expected %b %b",
                     beat_in_sweep, sweeps_done, win_first, win_last, expected.first, expected.last));
    if (expected.first)
      sweep_start_cycle = cycle;
    else if (cycle != last_beat_cycle + 1)
      fail($sformatf("window stream paused inside sweep %0d at beat %0d", sweeps_done, beat_in_sweep));
    last_beat_cycle = cycle;
    beat_in_sweep++;
    if (expected.faulty)
      fault_beats++;
    if (expected.last) begin
      if (beat_in_sweep / 8 >= figure_min_tokens) begin
        stream_cycles += cycle - sweep_start_cycle + 1;
        stream_tokens += beat_in_sweep / 8;
      end
      beat_in_sweep = 0;
      sweeps_done++;
    end
  endfunction

  // HOOKS FOR THE TESTS
  function automatic void set_judge(input bit on);
    judge = on;
  endfunction

  function automatic void clear_counts();
    write_waits = 0;
    sweep_write_waits = 0;
    longest_wait = 0;
  endfunction

  function automatic bit streaming();
    return window_q.size() > 0;
  endfunction

  function automatic int window_left();
    return window_q.size();
  endfunction

  function automatic bit at_boundary();
    return chunk == 0;
  endfunction

  // After BIST the window is empty
  function automatic void after_bist();
    head = 0;
    fill = 0;
    chunk = 0;
  endfunction

  task automatic core_reset_flush();
    window_q.delete();
    beat_in_sweep = 0;
    head = 0;
    fill = 0;
    chunk = 0;
    kv_err_seen = 0;
    flush_request = 1;
    wait (!flush_request);
  endtask

endmodule
