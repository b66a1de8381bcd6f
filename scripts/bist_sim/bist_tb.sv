// Runs the memory BIST of the routed rglru_top through the TAP and reads back every fail flag.
`timescale 1ns / 1ps

module bist_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 0.37;  // the three clocks are asynchronous
  localparam real TCK_PHASE = 3.14;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 1;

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
  real clk_period;  // ns, from +clk_period_ns

  // The first half of the period is rounded down to the picosecond and the second takes the
  // rest, so that a period such as 1.111 ns is kept exactly.
  initial begin
    real half;
    if (!$value$plusargs("clk_period_ns=%f", clk_period))
      clk_period = 1.25;
    half = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(half) clk = !clk;
      #(clk_period - half) clk = !clk;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  initial begin
    #(TCK_PHASE);
    forever #(TCK_PERIOD / 2) tck = !tck;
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
  task automatic scan_ir(input string name, input logic [3:0] code, input logic [3:0] capture);
    logic [3:0] captured;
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
    if (captured !== capture) begin
      errors++;
      $display("Capture-IR gave %b, expected %b, loading %s", captured, capture, name);
    end
  endtask

  task automatic scan_dr(input string name, input int length, input logic [63:0] data_in,
                         output logic [63:0] data_out);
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

  // BIST PROCEDURE
  // The tester's sequence, read from the file that +procedure names (format in the test
  // document). Each step is kept as its line.
  string steps [$];
  int    ir_length;
  logic [3:0] ir_capture;
  int    flag_bit [MACROS];
  string flag_text [MACROS];

  function automatic void split(input string text, ref string words [$]);
    int start;
    words.delete();
    start = 0;
    for (int position = 0; position <= text.len(); position++)
      if (position == text.len() || text.getc(position) == " ") begin
        if (position > start)
          words.push_back(text.substr(start, position - 1));
        start = position + 1;
      end
  endfunction

  function automatic logic [63:0] hex(input string text);
    logic [63:0] value;
    if ($sscanf(text, "%h", value) != 1)
      $fatal(1, "BIST procedure: %s is not hexadecimal", text);
    return value;
  endfunction

  function automatic logic [63:0] binary(input string text);
    logic [63:0] value;
    if ($sscanf(text, "%b", value) != 1)
      $fatal(1, "BIST procedure: %s is not binary", text);
    return value;
  endfunction

  function automatic void read_procedure(input string path);
    int file;
    int comment;
    string line;
    string words [$];
    for (int flag = 0; flag < MACROS; flag++)
      flag_bit[flag] = -1;
    ir_length = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "BIST procedure %s cannot be read", path);
    forever begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      comment = line.len();
      for (int position = line.len() - 1; position >= 0; position--)
        if (line.getc(position) == "#")
          comment = position;
      line = comment > 0 ? line.substr(0, comment - 1) : "";
      for (int position = 0; position < line.len(); position++)
        if (line.getc(position) == "\t" || line.getc(position) == "\n" || line.getc(position) == 8'd13)
          line.putc(position, " ");
      split(line, words);
      if (words.size() == 0)
        continue;
      case (words[0])
        "ir_length": begin
          if (words.size() != 3)
            $fatal(1, "BIST procedure: %s", line);
          ir_length = words[1].atoi();
          ir_capture = 4'(binary(words[2]));
        end
        "flag": begin
          if (words.size() < 3 || words[1].atoi() < 0 || words[1].atoi() >= MACROS)
            $fatal(1, "BIST procedure: %s", line);
          flag_bit[words[1].atoi()] = words[2].atoi();
          flag_text[words[1].atoi()] = "";
          for (int word = 3; word < words.size(); word++)
            flag_text[words[1].atoi()] = {flag_text[words[1].atoi()], word > 3 ? " " : "", words[word]};
        end
        "reset", "wait":
          if (words.size() != 2)
            $fatal(1, "BIST procedure: %s", line);
          else
            steps.push_back(line);
        "ir":
          if (words.size() != 3 || words[2].len() != ir_length)
            $fatal(1, "BIST procedure: %s", line);
          else
            steps.push_back(line);
        "dr", "result":
          if (words.size() != 5 || words[1].atoi() < 1 || words[1].atoi() > 64)
            $fatal(1, "BIST procedure: %s", line);
          else
            steps.push_back(line);
        default:
          $fatal(1, "BIST procedure: unknown step in %s", line);
      endcase
    end
    $fclose(file);
    if (ir_length != 4)
      $fatal(1, "BIST procedure: instruction register of %0d bits, the TAP has 4", ir_length);
    for (int flag = 0; flag < MACROS; flag++)
      if (flag_bit[flag] < 0)
        $fatal(1, "BIST procedure: no bit for flag %0d", flag);
  endfunction

  // DONE FROM THE PORTS
  // Both ready signals are low from the start until BIST ends, which closes the activity
  // window of the dump.
  realtime start_time;
  realtime done_time;
  bit      started;
  string   vcd_file;

  initial begin
    wait (started);
    wait (op_ready === 1'b0);
    wait (op_ready === 1'b1 && kv_ready === 1'b1);
    done_time = $realtime;
    if (vcd_file.len() > 0) begin
      $dumpoff;
      $display("VCD %s from %.1f ns to %.1f ns, %0d clk cycles", vcd_file, start_time, done_time,
               int'((done_time - start_time) / clk_period));
    end
  end

  // SEQUENCE
  string       path;
  string       words [$];
  string       ir_name;
  logic [63:0] data_out;
  logic [63:0] status;
  logic [63:0] expected;
  logic [63:0] mask;
  logic [63:0] flag_mask;
  logic [MACROS-1:0] flags;
  string       failing;
  bit          status_read;

  initial begin
    if (!$value$plusargs("procedure=%s", path))
      path = "tests/cases/bist/procedure.txt";
    read_procedure(path);
    void'($value$plusargs("vcd=%s", vcd_file));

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

    // Steps of the procedure. The dump starts with the Update-DR of MBIST_CTRL.
    flag_mask = '0;
    for (int flag = 0; flag < MACROS; flag++)
      flag_mask[flag_bit[flag]] = 1'b1;
    foreach (steps[index]) begin
      split(steps[index], words);
      case (words[0])
        "reset": begin
          repeat (words[1].atoi())
            tap_move(1'b1);
          tap_move(1'b0);
        end
        "wait":
          repeat (words[1].atoi())
            tap_move(1'b0);
        "ir": begin
          ir_name = words[1];
          scan_ir(ir_name, 4'(binary(words[2])), ir_capture);
        end
        default: begin
          scan_dr(ir_name, words[1].atoi(), hex(words[2]), data_out);
          expected = hex(words[3]);
          mask = hex(words[4]);
          if (ir_name == "MBIST_CTRL") begin
            start_time = $realtime;
            started = 1;
            if (vcd_file.len() > 0) begin
              $dumpfile(vcd_file);
              $dumpvars(0, dut);
            end
          end
          if (words[0] == "result") begin
            status = data_out;
            status_read = 1;
            if (((status ^ expected) & mask & ~flag_mask) !== 64'h0) begin
              errors++;
              $display("status bits besides the fail flags read %h, expected %h", status & ~flag_mask,
                       expected & ~flag_mask);
            end
          end
          else if (mask != 0) begin
            $display("%s %0h, expected %0h", ir_name, data_out & mask, expected & mask);
            if (((data_out ^ expected) & mask) !== 64'h0)
              errors++;
          end
        end
      endcase
    end

    if (started && done_time > 0) begin
      $display("done seen %.1f ns after the start, status read %.1f ns after the start", done_time - start_time,
               $realtime - start_time);
    end else begin
      errors++;
      $display("done not seen on the ready signals before the status read");
    end
    if (!status_read) begin
      errors++;
      $display("the procedure has no result step");
    end

    // RESULTS
    failing = "";
    for (int flag = 0; flag < MACROS; flag++) begin
      flags[flag] = status[flag_bit[flag]];
      $display("flag %2d  %s  %s", flag,
               flags[flag] === 1'b0 ? "pass" : flags[flag] === 1'b1 ? "fail" : "unknown",
               flag_text[flag]);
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
