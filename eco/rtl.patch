diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-26 02:45:52.565437601 +0000
+++ b/rtl/ahb_regs.sv	2026-12-26 02:46:35.572242630 +0000
@@ -13,6 +13,8 @@
   output logic        hreadyout,
   output logic        hresp,
   output logic        decay_req,
+  output logic        decay_cmd,          // 1 for a status clear, 0 for a decay write
+  output logic [2:0]  decay_mask,         // STATUS bits 3 to 1 to clear
   output logic [9:0]  decay_addr,
   output logic [31:0] decay_data,
   input  logic        decay_ack,
@@ -34,7 +36,8 @@
     ERROR_SECOND,
     DECAY_LOAD,
     DECAY_WAIT_ACK,
-    DECAY_WAIT_RELEASE
+    DECAY_WAIT_RELEASE,
+    CLEAR_LOAD
   } state_t;
 
   // CORE DOMAIN INPUTS
@@ -72,11 +75,13 @@
   logic address_phase;
   logic size_ok;
   logic decay_write;
+  logic status_write;
   logic access_error;
 
   assign address_phase = hsel & htrans[1] & hready;
   assign size_ok = (hsize == 3'd2);
   assign decay_write = hwrite & (haddr == ADDR_DECAY_DATA);
+  assign status_write = hwrite & (haddr == ADDR_STATUS);
   assign access_error = !size_ok | (decay_write & core_in_reset);
 
   // DATA PHASE
@@ -86,11 +91,34 @@
   logic [4:0] read_select;        // ID, STATUS, DECAY_ADDR, DECAY_DATA, BIST
 
   logic [9:0]  decay_addr_q;
+  logic [9:0]  request_addr;
   logic [31:0] decay_data_q;
+  logic        data_written;           // DECAY_DATA reads 0 until a word is written
   logic        decay_special;
   logic        data_special;
+  logic        clear_core;
+  logic        load_request;
 
   assign data_special = (hwdata[14:7] == 8'hFF) | (hwdata[30:23] == 8'hFF);
+  assign clear_core = (hwdata[3:1] != 3'd0) & !core_in_reset;
+
+  // The request is low in both load states.
+  assign load_request = !ack_seen & ((state == DECAY_LOAD) | ((state == CLEAR_LOAD) & clear_core));
+
+  // REQUEST REGISTERS
+  // What the core samples with a request has no fabric reset and loads only while
+  // the request and the acknowledge are both low. A fabric reset during a handshake
+  // then cannot change the command, mask, word or address that the core takes.
+  always_ff @(posedge hclk) begin
+    if (load_request) begin
+      decay_cmd <= (state == CLEAR_LOAD);
+      decay_mask <= hwdata[3:1];
+      request_addr <= decay_addr_q;
+    end
+    if (load_request & (state == DECAY_LOAD)) begin
+      decay_data_q <= hwdata;
+    end
+  end
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -100,7 +128,7 @@
       read_select <= '0;
       decay_req <= 1'b0;
       decay_addr_q <= '0;
-      decay_data_q <= '0;
+      data_written <= 1'b0;
       decay_special <= 1'b0;
     end else begin
       write_decay_addr <= 1'b0;
@@ -122,11 +150,14 @@
               if (decay_write) begin
                 state <= DECAY_LOAD;
               end
+              if (status_write) begin
+                state <= CLEAR_LOAD;
+              end
             end else begin
               read_select[0] <= (haddr == ADDR_ID);
               read_select[1] <= (haddr == ADDR_STATUS);
               read_select[2] <= (haddr == ADDR_DECAY_ADDR);
-              read_select[3] <= (haddr == ADDR_DECAY_DATA);
+              read_select[3] <= (haddr == ADDR_DECAY_DATA) & data_written;
               read_select[4] <= (haddr == ADDR_BIST);
             end
           end
@@ -137,14 +168,28 @@
         end
 
         DECAY_LOAD: begin
-          decay_data_q <= hwdata;
           if (!ack_seen) begin
+            data_written <= 1'b1;
             decay_special <= decay_special | data_special;
             decay_req <= 1'b1;
             state <= DECAY_WAIT_ACK;
           end
         end
 
+        // Bit 4 clears here. Bits 3 to 1 go to the core unless it is in reset,
+        // which holds them clear.
+        CLEAR_LOAD: begin
+          if (hwdata[4]) begin
+            decay_special <= 1'b0;
+          end
+          if (!clear_core) begin
+            state <= IDLE;
+          end else if (!ack_seen) begin
+            decay_req <= 1'b1;
+            state <= DECAY_WAIT_ACK;
+          end
+        end
+
         DECAY_WAIT_ACK: begin
           if (ack_seen) begin
             decay_req <= 1'b0;
@@ -159,11 +204,13 @@
         DECAY_WAIT_RELEASE: begin
           if (!ack_seen) begin
             abort <= 1'b0;
-            if (abort) begin
+            state <= IDLE;
+            // A clear ends OKAY, also when the core went into reset before taking it.
+            if (!decay_cmd & abort) begin
               state <= ERROR_FIRST;
-            end else begin
+            end
+            if (!decay_cmd & !abort) begin
               decay_addr_q <= decay_addr_q + 10'd1;
-              state <= IDLE;
             end
           end
         end
@@ -175,7 +222,7 @@
     end
   end
 
-  assign decay_addr = decay_addr_q;
+  assign decay_addr = request_addr;
   assign decay_data = decay_data_q;
 
   // RESPONSE
diff -ru a/rtl/kv_ring.sv b/rtl/kv_ring.sv
--- a/rtl/kv_ring.sv	2026-12-26 02:45:52.565519604 +0000
+++ b/rtl/kv_ring.sv	2026-12-26 02:45:55.603718422 +0000
@@ -18,6 +18,7 @@
 
   // STATUS
   output logic         kv_proto_err,
+  input  logic         kv_proto_clear,   // write-one-to-clear from STATUS
 
   // BIST
   input  logic         bist_req,
@@ -167,8 +168,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       kv_proto_err <= 1'b0;
-    end else if (discard) begin
-      kv_proto_err <= 1'b1;
+    end else begin
+      kv_proto_err <= discard || (kv_proto_err && !kv_proto_clear);
     end
   end
 
diff -ru a/rtl/op_sched.sv b/rtl/op_sched.sv
--- a/rtl/op_sched.sv	2026-12-26 02:45:52.565706604 +0000
+++ b/rtl/op_sched.sv	2026-12-26 02:46:35.572594649 +0000
@@ -22,6 +22,8 @@
   input  logic         decay_req,
   input  logic [9:0]   decay_addr,
   input  logic [31:0]  decay_data,
+  input  logic         decay_cmd,
+  input  logic [2:0]   decay_mask,
   output logic         decay_ack,
 
   // BIST QUIESCE
@@ -31,6 +33,7 @@
   // STATUS
   output logic         op_proto_err,
   output logic         fp_special,
+  output logic         kv_proto_clear,
 
   // PARTITIONS (partition p in bits of its own lanes or slot p)
   output logic [3:0]   part_rst_n,
@@ -126,11 +129,13 @@
     assign field_special[3*lane+2] = &pin_gi[16*lane+14:16*lane+7];
   end
 
+  logic fp_special_clear;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fp_special <= 1'b0;
-    end else if (pin_valid && |field_special) begin
-      fp_special <= 1'b1;
+    end else begin
+      fp_special <= (pin_valid && |field_special) || (fp_special && !fp_special_clear);
     end
   end
 
@@ -150,6 +155,8 @@
   logic       opens_run;
   logic       continues_loop;
   logic       send_first;
+  logic       proto_event;
+  logic       op_proto_clear;
 
   assign pin_position = pin_chan[1:0];
   assign pin_group = pin_chan[7:2];
@@ -169,7 +176,6 @@
       run_group <= 6'd0;
       run_position <= 2'd0;
       after_last <= 1'b0;
-      op_proto_err <= 1'b0;
     end else if (pin_take) begin
       if (!discard) begin
         run_open <= !pin_last;
@@ -178,9 +184,16 @@
         run_position <= pin_position;
       end
       after_last <= !discard && pin_last;
-      if (discard || (opens_run && run_open)) begin
-        op_proto_err <= 1'b1;
-      end
+    end
+  end
+
+  assign proto_event = pin_take && (discard || (opens_run && run_open));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      op_proto_err <= 1'b0;
+    end else begin
+      op_proto_err <= proto_event || (op_proto_err && !op_proto_clear);
     end
   end
 
@@ -327,6 +340,7 @@
   logic [31:0] decay_data_q;
   logic        drained;
   logic        dispatch_decay;
+  logic        clear_now;
   logic        decay_taken_next;
 
   // The request and the acknowledge are not reset with the core, so a write
@@ -344,7 +358,16 @@
   // No write leaves in the cycle before the core reset, because the reset would
   // clear it in the distribution registers after it had been acknowledged.
   assign dispatch_decay = decay_pending && decay_req_sync && drained && !bist_req && rst_early_n;
-  assign decay_taken_next = decay_req_sync && (decay_taken || dispatch_decay);
+  // A status clear is taken in the first cycle its request is seen, in reset,
+  // BIST and the drain too, and costs no operand bubble.
+  assign clear_now = decay_req_sync && decay_cmd && !decay_taken;
+  assign decay_taken_next = decay_req_sync && (decay_taken || dispatch_decay || clear_now);
+
+  // STATUS CLEAR
+  // An event in the cycle of its clear leaves the bit set.
+  assign op_proto_clear = clear_now && decay_mask[0];
+  assign kv_proto_clear = clear_now && decay_mask[1];
+  assign fp_special_clear = clear_now && decay_mask[2];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/rglru_top.sv b/rtl/rglru_top.sv
--- a/rtl/rglru_top.sv	2026-12-26 02:45:52.567021295 +0000
+++ b/rtl/rglru_top.sv	2026-12-26 02:46:39.341417188 +0000
@@ -87,6 +87,8 @@
   logic         decay_req;
   logic [9:0]   decay_addr;
   logic [31:0]  decay_data;
+  logic         decay_cmd;
+  logic [2:0]   decay_mask;
   logic         decay_ack;
   logic         bist_req;
   logic         op_quiet;
@@ -94,6 +96,7 @@
   logic         op_proto_err;
   logic         kv_proto_err;
   logic         fp_special;
+  logic         kv_proto_clear;
   logic [3:0]   part_rst_n;
   logic [3:0]   part_op_valid;
   logic [7:0]   part_op_seq;
@@ -125,11 +128,14 @@
     .decay_req      (decay_req),
     .decay_addr     (decay_addr),
     .decay_data     (decay_data),
+    .decay_cmd      (decay_cmd),
+    .decay_mask     (decay_mask),
     .decay_ack      (decay_ack),
     .bist_req       (bist_req),
     .quiet          (op_quiet),
     .op_proto_err   (op_proto_err),
     .fp_special     (fp_special),
+    .kv_proto_clear (kv_proto_clear),
     .part_rst_n     (part_rst_n),
     .part_op_valid  (part_op_valid),
     .part_op_seq    (part_op_seq),
@@ -188,6 +194,7 @@
     .win_last     (win_last),
     .win_data     (win_data),
     .kv_proto_err (kv_proto_err),
+    .kv_proto_clear (kv_proto_clear),
     .bist_req     (bist_req),
     .quiet        (kv_quiet),
     .bist_en      (bist_en),
@@ -229,6 +236,8 @@
     .hreadyout   (ahb_hreadyout),
     .hresp       (hresp),
     .decay_req   (decay_req),
+    .decay_cmd   (decay_cmd),
+    .decay_mask  (decay_mask),
     .decay_addr  (decay_addr),
     .decay_data  (decay_data),
     .decay_ack   (decay_ack),
diff -ru a/rtl/tap_ctrl.sv b/rtl/tap_ctrl.sv
--- a/rtl/tap_ctrl.sv	2026-12-26 02:45:52.567077540 +0000
+++ b/rtl/tap_ctrl.sv	2026-12-26 02:45:55.603937032 +0000
@@ -9,7 +9,7 @@
   input  logic [21:0] bist_status
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A1F_1001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A1F_1001;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
