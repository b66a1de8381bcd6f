// Memory BIST access and compare for one single-port macro.
module rglru_bist_collar #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  input  logic             bist_en,
  input  logic             bist_we,
  input  logic             bist_cmp,
  input  logic             bist_data,
  input  logic             bist_clear,
  input  logic [7:0]       bist_addr,
  output logic             mem_ce,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [WIDTH-1:0] mem_wdata,
  input  logic [WIDTH-1:0] mem_rdata,
  output logic             fail
);

  logic compare_pending;
  logic compare_data;
  logic mismatch;

  // MACRO PORT SELECT
  assign mem_ce = bist_en ? (bist_we | bist_cmp) : func_ce;
  assign mem_we = bist_en ? bist_we : func_we;
  assign mem_addr = bist_en ? bist_addr : func_addr;
  assign mem_wdata = bist_en ? {WIDTH{bist_data}} : func_wdata;

  // COMPARE ONE CYCLE AFTER THE READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= bist_en & bist_cmp;
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= bist_data;
  end

  assign mismatch = compare_pending & (compare_data ? !(&mem_rdata) : |mem_rdata);

  // STICKY FLAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
