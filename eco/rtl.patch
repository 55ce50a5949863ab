--- a/rtl/txg_regs.sv
+++ b/rtl/txg_regs.sv
@@ -3,6 +3,8 @@
 // next cycle; a queue commit waits for the scheduler's write of the ring
 // state. Error reports from the contexts and the completion writer set the
 // queue's error bit, and the first one since the last clear is recorded.
+// The end of an invalidation sets a done bit of its own, and either source
+// can raise the interrupt.
 module txg_regs
   import txg_pkg::*;
 #(
@@ -13,7 +15,7 @@
   input  logic request_valid,
   input  logic [48:0] request,
   output logic request_ack,
-  output logic [32:0] response,
+  output logic [32:0] answer,
   output logic commit_valid,
   output queue_state_t commit_state,
   input  logic commit_done,
@@ -66,6 +68,7 @@
   localparam logic [9:0] BEAT_COUNT = 10'h061;
 
   logic write;
+  logic [32:0] response;
   logic [9:0] word;
   logic [31:0] data;
   logic [31:0] read_data;
@@ -80,6 +83,7 @@
   logic [DOMAIN_W-1:0] staged_domain;
   logic [DOMAIN_W-1:0] staged_vmid;
   logic irq_enable;
+  logic invalidate_irq_enable;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -90,6 +94,7 @@
       force_gates <= 1'b0;
       exercise_macros <= 1'b0;
       irq_enable <= 1'b0;
+      invalidate_irq_enable <= 1'b0;
     end else if (request_valid && write) begin
       case (word)
         CONTROL: begin
@@ -103,7 +108,10 @@
           staged_domain <= data[7:0];
           staged_vmid <= data[15:8];
         end
-        IRQ_ENABLE: irq_enable <= data[0];
+        IRQ_ENABLE: begin
+          irq_enable <= data[0];
+          invalidate_irq_enable <= data[1];
+        end
         default: begin
         end
       endcase
@@ -244,11 +252,52 @@
     end
   end
 
+  // Invalidation done
+  // The bit is set on the cycle after invalidate_busy falls. A set in the
+  // same cycle as a write of 1 to clear it wins, so no end is lost.
+  logic invalidate_busy_last;
+  logic invalidate_done;
+  logic invalidate_done_clear;
+
+  assign invalidate_done_clear = request_valid & write & (word == XLATE_STATUS) & data[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      invalidate_busy_last <= 1'b0;
+      invalidate_done <= 1'b0;
+    end else begin
+      invalidate_busy_last <= invalidate_busy;
+      if (invalidate_busy_last && !invalidate_busy) begin
+        invalidate_done <= 1'b1;
+      end else if (invalidate_done_clear) begin
+        invalidate_done <= 1'b0;
+      end
+    end
+  end
+
+  // Done bit and its enable on reads
+  // They are registered beside the response and joined to it on the way to
+  // the crossing, which takes the answer in the cycle after the access, so
+  // the read multiplexer's path stays as it was.
+  logic [2:1] read_extra;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_extra <= '0;
+    end else if (!commit_wait && request_valid && !write) begin
+      read_extra <= {(word == XLATE_STATUS) & invalidate_done, (word == IRQ_ENABLE) & invalidate_irq_enable};
+    end else begin
+      read_extra <= '0;
+    end
+  end
+
+  assign answer = response | {30'd0, read_extra, 1'b0};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_enable & (|queue_error);
+      irq <= (irq_enable & (|queue_error)) | (invalidate_irq_enable & invalidate_done);
     end
   end
 
--- a/rtl/txg_apb.sv
+++ b/rtl/txg_apb.sv
@@ -24,7 +24,7 @@
 );
 
   localparam logic [23:0] ID_PART = 24'h54_5847;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   typedef enum logic [1:0] {
     IDLE,
--- a/rtl/txg.sv
+++ b/rtl/txg.sv
@@ -355,7 +355,7 @@
     .request_valid(core_request_valid),
     .request(core_request),
     .request_ack(core_request_ack),
-    .response(core_response),
+    .answer(core_response),
     .commit_valid(commit_valid),
     .commit_state(commit_state),
     .commit_done(commit_done),
