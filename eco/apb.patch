--- a/rtl/mxiq_apb.sv
+++ b/rtl/mxiq_apb.sv
@@ -1,6 +1,8 @@
 // APB4 completer and the APB side of the register block.
 // ID, SCRATCH and STATUS answer in the first access cycle. CTRL, FAIL and CYCLES live on the core clock: the access
 // raises a request that is held, with its fields, until the core side acknowledges it through a two-flop synchronizer.
+// A write to a read-only register ends with PSLVERR and changes nothing: ID and STATUS answer it here, FAIL and CYCLES
+// after the crossing, so that every access to them takes the same path.
 // A core reset sets a flag here asynchronously, and every core access that is open while the flag is up ends with
 // PSLVERR, so a reset of any length is seen and an acknowledge lost in it cannot hang the bus.
 
@@ -49,7 +51,7 @@
   localparam logic [1:0] SEL_CYCLES = 2'd2;
 
   localparam logic [7:0] BANK_COUNT = 8'(NUM_BANKS);
-  localparam logic [31:0] ID_VALUE = {16'h4D51, BANK_COUNT, 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4D51, BANK_COUNT, 8'h02};
 
   typedef enum logic [1:0] {
     IDLE,
@@ -85,6 +87,7 @@
   logic        aligned;
   logic        hit_local;
   logic        hit_core;
+  logic        read_only_write;
   logic [1:0]  core_sel;
   logic        start_write;
   logic [31:0] status_value;
@@ -160,6 +163,7 @@
   assign aligned = paddr[1:0] == 2'b00;
   assign hit_core = aligned && (word == WORD_CTRL || word == WORD_FAIL || word == WORD_CYCLES);
   assign hit_local = ~hit_core;
+  assign read_only_write = pwrite && (word == WORD_ID || word == WORD_STATUS);
   assign start_write = pwrite && pstrb[0] && pwdata[0] && aligned && word == WORD_CTRL;
 
   always_comb begin
@@ -215,7 +219,7 @@
           if (psel) begin
             if (hit_local) begin
               ready_q <= 1'b1;
-              error_q <= ~aligned || word > WORD_STATUS;
+              error_q <= ~aligned || word > WORD_STATUS || read_only_write;
               rdata_q <= pwrite ? 32'd0 : local_rdata;
               state_q <= RESPOND;
             end else begin
@@ -251,7 +255,7 @@
           end else if (ack_sync) begin
             req_q <= 1'b0;
             ready_q <= 1'b1;
-            error_q <= 1'b0;
+            error_q <= write_q && sel_q != SEL_CTRL;
             rdata_q <= write_q ? 32'd0 : ack_data;
             state_q <= RESPOND;
           end
