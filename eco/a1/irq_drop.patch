diff -ru a/model/ice_model_pkg.sv b/model/ice_model_pkg.sv
--- a/model/ice_model_pkg.sv
+++ b/model/ice_model_pkg.sv
@@ -266,6 +266,7 @@
     bit [31:0] seq[64];
     bit [127:0] key_row[64][16];
     bit irq_status;
+    bit irq_drop_status;
     int unsigned frames_in;
     int unsigned frames_encrypted;
     int unsigned frames_compressed;
@@ -300,6 +301,7 @@
       load_sa = -1;
       load_row = 0;
       irq_status = 1'b0;
+      irq_drop_status = 1'b0;
       frames_in = 0;
       frames_encrypted = 0;
       frames_compressed = 0;
@@ -501,6 +503,7 @@
       // Short frame: an ordinary frame still steps the epoch with an empty payload
       if (size < MIN_FRAME_BYTES) begin
         drop_format++;
+        irq_drop_status = 1'b1;
         if (!clear) begin
           void'(lz_compress(payload));
         end
@@ -521,6 +524,7 @@
       if (clear) begin
         if (payload_bytes > MAX_CLEAR_PAYLOAD) begin
           drop_format++;
+          irq_drop_status = 1'b1;
           return DROP_FORMAT;
         end
         frames_clear++;
@@ -541,10 +545,12 @@
       end
       if (payload_bytes > MAX_PAYLOAD) begin
         drop_format++;
+        irq_drop_status = 1'b1;
         return DROP_FORMAT;
       end
       if (!armed[s] || exhausted[s]) begin
         drop_sa++;
+        irq_drop_status = 1'b1;
         return DROP_SA;
       end
 
diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -324,6 +324,8 @@
   logic [COUNTERS-1:0] counter_event;
   logic        irq_status;
   logic        irq_enable;
+  logic        irq_drop_status;
+  logic        irq_drop_enable;
   logic [9:0]  counter_index;
 
   sync_2ff u_req_sync (
@@ -433,8 +435,8 @@
     case (core_word)
       ADDR_CTRL: read_data = {16'd0, ctrl_margin, 7'd0, ctrl_compress_en};
       ADDR_STATUS: read_data = {20'd0, frames_in_flight, 7'd0, scrub_busy};
-      ADDR_IRQ_STATUS: read_data = {31'd0, irq_status};
-      ADDR_IRQ_ENABLE: read_data = {31'd0, irq_enable};
+      ADDR_IRQ_STATUS: read_data = {30'd0, irq_drop_status, irq_status};
+      ADDR_IRQ_ENABLE: read_data = {30'd0, irq_drop_enable, irq_enable};
       ADDR_SA_BUSY_LO: read_data = busy[31:0];
       ADDR_SA_BUSY_HI: read_data = busy[63:32];
       ADDR_SA_ARMED_LO: read_data = armed[31:0];
@@ -470,11 +472,13 @@
     end
   end
 
-  // Interrupt state; a new exhaustion wins over a clear in the same cycle
+  // Interrupt state; a new exhaustion or drop wins over a clear in the same cycle
   always_ff @(posedge clk) begin
     if (core_rst) begin
       irq_status <= 1'b0;
       irq_enable <= 1'b0;
+      irq_drop_status <= 1'b0;
+      irq_drop_enable <= 1'b0;
       irq_line <= 1'b0;
     end else begin
       if (ev_exhausted) begin
@@ -482,10 +486,16 @@
       end else if (core_state == CORE_EXEC && core_write && core_word == ADDR_IRQ_STATUS && core_wdata[0]) begin
         irq_status <= 1'b0;
       end
+      if (ev_drop_format || ev_drop_sa) begin
+        irq_drop_status <= 1'b1;
+      end else if (core_state == CORE_EXEC && core_write && core_word == ADDR_IRQ_STATUS && core_wdata[1]) begin
+        irq_drop_status <= 1'b0;
+      end
       if (core_state == CORE_EXEC && core_write && core_word == ADDR_IRQ_ENABLE) begin
         irq_enable <= core_wdata[0];
+        irq_drop_enable <= core_wdata[1];
       end
-      irq_line <= irq_status && irq_enable;
+      irq_line <= (irq_status && irq_enable) || (irq_drop_status && irq_drop_enable);
     end
   end
 
