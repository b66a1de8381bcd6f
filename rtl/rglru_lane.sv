// One recurrence lane: gate and decay front end, state loop, state memory and BF16 result.
module rglru_lane
  import rglru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // BEAT (three cycles after the partition pin)
  input  logic [15:0] in_x,
  input  logic [15:0] in_gr,
  input  logic [15:0] in_gi,
  input  logic [15:0] in_l,

  // BEAT CONTROL
  input  logic        beat_clear,
  input  logic        loop_valid,
  input  logic        next_clear,
  input  logic        next_load,
  input  logic        read_hold,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,

  // BIST BUS
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_cmp,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic [7:0]  bist_addr,
  output logic        bist_fail,

  // RESULT
  output logic [15:0] res_y
);

  // Stages count from the lane input, which the partition takes three cycles after its pin.
  localparam int INPUT_DELAY = 3;
  localparam int ENTRY_STAGE = PART_READ_DELAY - INPUT_DELAY + 3;
  localparam int FRONT_PAD = ENTRY_STAGE - FRONT_LATENCY;

  // FRONT END AND LOOP
  logic [31:0] front_a;
  logic [31:0] front_u;
  logic [31:0] entry_a;
  logic [31:0] entry_u;
  logic [31:0] loop_result;
  logic [31:0] result_1_n;                  // results out of the loop, one to four
  logic [31:0] result_2;                    // cycles old, alternating in polarity
  logic [31:0] result_3_n;
  logic [31:0] result_4;
  logic [127:0] write_word;

  // STATE MEMORY
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;
  logic [31:0] read_ring [4];               // even entries hold the complement
  logic [31:0] read_word;

  // FRONT END
  rglru_lane_front u_front (
    .clk   (clk),
    .x     (in_x),
    .gr    (in_gr),
    .gi    (in_gi),
    .l     (in_l),
    .clear (beat_clear),
    .a     (front_a),
    .u     (front_u)
  );

  // Pad the front end out to the loop entry, so that a beat enters in its own phase.
  if (FRONT_PAD == 0) begin : g_no_pad
    assign entry_a = front_a;
    assign entry_u = front_u;
  end else begin : g_pad
    rglru_delay #(.WIDTH(32), .STAGES(FRONT_PAD)) u_pad_a (.clk(clk), .d(front_a), .q(entry_a));
    rglru_delay #(.WIDTH(32), .STAGES(FRONT_PAD)) u_pad_u (.clk(clk), .d(front_u), .q(entry_u));
  end

  // STATE LOOP
  rglru_state_loop u_loop (
    .clk        (clk),
    .valid      (loop_valid),
    .a          (entry_a),
    .u          (entry_u),
    .next_clear (next_clear),
    .next_load  (next_load),
    .next_word  (read_word),
    .result     (loop_result)
  );

  // READ WORD RING
  // Beats reach every stage in the cycle of their own channel position, so the read word of
  // a load is kept in a ring that rotates by one entry each cycle. The ring takes the whole
  // word when the k = 0 beat is one cycle from the loop entry, so entry 0 always holds the
  // word of the beat entering the loop. Neighbouring entries hold opposite polarities, so
  // the rotation needs no inverters.

  // The macro holds its read data for one edge only.
  always_ff @(posedge clk) begin
    if (read_hold) begin
      read_ring[0] <= ~mem_rdata[31:0];
      read_ring[1] <= mem_rdata[63:32];
      read_ring[2] <= ~mem_rdata[95:64];
      read_ring[3] <= mem_rdata[127:96];
    end else begin
      read_ring[0] <= ~read_ring[1];
      read_ring[1] <= ~read_ring[2];
      read_ring[2] <= ~read_ring[3];
      read_ring[3] <= ~read_ring[0];
    end
  end

  assign read_word = ~read_ring[0];

  // RESULTS OUT OF THE LOOP
  // An empty slot leaves the loop with its state unchanged, so the last four results out of
  // the loop are the four words of the entry when the k = 3 beat writes it back, in the
  // order of their positions. The newest result also feeds the BF16 rounding, because only
  // a beat's own result reaches the ports.
  always_ff @(posedge clk) begin
    result_1_n <= ~loop_result;
    result_2 <= ~result_1_n;
    result_3_n <= ~result_2;
    result_4 <= ~result_3_n;
  end

  assign write_word = {~result_1_n, result_2, ~result_3_n, result_4};

  // STATE MEMORY
  rglru_bist_collar #(.WIDTH(128)) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (func_ce),
    .func_we    (func_we),
    .func_addr  (func_addr),
    .func_wdata (write_word),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_cmp   (bist_cmp),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata),
    .fail       (bist_fail)
  );

  rglru_sram_state u_sram (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // RESULT
  rglru_bf16_round u_bf16 (
    .value   (~result_1_n),
    .rounded (res_y)
  );

endmodule
