// Runs the memory BIST of the routed rglru_top through the TAP and reads back every fail flag.
`timescale 1ns / 1ps

module bist_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 0.37;  // the three clocks are asynchronous
  localparam real TCK_PHASE = 3.14;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 1;
  localparam int BIST_TIMEOUT_CYCLES = 26000;  // ten times a run of about 2,600 clk cycles

  localparam logic [31:0] IDCODE_VALUE = 32'h1A1F_1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam int STATUS_LENGTH = 22;
  localparam int MACROS = 20;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [1:0]   op_seq = '0;
  logic [7:0]   op_chan = '0;
  logic         op_first = 1'b0;
  logic         op_last = 1'b0;
  logic         op_clear = 1'b0;
  logic [127:0] op_x = '0;
  logic [127:0] op_gr = '0;
  logic [127:0] op_gi = '0;
  logic         kv_valid = 1'b0;
  logic         kv_ready;
  logic [1:0]   kv_cmd = '0;
  logic [255:0] kv_data = '0;
  logic         res_valid;
  logic [1:0]   res_seq;
  logic [7:0]   res_chan;
  logic [127:0] res_y;
  logic         win_valid;
  logic         win_first;
  logic         win_last;
  logic [255:0] win_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic         hready = 1'b1;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  rglru_top dut (.*);

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  initial begin
    #(TCK_PHASE);
    forever #(TCK_PERIOD / 2) tck = !tck;
  end

  // FAULT INJECTION
  // With +fault, bit 200 of ring macro 5 (flag 5) and bit 77 of the state macro of lane 2
  // (flag 10) read as 1. rd_out is a variable in the macro model, and a force on one bit
  // of a variable needs a simulator that accepts it.
  initial begin
    if ($test$plusargs("fault")) begin
      force dut.\u_kv_ring.g_pair[2].u_pair.g_macro[1].u_ram.u_mem .rd_out[200] = 1'b1;
      force dut.u_part1.\g_lane[0].u_lane.u_sram.u_mem .rd_out[77] = 1'b1;
    end
  end

  // TAP ACCESS
  int errors;  // everything that fails besides the fail flags

  // tms and tdi change on the falling edge, and tdo is taken at the rising edge that shifts.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(input logic tms_value);
    logic unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  task automatic check_tdo(input string scan, input int index, input logic value);
    if ($isunknown(value)) begin
      errors++;
      $display("tdo is %b at bit %0d of the %s scan, %0t ps", value, index, scan, $time);
    end
  endtask

  // Both scans start and end in Run-Test/Idle and shift the least significant bit first.
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], captured[index]);
      check_tdo("instruction", index, captured[index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== IR_CAPTURE) begin
      errors++;
      $display("Capture-IR gave %b, expected %b", captured, IR_CAPTURE);
    end
  endtask

  task automatic scan_dr(input string name, input int length, input logic [31:0] data_in,
                         output logic [31:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], data_out[index]);
      check_tdo(name, index, data_out[index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // MACRO NAMES
  function automatic string macro_name(int flag);
    if (flag < 8) begin
      return $sformatf("ring macro %0d", flag);
    end
    if (flag < 16) begin
      return $sformatf("state macro, lane %0d (u_part%0d)", flag - 8, (flag - 8) / 2);
    end
    return $sformatf("decay macro (u_part%0d)", flag - 16);
  endfunction

  // SEQUENCE
  logic [3:0]  captured_ir;
  logic [31:0] idcode;
  logic [31:0] unused_dr;
  logic [31:0] status;
  logic [19:0] flags;
  realtime     start_time;
  realtime     done_time;
  int          status_reads;
  int          busy_reads;
  bit          timed_out;
  string       vcd_file;
  string       failing;

  initial begin
    // All three resets at their minimum length, with every clock running
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
      end
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join

    // Test-Logic-Reset to Run-Test/Idle, then IDCODE
    tap_move(1'b0);
    scan_ir(IR_IDCODE, captured_ir);
    scan_dr("IDCODE", 32, '0, idcode);
    $display("IDCODE %h, expected %h", idcode, IDCODE_VALUE);
    if (idcode !== IDCODE_VALUE) begin
      errors++;
    end

    // Start and open the activity window. The dump runs until $finish, which comes right
    // after the status read that sees done.
    scan_ir(IR_MBIST_CTRL, captured_ir);
    scan_dr("MBIST_CTRL", 1, 32'h1, unused_dr);
    start_time = $realtime;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end

    // Poll MBIST_STAT until done
    scan_ir(IR_MBIST_STAT, captured_ir);
    do begin
      scan_dr("MBIST_STAT", STATUS_LENGTH, '0, status);
      status_reads++;
      if (status[0] === 1'b1) begin
        busy_reads++;
      end
      timed_out = ($realtime - start_time) > BIST_TIMEOUT_CYCLES * CLK_PERIOD;
    end while (status[1] !== 1'b1 && !timed_out);
    done_time = $realtime;

    if (status[1] !== 1'b1) begin
      errors++;
      $display("done not seen within %0d clk cycles of the start, %0d status reads, last %b",
               BIST_TIMEOUT_CYCLES, status_reads, status[STATUS_LENGTH-1:0]);
    end else begin
      $display("done seen %.1f ns after the start, at read %0d of MBIST_STAT (%0d reads busy)",
               done_time - start_time, status_reads, busy_reads);
    end
    if (status[0] !== 1'b0) begin
      errors++;
      $display("busy is %b with done", status[0]);
    end
    if (vcd_file.len() > 0) begin
      $display("VCD %s from %.1f ns to %.1f ns, %0d clk cycles", vcd_file, start_time, done_time,
               int'((done_time - start_time) / CLK_PERIOD));
    end

    // RESULTS
    flags = status[21:2];
    failing = "";
    for (int flag = 0; flag < MACROS; flag++) begin
      $display("flag %2d  %s  %s", flag,
               flags[flag] === 1'b0 ? "pass" : flags[flag] === 1'b1 ? "fail" : "unknown",
               macro_name(flag));
      if (flags[flag] !== 1'b0) begin
        failing = {failing, $sformatf(" %0d", flag)};
      end
    end
    $display("failing flags:%s", failing.len() > 0 ? failing : " none");
    $display("errors besides the fail flags: %0d", errors);
    if (errors == 0 && failing.len() == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL");
      $error("BIST through the TAP failed");
    end
    $finish;
  end

endmodule
