// Two facing ring macros with their command and gather registers.
module kv_ring_pair #(
  parameter int PAIR = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // COMMAND BUS FROM THE WEST
  input  logic [7:0]   rd_sel_in,
  input  logic [7:0]   rd_addr_in,
  input  logic [7:0]   wr_sel_in,
  input  logic [7:0]   wr_addr_in,
  input  logic [255:0] wr_data_in,

  // COMMAND BUS TO THE EAST
  output logic [7:0]   rd_sel_out,
  output logic [7:0]   rd_addr_out,
  output logic [7:0]   wr_sel_out,
  output logic [7:0]   wr_addr_out,
  output logic [255:0] wr_data_out,

  // GATHER
  input  logic [255:0] gather_in,
  output logic [255:0] gather_out,

  // BIST
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_cmp,
  input  logic         bist_data,
  input  logic         bist_clear,
  input  logic [7:0]   bist_addr,
  output logic [1:0]   bist_fail
);

  // COMMAND REGISTERS
  // Odd pairs store addresses and data inverted. The flip-flops have only an
  // inverted output, so each pair then loads the next one's registers without
  // inverters. The selects keep their polarity, so that they read low from
  // power-up until reset.
  localparam bit FLIP = PAIR % 2 == 1;

  logic [7:0]   rd_addr_q;
  logic [7:0]   wr_addr_q;
  logic [255:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sel_out <= 8'd0;
      wr_sel_out <= 8'd0;
    end else begin
      rd_sel_out <= rd_sel_in;
      wr_sel_out <= wr_sel_in;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= rd_addr_in ^ {8{FLIP}};
    wr_addr_q <= wr_addr_in ^ {8{FLIP}};
    wr_data_q <= wr_data_in ^ {256{FLIP}};
  end

  assign rd_addr_out = rd_addr_q ^ {8{FLIP}};
  assign wr_addr_out = wr_addr_q ^ {8{FLIP}};
  assign wr_data_out = wr_data_q ^ {256{FLIP}};

  // MACROS
  logic [1:0]   read_hit;
  logic [1:0]   read_done;
  logic [255:0] read_data [2];

  for (genvar side = 0; side < 2; side++) begin : g_macro
    localparam int MACRO = 2 * PAIR + side;

    logic         write_hit;
    logic         func_ce;
    logic [7:0]   func_addr;
    logic         mem_ce;
    logic         mem_we;
    logic [7:0]   mem_addr;
    logic [255:0] mem_wdata;

    assign read_hit[side] = rd_sel_out[MACRO];
    assign write_hit = wr_sel_out[MACRO];
    assign func_ce = read_hit[side] || write_hit;
    assign func_addr = write_hit ? wr_addr_out : rd_addr_out;

    rglru_bist_collar #(.WIDTH(256)) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .func_ce    (func_ce),
      .func_we    (write_hit),
      .func_addr  (func_addr),
      .func_wdata (wr_data_out),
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
      .mem_rdata  (read_data[side]),
      .fail       (bist_fail[side])
    );

    rglru_sram_ring u_ram (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (read_data[side])
    );
  end

  // GATHER REGISTER
  // Read data is valid for one edge only, so it is taken in the cycle after
  // the read and otherwise the west neighbour's beat passes through.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 2'd0;
    end else begin
      read_done <= read_hit & {2{!bist_en}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_done[0]) begin
      gather_out <= read_data[0];
    end else if (read_done[1]) begin
      gather_out <= read_data[1];
    end else begin
      gather_out <= gather_in;
    end
  end

endmodule
