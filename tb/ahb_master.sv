// AHB-Lite master for the register port, single transfers and pipelined write bursts.
module ahb_master
  import bench_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam realtime DRIVE_DELAY = 0.2ns;
  localparam int HANG_LIMIT = 2000;   // hclk cycles for one transfer

  bit judge;
  bit busy;
  int unsigned hcycle;
  int unsigned last_start;            // hclk cycle of the last address phase
  int unsigned last_end;              // hclk cycle at which the last data phase ended
  int          last_waits;            // cycles with hreadyout low in the last data phase

  initial begin
    judge = 0;
    busy = 0;
    hcycle = 0;
    idle();
    hwdata = 0;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
    if (judge && hresetn && $isunknown({hready, hresp}))
      fail("hreadyout or hresp unknown");
  end

  function automatic void idle();
    hsel = 0;
    haddr = 0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
  endfunction

  function automatic void address(input logic [11:0] addr, input bit write, input logic [2:0] size);
    hsel = 1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
  endfunction

  task automatic lock();
    while (busy)
      @(posedge hclk);
    busy = 1;
  endtask

  // Wait for the edge that ends the current phase; 0 if hresetn cut it
  task automatic wait_ready(output bit ok);
    int waited;
    waited = 0;
    ok = 1;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        ok = 0;
        return;
      end
      waited++;
      if (waited > HANG_LIMIT)
        fail($sformatf("AHB transfer at %h hangs", haddr));
    end while (hready !== 1'b1);
  endtask

  // An ERROR response takes two cycles, the first with hreadyout low
  task automatic data_phase(output int resp, output logic [31:0] rdata);
    bit ok;
    bit error_first;
    int waited;
    error_first = 0;
    waited = 0;
    resp = AHB_OKAY;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        resp = AHB_ABORTED;
        return;
      end
      waited++;
      if (waited > HANG_LIMIT)
        fail("AHB data phase hangs");
      if (hready === 1'b1) begin
        rdata = hrdata;
        last_end = hcycle;
        last_waits = waited - 1;
        if (hresp === 1'b1) begin
          if (!error_first && judge)
            fail("AHB ERROR response without its first cycle");
          resp = AHB_ERROR;
        end
        else if (error_first && judge)
          fail("AHB ERROR response not completed");
        return;
      end
      if (hresp === 1'b1)
        error_first = 1;
    end
  endtask

  task automatic transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output int resp);
    bit ok;
    lock();
    if (!hresetn) begin
      resp = AHB_ABORTED;
      busy = 0;
      return;
    end
    #(DRIVE_DELAY);
    address(addr, write, size);
    wait_ready(ok);
    if (!ok) begin
      resp = AHB_ABORTED;
      idle();
      busy = 0;
      return;
    end
    last_start = hcycle;
    #(DRIVE_DELAY);
    idle();
    hwdata = wdata;
    data_phase(resp, rdata);
    if (resp == AHB_ABORTED)
      idle();
    busy = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output int resp);
    logic [31:0] unused;
    transfer(addr, 1, wdata, 3'd2, unused, resp);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output int resp);
    transfer(addr, 0, 32'h0, 3'd2, rdata, resp);
  endtask

  // Checked accesses for the common case
  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata);
    int resp;
    write(addr, wdata, resp);
    if (resp != AHB_OKAY)
      fail($sformatf("AHB write of %h to %h: response %0d", wdata, addr, resp));
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] rdata);
    int resp;
    read(addr, rdata, resp);
    if (resp != AHB_OKAY)
      fail($sformatf("AHB read of %h: response %0d", addr, resp));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] rdata;
    read_ok(addr, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("AHB read of %h: got %h, expected %h under mask %h", addr, rdata, expected, mask));
  endtask

  // Back-to-back writes to one address, each address phase in the previous data phase
  task automatic write_burst(input logic [11:0] addr, input logic [31:0] words [$]);
    bit ok;
    int resp;
    logic [31:0] unused;
    lock();
    #(DRIVE_DELAY);
    address(addr, 1, 3'd2);
    wait_ready(ok);
    if (!ok)
      fail("hresetn during a decay load");
    foreach (words[index]) begin
      #(DRIVE_DELAY);
      hwdata = words[index];
      if (index == words.size() - 1)
        idle();
      data_phase(resp, unused);
      if (resp != AHB_OKAY)
        fail($sformatf("AHB burst write %0d to %h: response %0d", index, addr, resp));
    end
    busy = 0;
  endtask

  // Two writes back to back, the second's address phase in the first's data phase
  task automatic write_pair(input logic [11:0] addr0, input logic [31:0] data0, input logic [11:0] addr1,
                            input logic [31:0] data1, output int resp0, output int resp1);
    bit ok;
    logic [31:0] unused;
    lock();
    #(DRIVE_DELAY);
    address(addr0, 1, 3'd2);
    hwdata = data0;
    wait_ready(ok);
    if (!ok)
      fail("hresetn during a pair of writes");
    #(DRIVE_DELAY);
    address(addr1, 1, 3'd2);
    hwdata = data0;
    data_phase(resp0, unused);
    #(DRIVE_DELAY);
    idle();
    hwdata = data1;
    data_phase(resp1, unused);
    busy = 0;
  endtask

  // The bench's master shares the fabric reset, so it drops its transfer
  function automatic void reset_idle();
    idle();
    busy = 0;
  endfunction

  function automatic void set_judge(input bit on);
    judge = on;
  endfunction

endmodule
