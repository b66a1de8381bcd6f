// IEEE 1149.1 driver: state walks, instruction and data scans.
module tap_driver
  import bench_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam realtime DRIVE_DELAY = 1ns;

  bit busy;
  bit cut;      // trst_n fell since the last walk from a known state

  always @(negedge trst_n)
    cut = 1;

  initial begin
    tms = 1;
    tdi = 0;
    busy = 0;
  end

  // One rising edge with the given TMS and TDI; TDO is taken just before it
  // A scan cut by trst_n runs out without taking further edges
  task automatic step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tdo_value = 1'bx;
    if (cut)
      return;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #(DRIVE_DELAY);
  endtask

  task automatic move(input bit tms_value);
    logic unused;
    step(tms_value, 0, unused);
  endtask

  task automatic lock();
    wait (!busy);
    busy = 1;
  endtask

  // To Run-Test/Idle through Test-Logic-Reset
  task automatic reset_to_idle();
    lock();
    cut = 0;
    repeat (5)
      move(1);
    move(0);
    busy = 0;
  endtask

  // From Run-Test/Idle; ends in Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    lock();
    move(1);
    move(1);
    move(0);
    move(0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, code[bit_index], out);
      captured[bit_index] = out;
    end
    move(1);
    move(0);
    busy = 0;
  endtask

  // From Run-Test/Idle, shifting length bits; waits in Pause-DR, the one
  // stable state before Update-DR while tck runs
  task automatic scan_dr_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic out;
    lock();
    move(1);
    move(0);
    move(0);
    data_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1, data_in[bit_index], out);
      data_out[bit_index] = out;
    end
    move(0);
  endtask

  // From Pause-DR through Exit2-DR and Update-DR to Run-Test/Idle
  task automatic scan_dr_update();
    move(1);
    move(1);
    move(0);
    busy = 0;
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan_dr_shift(length, data_in, data_out);
    scan_dr_update();
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    scan_ir(code, captured);
    if (!cut && captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic check_idcode();
    logic [63:0] data_out;
    instruction(IR_IDCODE);
    scan_dr(32, 64'h0, data_out);
    if (!cut && data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", data_out[31:0], IDCODE_VALUE));
  endtask

  // A one-bit register shows the captured 0 and then TDI one edge late
  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] pattern;
    logic [63:0] data_out;
    instruction(code);
    pattern = {$urandom, $urandom};
    scan_dr(40, pattern, data_out);
    if (!cut && (data_out[0] !== 1'b0 || data_out[39:1] !== pattern[38:0]))
      fail($sformatf("instruction %b: bypass gave %h for %h", code, data_out[39:0], pattern[39:0]));
  endtask

  task automatic read_mbist_status(output logic [21:0] status);
    logic [63:0] data_out;
    instruction(IR_MBIST_STAT);
    scan_dr(22, 64'h0, data_out);
    status = data_out[21:0];
  endtask

  // The walk after trst_n releases; the caller restarts tck just before
  task automatic idcode_from_reset();
    logic [63:0] data_out;
    lock();
    cut = 0;
    move(0);
    busy = 0;
    scan_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n read %h", data_out[31:0]));
  endtask

  function automatic void release_lock();
    busy = 0;
  endfunction

  // BIST PROCEDURE
  // Runs the steps read by read_procedure and returns what the result step read, which
  // the caller judges against the faults it expects.
  task automatic run_procedure(output logic [63:0] status);
    logic [3:0] captured;
    logic [63:0] data_out;
    if (procedure_ir_length != 4)
      fail($sformatf("BIST procedure: instruction register of %0d bits, the TAP has 4", procedure_ir_length));
    status = 'x;
    foreach (procedure_steps[index]) begin
      case (procedure_steps[index].kind)
        "reset": begin
          lock();
          cut = 0;
          repeat (procedure_steps[index].length)
            move(1);
          move(0);
          busy = 0;
        end
        "wait": begin
          lock();
          repeat (procedure_steps[index].length)
            move(0);
          busy = 0;
        end
        "ir": begin
          scan_ir(procedure_steps[index].data_in[3:0], captured);
          if (captured !== procedure_steps[index].data_out[3:0])
            fail($sformatf("BIST procedure, %s: Capture-IR gave %b, expected %b", procedure_steps[index].name,
                           captured, procedure_steps[index].data_out[3:0]));
        end
        default: begin
          scan_dr(procedure_steps[index].length, procedure_steps[index].data_in, data_out);
          if (procedure_steps[index].kind == "result")
            status = data_out;
          else if (((data_out ^ procedure_steps[index].data_out) & procedure_steps[index].mask) !== 64'h0)
            fail($sformatf("BIST procedure, step %0d: read %h, expected %h under mask %h", index + 1,
                           data_out, procedure_steps[index].data_out, procedure_steps[index].mask));
        end
      endcase
    end
  endtask

endmodule
