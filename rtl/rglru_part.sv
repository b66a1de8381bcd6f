// Hardened partition: LANES recurrence lanes and their common decay store.
module rglru_part #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                op_valid,
  input  logic [1:0]          op_seq,
  input  logic [7:0]          op_chan,
  input  logic                op_first,
  input  logic                op_last,
  input  logic                op_clear,
  input  logic [16*LANES-1:0] op_x,
  input  logic [16*LANES-1:0] op_gr,
  input  logic [16*LANES-1:0] op_gi,
  input  logic                cfg_valid,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_data,
  input  logic                bist_en,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_cmp,
  input  logic                bist_clear,
  output logic                res_valid,
  output logic [1:0]          res_seq,
  output logic [7:0]          res_chan,
  output logic [16*LANES-1:0] res_y,
  output logic [LANES:0]      bist_fail,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [23:0]         scan_in,
  output logic [23:0]         scan_out
);

  // PIN REGISTERS
  logic                rst_q;
  logic                valid_q;
  logic [1:0]          seq_q;
  logic [7:0]          chan_q;
  logic                first_q;
  logic                last_q;
  logic                clear_q;
  logic [16*LANES-1:0] x_q;
  logic [16*LANES-1:0] gr_q;
  logic [16*LANES-1:0] gi_q;
  logic                cfg_valid_q;
  logic [7:0]          cfg_addr_q;
  logic [31:0]         cfg_data_q;
  logic                bist_en_q;
  logic                bist_we_q;
  logic [7:0]          bist_addr_q;
  logic                bist_data_q;
  logic                bist_cmp_q;
  logic                bist_clear_q;

  // DECAY READ AND LANE INPUT REGISTERS
  logic [1:0]          phase;
  logic                decay_ce;
  logic                decay_we;
  logic [7:0]          decay_addr;
  logic                decay_mem_ce;
  logic                decay_mem_we;
  logic [7:0]          decay_mem_addr;
  logic [31:0]         decay_mem_wdata;
  logic [31:0]         decay_mem_rdata;
  logic                decay_fail;
  logic [31:0]         decay_q;
  logic                valid_d1;
  logic                valid_d2;
  logic [1:0]          seq_beat;
  logic [7:0]          chan_beat;
  logic                first_beat;
  logic                last_beat;
  logic                clear_beat;
  logic [16*LANES-1:0] x_beat;
  logic [16*LANES-1:0] gr_beat;
  logic [16*LANES-1:0] gi_beat;

  // BEAT CONTROL
  logic                beat_clear;
  logic                loop_valid;
  logic                next_clear;
  logic                next_load;
  logic [1:0]          next_slot;
  logic                result_enable;
  logic [3:0]          write_slot;
  logic                read_hold;
  logic                func_ce;
  logic                func_we;
  logic [7:0]          func_addr;
  logic                beat_valid;
  logic [1:0]          beat_seq;
  logic [7:0]          beat_chan;

  // LANE RESULTS
  logic [15:0]         lane_y [LANES];
  logic [LANES-1:0]    lane_fail;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      valid_q <= op_valid;
      cfg_valid_q <= cfg_valid;
      bist_en_q <= bist_en;
      bist_we_q <= bist_we;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    seq_q <= op_seq;
    chan_q <= op_chan;
    first_q <= op_first;
    last_q <= op_last;
    clear_q <= op_clear;
    x_q <= op_x;
    gr_q <= op_gr;
    gi_q <= op_gi;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // PHASE COUNTER
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // DECAY STORE
  // A decay write comes only in a cycle without a beat, so the next beat reads the new value.
  assign decay_ce = valid_q | cfg_valid_q;
  assign decay_we = cfg_valid_q;
  assign decay_addr = ({8{cfg_valid_q}} & cfg_addr_q) | ({8{valid_q & ~cfg_valid_q}} & chan_q);

  rglru_bist_collar #(.WIDTH(32)) u_decay_collar (
    .clk        (clk),
    .rst_n      (rst_q),
    .func_ce    (decay_ce),
    .func_we    (decay_we),
    .func_addr  (decay_addr),
    .func_wdata (cfg_data_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_cmp   (bist_cmp_q),
    .bist_data  (bist_data_q),
    .bist_clear (bist_clear_q),
    .bist_addr  (bist_addr_q),
    .mem_ce     (decay_mem_ce),
    .mem_we     (decay_mem_we),
    .mem_addr   (decay_mem_addr),
    .mem_wdata  (decay_mem_wdata),
    .mem_rdata  (decay_mem_rdata),
    .fail       (decay_fail)
  );

  rglru_sram_decay u_decay (
    .clk   (clk),
    .ce    (decay_mem_ce),
    .we    (decay_mem_we),
    .addr  (decay_mem_addr),
    .wdata (decay_mem_wdata),
    .rdata (decay_mem_rdata)
  );

  // BEAT ALIGNED WITH THE DECAY WORD
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
    end else begin
      valid_d1 <= valid_q;
      valid_d2 <= valid_d1;
    end
  end

  rglru_delay #(.WIDTH(2), .STAGES(2), .LAST_INVERTED(1'b0)) seq_d2 (.clk(clk), .d(seq_q), .q(seq_beat));
  rglru_delay #(.WIDTH(8), .STAGES(2), .LAST_INVERTED(1'b0)) chan_d2 (.clk(clk), .d(chan_q), .q(chan_beat));
  rglru_delay #(.WIDTH(1), .STAGES(2), .LAST_INVERTED(1'b0)) first_d2 (.clk(clk), .d(first_q), .q(first_beat));
  rglru_delay #(.WIDTH(1), .STAGES(2), .LAST_INVERTED(1'b0)) last_d2 (.clk(clk), .d(last_q), .q(last_beat));
  rglru_delay #(.WIDTH(1), .STAGES(2), .LAST_INVERTED(1'b0)) clear_d2 (.clk(clk), .d(clear_q), .q(clear_beat));
  rglru_delay #(.WIDTH(16*LANES), .STAGES(2), .LAST_INVERTED(1'b0)) x_d2 (.clk(clk), .d(x_q), .q(x_beat));
  rglru_delay #(.WIDTH(16*LANES), .STAGES(2), .LAST_INVERTED(1'b0)) gr_d2 (.clk(clk), .d(gr_q), .q(gr_beat));
  rglru_delay #(.WIDTH(16*LANES), .STAGES(2), .LAST_INVERTED(1'b0)) gi_d2 (.clk(clk), .d(gi_q), .q(gi_beat));

  always_ff @(posedge clk) begin
    if (valid_d1) begin
      decay_q <= decay_mem_rdata;
    end
  end

  // BEAT CONTROL OF BOTH LANES
  rglru_beat_ctrl u_beat_ctrl (
    .clk           (clk),
    .rst_n         (rst_q),
    .phase         (phase),
    .in_valid      (valid_d2),
    .in_seq        (seq_beat),
    .in_chan       (chan_beat),
    .in_first      (first_beat),
    .in_last       (last_beat),
    .in_clear      (clear_beat),
    .beat_clear    (beat_clear),
    .loop_valid    (loop_valid),
    .next_clear    (next_clear),
    .next_load     (next_load),
    .next_slot     (next_slot),
    .result_enable (result_enable),
    .write_slot    (write_slot),
    .read_hold     (read_hold),
    .func_ce       (func_ce),
    .func_we       (func_we),
    .func_addr     (func_addr),
    .res_valid     (beat_valid),
    .res_seq       (beat_seq),
    .res_chan      (beat_chan)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rglru_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_q),
      .in_x          (x_beat[16*l +: 16]),
      .in_gr         (gr_beat[16*l +: 16]),
      .in_gi         (gi_beat[16*l +: 16]),
      .in_l          (decay_q[16*l +: 16]),
      .beat_clear    (beat_clear),
      .loop_valid    (loop_valid),
      .next_clear    (next_clear),
      .next_load     (next_load),
      .next_slot     (next_slot),
      .result_enable (result_enable),
      .write_slot    (write_slot),
      .read_hold     (read_hold),
      .func_ce       (func_ce),
      .func_we       (func_we),
      .func_addr     (func_addr),
      .bist_en       (bist_en_q),
      .bist_we       (bist_we_q),
      .bist_cmp      (bist_cmp_q),
      .bist_data     (bist_data_q),
      .bist_clear    (bist_clear_q),
      .bist_addr     (bist_addr_q),
      .bist_fail     (lane_fail[l]),
      .res_y         (lane_y[l])
    );
  end

  // OUTPUT REGISTERS
  // The control output registers hold the complement, so that each port is driven straight
  // from the flip-flop's inverted output. res_valid_n is set by the reset. res_y keeps its
  // polarity, because the top registers it without a reset, and in a simulation that starts
  // every register at zero a complement would show ones at the top's pins until reset.
  logic                res_valid_n;
  logic [1:0]          res_seq_n;
  logic [7:0]          res_chan_n;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      res_valid_n <= 1'b1;
    end else begin
      res_valid_n <= ~beat_valid;
    end
  end

  // Fields are zero between beats, so that no unknown leaves the partition after reset.
  always_ff @(posedge clk) begin
    res_seq_n <= ~({2{beat_valid}} & beat_seq);
    res_chan_n <= ~({8{beat_valid}} & beat_chan);
    for (int l = 0; l < LANES; l++) begin
      res_y[16*l +: 16] <= {16{beat_valid}} & lane_y[l];
    end
  end

  assign res_valid = ~res_valid_n;
  assign res_seq = ~res_seq_n;
  assign res_chan = ~res_chan_n;

  assign bist_fail = {decay_fail, lane_fail};
  assign scan_out = 24'd0;

  // CHECKS
  // Checks apply only if the reset also read high eight cycles earlier, because from a random power-up
  // state the synchronized reset can read high before the pin's reset has passed.
  beat_in_phase : assert property (@(posedge clk) disable iff (rst_q !== 1'b1) ($past(rst_q, 8) === 1'b1) && valid_q |-> (chan_q[1:0] == phase));
  decay_write_alone : assert property (@(posedge clk) disable iff (rst_q !== 1'b1) ($past(rst_q, 8) === 1'b1) |-> !(valid_q & cfg_valid_q));

endmodule
