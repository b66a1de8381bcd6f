// Beat control pipeline that both lanes of a partition share, since they work in lockstep.
module rglru_beat_ctrl
  import rglru_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] phase,           // channel position of a beat at the pin register

  // BEAT (three cycles after the partition pin)
  input  logic       in_valid,
  input  logic [1:0] in_seq,
  input  logic [7:0] in_chan,
  input  logic       in_first,
  input  logic       in_last,
  input  logic       in_clear,

  // FRONT END AND STATE LOOP
  output logic       beat_clear,      // token starts from +0, at the lane input
  output logic       loop_valid,      // beat enters stage 1 of the loop
  output logic       next_clear,
  output logic       next_load,
  output logic [1:0] next_slot,
  output logic       result_enable,   // beat leaves the loop
  output logic [3:0] write_slot,      // write-back word position of that beat

  // STATE MEMORY
  output logic       read_hold,       // read data of a load is on the macro pins
  output logic       func_ce,
  output logic       func_we,
  output logic [7:0] func_addr,

  // RESULT
  output logic       res_valid,
  output logic [1:0] res_seq,
  output logic [7:0] res_chan
);

  // Stages count from the lane input, which the partition takes three cycles after its pin.
  localparam int INPUT_DELAY = 3;
  localparam int READ_STAGE = PART_READ_DELAY - INPUT_DELAY;
  localparam int ENTRY_STAGE = READ_STAGE + 3;
  localparam int RESULT_STAGE = ENTRY_STAGE + 4;
  localparam logic [1:0] RESULT_TURN = 2'((INPUT_DELAY - 1 + RESULT_STAGE) % 4);
  localparam logic [1:0] ENTRY_TURN = 2'((INPUT_DELAY - 1 + ENTRY_STAGE - 1) % 4);
  localparam logic [1:0] OUT_TURN = 2'((INPUT_DELAY - 1 + ENTRY_STAGE + 3) % 4);

  // FLAGS
  logic       open_load;                    // later beats of a first token load
  logic       open_clear;                   // later beats of a first token start from +0
  logic       beat_load;
  logic       ctrl_valid [RESULT_STAGE+1];
  logic       ctrl_read  [RESULT_STAGE+1];  // first beat of a load
  logic       ctrl_write [RESULT_STAGE+1];  // last beat of a run
  logic       ctrl_load  [RESULT_STAGE+1];
  logic       ctrl_clear [RESULT_STAGE+1];

  // SEQUENCE AND GROUP
  logic [7:0] ctrl_tag   [1:RESULT_STAGE];  // {seq, chan[7:2]}, complemented at odd stages
  logic [7:0] tag_read;
  logic [7:0] tag_result;

  logic       read_enable;
  logic       write_enable;

  // FIRST TOKEN OF A RUN
  // Only the k = 0 beat carries op_first, so the load or clear is held for the rest of its token.
  assign beat_load = in_valid & (in_first ? ~in_clear : open_load);
  assign beat_clear = in_valid & (in_first ? in_clear : open_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_load <= 1'b0;
      open_clear <= 1'b0;
    end else if (in_valid) begin
      open_load <= beat_load & (in_chan[1:0] != 2'd3);
      open_clear <= beat_clear & (in_chan[1:0] != 2'd3);
    end
  end

  assign ctrl_valid[0] = in_valid;
  assign ctrl_read[0] = in_first & beat_load;
  assign ctrl_write[0] = in_valid & in_last;
  assign ctrl_load[0] = beat_load;
  assign ctrl_clear[0] = beat_clear;

  for (genvar j = 1; j <= RESULT_STAGE; j++) begin : g_ctrl
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctrl_valid[j] <= 1'b0;
        ctrl_read[j] <= 1'b0;
        ctrl_write[j] <= 1'b0;
        ctrl_load[j] <= 1'b0;
        ctrl_clear[j] <= 1'b0;
      end else begin
        ctrl_valid[j] <= ctrl_valid[j-1];
        ctrl_read[j] <= ctrl_read[j-1];
        ctrl_write[j] <= ctrl_write[j-1];
        ctrl_load[j] <= ctrl_load[j-1];
        ctrl_clear[j] <= ctrl_clear[j-1];
      end
    end
  end

  // The flip-flops have only an inverted output, so neighbouring stages hold opposite
  // polarities and a copy needs no inverter.
  always_ff @(posedge clk) begin
    ctrl_tag[1] <= ~{in_seq, in_chan[7:2]};
    for (int j = 2; j <= RESULT_STAGE; j++) begin
      ctrl_tag[j] <= ~ctrl_tag[j-1];
    end
  end

  assign tag_read = READ_STAGE % 2 == 1 ? ~ctrl_tag[READ_STAGE] : ctrl_tag[READ_STAGE];
  assign tag_result = RESULT_STAGE % 2 == 1 ? ~ctrl_tag[RESULT_STAGE] : ctrl_tag[RESULT_STAGE];

  // STATE LOOP
  assign loop_valid = ctrl_valid[ENTRY_STAGE];
  assign next_clear = ctrl_clear[ENTRY_STAGE-1];
  assign next_load = ctrl_load[ENTRY_STAGE-1];
  assign next_slot = phase - ENTRY_TURN;
  assign result_enable = ctrl_valid[ENTRY_STAGE+3];

  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign write_slot[k] = ctrl_valid[ENTRY_STAGE+3] & (phase - OUT_TURN == 2'(k));
  end

  // STATE MEMORY ACCESS
  // Reads fall in phase 1 and write-backs in phase 3 of the channel rotation.
  assign read_enable = ctrl_read[READ_STAGE];
  assign write_enable = ctrl_write[RESULT_STAGE];
  assign func_ce = read_enable | write_enable;
  assign func_we = write_enable;
  assign func_addr = ({8{write_enable}} & tag_result) | ({8{read_enable & ~write_enable}} & tag_read);
  assign read_hold = ctrl_read[READ_STAGE+1];

  // RESULT
  // A beat at the pin register is in its own phase, so the channel position of a result
  // follows from the phase counter and is not carried down the pipeline.
  assign res_valid = ctrl_valid[RESULT_STAGE];
  assign res_seq = tag_result[7:6];
  assign res_chan = {tag_result[5:0], phase - RESULT_TURN};

  // CHECKS
  // Checks apply only if the reset also read high eight cycles earlier, because from a random power-up
  // state the synchronized reset can read high before the pin's reset has passed.
  read_write_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ($past(rst_n, 8) === 1'b1) |-> !(read_enable & write_enable));

endmodule
