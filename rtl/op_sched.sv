// Operand scheduler between the west pins and the four partitions.
module op_sched
  import rglru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,

  // WEST PINS
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [1:0]   op_seq,
  input  logic [7:0]   op_chan,
  input  logic         op_first,
  input  logic         op_last,
  input  logic         op_clear,
  input  logic [127:0] op_x,
  input  logic [127:0] op_gr,
  input  logic [127:0] op_gi,

  // DECAY HANDSHAKE (request on hclk)
  input  logic         decay_req,
  input  logic [9:0]   decay_addr,
  input  logic [31:0]  decay_data,
  input  logic         decay_cmd,
  input  logic [2:0]   decay_mask,
  output logic         decay_ack,

  // BIST QUIESCE
  input  logic         bist_req,
  output logic         quiet,

  // STATUS
  output logic         op_proto_err,
  output logic         fp_special,
  output logic         kv_proto_clear,

  // PARTITIONS (partition p in bits of its own lanes or slot p)
  output logic [3:0]   part_rst_n,
  output logic [3:0]   part_op_valid,
  output logic [7:0]   part_op_seq,
  output logic [31:0]  part_op_chan,
  output logic [3:0]   part_op_first,
  output logic [3:0]   part_op_last,
  output logic [3:0]   part_op_clear,
  output logic [127:0] part_op_x,
  output logic [127:0] part_op_gr,
  output logic [127:0] part_op_gi,
  output logic [3:0]   part_cfg_valid,
  output logic [31:0]  part_cfg_addr,
  output logic [127:0] part_cfg_data
);

  // A load may not reach the partition within this many cycles after an
  // op_last of the same word, or it would read the memory before the write.
  localparam int HAZARD_WINDOW = (PART_WRITE_DELAY > PART_READ_DELAY) ? PART_WRITE_DELAY - PART_READ_DELAY : 1;

  // BIST waits this long after the last dispatch: three registers to the
  // partition pin, the longer partition delay, the result register and one spare.
  localparam int PIN_STAGES = 3;
  localparam int DRAIN_CYCLES = PIN_STAGES + ((PART_WRITE_DELAY > PART_RESULT_DELAY) ? PART_WRITE_DELAY : PART_RESULT_DELAY) + 2;
  localparam int DRAIN_BITS = 8;

  // PIN REGISTER
  // The pin register and both skid entries store the beat inverted. Each then
  // holds its value through an inverting select, and its flip-flops' inverted
  // outputs give the true beat to the next stage.
  logic         ready_q;
  logic         ready_pin;      // copy of ready_q for op_ready
  logic         pin_valid;
  logic [1:0]   pin_seq_n;
  logic [7:0]   pin_chan_n;
  logic         pin_first_n;
  logic         pin_last_n;
  logic         pin_clear_n;
  logic [127:0] pin_x_n;
  logic [127:0] pin_gr_n;
  logic [127:0] pin_gi_n;
  logic [1:0]   pin_seq;
  logic [7:0]   pin_chan;
  logic         pin_first;
  logic         pin_last;
  logic         pin_clear;
  logic [127:0] pin_x;
  logic [127:0] pin_gr;
  logic [127:0] pin_gi;
  logic         pin_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (ready_q) begin
      pin_valid <= op_valid;
    end else if (pin_take) begin
      pin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      pin_seq_n <= ~op_seq;
      pin_chan_n <= ~op_chan;
      pin_first_n <= !op_first;
      pin_last_n <= !op_last;
      pin_clear_n <= !op_clear;
      pin_x_n <= ~op_x;
      pin_gr_n <= ~op_gr;
      pin_gi_n <= ~op_gi;
    end
  end

  assign pin_seq = ~pin_seq_n;
  assign pin_chan = ~pin_chan_n;
  assign pin_first = !pin_first_n;
  assign pin_last = !pin_last_n;
  assign pin_clear = !pin_clear_n;
  assign pin_x = ~pin_x_n;
  assign pin_gr = ~pin_gr_n;
  assign pin_gi = ~pin_gi_n;

  assign op_ready = ready_pin;

  // FLOATING-POINT SPECIALS
  logic [23:0] field_special;

  for (genvar lane = 0; lane < 8; lane++) begin : g_special
    assign field_special[3*lane] = &pin_x[16*lane+14:16*lane+7];
    assign field_special[3*lane+1] = &pin_gr[16*lane+14:16*lane+7];
    assign field_special[3*lane+2] = &pin_gi[16*lane+14:16*lane+7];
  end

  logic fp_special_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_special <= 1'b0;
    end else begin
      fp_special <= (pin_valid && |field_special) || (fp_special && !fp_special_clear);
    end
  end

  // RUN TRACKING AND PROTOCOL CHECKS
  logic       run_open;
  logic [1:0] run_seq;
  logic [5:0] run_group;
  logic [1:0] run_position;
  logic       after_last;         // previous accepted beat closed the open word
  logic [1:0] pin_position;
  logic [5:0] pin_group;
  logic       same_word;
  logic       bad_first;
  logic       bad_last;
  logic       bad_follow;
  logic       discard;
  logic       opens_run;
  logic       continues_loop;
  logic       send_first;
  logic       proto_event;
  logic       op_proto_clear;

  assign pin_position = pin_chan[1:0];
  assign pin_group = pin_chan[7:2];
  assign same_word = (pin_seq == run_seq) && (pin_group == run_group);
  assign bad_first = pin_first && (pin_position != 2'd0);
  assign bad_last = pin_last && (pin_position != 2'd3);
  assign bad_follow = !pin_first && (!run_open || !same_word || (pin_position != run_position + 2'd1));
  assign discard = bad_first || bad_last || bad_follow;
  assign opens_run = pin_first && !discard;
  assign continues_loop = opens_run && !pin_clear && after_last && same_word;
  assign send_first = opens_run && !continues_loop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      run_seq <= 2'd0;
      run_group <= 6'd0;
      run_position <= 2'd0;
      after_last <= 1'b0;
    end else if (pin_take) begin
      if (!discard) begin
        run_open <= !pin_last;
        run_seq <= pin_seq;
        run_group <= pin_group;
        run_position <= pin_position;
      end
      after_last <= !discard && pin_last;
    end
  end

  assign proto_event = pin_take && (discard || (opens_run && run_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_proto_err <= 1'b0;
    end else begin
      op_proto_err <= proto_event || (op_proto_err && !op_proto_clear);
    end
  end

  // SKID BUFFER (entry 0 is the head)
  logic         head_valid;
  logic         tail_valid;
  logic [1:0]   head_seq_n;
  logic [7:0]   head_chan_n;
  logic         head_first_n;
  logic         head_last_n;
  logic         head_clear_n;
  logic [127:0] head_x_n;
  logic [127:0] head_gr_n;
  logic [127:0] head_gi_n;
  logic [1:0]   tail_seq_n;
  logic [7:0]   tail_chan_n;
  logic         tail_first_n;
  logic         tail_last_n;
  logic         tail_clear_n;
  logic [127:0] tail_x_n;
  logic [127:0] tail_gr_n;
  logic [127:0] tail_gi_n;
  logic [1:0]   head_seq;
  logic [7:0]   head_chan;
  logic         head_first;
  logic         head_last;
  logic         head_clear;
  logic [127:0] head_x;
  logic [127:0] head_gr;
  logic [127:0] head_gi;
  logic         pop;
  logic         push;
  logic         load_head_from_pin;
  logic         load_head_from_tail;
  logic         load_tail_from_pin;
  logic         head_valid_next;
  logic         tail_valid_next;

  assign pin_take = pin_valid && (discard || !tail_valid || pop);
  assign push = pin_take && !discard;
  assign load_head_from_tail = pop && tail_valid;
  assign load_head_from_pin = push && (!head_valid || (pop && !tail_valid));
  assign load_tail_from_pin = push && !load_head_from_pin;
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
      head_seq_n <= load_head_from_tail ? tail_seq_n : pin_seq_n;
      head_chan_n <= load_head_from_tail ? tail_chan_n : pin_chan_n;
      head_first_n <= load_head_from_tail ? tail_first_n : !send_first;
      head_last_n <= load_head_from_tail ? tail_last_n : pin_last_n;
      head_clear_n <= load_head_from_tail ? tail_clear_n : pin_clear_n;
      head_x_n <= load_head_from_tail ? tail_x_n : pin_x_n;
      head_gr_n <= load_head_from_tail ? tail_gr_n : pin_gr_n;
      head_gi_n <= load_head_from_tail ? tail_gi_n : pin_gi_n;
    end
  end

  always_ff @(posedge clk) begin
    if (load_tail_from_pin) begin
      tail_seq_n <= pin_seq_n;
      tail_chan_n <= pin_chan_n;
      tail_first_n <= !send_first;
      tail_last_n <= pin_last_n;
      tail_clear_n <= pin_clear_n;
      tail_x_n <= pin_x_n;
      tail_gr_n <= pin_gr_n;
      tail_gi_n <= pin_gi_n;
    end
  end

  assign head_seq = ~head_seq_n;
  assign head_chan = ~head_chan_n;
  assign head_first = !head_first_n;
  assign head_last = !head_last_n;
  assign head_clear = !head_clear_n;
  assign head_x = ~head_x_n;
  assign head_gr = ~head_gr_n;
  assign head_gi = ~head_gi_n;

  // PHASE
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // WRITE-BACKS IN FLIGHT
  logic [HAZARD_WINDOW-1:0] pending_valid;
  logic [7:0]               pending_word [HAZARD_WINDOW];
  logic [HAZARD_WINDOW-1:0] pending_match;
  logic                     head_loads;
  logic                     hazard;
  logic                     dispatch_beat;

  assign head_loads = head_first && !head_clear;

  for (genvar entry = 0; entry < HAZARD_WINDOW; entry++) begin : g_pending
    assign pending_match[entry] = pending_valid[entry] && (pending_word[entry] == {head_seq, head_chan[7:2]});
  end

  assign hazard = head_loads && |pending_match;
  assign dispatch_beat = head_valid && (head_chan[1:0] == phase) && !hazard;
  assign pop = dispatch_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid[0] <= dispatch_beat && head_last;
      for (int entry = 1; entry < HAZARD_WINDOW; entry++) begin
        pending_valid[entry] <= pending_valid[entry-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_word[0] <= {head_seq, head_chan[7:2]};
    for (int entry = 1; entry < HAZARD_WINDOW; entry++) begin
      pending_word[entry] <= pending_word[entry-1];
    end
  end

  // DECAY WRITES
  logic        decay_req_sync;
  logic        decay_pending;
  logic        decay_taken;
  logic [9:0]  decay_addr_q;
  logic [31:0] decay_data_q;
  logic        drained;
  logic        dispatch_decay;
  logic        clear_now;
  logic        decay_taken_next;

  // The request and the acknowledge are not reset with the core, so a write
  // dispatched just before a core reset still completes its handshake.
  rglru_sync #(.WIDTH(1)) u_decay_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (decay_req),
    .q     (decay_req_sync)
  );

  // A write waits for every beat accepted before it, so that those beats
  // still read the old value.
  assign drained = !ready_q && !pin_valid && !head_valid && !tail_valid;
  // No write leaves in the cycle before the core reset, because the reset would
  // clear it in the distribution registers after it had been acknowledged.
  assign dispatch_decay = decay_pending && decay_req_sync && drained && !bist_req && rst_early_n;
  // A status clear is taken in the first cycle its request is seen, in reset,
  // BIST and the drain too, and costs no operand bubble.
  assign clear_now = decay_req_sync && decay_cmd && !decay_taken;
  assign decay_taken_next = decay_req_sync && (decay_taken || dispatch_decay || clear_now);

  // STATUS CLEAR
  // An event in the cycle of its clear leaves the bit set.
  assign op_proto_clear = clear_now && decay_mask[0];
  assign kv_proto_clear = clear_now && decay_mask[1];
  assign fp_special_clear = clear_now && decay_mask[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_pending <= 1'b0;
    end else begin
      decay_pending <= decay_req_sync && !decay_taken_next;
    end
  end

  always_ff @(posedge clk) begin
    decay_taken <= decay_taken_next;
  end

  // The fabric holds address and data from before the request rises, so
  // they are stable by the time the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (decay_req_sync && !decay_pending && !decay_taken) begin
      decay_addr_q <= decay_addr;
      decay_data_q <= decay_data;
    end
  end

  assign decay_ack = decay_taken;

  // READY
  logic stop_accept;
  logic pin_may_hold;

  assign stop_accept = bist_req || (decay_req_sync && !decay_taken_next);
  assign pin_may_hold = ready_q || (pin_valid && !pin_take);

  // op_ready has a flip-flop of its own, so that the load of the pin register's
  // select stays off the output path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      ready_q <= rst_early_n && !stop_accept && !(head_valid_next && tail_valid_next && pin_may_hold);
      ready_pin <= rst_early_n && !stop_accept && !(head_valid_next && tail_valid_next && pin_may_hold);
    end
  end

  // BIST QUIESCE
  logic [DRAIN_BITS-1:0] idle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (dispatch_beat || dispatch_decay) begin
      idle_count <= '0;
    end else if (idle_count != DRAIN_BITS'(DRAIN_CYCLES)) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= bist_req && drained && (idle_count == DRAIN_BITS'(DRAIN_CYCLES));
    end
  end

  // DISPATCH REGISTER
  logic         dispatch_valid;
  logic [1:0]   dispatch_seq;
  logic [7:0]   dispatch_chan;
  logic         dispatch_first;
  logic         dispatch_last;
  logic         dispatch_clear;
  logic [127:0] dispatch_x;
  logic [127:0] dispatch_gr;
  logic [127:0] dispatch_gi;
  logic         dispatch_cfg_valid;
  logic [9:0]   dispatch_cfg_addr;
  logic [31:0]  dispatch_cfg_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      dispatch_seq <= 2'd0;
      dispatch_chan <= 8'd0;
      dispatch_first <= 1'b0;
      dispatch_last <= 1'b0;
      dispatch_clear <= 1'b0;
      dispatch_cfg_valid <= 1'b0;
      dispatch_cfg_addr <= 10'd0;
    end else begin
      dispatch_valid <= dispatch_beat;
      dispatch_seq <= head_seq;
      dispatch_chan <= head_chan;
      dispatch_first <= dispatch_beat && head_first;
      dispatch_last <= dispatch_beat && head_last;
      dispatch_clear <= dispatch_beat && head_first && head_clear;
      dispatch_cfg_valid <= dispatch_decay;
      dispatch_cfg_addr <= decay_addr_q;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_x <= head_x;
    dispatch_gr <= head_gr;
    dispatch_gi <= head_gi;
    dispatch_cfg_data <= decay_data_q;
  end

  // PARTITION RESET
  // The reset takes exactly as many registers as a beat, so each partition's
  // phase counter starts in step with ours.
  logic reset_stage;

  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
  end

  // DISTRIBUTION REGISTERS
  // The operand, address and data registers store the complement of their
  // partition pins, so that each flip-flop loads from the dispatch register's
  // inverted output and drives its pin from its own. Resets, valids and flags
  // keep their polarity, so that they read low from power-up until reset.
  logic [7:0]   part_op_seq_n;
  logic [31:0]  part_op_chan_n;
  logic [127:0] part_op_x_n;
  logic [127:0] part_op_gr_n;
  logic [127:0] part_op_gi_n;
  logic [31:0]  part_cfg_addr_n;
  logic [127:0] part_cfg_data_n;

  for (genvar part = 0; part < 4; part++) begin : g_part
    always_ff @(posedge clk) begin
      part_rst_n[part] <= reset_stage;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_op_valid[part] <= 1'b0;
        part_op_seq_n[2*part+1:2*part] <= 2'b11;
        part_op_chan_n[8*part+7:8*part] <= 8'hff;
        part_op_first[part] <= 1'b0;
        part_op_last[part] <= 1'b0;
        part_op_clear[part] <= 1'b0;
        part_cfg_valid[part] <= 1'b0;
        part_cfg_addr_n[8*part+7:8*part] <= 8'hff;
      end else begin
        part_op_valid[part] <= dispatch_valid;
        part_op_seq_n[2*part+1:2*part] <= ~dispatch_seq;
        part_op_chan_n[8*part+7:8*part] <= ~dispatch_chan;
        part_op_first[part] <= dispatch_first;
        part_op_last[part] <= dispatch_last;
        part_op_clear[part] <= dispatch_clear;
        part_cfg_valid[part] <= dispatch_cfg_valid && (dispatch_cfg_addr[9:8] == 2'(part));
        part_cfg_addr_n[8*part+7:8*part] <= ~dispatch_cfg_addr[7:0];
      end
    end

    always_ff @(posedge clk) begin
      part_op_x_n[32*part+31:32*part] <= ~dispatch_x[32*part+31:32*part];
      part_op_gr_n[32*part+31:32*part] <= ~dispatch_gr[32*part+31:32*part];
      part_op_gi_n[32*part+31:32*part] <= ~dispatch_gi[32*part+31:32*part];
      part_cfg_data_n[32*part+31:32*part] <= ~dispatch_cfg_data;
    end
  end

  assign part_op_seq = ~part_op_seq_n;
  assign part_op_chan = ~part_op_chan_n;
  assign part_op_x = ~part_op_x_n;
  assign part_op_gr = ~part_op_gr_n;
  assign part_op_gi = ~part_op_gi_n;
  assign part_cfg_addr = ~part_cfg_addr_n;
  assign part_cfg_data = ~part_cfg_data_n;

endmodule
