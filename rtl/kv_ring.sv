// Key and value window ring with its sweep and gather pipeline.
module kv_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,

  // WEST PINS
  input  logic         kv_valid,
  output logic         kv_ready,
  input  logic [1:0]   kv_cmd,
  input  logic [255:0] kv_data,

  // WINDOW STREAM
  output logic         win_valid,
  output logic         win_first,
  output logic         win_last,
  output logic [255:0] win_data,

  // STATUS
  output logic         kv_proto_err,
  input  logic         kv_proto_clear,   // write-one-to-clear from STATUS

  // BIST
  input  logic         bist_req,
  output logic         quiet,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_cmp,
  input  logic         bist_data,
  input  logic         bist_clear,
  input  logic [7:0]   bist_addr,
  output logic [7:0]   bist_fail
);

  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_SWEEP = 2'd1;
  localparam logic [1:0] CMD_RESTART = 2'd2;

  // Stage 0 to the last gather register: one command register and one
  // gather register a pair, plus the read itself.
  localparam int STREAM_DELAY = 6;

  localparam int DRAIN_CYCLES = STREAM_DELAY + 2;

  // PIN REGISTER
  // The pin register and both skid entries store the command inverted. Each then
  // holds its value through an inverting select, and its flip-flops' inverted
  // outputs give the true command to the next stage.
  logic         ready_q;
  logic         ready_pin;      // copy of ready_q for kv_ready
  logic         pin_valid;
  logic [1:0]   pin_cmd_n;
  logic [255:0] pin_data_n;
  logic         pin_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (ready_q) begin
      pin_valid <= kv_valid;
    end else if (pin_take) begin
      pin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      pin_cmd_n <= ~kv_cmd;
      pin_data_n <= ~kv_data;
    end
  end

  assign kv_ready = ready_pin;

  // SKID BUFFER (entry 0 is the head)
  logic         head_valid;
  logic         tail_valid;
  logic [1:0]   head_cmd_n;
  logic [255:0] head_data_n;
  logic [1:0]   tail_cmd_n;
  logic [255:0] tail_data_n;
  logic [1:0]   head_cmd;
  logic [255:0] head_data;
  logic         pop;
  logic         load_head_from_pin;
  logic         load_head_from_tail;
  logic         load_tail_from_pin;
  logic         head_valid_next;
  logic         tail_valid_next;

  assign pin_take = pin_valid && (!tail_valid || pop);
  assign load_head_from_tail = pop && tail_valid;
  assign load_head_from_pin = pin_take && (!head_valid || (pop && !tail_valid));
  assign load_tail_from_pin = pin_take && !load_head_from_pin;
  assign head_valid_next = load_head_from_pin || load_head_from_tail || (head_valid && !pop);
  assign tail_valid_next = load_tail_from_pin || (tail_valid && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head_from_tail || load_head_from_pin) begin
      head_cmd_n <= load_head_from_tail ? tail_cmd_n : pin_cmd_n;
      head_data_n <= load_head_from_tail ? tail_data_n : pin_data_n;
    end
  end

  always_ff @(posedge clk) begin
    if (load_tail_from_pin) begin
      tail_cmd_n <= pin_cmd_n;
      tail_data_n <= pin_data_n;
    end
  end

  assign head_cmd = ~head_cmd_n;
  assign head_data = ~head_data_n;

  // RING POINTERS AND SWEEP STATE
  logic [2:0] chunk;
  logic [7:0] head;
  logic [8:0] fill;
  logic       sweep_active;
  logic [2:0] sweep_beat;
  logic [7:0] sweep_slot;
  logic [7:0] sweep_left;               // tokens after the current one
  logic       sweep_first_token;
  logic       sweep_ending;

  assign sweep_ending = sweep_active && (sweep_beat == 3'd7) && (sweep_left == 8'd0);

  // COMMAND DECODE
  logic       is_write;
  logic       is_sweep;
  logic       is_restart;
  logic       mid_token;
  logic       sweep_busy;
  logic       write_blocked;
  logic       dispatch_write;
  logic       start_sweep;
  logic       do_restart;
  logic       discard;

  assign is_write = head_valid && (head_cmd == CMD_WRITE);
  assign is_sweep = head_valid && (head_cmd == CMD_SWEEP);
  assign is_restart = head_valid && (head_cmd == CMD_RESTART);
  assign mid_token = chunk != 3'd0;
  assign sweep_busy = sweep_active && !sweep_ending;

  // A write only waits for a read of its own macro. The head reaches the
  // sweep's slots only in a full window, where the sweep starts on the head's
  // slot, and after that first wait the write trails the sweep by one beat.
  // The sweep never pauses, so no write can land on an unread chunk.
  assign write_blocked = sweep_active && (chunk == sweep_beat);

  assign dispatch_write = is_write && !write_blocked;
  assign start_sweep = is_sweep && !mid_token && !sweep_busy && (fill != 9'd0);
  assign do_restart = is_restart && !mid_token && !sweep_busy;
  assign discard = head_valid && ((head_cmd == 2'd3) || ((is_sweep || is_restart) && mid_token) || (is_sweep && (fill == 9'd0)));
  assign pop = dispatch_write || start_sweep || do_restart || discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_proto_err <= 1'b0;
    end else begin
      kv_proto_err <= discard || (kv_proto_err && !kv_proto_clear);
    end
  end

  // POINTER UPDATE
  logic quiet_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk <= 3'd0;
      head <= 8'd0;
      fill <= 9'd0;
    end else if (do_restart || quiet_q) begin
      chunk <= 3'd0;
      head <= 8'd0;
      fill <= 9'd0;
    end else if (dispatch_write) begin
      chunk <= chunk + 3'd1;
      if (chunk == 3'd7) begin
        head <= head + 8'd1;
        if (fill != 9'd256) begin
          fill <= fill + 9'd1;
        end
      end
    end
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_beat <= 3'd0;
      sweep_slot <= 8'd0;
      sweep_left <= 8'd0;
      sweep_first_token <= 1'b0;
    end else if (start_sweep) begin
      sweep_active <= 1'b1;
      sweep_beat <= 3'd0;
      sweep_slot <= head - fill[7:0];
      sweep_left <= 8'(fill - 9'd1);
      sweep_first_token <= 1'b1;
    end else if (sweep_active) begin
      sweep_beat <= sweep_beat + 3'd1;
      if (sweep_beat == 3'd7) begin
        sweep_first_token <= 1'b0;
        if (sweep_left == 8'd0) begin
          sweep_active <= 1'b0;
        end else begin
          sweep_slot <= sweep_slot + 8'd1;
          sweep_left <= sweep_left - 8'd1;
        end
      end
    end
  end

  // STAGE 0 COMMANDS
  logic [7:0]   rd_sel [5];
  logic [7:0]   rd_addr [5];
  logic [7:0]   wr_sel [5];
  logic [7:0]   wr_addr [5];
  logic [255:0] wr_data [5];
  logic [255:0] gather [5];

  assign rd_sel[0] = sweep_active ? (8'd1 << sweep_beat) : 8'd0;
  assign rd_addr[0] = sweep_slot;
  assign wr_sel[0] = dispatch_write ? (8'd1 << chunk) : 8'd0;
  assign wr_addr[0] = head;
  assign wr_data[0] = head_data;
  assign gather[0] = 256'd0;

  // BIST BUS REGISTER
  logic       bist_en_q;
  logic       bist_we_q;
  logic       bist_cmp_q;
  logic       bist_data_q;
  logic       bist_clear_q;
  logic [7:0] bist_addr_q;
  logic [7:0] pair_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_data_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_addr_q <= 8'd0;
      bist_fail <= 8'd0;
    end else begin
      bist_en_q <= bist_en;
      bist_we_q <= bist_we;
      bist_cmp_q <= bist_cmp;
      bist_data_q <= bist_data;
      bist_clear_q <= bist_clear;
      bist_addr_q <= bist_addr;
      bist_fail <= pair_fail;
    end
  end

  // PAIRS, WEST TO EAST
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    kv_ring_pair #(.PAIR(pair)) u_pair (
      .clk         (clk),
      .rst_n       (rst_n),
      .rd_sel_in   (rd_sel[pair]),
      .rd_addr_in  (rd_addr[pair]),
      .wr_sel_in   (wr_sel[pair]),
      .wr_addr_in  (wr_addr[pair]),
      .wr_data_in  (wr_data[pair]),
      .rd_sel_out  (rd_sel[pair+1]),
      .rd_addr_out (rd_addr[pair+1]),
      .wr_sel_out  (wr_sel[pair+1]),
      .wr_addr_out (wr_addr[pair+1]),
      .wr_data_out (wr_data[pair+1]),
      .gather_in   (gather[pair]),
      .gather_out  (gather[pair+1]),
      .bist_en     (bist_en_q),
      .bist_we     (bist_we_q),
      .bist_cmp    (bist_cmp_q),
      .bist_data   (bist_data_q),
      .bist_clear  (bist_clear_q),
      .bist_addr   (bist_addr_q),
      .bist_fail   (pair_fail[2*pair+1:2*pair])
    );
  end

  assign win_data = gather[4];

  // STREAM FLAGS
  logic [STREAM_DELAY-1:0] flag_valid;
  logic [STREAM_DELAY-1:0] flag_first;
  logic [STREAM_DELAY-1:0] flag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_valid <= '0;
      flag_first <= '0;
      flag_last <= '0;
    end else begin
      flag_valid[0] <= sweep_active;
      flag_first[0] <= sweep_active && sweep_first_token && (sweep_beat == 3'd0);
      flag_last[0] <= sweep_ending;
      for (int stage = 1; stage < STREAM_DELAY; stage++) begin
        flag_valid[stage] <= flag_valid[stage-1];
        flag_first[stage] <= flag_first[stage-1];
        flag_last[stage] <= flag_last[stage-1];
      end
    end
  end

  assign win_valid = flag_valid[STREAM_DELAY-1];
  assign win_first = flag_first[STREAM_DELAY-1];
  assign win_last = flag_last[STREAM_DELAY-1];

  // READY
  logic pin_may_hold;

  assign pin_may_hold = ready_q || (pin_valid && !pin_take);

  // kv_ready has a flip-flop of its own, so that the load of the pin register's
  // select stays off the output path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      ready_q <= rst_early_n && !bist_req && !(head_valid_next && tail_valid_next && pin_may_hold);
      ready_pin <= rst_early_n && !bist_req && !(head_valid_next && tail_valid_next && pin_may_hold);
    end
  end

  // BIST QUIESCE
  // Once quiet, the ring is emptied because March C- leaves every word at 0.
  logic       drained;
  logic [3:0] idle_count;

  assign drained = !ready_q && !pin_valid && !head_valid && !tail_valid && !sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 4'd0;
    end else if (dispatch_write || sweep_active) begin
      idle_count <= 4'd0;
    end else if (idle_count != 4'(DRAIN_CYCLES)) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= bist_req && drained && (idle_count == 4'(DRAIN_CYCLES));
    end
  end

  assign quiet = quiet_q;

endmodule
