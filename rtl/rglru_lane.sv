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
  input  logic [1:0]  next_slot,
  input  logic        result_enable,
  input  logic [3:0]  write_slot,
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
  logic [31:0] result_word_n;               // last result out of the loop, complement
  logic [127:0] write_word_n;               // latest result of each channel position, complement

  // STATE MEMORY
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;
  logic [127:0] read_word;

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
    .next_word  (read_word[32*next_slot +: 32]),
    .result     (loop_result)
  );

  // RESULTS OUT OF THE LOOP
  // The write-back word takes one enable for each channel position, because a
  // variable part-select write came out of the RTL reader as a shift by a
  // negative index, and Verilator simulated that differently from the RTL.
  // The result register takes every cycle, since only a beat's own result reaches
  // the ports. Both registers hold the complement.
  always_ff @(posedge clk) begin
    result_word_n <= ~loop_result;
    for (int k = 0; k < 4; k++) begin
      if (write_slot[k]) begin
        write_word_n[32*k +: 32] <= ~loop_result;
      end
    end
  end

  // STATE MEMORY
  rglru_bist_collar #(.WIDTH(128)) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (func_ce),
    .func_we    (func_we),
    .func_addr  (func_addr),
    .func_wdata (~write_word_n),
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

  // The macro holds its read data for one edge only.
  always_ff @(posedge clk) begin
    if (read_hold) begin
      read_word <= mem_rdata;
    end
  end

  // RESULT
  rglru_bf16_round u_bf16 (
    .value   (~result_word_n),
    .rounded (res_y)
  );

endmodule
