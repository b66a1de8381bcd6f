// Behavioural model of the fakeram7_256x32 macro with a plain write.
module fakeram7_256x32
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 32;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]   rd_out;
   input [ADDR_WIDTH-1:0]  addr_in;
   input                   we_in;
   input [BITS-1:0]        wd_in;
   input                   clk;
   input                   ce_in;

   reg [BITS-1:0] mem [0:WORD_DEPTH-1];
   integer i;

   // STUCK READ BIT
   // Off unless +stuck_macro names this instance. The four plusargs hold comma-separated
   // lists with one entry a fault, and an entry applies to the instance whose path, read
   // without escapes, contains its name. The fault sits at a physical address of the array,
   // so it is seen wherever the design reads that word, also by BIST.
   reg                  stuck;
   reg [ADDR_WIDTH-1:0] stuck_addr;
   integer              stuck_bit;
   reg                  stuck_value;

   function automatic string list_entry(input string list, input integer index);
      integer position;
      integer start;
      integer entry;
      begin
         start = 0;
         entry = 0;
         list_entry = "";
         for (position = 0; position <= list.len(); position = position + 1)
            if (position == list.len() || list.getc(position) == ",") begin
               if (entry == index)
                  list_entry = list.substr(start, position - 1);
               entry = entry + 1;
               start = position + 1;
            end
      end
   endfunction

   function automatic integer list_length(input string list);
      integer position;
      begin
         list_length = 1;
         for (position = 0; position < list.len(); position = position + 1)
            if (list.getc(position) == ",")
               list_length = list_length + 1;
      end
   endfunction

   function automatic bit path_contains(input string path, input string name);
      integer start;
      begin
         path_contains = 0;
         if (name.len() > 0)
            for (start = 0; start + name.len() <= path.len(); start = start + 1)
               if (path.substr(start, start + name.len() - 1) == name)
                  path_contains = 1;
      end
   endfunction

   initial begin
      string names;
      string addrs;
      string bits;
      string values;
      string raw_path;
      string path;
      integer entry;
      integer position;
      integer word;
      stuck = 1'b0;
      stuck_addr = {ADDR_WIDTH{1'b0}};
      stuck_bit = 0;
      stuck_value = 1'b0;
      if ($value$plusargs("stuck_macro=%s", names)) begin
         if (!$value$plusargs("stuck_addr=%s", addrs) || !$value$plusargs("stuck_bit=%s", bits)
             || !$value$plusargs("stuck_value=%s", values))
            $fatal(1, "+stuck_macro needs +stuck_addr, +stuck_bit and +stuck_value");
         if (list_length(addrs) != list_length(names) || list_length(bits) != list_length(names)
             || list_length(values) != list_length(names))
            $fatal(1, "the +stuck_ lists differ in length");
         raw_path = $sformatf("%m");
         path = "";
         for (position = 0; position < raw_path.len(); position = position + 1)
            if (raw_path.getc(position) != "\\" && raw_path.getc(position) != " ")
               path = {path, raw_path.substr(position, position)};
         for (entry = 0; entry < list_length(names); entry = entry + 1)
            if (path_contains(path, list_entry(names, entry))) begin
               if (stuck)
                  $fatal(1, "%s: two stuck bits named for one macro", path);
               word = list_entry(addrs, entry).atoi();
               stuck_bit = list_entry(bits, entry).atoi();
               if (word < 0 || word >= WORD_DEPTH || stuck_bit < 0 || stuck_bit >= BITS)
                  $fatal(1, "%s: stuck bit %0d of word %0d is outside the array", path, stuck_bit, word);
               stuck = 1'b1;
               stuck_addr = word[ADDR_WIDTH-1:0];
               stuck_value = list_entry(values, entry).atoi() != 0;
               $display("%s: read bit %0d of word %0d stuck at %0d", path, stuck_bit, stuck_addr,
                        stuck_value);
            end
      end
   end

   function [BITS-1:0] array_word(input [ADDR_WIDTH-1:0] addr);
      begin
         array_word = mem[addr];
         if (stuck && addr == stuck_addr)
            array_word[stuck_bit] = stuck_value;
      end
   endfunction

   always @(posedge clk) begin
      if (ce_in) begin
         // An unknown control with the macro selected may write any word.
         if ($isunknown({we_in, addr_in})) begin
            for (i = 0; i < WORD_DEPTH; i = i + 1)
               mem[i] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
         end
         else begin
            if (we_in)
               mem[addr_in] <= wd_in;
            rd_out <= array_word(addr_in);
         end
      end
      else begin
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
