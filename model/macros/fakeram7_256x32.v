// Behavioural model of the fakeram7_256x32 macro with a plain write.
`include "model/macros/macro_fault_pkg.svh"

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
   // Off unless +stuck_macro selects this instance (macro_fault_pkg). The fault sits at a
   // physical address of the array, so it is seen wherever the design reads that word, also by
   // BIST. The selection is checked at the first clock edge after time 0.
   reg                  stuck;
   reg [ADDR_WIDTH-1:0] stuck_addr;
   integer              stuck_bit;
   reg                  stuck_value;

   initial begin : fault_select
      macro_fault_pkg::fault_t fault;
      stuck = 1'b0;
      stuck_addr = {ADDR_WIDTH{1'b0}};
      stuck_bit = 0;
      stuck_value = 1'b0;
      fault = macro_fault_pkg::select(macro_fault_pkg::instance_path($sformatf("%m")), WORD_DEPTH, BITS);
      if (fault.found) begin
         stuck = 1'b1;
         stuck_addr = fault.addr[ADDR_WIDTH-1:0];
         stuck_bit = fault.bit_index;
         stuck_value = fault.value;
      end
      // Every model selects at time 0, so the count is whole at the first edge after it.
      do
         @(posedge clk);
      while ($time == 0);
      macro_fault_pkg::check_selection();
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
