diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -18,6 +18,7 @@
   output logic [9:0]  decay_addr,
   output logic [31:0] decay_data,
   input  logic        decay_ack,
+  input  logic        decay_refused,      // read only while the acknowledge is seen
   input  logic [3:0]  core_status,
   input  logic [21:0] bist_status
 );
@@ -86,7 +87,7 @@
 
   // DATA PHASE
   state_t state;
-  logic   abort;                  // core went into reset before the acknowledge
+  logic   abort;                  // core reset before the acknowledge, or write refused
   logic   write_decay_addr;       // data phase of a DECAY_ADDR write
   logic [4:0] read_select;        // ID, STATUS, DECAY_ADDR, DECAY_DATA, BIST
 
@@ -193,6 +194,9 @@
         DECAY_WAIT_ACK: begin
           if (ack_seen) begin
             decay_req <= 1'b0;
+            if (decay_refused) begin
+              abort <= 1'b1;
+            end
             state <= DECAY_WAIT_RELEASE;
           end else if (core_in_reset) begin
             decay_req <= 1'b0;
diff -ru a/rtl/op_sched.sv b/rtl/op_sched.sv
--- a/rtl/op_sched.sv
+++ b/rtl/op_sched.sv
@@ -25,6 +25,7 @@
   input  logic         decay_cmd,
   input  logic [2:0]   decay_mask,
   output logic         decay_ack,
+  output logic         decay_refused,
 
   // BIST QUIESCE
   input  logic         bist_req,
@@ -341,6 +342,7 @@
   logic        drained;
   logic        dispatch_decay;
   logic        clear_now;
+  logic        refuse_now;
   logic        decay_taken_next;
 
   // The request and the acknowledge are not reset with the core, so a write
@@ -361,7 +363,10 @@
   // A status clear is taken in the first cycle its request is seen, in reset,
   // BIST and the drain too, and costs no operand bubble.
   assign clear_now = decay_req_sync && decay_cmd && !decay_taken;
-  assign decay_taken_next = decay_req_sync && (decay_taken || dispatch_decay || clear_now);
+  // A decay write seen while BIST holds the core is acknowledged at once and
+  // never dispatched, so its AHB data phase does not last through March C-.
+  assign refuse_now = decay_req_sync && !decay_cmd && !decay_taken && bist_req;
+  assign decay_taken_next = decay_req_sync && (decay_taken || dispatch_decay || clear_now || refuse_now);
 
   // STATUS CLEAR
   // An event in the cycle of its clear leaves the bit set.
@@ -392,6 +397,15 @@
 
   assign decay_ack = decay_taken;
 
+  // REFUSED WRITE
+  // Written as the acknowledge rises and held while it is high, so the fabric
+  // reads it as data qualified by its synchronized acknowledge.
+  always_ff @(posedge clk) begin
+    if (!decay_taken) begin
+      decay_refused <= refuse_now;
+    end
+  end
+
   // READY
   logic stop_accept;
   logic pin_may_hold;
diff -ru a/rtl/rglru_top.sv b/rtl/rglru_top.sv
--- a/rtl/rglru_top.sv
+++ b/rtl/rglru_top.sv
@@ -90,6 +90,7 @@
   logic         decay_cmd;
   logic [2:0]   decay_mask;
   logic         decay_ack;
+  logic         decay_refused;
   logic         bist_req;
   logic         op_quiet;
   logic         kv_quiet;
@@ -131,6 +132,7 @@
     .decay_cmd      (decay_cmd),
     .decay_mask     (decay_mask),
     .decay_ack      (decay_ack),
+    .decay_refused  (decay_refused),
     .bist_req       (bist_req),
     .quiet          (op_quiet),
     .op_proto_err   (op_proto_err),
@@ -241,6 +243,7 @@
     .decay_addr  (decay_addr),
     .decay_data  (decay_data),
     .decay_ack   (decay_ack),
+    .decay_refused (decay_refused),
     .core_status (core_status),
     .bist_status (bist_status)
   );
diff -ru a/rtl/tap_ctrl.sv b/rtl/tap_ctrl.sv
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -9,7 +9,7 @@
   input  logic [21:0] bist_status
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h2A1F_1001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3A1F_1001;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
