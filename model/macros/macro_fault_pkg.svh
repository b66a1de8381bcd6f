// Stuck read bits for the macro models, selected by the +stuck_ plusargs.
`ifndef MACRO_FAULT_PKG_SVH
`define MACRO_FAULT_PKG_SVH

package macro_fault_pkg;

  typedef struct {
    bit found;
    int addr;
    int bit_index;
    bit value;
  } fault_t;

  // Models selected by each +stuck_macro entry so far
  int selected [$];

  function automatic void split(input string text, input byte separator, ref string words [$]);
    int start;
    words.delete();
    start = 0;
    for (int position = 0; position <= text.len(); position++)
      if (position == text.len() || text.getc(position) == separator) begin
        words.push_back(position > start ? text.substr(start, position - 1) : "");
        start = position + 1;
      end
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() == 0 || tail.len() > text.len())
      return 0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // An entry names consecutive levels of the instance path, such as u_part2.g_lane[0].
  // Flattening writes a level of the netlist with a prefix (u_g_lane[0] for g_lane[0]), so
  // each level of the entry also matches the end of a path level.
  function automatic bit selects(input string path, input string entry);
    string path_levels [$];
    string entry_levels [$];
    bit match;
    split(path, ".", path_levels);
    split(entry, ".", entry_levels);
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

  // Instance path of the block that %m named, without escapes and without the block's level
  function automatic string instance_path(input string block_path);
    string path;
    int last;
    path = "";
    last = 0;
    for (int position = 0; position < block_path.len(); position++)
      if (block_path.getc(position) != "\\" && block_path.getc(position) != " ") begin
        path = {path, block_path.substr(position, position)};
        if (block_path.getc(position) == ".")
          last = path.len() - 1;
      end
    return path.substr(0, last - 1);
  endfunction

  function automatic void read_lists(ref string names [$], ref string addrs [$], ref string bits [$],
                                     ref string values [$]);
    string text [4];
    names.delete();
    if (!$value$plusargs("stuck_macro=%s", text[0]))
      return;
    if (!$value$plusargs("stuck_addr=%s", text[1]) || !$value$plusargs("stuck_bit=%s", text[2])
        || !$value$plusargs("stuck_value=%s", text[3]))
      $fatal(1, "+stuck_macro needs +stuck_addr, +stuck_bit and +stuck_value");
    split(text[0], ",", names);
    split(text[1], ",", addrs);
    split(text[2], ",", bits);
    split(text[3], ",", values);
    if (addrs.size() != names.size() || bits.size() != names.size() || values.size() != names.size())
      $fatal(1, "the +stuck_ lists differ in length");
  endfunction

  // The fault that the plusargs give the model at this path
  function automatic fault_t select(input string path, input int depth, input int width);
    string names [$];
    string addrs [$];
    string bits [$];
    string values [$];
    fault_t fault;
    fault.found = 0;
    fault.addr = 0;
    fault.bit_index = 0;
    fault.value = 0;
    read_lists(names, addrs, bits, values);
    while (selected.size() < names.size())
      selected.push_back(0);
    foreach (names[entry])
      if (selects(path, names[entry])) begin
        if (fault.found)
          $fatal(1, "%s: two stuck bits named for one macro", path);
        selected[entry]++;
        fault.found = 1;
        fault.addr = addrs[entry].atoi();
        fault.bit_index = bits[entry].atoi();
        fault.value = values[entry].atoi() != 0;
        if (fault.addr < 0 || fault.addr >= depth || fault.bit_index < 0 || fault.bit_index >= width)
          $fatal(1, "%s: stuck bit %0d of word %0d is outside the array", path, fault.bit_index, fault.addr);
        $display("%s: read bit %0d of word %0d stuck at %0d", path, fault.bit_index, fault.addr, fault.value);
      end
    return fault;
  endfunction

  // Called by every model once all of them have made their selection
  function automatic void check_selection();
    string names [$];
    string addrs [$];
    string bits [$];
    string values [$];
    read_lists(names, addrs, bits, values);
    foreach (names[entry])
      if (entry >= selected.size() || selected[entry] != 1)
        $fatal(1, "+stuck_macro entry %s selects %0d macros, not one", names[entry],
               entry < selected.size() ? selected[entry] : 0);
  endfunction

endpackage

`endif
