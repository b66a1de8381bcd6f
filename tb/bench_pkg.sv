// Constants, transaction types and operand generators of the bench.
package bench_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int SEQS = 4;
  localparam int GROUPS = 64;
  localparam int CHANS = 256;
  localparam int PARTS = 4;
  localparam int RING_TOKENS = 256;
  localparam int RESULT_LATENCY = 27;  // acceptance to res_valid with no wait

  // AHB REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_DECAY_ADDR = 12'h010;
  localparam logic [11:0] ADDR_DECAY_DATA = 12'h014;
  localparam logic [11:0] ADDR_BIST = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5247_4C55;

  localparam int STATUS_IN_RESET = 0;
  localparam int STATUS_OP_ERR = 1;
  localparam int STATUS_KV_ERR = 2;
  localparam int STATUS_FP = 3;
  localparam int STATUS_DECAY = 4;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h2A1F_1001;  // version field 2 from release 1.2

  // RING COMMANDS
  localparam logic [1:0] KV_WRITE = 2'd0;
  localparam logic [1:0] KV_SWEEP = 2'd1;
  localparam logic [1:0] KV_RESTART = 2'd2;
  localparam logic [1:0] KV_NONE = 2'd3;

  // AHB RESPONSES
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  // Operands are drawn when the beat is presented, and kept apart from this
  // narrow type so that queues of beats stay cheap. special_percent replaces
  // that share of them by special values; fixed_kind puts fixed_value into
  // one operand (1 x, 2 g_r, 3 g_i) of fixed_lane. tiny draws x near the
  // bottom of the normal range in every lane, with i close to 1.
  typedef struct packed {
    logic [1:0] seq;
    logic [7:0] chan;
    logic first;
    logic last;
    logic clear;
    logic probe;       // may use a channel whose decay is held
    logic [15:0] gap;  // idle cycles before the beat
    logic [6:0] special_percent;
    logic special_nan;
    logic [1:0] fixed_kind;
    logic [2:0] fixed_lane;
    logic [15:0] fixed_value;
    logic tiny;
    logic near_max;    // x at BF16 exponent field 251 in every lane, both gates open
  } beat_t;

  typedef struct packed {
    logic [1:0] seq;
    logic [7:0] chan;
    logic [127:0] y;
    logic [127:0] alt;
    logic [7:0] alt_mask;
    logic [7:0] fault_mask;  // lanes whose value shows a stuck macro bit
    logic [31:0] cycle;
    logic [127:0] cand0;     // as if the beat's channel held candidate word 0 (diagnosis only)
    logic [127:0] cand1;     // as if it held candidate word 1
  } result_t;

  // A lane value that differed from the model while mismatches are only recorded
  typedef struct {
    int seq;
    int chan;
    int lane;
    logic [15:0] seen;
    logic [15:0] expected;
    bit cand0;               // the value is what candidate word 0 gives
    bit cand1;
  } mismatch_t;

  typedef struct packed {
    logic [1:0] cmd;
    logic [15:0] gap;
  } kv_beat_t;

  // FAILURE
  // The verdict line comes first because Verilator stops the run at $error.
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // OPERAND VALUES
  function automatic logic [15:0] bf16_value(input int exp_low, input int exp_high);
    logic [15:0] value;
    int exponent;
    exponent = exp_low + int'($urandom_range(exp_high - exp_low));
    value[15] = 1'($urandom_range(1));
    value[14:7] = 8'(exponent + 127);
    value[6:0] = 7'($urandom);
    return value;
  endfunction

  function automatic logic [15:0] bf16_operand();
    int pick;
    pick = $urandom_range(99);
    if (pick < 3)
      return 16'h0000;
    if (pick < 90)
      return bf16_value(-6, 2);
    return bf16_value(-12, 4);
  endfunction

  // A log decay L <= 0, mostly small in magnitude as trained models have it
  function automatic logic [15:0] bf16_decay();
    logic [15:0] value;
    value = bf16_value(-14, 1);
    value[15] = 1'b1;
    return value;
  endfunction

  function automatic logic [127:0] lanes_operand();
    logic [127:0] value;
    for (int lane = 0; lane < LANES; lane++)
      value[16*lane +: 16] = bf16_operand();
    return value;
  endfunction

  // Exponent fields 1 to 9, so that i x lands in FP32 exponent fields 1 to 8
  function automatic logic [15:0] tiny_operand();
    return {$urandom_range(1) == 1, 8'($urandom_range(9, 1)), 7'($urandom)};
  endfunction

  // A gate from 4 to 32, which gives i within 2% of 1
  function automatic logic [15:0] open_gate();
    logic [15:0] value;
    value = bf16_value(2, 4);
    value[15] = 1'b0;
    return value;
  endfunction

  function automatic logic [31:0] decay_word();
    return {bf16_decay(), bf16_decay()};
  endfunction

  function automatic logic [255:0] random_chunk();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  // BF16 CLASSES
  function automatic logic [15:0] bf16_nan();
    logic [15:0] value;
    value = {$urandom_range(1) == 1, 8'hFF, 7'($urandom_range(127, 1))};
    return value;
  endfunction

  function automatic logic [15:0] bf16_inf(input bit negative);
    return {negative, 8'hFF, 7'h00};
  endfunction

  function automatic logic [15:0] bf16_subnormal();
    return {$urandom_range(1) == 1, 8'h00, 7'($urandom_range(127, 1))};
  endfunction

  function automatic logic [15:0] special_value(input bit allow_nan_inf);
    int pick;
    pick = $urandom_range(allow_nan_inf ? 5 : 2);
    case (pick)
      0: return bf16_subnormal();
      1: return 16'h0000;
      2: return 16'h8000;
      3: return bf16_nan();
      4: return bf16_inf(0);
      default: return bf16_inf(1);
    endcase
  endfunction

  // MACRO FAULTS
  // The macro models take a stuck read bit from +stuck_macro, +stuck_addr, +stuck_bit and
  // +stuck_value, comma-separated lists with one entry a fault. The bench reads the same
  // plusargs and names each entry's macro by its fail flag. An entry names consecutive levels
  // of the macro's instance path (u_part2.g_lane[0]), and each of its levels also matches the
  // end of a path level, because flattening writes a netlist's levels with a prefix
  // (u_g_lane[0], u_u_decay). The models apply the same rule in every view.
  localparam int MACROS = 20;

  typedef struct {
    int flag;
    int addr;
    int bit_index;
    bit value;
  } stuck_t;

  stuck_t stuck_faults [$];

  // Instance of each fail flag's macro, from the floorplan
  function automatic string macro_path(input int flag);
    if (flag < 8)
      return $sformatf("rglru_tb.dut.u_kv_ring.g_pair[%0d].u_pair.g_macro[%0d].u_ram.u_mem", flag / 2, flag % 2);
    if (flag < 16)
      return $sformatf("rglru_tb.dut.u_part%0d.g_lane[%0d].u_lane.u_sram.u_mem", (flag - 8) / 2, flag % 2);
    return $sformatf("rglru_tb.dut.u_part%0d.u_decay.u_mem", flag - 16);
  endfunction

  function automatic string macro_text(input int flag);
    if (flag < 8)
      return $sformatf("ring macro %0d", flag);
    if (flag < 16)
      return $sformatf("state macro of lane %0d", flag - 8);
    return $sformatf("decay macro of partition %0d", flag - 16);
  endfunction

  function automatic void split(input string text, input byte separator, ref string words [$]);
    int start;
    words.delete();
    start = 0;
    for (int position = 0; position <= text.len(); position++)
      if (position == text.len() || text.getc(position) == separator) begin
        if (position > start)
          words.push_back(text.substr(start, position - 1));
        start = position + 1;
      end
  endfunction

  function automatic void levels(input string path, ref string words [$]);
    int start;
    words.delete();
    start = 0;
    for (int position = 0; position <= path.len(); position++)
      if (position == path.len() || path.getc(position) == ".") begin
        words.push_back(position > start ? path.substr(start, position - 1) : "");
        start = position + 1;
      end
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() == 0 || tail.len() > text.len())
      return 0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic bit selects(input string path, input string entry);
    string path_levels [$];
    string entry_levels [$];
    bit match;
    levels(path, path_levels);
    levels(entry, entry_levels);
    for (int first = 0; first + entry_levels.size() <= path_levels.size(); first++) begin
      match = 1;
      foreach (entry_levels[level])
        if (!ends_with(path_levels[first + level], entry_levels[level]))
          match = 0;
      if (match)
        return 1;
    end
    return 0;
  endfunction

  function automatic void read_stuck_faults();
    string names;
    string addrs;
    string bits;
    string values;
    string name_list [$];
    string addr_list [$];
    string bit_list [$];
    string value_list [$];
    stuck_t fault;
    int named;
    stuck_faults.delete();
    if (!$value$plusargs("stuck_macro=%s", names))
      return;
    if (!$value$plusargs("stuck_addr=%s", addrs) || !$value$plusargs("stuck_bit=%s", bits)
        || !$value$plusargs("stuck_value=%s", values))
      fail("+stuck_macro needs +stuck_addr, +stuck_bit and +stuck_value");
    split(names, ",", name_list);
    split(addrs, ",", addr_list);
    split(bits, ",", bit_list);
    split(values, ",", value_list);
    if (addr_list.size() != name_list.size() || bit_list.size() != name_list.size()
        || value_list.size() != name_list.size())
      fail("the +stuck_ lists differ in length");
    foreach (name_list[entry]) begin
      named = 0;
      for (int flag = 0; flag < MACROS; flag++)
        if (selects(macro_path(flag), name_list[entry])) begin
          named++;
          fault.flag = flag;
        end
      if (named != 1)
        fail($sformatf("+stuck_macro entry %s names %0d macros, not one", name_list[entry], named));
      foreach (stuck_faults[other])
        if (stuck_faults[other].flag == fault.flag)
          fail($sformatf("two stuck bits in the %s", macro_text(fault.flag)));
      fault.addr = addr_list[entry].atoi();
      fault.bit_index = bit_list[entry].atoi();
      fault.value = value_list[entry].atoi() != 0;
      stuck_faults.push_back(fault);
      $display("fault: %s, read bit %0d of word %0d stuck at %0d", macro_text(fault.flag),
               fault.bit_index, fault.addr, fault.value);
    end
  endfunction

  // The word that a read of the macro at this physical address returns
  function automatic logic [255:0] stuck_read(input int flag, input int addr, input logic [255:0] word);
    foreach (stuck_faults[entry])
      if (stuck_faults[entry].flag == flag && stuck_faults[entry].addr == addr)
        word[stuck_faults[entry].bit_index] = stuck_faults[entry].value;
    return word;
  endfunction

  function automatic logic [MACROS-1:0] stuck_flags();
    logic [MACROS-1:0] flags;
    flags = '0;
    foreach (stuck_faults[entry])
      flags[stuck_faults[entry].flag] = 1'b1;
    return flags;
  endfunction

  // BIST PROCEDURE
  // The tester's TAP sequence, read from the file that +procedure names (format in the
  // test document).
  typedef struct {
    string kind;
    string name;
    int length;
    logic [63:0] data_in;
    logic [63:0] data_out;
    logic [63:0] mask;
  } procedure_step_t;

  procedure_step_t procedure_steps [$];
  int              procedure_ir_length;
  logic [63:0]     procedure_capture;
  int              procedure_flag_bit [MACROS];

  function automatic logic [63:0] hex_field(input string text, input string line);
    logic [63:0] value;
    if ($sscanf(text, "%h", value) != 1)
      fail($sformatf("BIST procedure: no hexadecimal number in '%s'", line));
    return value;
  endfunction

  function automatic logic [63:0] binary_field(input string text, input string line);
    logic [63:0] value;
    if ($sscanf(text, "%b", value) != 1)
      fail($sformatf("BIST procedure: no binary code in '%s'", line));
    return value;
  endfunction

  function automatic void read_procedure(input string path);
    int file;
    int comment;
    string line;
    string words [$];
    procedure_step_t step;
    procedure_steps.delete();
    procedure_ir_length = 0;
    for (int flag = 0; flag < MACROS; flag++)
      procedure_flag_bit[flag] = -1;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("BIST procedure %s cannot be read", path));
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
      split(line, " ", words);
      if (words.size() == 0)
        continue;
      step.kind = words[0];
      step.name = "";
      step.length = 0;
      step.data_in = '0;
      step.data_out = '0;
      step.mask = '0;
      case (words[0])
        "ir_length": begin
          if (words.size() != 3)
            fail($sformatf("BIST procedure: ir_length takes two fields: '%s'", line));
          procedure_ir_length = words[1].atoi();
          procedure_capture = binary_field(words[2], line);
        end
        "reset", "wait": begin
          if (words.size() != 2)
            fail($sformatf("BIST procedure: %s takes one field: '%s'", words[0], line));
          step.length = words[1].atoi();
          procedure_steps.push_back(step);
        end
        "ir": begin
          if (words.size() != 3 || words[2].len() != procedure_ir_length)
            fail($sformatf("BIST procedure: ir takes a name and a code of ir_length bits: '%s'", line));
          step.name = words[1];
          step.length = procedure_ir_length;
          step.data_in = binary_field(words[2], line);
          step.data_out = procedure_capture;
          step.mask = (64'h1 << procedure_ir_length) - 1;
          procedure_steps.push_back(step);
        end
        "dr", "result": begin
          if (words.size() != 5)
            fail($sformatf("BIST procedure: %s takes four fields: '%s'", words[0], line));
          step.length = words[1].atoi();
          if (step.length < 1 || step.length > 64)
            fail($sformatf("BIST procedure: a data register of 1 to 64 bits: '%s'", line));
          step.data_in = hex_field(words[2], line);
          step.data_out = hex_field(words[3], line);
          step.mask = hex_field(words[4], line);
          procedure_steps.push_back(step);
        end
        "flag": begin
          if (words.size() < 3 || words[1].atoi() < 0 || words[1].atoi() >= MACROS)
            fail($sformatf("BIST procedure: flag takes a macro from 0 to 19 and a bit: '%s'", line));
          procedure_flag_bit[words[1].atoi()] = words[2].atoi();
        end
        default:
          fail($sformatf("BIST procedure: unknown step '%s'", line));
      endcase
    end
    $fclose(file);
    if (procedure_ir_length == 0)
      fail("BIST procedure: no ir_length");
    for (int flag = 0; flag < MACROS; flag++)
      if (procedure_flag_bit[flag] < 0)
        fail($sformatf("BIST procedure: no bit for flag %0d", flag));
  endfunction

endpackage
