// Top level of the recurrence unit with its four partitions and the window ring.
module rglru_top (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // OPERANDS
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [1:0]   op_seq,
  input  logic [7:0]   op_chan,
  input  logic         op_first,
  input  logic         op_last,
  input  logic         op_clear,
  input  logic [127:0] op_x,
  input  logic [127:0] op_gr,
  input  logic [127:0] op_gi,

  // RING COMMANDS
  input  logic         kv_valid,
  output logic         kv_ready,
  input  logic [1:0]   kv_cmd,
  input  logic [255:0] kv_data,

  // RESULTS
  output logic         res_valid,
  output logic [1:0]   res_seq,
  output logic [7:0]   res_chan,
  output logic [127:0] res_y,

  // WINDOW STREAM
  output logic         win_valid,
  output logic         win_first,
  output logic         win_last,
  output logic [255:0] win_data,

  // AHB-LITE
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic core_rst_early_n;
  logic fabric_rst_n;

  rglru_reset_sync u_core_reset (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n)
  );

  rglru_reset_sync u_fabric_reset (
    .clk         (hclk),
    .rst_pin_n   (hresetn),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_n       (fabric_rst_n)
  );

  // OPERAND SCHEDULER
  logic         decay_req;
  logic [9:0]   decay_addr;
  logic [31:0]  decay_data;
  logic         decay_cmd;
  logic [2:0]   decay_mask;
  logic         decay_ack;
  logic         bist_req;
  logic         op_quiet;
  logic         kv_quiet;
  logic         op_proto_err;
  logic         kv_proto_err;
  logic         fp_special;
  logic         kv_proto_clear;
  logic [3:0]   part_rst_n;
  logic [3:0]   part_op_valid;
  logic [7:0]   part_op_seq;
  logic [31:0]  part_op_chan;
  logic [3:0]   part_op_first;
  logic [3:0]   part_op_last;
  logic [3:0]   part_op_clear;
  logic [127:0] part_op_x;
  logic [127:0] part_op_gr;
  logic [127:0] part_op_gi;
  logic [3:0]   part_cfg_valid;
  logic [31:0]  part_cfg_addr;
  logic [127:0] part_cfg_data;

  op_sched u_op_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_early_n    (core_rst_early_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_seq         (op_seq),
    .op_chan        (op_chan),
    .op_first       (op_first),
    .op_last        (op_last),
    .op_clear       (op_clear),
    .op_x           (op_x),
    .op_gr          (op_gr),
    .op_gi          (op_gi),
    .decay_req      (decay_req),
    .decay_addr     (decay_addr),
    .decay_data     (decay_data),
    .decay_cmd      (decay_cmd),
    .decay_mask     (decay_mask),
    .decay_ack      (decay_ack),
    .bist_req       (bist_req),
    .quiet          (op_quiet),
    .op_proto_err   (op_proto_err),
    .fp_special     (fp_special),
    .kv_proto_clear (kv_proto_clear),
    .part_rst_n     (part_rst_n),
    .part_op_valid  (part_op_valid),
    .part_op_seq    (part_op_seq),
    .part_op_chan   (part_op_chan),
    .part_op_first  (part_op_first),
    .part_op_last   (part_op_last),
    .part_op_clear  (part_op_clear),
    .part_op_x      (part_op_x),
    .part_op_gr     (part_op_gr),
    .part_op_gi     (part_op_gi),
    .part_cfg_valid (part_cfg_valid),
    .part_cfg_addr  (part_cfg_addr),
    .part_cfg_data  (part_cfg_data)
  );

  // MEMORY BIST CONTROLLER
  logic        bist_en;
  logic        bist_we;
  logic        bist_cmp;
  logic        bist_data;
  logic        bist_clear;
  logic [7:0]  bist_addr;
  logic [19:0] bist_fail;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_start_toggle;

  mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start_toggle (bist_start_toggle),
    .bist_req     (bist_req),
    .quiet        (op_quiet && kv_quiet),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_cmp     (bist_cmp),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_addr    (bist_addr),
    .fail         (bist_fail),
    .busy         (bist_busy),
    .done         (bist_done)
  );

  // WINDOW RING
  kv_ring u_kv_ring (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_early_n  (core_rst_early_n),
    .kv_valid     (kv_valid),
    .kv_ready     (kv_ready),
    .kv_cmd       (kv_cmd),
    .kv_data      (kv_data),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_last     (win_last),
    .win_data     (win_data),
    .kv_proto_err (kv_proto_err),
    .kv_proto_clear (kv_proto_clear),
    .bist_req     (bist_req),
    .quiet        (kv_quiet),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_cmp     (bist_cmp),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_addr    (bist_addr),
    .bist_fail    (bist_fail[7:0])
  );

  // REGISTER PORT
  logic [3:0]  core_status;
  logic [21:0] bist_status;

  assign core_status = {fp_special, kv_proto_err, op_proto_err, !core_rst_n};
  assign bist_status = {bist_fail, bist_done, bist_busy};

  // The port holds a transfer in its address phase from the release of hresetn
  // until the synchronizer lets the fabric logic out of reset. During the reset
  // itself hreadyout stays high, as AHB-Lite asks. In test mode the synchronizer
  // is bypassed, so the hold is not needed, and test_mode also cuts the path from
  // the reset pin to hreadyout, which no half-period budget of the test modes could meet.
  logic ahb_hreadyout;

  assign hreadyout = ahb_hreadyout & (fabric_rst_n | !hresetn | test_mode);

  ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .hresetn     (fabric_rst_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hready      (hready),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (hresp),
    .decay_req   (decay_req),
    .decay_cmd   (decay_cmd),
    .decay_mask  (decay_mask),
    .decay_addr  (decay_addr),
    .decay_data  (decay_data),
    .decay_ack   (decay_ack),
    .core_status (core_status),
    .bist_status (bist_status)
  );

  // TAP
  tap_ctrl u_tap_ctrl (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_toggle (bist_start_toggle),
    .bist_status       (bist_status)
  );

  // PARTITION BIST BUS
  logic [3:0]  part_bist_en;
  logic [3:0]  part_bist_we;
  logic [3:0]  part_bist_cmp;
  logic [3:0]  part_bist_data;
  logic [3:0]  part_bist_clear;
  logic [7:0]  part_bist_addr [4];
  logic [2:0]  part_bist_fail [4];
  logic [2:0]  part_bist_fail_q [4];

  for (genvar part = 0; part < 4; part++) begin : g_bist
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        part_bist_en[part] <= 1'b0;
        part_bist_we[part] <= 1'b0;
        part_bist_cmp[part] <= 1'b0;
        part_bist_data[part] <= 1'b0;
        part_bist_clear[part] <= 1'b0;
        part_bist_addr[part] <= 8'd0;
        part_bist_fail_q[part] <= 3'd0;
      end else begin
        part_bist_en[part] <= bist_en;
        part_bist_we[part] <= bist_we;
        part_bist_cmp[part] <= bist_cmp;
        part_bist_data[part] <= bist_data;
        part_bist_clear[part] <= bist_clear;
        part_bist_addr[part] <= bist_addr;
        part_bist_fail_q[part] <= part_bist_fail[part];
      end
    end

    assign bist_fail[8+2*part] = part_bist_fail_q[part][0];
    assign bist_fail[9+2*part] = part_bist_fail_q[part][1];
    assign bist_fail[16+part] = part_bist_fail_q[part][2];
  end

  // PARTITIONS
  logic [3:0]   part_res_valid;
  logic [7:0]   part_res_seq;
  logic [31:0]  part_res_chan;
  logic [127:0] part_res_y;
  logic [23:0]  part_scan_in [4];
  logic [23:0]  part_scan_out [4];

  assign part_scan_in[0] = scan_in;
  assign part_scan_in[1] = part_scan_out[0];
  assign part_scan_in[2] = part_scan_out[1];
  assign part_scan_in[3] = part_scan_out[2];
  assign scan_out = part_scan_out[3];

  rglru_part u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .op_valid   (part_op_valid[0]),
    .op_seq     (part_op_seq[1:0]),
    .op_chan    (part_op_chan[7:0]),
    .op_first   (part_op_first[0]),
    .op_last    (part_op_last[0]),
    .op_clear   (part_op_clear[0]),
    .op_x       (part_op_x[31:0]),
    .op_gr      (part_op_gr[31:0]),
    .op_gi      (part_op_gi[31:0]),
    .cfg_valid  (part_cfg_valid[0]),
    .cfg_addr   (part_cfg_addr[7:0]),
    .cfg_data   (part_cfg_data[31:0]),
    .bist_en    (part_bist_en[0]),
    .bist_we    (part_bist_we[0]),
    .bist_addr  (part_bist_addr[0]),
    .bist_data  (part_bist_data[0]),
    .bist_cmp   (part_bist_cmp[0]),
    .bist_clear (part_bist_clear[0]),
    .res_valid  (part_res_valid[0]),
    .res_seq    (part_res_seq[1:0]),
    .res_chan   (part_res_chan[7:0]),
    .res_y      (part_res_y[31:0]),
    .bist_fail  (part_bist_fail[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[0]),
    .scan_out   (part_scan_out[0])
  );

  rglru_part u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .op_valid   (part_op_valid[1]),
    .op_seq     (part_op_seq[3:2]),
    .op_chan    (part_op_chan[15:8]),
    .op_first   (part_op_first[1]),
    .op_last    (part_op_last[1]),
    .op_clear   (part_op_clear[1]),
    .op_x       (part_op_x[63:32]),
    .op_gr      (part_op_gr[63:32]),
    .op_gi      (part_op_gi[63:32]),
    .cfg_valid  (part_cfg_valid[1]),
    .cfg_addr   (part_cfg_addr[15:8]),
    .cfg_data   (part_cfg_data[63:32]),
    .bist_en    (part_bist_en[1]),
    .bist_we    (part_bist_we[1]),
    .bist_addr  (part_bist_addr[1]),
    .bist_data  (part_bist_data[1]),
    .bist_cmp   (part_bist_cmp[1]),
    .bist_clear (part_bist_clear[1]),
    .res_valid  (part_res_valid[1]),
    .res_seq    (part_res_seq[3:2]),
    .res_chan   (part_res_chan[15:8]),
    .res_y      (part_res_y[63:32]),
    .bist_fail  (part_bist_fail[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[1]),
    .scan_out   (part_scan_out[1])
  );

  rglru_part u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .op_valid   (part_op_valid[2]),
    .op_seq     (part_op_seq[5:4]),
    .op_chan    (part_op_chan[23:16]),
    .op_first   (part_op_first[2]),
    .op_last    (part_op_last[2]),
    .op_clear   (part_op_clear[2]),
    .op_x       (part_op_x[95:64]),
    .op_gr      (part_op_gr[95:64]),
    .op_gi      (part_op_gi[95:64]),
    .cfg_valid  (part_cfg_valid[2]),
    .cfg_addr   (part_cfg_addr[23:16]),
    .cfg_data   (part_cfg_data[95:64]),
    .bist_en    (part_bist_en[2]),
    .bist_we    (part_bist_we[2]),
    .bist_addr  (part_bist_addr[2]),
    .bist_data  (part_bist_data[2]),
    .bist_cmp   (part_bist_cmp[2]),
    .bist_clear (part_bist_clear[2]),
    .res_valid  (part_res_valid[2]),
    .res_seq    (part_res_seq[5:4]),
    .res_chan   (part_res_chan[23:16]),
    .res_y      (part_res_y[95:64]),
    .bist_fail  (part_bist_fail[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[2]),
    .scan_out   (part_scan_out[2])
  );

  rglru_part u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .op_valid   (part_op_valid[3]),
    .op_seq     (part_op_seq[7:6]),
    .op_chan    (part_op_chan[31:24]),
    .op_first   (part_op_first[3]),
    .op_last    (part_op_last[3]),
    .op_clear   (part_op_clear[3]),
    .op_x       (part_op_x[127:96]),
    .op_gr      (part_op_gr[127:96]),
    .op_gi      (part_op_gi[127:96]),
    .cfg_valid  (part_cfg_valid[3]),
    .cfg_addr   (part_cfg_addr[31:24]),
    .cfg_data   (part_cfg_data[127:96]),
    .bist_en    (part_bist_en[3]),
    .bist_we    (part_bist_we[3]),
    .bist_addr  (part_bist_addr[3]),
    .bist_data  (part_bist_data[3]),
    .bist_cmp   (part_bist_cmp[3]),
    .bist_clear (part_bist_clear[3]),
    .res_valid  (part_res_valid[3]),
    .res_seq    (part_res_seq[7:6]),
    .res_chan   (part_res_chan[31:24]),
    .res_y      (part_res_y[127:96]),
    .bist_fail  (part_bist_fail[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[3]),
    .scan_out   (part_scan_out[3])
  );

  // RESULT MERGE
  res_merge u_res_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_res_valid (part_res_valid),
    .part_res_seq   (part_res_seq),
    .part_res_chan  (part_res_chan),
    .part_res_y     (part_res_y),
    .res_valid      (res_valid),
    .res_seq        (res_seq),
    .res_chan       (res_chan),
    .res_y          (res_y)
  );

endmodule
