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
 
diff -ru a/tb/galaxite_ice_tb.sv b/tb/galaxite_ice_tb.sv
--- a/tb/galaxite_ice_tb.sv
+++ b/tb/galaxite_ice_tb.sv
@@ -479,7 +479,7 @@
   bit [31:0] sa_salt[64];
   int ctrl_margin;
   bit ctrl_compress;
-  bit irq_enable;
+  bit [1:0] irq_enable;
 
   // Traffic
   frame_record send_queue[$];
@@ -598,6 +598,20 @@
         && apb_pready !== 1'b0)
       fail($sformatf("apb_pready=%b after pclk edge %0d from the release of presetn", apb_pready, apb_release_edges));
 
+  // The interrupt output is logic of the APB side: low from edge 5 of presetn
+  // until it can rise again at edge 5 after the release
+  always @(negedge pclk)
+    if (checks_on && !test_mode && ((!presetn && apb_reset_edges >= RESET_QUIET_EDGE)
+        || (presetn && apb_release_edges >= 1 && apb_release_edges < RELEASE_READY_EDGE)) && apb_irq !== 1'b0)
+      fail($sformatf("apb_irq=%b at pclk edge %0d %s presetn", apb_irq,
+                     presetn ? apb_release_edges : apb_reset_edges, presetn ? "after the release of" : "of"));
+
+  // While a case expects no interrupt, apb_irq stays low in every cycle
+  bit irq_held_low;
+  always @(negedge pclk)
+    if (irq_held_low && apb_irq !== 1'b0)
+      fail("apb_irq rose with no enabled IRQ_STATUS bit set");
+
   // Ingress driver. Words are offered at the falling edge, so a word whose
   // ready is high then is taken at the next rising edge.
   function automatic void frame_started(frame_record frame);
@@ -1149,6 +1163,7 @@
       read_expect(REG_CRC_ERRORS, model.crc_errors, {where, " CRC_ERRORS"});
       read_expect(REG_DROP_FORMAT, model.drop_format, {where, " DROP_FORMAT"});
       read_expect(REG_DROP_SA, model.drop_sa, {where, " DROP_SA"});
+      read_expect(REG_IRQ_STATUS, {30'h0, model.irq_drop_status, model.irq_status}, {where, " IRQ_STATUS"});
     endtask
 
     static task automatic check_sa_maps(input string where);
@@ -1172,13 +1187,13 @@
 
     static task automatic check_irq(input string where);
       logic expected;
-      read_expect(REG_IRQ_STATUS, {31'h0, model.irq_status}, {where, " IRQ_STATUS"});
-      expected = model.irq_status && irq_enable;
+      read_expect(REG_IRQ_STATUS, {30'h0, model.irq_drop_status, model.irq_status}, {where, " IRQ_STATUS"});
+      expected = |({model.irq_drop_status, model.irq_status} & irq_enable);
       repeat (4)
         @(negedge pclk);
       if (apb_irq !== expected)
-        fail($sformatf("%s: apb_irq is %b, IRQ_STATUS %0d and IRQ_ENABLE %0d", where, apb_irq, model.irq_status,
-                       irq_enable));
+        fail($sformatf("%s: apb_irq is %b, IRQ_STATUS %0d and IRQ_ENABLE %0d", where, apb_irq,
+                       {model.irq_drop_status, model.irq_status}, irq_enable));
     endtask
 
     // Waits for every frame sent to leave or be dropped
@@ -1736,6 +1751,364 @@
       send(data_frame("SA armed exhausted", 7, 32, 1'b1));
       wait_idle("SA armed exhausted");
       check_counters("SA armed exhausted");
+      check_irq("SA armed exhausted");
+      drop_interrupt();
+    endtask
+
+    // Drop interrupt: IRQ_STATUS bit 1, set by each drop that DROP_FORMAT or
+    // DROP_SA counts, and IRQ_ENABLE bit 1
+    static task automatic write_irq_enable(input bit [1:0] enable);
+      write_ok(REG_IRQ_ENABLE, {30'h0, enable});
+      irq_enable = enable;
+    endtask
+
+    static task automatic clear_irq(input bit [1:0] bits);
+      write_ok(REG_IRQ_STATUS, {30'h0, bits});
+      if (bits[0])
+        model.irq_status = 0;
+      if (bits[1])
+        model.irq_drop_status = 0;
+    endtask
+
+    // Kinds of drop: 0 to 2 count in DROP_FORMAT, 3 and 4 in DROP_SA
+    static function automatic frame_record drop_frame(int kind, int unarmed_sa, int exhausted_sa);
+      case (kind)
+        0: return frame_builder::make_short(stimulus, 5, 1'b0, 24);
+        1: return frame_builder::make(stimulus, "over 2048", 5, 1'b0, stimulus.bytes(2052), 1'b0);
+        2: return frame_builder::make(stimulus, "clear over 2112", 5, 1'b1, stimulus.bytes(2116), 1'b0);
+        3: return data_frame("SA not armed", unarmed_sa, 0, 1'b0);
+        default: return data_frame("SA exhausted", exhausted_sa, 16, 1'b1);
+      endcase
+    endfunction
+
+    static function automatic int unsigned drop_count(bit format);
+      return format ? model.drop_format : model.drop_sa;
+    endfunction
+
+    static task automatic wait_irq(input bit level, input string where);
+      for (int cycle = 0; cycle < 400 && apb_irq !== level; cycle++)
+        @(negedge pclk);
+      if (apb_irq !== level)
+        fail($sformatf("%s: apb_irq not %0d after 400 pclk cycles", where, level));
+    endtask
+
+    // A pclk falling edge whose following rising edges, for the next 40
+    // cycles, all lie at least 60 ps from a clk rising edge. At 909 ps a pclk
+    // cycle is 11 clk cycles and 1 ps, so the number of clk cycles from here
+    // to any of those edges is then the same in every trial.
+    static task automatic quiet_pclk_edge();
+      for (int guard = 0; guard < 2000; guard++) begin
+        real to_clk;
+        @(negedge pclk);
+        to_clk = clk_edge_time + clk_period - ($realtime + PCLK_PERIOD_NS / 2.0);
+        to_clk = to_clk - clk_period * $floor(to_clk / clk_period);
+        if (to_clk > 0.1 && to_clk < clk_period - 0.06)
+          return;
+      end
+      fail("no pclk edge away from clk found");
+    endtask
+
+    // One drop against one core access: 0 reads the drop's counter, 1 reads
+    // IRQ_STATUS, 2 writes 1 to IRQ_STATUS bit 1. The access starts `offset`
+    // clk cycles after the drop's frame is handed to ingress (before it for a
+    // negative offset), so one step of the offset moves the cycle in which the
+    // access meets the core by one clk cycle against the drop.
+    static task automatic drop_trial(input int kind, input bit format, input int sa, input int offset,
+                                     input string where, output logic [31:0] data);
+      frame_record frame;
+      int per_pclk;
+      int pclk_cycles;
+      int clk_cycles;
+      bit error;
+      frame = format ? frame_builder::make_short(stimulus, sa, 1'b0, 24) : data_frame("SA not armed", sa, 0, 1'b0);
+      per_pclk = int'($floor(PCLK_PERIOD_NS / clk_period));
+      pclk_cycles = (offset > 0) ? (offset + per_pclk - 1) / per_pclk : 0;
+      clk_cycles = per_pclk * pclk_cycles - offset;
+      data = 0;
+      error = 0;
+      quiet_pclk_edge();
+      fork
+        begin
+          repeat (pclk_cycles)
+            @(negedge pclk);
+          case (kind)
+            0: reg_read(format ? REG_DROP_FORMAT : REG_DROP_SA, data, error);
+            1: reg_read(REG_IRQ_STATUS, data, error);
+            default: reg_write(REG_IRQ_STATUS, 32'h2, error);
+          endcase
+        end
+        begin
+          repeat (clk_cycles + 1)
+            @(negedge clk);
+          #0.1;
+          send(frame);
+        end
+      join
+      if (error)
+        fail($sformatf("%s: access %0d at offset %0d ended with pslverr", where, kind, offset));
+      wait_idle(where);
+    endtask
+
+    // The cycle rule of one kind of drop. A search on the offset finds the
+    // last offset at which a read of the counter still misses the drop: that
+    // read meets the core in the drop's own cycle. Around it, a read of
+    // IRQ_STATUS must show bit 1 exactly where the counter shows the drop, and
+    // a write of 1 to bit 1 must leave it set where it meets the drop's cycle
+    // or an earlier one, and clear it after. Both rest on a core read and a
+    // core write that start alike meeting the core in the same cycle, a read
+    // seeing the registers as they stood at its start and a write taking effect
+    // at its end.
+    static task automatic drop_cycle_rule(input bit format, input int sa);
+      string name;
+      int span[2];
+      int unsigned earlier;
+      logic [31:0] data;
+      bit error;
+      bit counted[4];
+      bit status_set[4];
+      bit kept[4];
+      string seen;
+      name = format ? "DROP_FORMAT" : "DROP_SA";
+      // The search's ends sit in an array: the simulator was seen to read back
+      // a plain local's first value after a loop that waits
+      span[0] = -200;
+      span[1] = 440;
+      for (int side = 0; side < 2; side++) begin
+        int offset;
+        offset = side ? span[1] : span[0];
+        earlier = drop_count(format);
+        drop_trial(0, format, sa, offset, $sformatf("%s read at offset %0d", name, offset), data);
+        if ((data != earlier) != side)
+          fail($sformatf("%s read %0d cycles from its drop's frame reads %0d with %0d counted before", name, offset,
+                         data, earlier));
+        clear_irq(2'b10);
+      end
+      for (int search = 0; search < 12 && span[1] - span[0] > 1; search++) begin
+        int middle;
+        middle = (span[0] + span[1]) / 2;
+        earlier = drop_count(format);
+        drop_trial(0, format, sa, middle, $sformatf("%s read at offset %0d", name, middle), data);
+        if (data == earlier)
+          span[0] = middle;
+        else
+          span[1] = middle;
+        clear_irq(2'b10);
+      end
+
+      for (int step = 0; step < 4; step++) begin
+        int offset;
+        offset = span[0] - 1 + step;
+        earlier = drop_count(format);
+        drop_trial(0, format, sa, offset, $sformatf("%s read at offset %0d", name, offset), data);
+        counted[step] = data != earlier;
+        clear_irq(2'b10);
+        drop_trial(1, format, sa, offset, $sformatf("IRQ_STATUS read at offset %0d of a %s drop", offset, name), data);
+        status_set[step] = data[1];
+        if (data !== {30'h0, status_set[step], model.irq_status})
+          fail($sformatf("IRQ_STATUS reads %08x at offset %0d of a %s drop", data, offset, name));
+        clear_irq(2'b10);
+        drop_trial(2, format, sa, offset, $sformatf("IRQ_STATUS bit 1 cleared at offset %0d of a %s drop", offset, name),
+                   data);
+        reg_read(REG_IRQ_STATUS, data, error);
+        kept[step] = data[1];
+        model.irq_drop_status = data[1];
+        clear_irq(2'b10);
+        if (counted[step])
+          seen = "counted";
+        else
+          seen = "not yet counted";
+        if (counted[step] != (step >= 2))
+          fail($sformatf("%s read at offset %0d finds the drop %s, unlike the search", name, offset, seen));
+        if (status_set[step] != counted[step])
+          fail($sformatf("IRQ_STATUS bit 1 is %0d at offset %0d of a %s drop, which the counter read there finds %s",
+                         status_set[step], offset, name, seen));
+        if (kept[step] == counted[step])
+          fail($sformatf("a write of 1 to IRQ_STATUS bit 1 at offset %0d of a %s drop leaves it %0d, with the drop %s",
+                         offset, name, kept[step], seen));
+      end
+      $display("[%0.3f ns] %s drop met by core accesses at offsets %0d to %0d: counted %0d%0d%0d%0d, IRQ_STATUS bit 1 read %0d%0d%0d%0d, kept by a clear %0d%0d%0d%0d",
+               $realtime, name, span[0] - 1, span[0] + 2, counted[0], counted[1], counted[2], counted[3], status_set[0],
+               status_set[1], status_set[2], status_set[3], kept[0], kept[1], kept[2], kept[3]);
+      check_counters({name, " cycle rule"});
+    endtask
+
+    static task automatic drop_interrupt();
+      logic [31:0] data;
+      bit error;
+      clear_irq(2'b11);
+      write_irq_enable(2'b00);
+      egress_ready_percent = 100;
+      ingress_gap_percent = 0;
+      check_irq("drop interrupt cleared");
+
+      // Frames that neither drop counter counts leave bit 1 clear
+      irq_held_low = 1;
+      write_irq_enable(2'b10);
+      send(data_frame("encrypted", 5, 64, 1'b1));
+      send(frame_builder::make(stimulus, "clear", 5, 1'b1, stimulus.bytes(40), 1'b0));
+      send(frame_builder::make(stimulus, "clear bad CRC", 5, 1'b1, stimulus.bytes(40), 1'b1));
+      send(frame_builder::make(stimulus, "bad CRC", 5, 1'b0, stimulus.bytes(40), 1'b1));
+      wait_idle("no drop");
+      check_counters("no drop");
+      check_irq("no drop");
+      irq_held_low = 0;
+
+      // Each kind of drop with bit 1 disabled, then enabled. With it enabled,
+      // apb_irq must not rise before the counter has counted the drop.
+      for (int enabled = 0; enabled < 2; enabled++)
+        for (int kind = 0; kind < 5; kind++) begin
+          string where;
+          string counter_name;
+          string state;
+          int unsigned earlier;
+          bit format;
+          format = kind < 3;
+          counter_name = format ? "DROP_FORMAT" : "DROP_SA";
+          state = enabled ? "enabled" : "disabled";
+          where = $sformatf("%s drop of kind %0d with bit 1 %s", counter_name, kind, state);
+          write_irq_enable(enabled ? 2'b10 : 2'b01);
+          check_irq({where, ", before"});
+          earlier = drop_count(format);
+          irq_held_low = !enabled;
+          send(drop_frame(kind, 30, 7));
+          if (enabled) begin
+            wait_irq(1'b1, where);
+            reg_read(format ? REG_DROP_FORMAT : REG_DROP_SA, data, error);
+            if (data != earlier + 1)
+              fail($sformatf("%s: apb_irq high with the counter at %0d, %0d before the drop", where, data, earlier));
+          end
+          wait_idle(where);
+          check_counters(where);
+          check_irq(where);
+          irq_held_low = 0;
+          clear_irq(2'b10);
+          check_irq({where, ", cleared"});
+        end
+
+      // apb_irq under every enable, with bits 0 and 1 set together and alone
+      write_irq_enable(2'b00);
+      setup_sa(8, 32'hFFFF_FFFE);
+      send(data_frame("exhausts SA 8", 8, 32, 1'b1));
+      send(drop_frame(0, 30, 7));
+      wait_idle("both bits set");
+      for (int pass = 0; pass < 3; pass++) begin
+        string set_bits;
+        set_bits = (pass == 0) ? "both bits set" : (pass == 1) ? "bit 1 set alone" : "bit 0 set alone";
+        for (int enable = 0; enable < 4; enable++) begin
+          write_irq_enable(2'(enable));
+          check_irq($sformatf("%s, IRQ_ENABLE %0d", set_bits, enable));
+        end
+        if (pass == 0) begin
+          clear_irq(2'b01);
+        end else if (pass == 1) begin
+          clear_irq(2'b10);
+          setup_sa(9, 32'hFFFF_FFFE);
+          send(data_frame("exhausts SA 9", 9, 32, 1'b1));
+          wait_idle("bit 0 set alone");
+        end
+      end
+      clear_irq(2'b01);
+      check_irq("both bits cleared");
+
+      // The cycle of the drop: counted and set together, and kept against a clear
+      ingress_gap_percent = 0;
+      drop_cycle_rule(1'b1, 5);
+      drop_cycle_rule(1'b0, 30);
+
+      // rst_n alone in mid-traffic with both bits enabled and bit 1 set: both
+      // bits and both enables read 0 after it, and apb_irq is low
+      write_irq_enable(2'b11);
+      send(drop_frame(3, 30, 7));
+      wait_irq(1'b1, "bit 1 set before rst_n");
+      egress_ready_percent = 70;
+      ingress_gap_percent = 20;
+      for (int i = 0; i < 12; i++)
+        send((i % 3 == 2) ? drop_frame(i % 5, 30, 7) : random_frame("before rst_n", 5, 0, 400, 50));
+      repeat (stimulus.range(200, 600))
+        clk_step();
+      move_off_edges();
+      rst_n = 1'b0;
+      send_queue.delete();
+      #(core_reset_length);
+      move_off_edges();
+      rst_n = 1'b1;
+      core_reset_seen();
+      wait_scrub();
+      read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n in mid-traffic");
+      check_irq("after rst_n in mid-traffic");
+      check_counters("after rst_n in mid-traffic");
+
+      // A drop in the first cycle that ingress takes a word after rst_n: a
+      // short frame offered from the release on
+      ingress_gap_percent = 0;
+      write_irq_enable(2'b10);
+      send(drop_frame(3, 30, 7));
+      wait_irq(1'b1, "bit 1 set before the second rst_n");
+      wait_idle("bit 1 set before the second rst_n");
+      begin
+        frame_record first;
+        move_off_edges();
+        rst_n = 1'b0;
+        #(core_reset_length);
+        move_off_edges();
+        rst_n = 1'b1;
+        core_reset_seen();
+        first = drop_frame(0, 30, 7);
+        send(first);
+        wait_scrub();
+        clk_step();
+        if (!first.started)
+          fail("the short frame offered from the release of rst_n was not taken in the first cycle of ingress_ready");
+        wait_idle("first drop after rst_n");
+        check_counters("first drop after rst_n");
+        write_irq_enable(2'b10);
+        check_irq("first drop after rst_n");
+      end
+
+      // presetn alone in mid-traffic with bit 1 set and enabled: the core keeps
+      // both registers, apb_irq is low from edge 5 of the reset to edge 5 after
+      // it, then high again
+      setup_sa(5, 32'h0000_5000);
+      for (int i = 0; i < 12; i++)
+        send((i % 3 == 2) ? drop_frame(i % 5, 30, 7) : random_frame("across presetn", 5, 0, 400, 50));
+      repeat (stimulus.range(200, 600))
+        clk_step();
+      if (apb_irq !== 1'b1)
+        fail("apb_irq low before presetn with bit 1 set and enabled");
+      pulse_apb_reset(APB_RESET_NS);
+      check_irq("after presetn in mid-traffic");
+      read_expect(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after presetn in mid-traffic");
+      wait_idle("after presetn in mid-traffic");
+      check_counters("after presetn in mid-traffic");
+      check_irq("after presetn and its traffic");
+
+      // Drops while presetn is asserted set bit 1 all the same. The last word
+      // of each must be taken at least 1 us before the release.
+      clear_irq(2'b10);
+      check_irq("bit 1 cleared before presetn");
+      begin
+        frame_record drops[$];
+        for (int i = 0; i < 4; i++)
+          drops.push_back(drop_frame(i, 30, 7));
+        fork
+          pulse_apb_reset(2000.0);
+          begin
+            repeat (100)
+              clk_step();
+            foreach (drops[i])
+              send(drops[i]);
+          end
+        join
+        foreach (drops[i])
+          if (!drops[i].started || drops[i].last_time > $realtime - 1000.0)
+            fail($sformatf("drop of kind %0d not in ingress 1 us before the release of presetn", i));
+      end
+      wait_idle("drops in presetn");
+      check_counters("drops in presetn");
+      check_irq("drops in presetn");
+      clear_irq(2'b10);
+      write_irq_enable(2'b00);
+      check_irq("drop interrupt end");
     endtask
 
     // Payloads that share their bytes, so a table entry that outlives a reset
@@ -2770,7 +3143,13 @@
       check_sequence(2, "after read-only writes");
       write_ok(REG_IRQ_ENABLE, 32'h1);
       read_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE readback");
+      write_ok(REG_IRQ_ENABLE, 32'h2);
+      read_expect(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE bit 1 readback");
+      write_ok(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+      read_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE readback of all ones");
       write_ok(REG_IRQ_ENABLE, 32'h0);
+      write_ok(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+      read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of all ones");
 
       // SAs in both halves of the maps, one with most sequence bits set
       setup_sa(2, 32'h0000_0020);
@@ -3038,6 +3417,7 @@
     ctrl_margin = 8;
     ctrl_compress = 1;
     irq_enable = 0;
+    irq_held_low = 0;
     for (int sa = 0; sa < 64; sa++) begin
       sa_spi[sa] = 0;
       sa_salt[sa] = 0;
