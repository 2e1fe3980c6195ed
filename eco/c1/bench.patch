# ----------------------------------------------------------------------------
# bench.patch
# Testbench runs for ERR_INJECT bit 2
# ----------------------------------------------------------------------------

diff -u a/tb/krtw_tb_pkg.sv b/tb/krtw_tb_pkg.sv
--- a/tb/krtw_tb_pkg.sv
+++ b/tb/krtw_tb_pkg.sv
@@ -379,6 +379,7 @@
   localparam int FLAG_HIT      = 1;
   localparam int FLAG_OVERRIDE = 2;
   localparam int FLAG_RESERVED = 4;
+  localparam int FLAG_RECORD   = 8;
 
   typedef struct {
     bit [3:0]  window;
@@ -552,7 +553,9 @@
         bench_error($sformatf("tag %0d: fault %0d with device %02h address %012h, both must be 0",
                               out.resp_tag, seen.fault, seen.device, seen.address));
       end
-      if ((flight.request.flags & FLAG_OVERRIDE) != 0) begin
+      if ((flight.request.flags & FLAG_RECORD) != 0) begin
+        // Judged by the test from the recorded outcome
+      end else if ((flight.request.flags & FLAG_OVERRIDE) != 0) begin
         if (!same_response(seen, flight.request.expected)) begin
           bench_error($sformatf("tag %0d window %0d address %012h %s: seen %s, expected %s", out.resp_tag,
                                 flight.request.window, flight.request.address, choose(flight.request.write, "write", "read"),
diff -u a/tb/krtw_tb_tests_pkg.sv b/tb/krtw_tb_tests_pkg.sv
--- a/tb/krtw_tb_tests_pkg.sv
+++ b/tb/krtw_tb_tests_pkg.sv
@@ -37,6 +37,11 @@
         "inval_storm":  invalidation_storm();
         "walk_key":     walk_cache_key();
         "crossing":     crossing();
+        "c1_inject":    c1_inject();
+        "c1_traffic":   c1_traffic();
+        "c1_arming":    c1_arming();
+        "c1_reset":     c1_reset();
+        "c1_all":       c1_all();
         default:        bench_error($sformatf("no test named '%s'", name));
       endcase
     endtask
@@ -2453,6 +2458,784 @@
         bench_error("crossing: no fetch was returned within a burst");
       end
     endtask
+
+    // ========================================================================
+    // Check-bit error injection (change C1)
+    // ========================================================================
+
+    int corr_expected;
+    int uncorr_expected;
+
+    // Row of the ERR_INJECT table for bits 2:0
+    function void inject_row(bit [2:0] inject, output code_status_t status, output bit [7:0] device_flip);
+      device_flip = 8'h00;
+      case (inject)
+        3'b000:         status = CODE_CLEAN;
+        3'b001, 3'b100: status = CODE_CORRECTED;
+        3'b110, 3'b111: begin
+          status      = CODE_CORRECTED;
+          device_flip = 8'h07;
+        end
+        default:        status = CODE_UNCORRECTABLE;
+      endcase
+    endfunction
+
+    // Hit on the payload word of a fill flipped by the mask of bits 2:0, with
+    // the model's decode held to the table
+    function response_t flipped_hit(translation_t fill, bit [45:0] address, bit write, bit [2:0] inject,
+                                    output code_status_t status);
+      response_t    expected;
+      response_t    table_response;
+      code_status_t row_status;
+      bit [7:0]     device_flip;
+
+      expected = injected_hit(fill.payload, fill.fill_base, address, write, inject, status);
+      inject_row(inject, row_status, device_flip);
+      if (row_status == CODE_UNCORRECTABLE) begin
+        table_response = fault_response(FAULT_PAYLOAD);
+      end else begin
+        table_response = range_response(fill.payload, fill.fill_base, address, write);
+        if (table_response.fault == FAULT_NONE) begin
+          table_response.device = table_response.device ^ device_flip;
+        end
+      end
+      if (status != row_status || !same_response(expected, table_response)) begin
+        bench_error($sformatf("ERR_INJECT %03b: the model decodes %s to %s, the table gives %s to %s", inject,
+                              status.name(), show_response(expected), row_status.name(), show_response(table_response)));
+      end
+      return table_response;
+    endfunction
+
+    function void count_status(code_status_t status);
+      if (status == CODE_CORRECTED) begin
+        corr_expected++;
+      end
+      if (status == CODE_UNCORRECTABLE) begin
+        uncorr_expected++;
+      end
+      env.registers.corr_count   = 32'(corr_expected);
+      env.registers.uncorr_count = 32'(uncorr_expected);
+    endfunction
+
+    // After a miscount the bench follows the design, so that one miscount is reported once
+    task automatic expect_counters(string context_text);
+      bit [63:0] corr;
+      bit [63:0] uncorr;
+      env.ring_read(REG_CORR_COUNT, corr);
+      env.ring_read(REG_UNCORR_COUNT, uncorr);
+      if (corr != 64'(corr_expected) || uncorr != 64'(uncorr_expected)) begin
+        bench_error($sformatf("%s: CORR_COUNT %0d and UNCORR_COUNT %0d, expected %0d and %0d", context_text, corr, uncorr,
+                              corr_expected, uncorr_expected));
+        corr_expected   = int'(corr);
+        uncorr_expected = int'(uncorr);
+      end
+      env.registers.corr_count   = 32'(corr_expected);
+      env.registers.uncorr_count = 32'(uncorr_expected);
+    endtask
+
+    // ERR_INJECT written with random upper bits, and read back
+    task automatic arm_injection(bit [2:0] inject, string context_text);
+      bit [63:0] value;
+      value = {61'(env.random.next()), inject};
+      env.write_register(REG_ERR_INJECT, value);
+      env.registers.err_inject = 64'(inject);
+      env.expect_register(REG_ERR_INJECT, 64'(inject), context_text);
+    endtask
+
+    // Leaves whose ranges can be read, so that a hit shows the device ID
+    function void readable_leaves(int count, ref leaf_t chosen [$], input leaf_t avoid [$]);
+      leaf_t        pool [$];
+      leaf_t        candidates [$];
+      translation_t result;
+      walk_step_t   steps [$];
+      distinct_leaves(env.builder.leaves.size(), pool, avoid);
+      foreach (pool[i]) begin
+        result = translate(env.history.newest(), pool[i].window, {pool[i].region_base, 22'd0}, 1'b0, steps);
+        if (result.filled && result.response.fault == FAULT_NONE) begin
+          candidates.push_back(pool[i]);
+        end
+      end
+      for (int i = 0; i < count; i++) begin
+        if (i >= candidates.size()) begin
+          bench_error($sformatf("only %0d readable leaves, %0d needed", candidates.size(), count));
+          return;
+        end
+        chosen.push_back(candidates[i]);
+      end
+    endfunction
+
+    // Lookup that must hit, judged against the word that bits 2:0 flipped
+    task automatic injected_lookup(leaf_t leaf, bit [2:0] inject, bit write, string context_text,
+                                   output code_status_t status);
+      bit [45:0]    address;
+      translation_t fill;
+      walk_step_t   steps [$];
+      response_t    expected;
+      response_t    seen;
+      int           serial;
+
+      address  = env.builder.address_in(leaf);
+      fill     = translate(env.history.newest(), leaf.window, address, write, steps);
+      expected = flipped_hit(fill, address, write, inject, status);
+      serial   = env.requests.push(leaf.window, address, write, FLAG_RECORD | FLAG_HIT);
+      env.wait_serial(serial);
+      count_status(status);
+      if (!env.requests.outcomes[serial].done) begin
+        return;
+      end
+      seen = env.requests.outcomes[serial].response;
+      if (!same_response(seen, expected)) begin
+        bench_error($sformatf("%s: hit in window %0d at %012h %s: seen %s, expected %s", context_text, leaf.window,
+                              address, choose(write, "write", "read"), show_response(seen), show_response(expected)));
+      end
+    endtask
+
+    // Lookup that must miss and end in a fill; its response is that of the table
+    task automatic fill_leaf(leaf_t leaf, string context_text);
+      int serial;
+      serial = env.requests.push(leaf.window, env.builder.address_in(leaf), 1'b0);
+      env.wait_serial(serial);
+      if (env.requests.outcomes[serial].done &&
+          env.requests.outcomes[serial].answered - env.requests.outcomes[serial].accepted <= HIT_LATENCY) begin
+        bench_error($sformatf("%s: lookup in window %0d of range %06h hit, a miss and a fill were expected",
+                              context_text, leaf.window, leaf.region_base));
+      end
+    endtask
+
+    task automatic evict(leaf_t leaf);
+      env.invalidate(1'b0, leaf.window, leaf.region_base, region_limit(leaf));
+      env.wait_invalidations();
+    endtask
+
+    // Hits on cached ranges and requests to disabled windows, none of which fills
+    task automatic hit_traffic(leaf_t hot [$], int flags);
+      leaf_t leaf;
+      traffic_done = 0;
+      while (traffic_on) begin
+        if (env.requests.queue.size() < 4) begin
+          if (env.random.chance(10)) begin
+            void'(env.requests.push(4'(8 + env.random.below(8)), 46'(env.random.next()), env.random.chance(30)));
+          end else begin
+            leaf = hot[env.random.below(hot.size())];
+            void'(env.requests.push(leaf.window, env.builder.address_in(leaf), env.random.chance(30), flags));
+          end
+        end
+        env.wait_cycles(env.random.range(0, 3));
+      end
+      traffic_done = 1;
+    endtask
+
+    task automatic start_hit_traffic(leaf_t hot [$], int flags);
+      traffic_on = 1;
+      fork
+        hit_traffic(hot, flags);
+      join_none
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Every value of bits 2:0
+    // ------------------------------------------------------------------------
+
+    task automatic c1_inject();
+      leaf_t    leaves [$];
+      leaf_t    neighbours [$];
+      leaf_t    none [$];
+      bit [2:0] values [$];
+
+      start();
+      env.configure(4);
+      corr_expected   = 0;
+      uncorr_expected = 0;
+
+      // Clean neighbours, hit between the lookups of the injected entry
+      readable_leaves(2, neighbours, none);
+      foreach (neighbours[i]) begin
+        fill_leaf(neighbours[i], "c1_inject: clean neighbour");
+      end
+
+      // 011, 111 and 110 again, with writes among the hits
+      values = '{3'b000, 3'b001, 3'b010, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111, 3'b011, 3'b111, 3'b110};
+      readable_leaves(values.size(), leaves, neighbours);
+      foreach (values[i]) begin
+        injected_entry(leaves[i], values[i], neighbours, i >= 8);
+      end
+      expect_counters("c1_inject: counters at the end");
+      read_all_registers("c1_inject: registers at the end");
+      $display("c1_inject: %0d values of ERR_INJECT bits 2:0, %0d hits counted as corrected, %0d as uncorrectable",
+               values.size(), corr_expected, uncorr_expected);
+    endtask
+
+    // Fill with bits 2:0 armed, hits until the entry is removed, then a clean fill
+    task automatic injected_entry(leaf_t leaf, bit [2:0] inject, leaf_t neighbours [$], bit writes);
+      string        context_text;
+      code_status_t row_status;
+      code_status_t status;
+      bit [7:0]     device_flip;
+      int           hits;
+
+      context_text = $sformatf("c1_inject: ERR_INJECT %03b", inject);
+      inject_row(inject, row_status, device_flip);
+      evict(leaf);
+      arm_injection(inject, {context_text, ": armed"});
+      fill_leaf(leaf, context_text);
+      env.registers.err_inject = '0;
+      env.expect_register(REG_ERR_INJECT, 64'd0, {context_text, ": cleared by the fill"});
+
+      // Every hit decodes the same word; the first read shows the device ID
+      hits = (row_status == CODE_UNCORRECTABLE) ? 1 : 6;
+      for (int n = 0; n < hits; n++) begin
+        injected_lookup(leaf, inject, writes && n % 2 == 1, $sformatf("%s, hit %0d", context_text, n), status);
+        injected_lookup(neighbours[n % neighbours.size()], 3'b000, env.random.chance(30),
+                        {context_text, ": clean neighbour"}, status);
+        env.wait_cycles(env.random.range(0, 30));
+      end
+      expect_counters({context_text, ": counters after the hits"});
+
+      // An uncorrectable hit clears the entry; the others are removed by an invalidation
+      if (row_status == CODE_UNCORRECTABLE) begin
+        env.wait_cycles(40);
+        fill_leaf(leaf, {context_text, ": lookup after the uncorrectable hit"});
+      end else begin
+        evict(leaf);
+        fill_leaf(leaf, {context_text, ": lookup after the entry was removed"});
+      end
+      injected_lookup(leaf, 3'b000, 1'b0, {context_text, ": hit after the clean fill"}, status);
+      expect_counters({context_text, ": counters after the clean fill"});
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Injection armed among hits, walks and fills
+    // ------------------------------------------------------------------------
+
+    task automatic c1_traffic();
+      leaf_t    hot [$];
+      leaf_t    none [$];
+      bit [2:0] values [$];
+
+      start();
+      env.responder.latency_min = 30;
+      env.responder.latency_max = 120;
+      env.configure(4);
+      corr_expected   = 0;
+      uncorr_expected = 0;
+      distinct_leaves(16, hot, none);
+      values = '{3'b100, 3'b110, 3'b111, 3'b011, 3'b101, 3'b001, 3'b010, 3'b100, 3'b111};
+      foreach (values[i]) begin
+        injection_among_fills(values[i], hot, i % 2 == 1);
+      end
+      expect_counters("c1_traffic: counters at the end");
+      read_all_registers("c1_traffic: registers at the end");
+    endtask
+
+    // ERR_INJECT written while walks are in flight. The first fill whose SRAM
+    // write follows the register write takes the error, which the bench finds
+    // by a hit on every filled range and the error counters after each.
+    task automatic injection_among_fills(bit [2:0] inject, leaf_t hot [$], bit after_fill);
+      leaf_t        cold [$];
+      int           serials [$];
+      int           order [$];
+      ring_frame    frame;
+      bit [63:0]    value;
+      longint       returned_cycle;
+      int           outstanding;
+      int           corrupted;
+      int           clean_before;
+      string        context_text;
+      code_status_t row_status;
+      code_status_t status;
+      bit [7:0]     device_flip;
+      bit [63:0]    corr;
+      bit [63:0]    uncorr;
+      int           corr_step;
+      int           uncorr_step;
+      int           serial;
+      bit [45:0]    address;
+      translation_t fill;
+      walk_step_t   steps [$];
+      response_t    seen;
+      response_t    clean;
+      response_t    flipped;
+
+      context_text = $sformatf("c1_traffic: ERR_INJECT %03b", inject);
+      inject_row(inject, row_status, device_flip);
+
+      // Empty cache, hot ranges filled again
+      env.invalidate(1'b1, 4'd0, 24'd0, 24'hFF_FFFF);
+      env.wait_invalidations();
+      foreach (hot[i]) begin
+        void'(env.send_leaf(hot[i]));
+      end
+      env.drain();
+
+      // Misses to six ranges beside the hits, one of them held at its leaf read
+      readable_leaves(6, cold, hot);
+      start_hit_traffic(hot, FLAG_HIT);
+      env.responder.hold[cold[0].address] = 1;
+      foreach (cold[i]) begin
+        serials.push_back(env.requests.push(cold[i].window, env.builder.address_in(cold[i]), 1'b0));
+        env.wait_cycles(env.random.range(0, 40));
+      end
+
+      // Every other round waits for the first fill, so that fills fall on both sides of the write
+      if (after_fill) begin
+        while (!env.requests.outcomes[serials[1]].done && !env.requests.outcomes[serials[2]].done) begin
+          env.wait_cycles(1);
+        end
+      end
+
+      value = {61'(env.random.next()), inject};
+      env.lock_ring();
+      frame = env.ring.send_access(1, 1'b1, REG_ERR_INJECT, value);
+      while (frame.header_cycle < 0) begin
+        env.wait_cycles(1);
+      end
+      outstanding = env.responder.outstanding();
+      env.wait_frame(frame);
+      env.unlock_ring();
+      returned_cycle = env.cycle;
+      if (!frame.returned || frame.back[0][10]) begin
+        bench_error({context_text, ": write frame refused with the crossing idle"});
+      end
+      env.registers.err_inject = 64'(inject);
+
+      // The held walk fills once the write has certainly been performed
+      env.wait_cycles(20);
+      env.responder.let_go(cold[0].address, env.cycle + 1);
+      foreach (serials[i]) begin
+        env.wait_serial(serials[i]);
+      end
+      stop_traffic();
+      env.drain();
+      env.registers.err_inject = '0;
+      env.expect_register(REG_ERR_INJECT, 64'd0, {context_text, ": cleared by a fill"});
+
+      // Filled ranges in the order of their fills
+      foreach (cold[i]) begin
+        order.push_back(i);
+      end
+      order.sort() with (env.requests.outcomes[serials[item]].answered);
+
+      corrupted    = -1;
+      clean_before = 0;
+      foreach (order[k]) begin
+        address = env.builder.address_in(cold[order[k]]);
+        fill    = translate(env.history.newest(), cold[order[k]].window, address, 1'b0, steps);
+        clean   = flipped_hit(fill, address, 1'b0, 3'b000, status);
+        flipped = flipped_hit(fill, address, 1'b0, inject, status);
+        serial  = env.requests.push(cold[order[k]].window, address, 1'b0, FLAG_RECORD | FLAG_HIT);
+        env.wait_serial(serial);
+        seen = env.requests.outcomes[serial].response;
+        env.ring_read(REG_CORR_COUNT, corr);
+        env.ring_read(REG_UNCORR_COUNT, uncorr);
+        corr_step   = int'(corr) - corr_expected;
+        uncorr_step = int'(uncorr) - uncorr_expected;
+
+        if (corr_step == 0 && uncorr_step == 0 && same_response(seen, clean)) begin
+          if (corrupted < 0) begin
+            clean_before++;
+          end
+        end else if (corr_step == (row_status == CODE_CORRECTED ? 1 : 0) &&
+                     uncorr_step == (row_status == CODE_UNCORRECTABLE ? 1 : 0) && same_response(seen, flipped)) begin
+          if (corrupted >= 0) begin
+            bench_error($sformatf("%s: ranges %06h and %06h both carry the injected error", context_text,
+                                  cold[corrupted].region_base, cold[order[k]].region_base));
+          end else begin
+            corrupted = order[k];
+          end
+        end else begin
+          bench_error($sformatf("%s: hit on the range filled %0d at %012h gives %s with counter steps %0d and %0d, neither the clean word (%s) nor the injected one (%s)",
+                                context_text, k, address, show_response(seen), corr_step, uncorr_step,
+                                show_response(clean), show_response(flipped)));
+        end
+        corr_expected   = int'(corr);
+        uncorr_expected = int'(uncorr);
+        env.registers.corr_count   = 32'(corr);
+        env.registers.uncorr_count = 32'(uncorr);
+      end
+
+      // The error goes to the first fill after the write
+      if (corrupted < 0) begin
+        bench_error({context_text, ": no filled range carries the injected error"});
+      end else begin
+        if (env.requests.outcomes[serials[corrupted]].answered <= frame.last_word_cycle) begin
+          bench_error($sformatf("%s: fill answered at edge %0d took the error, before the write's last word at cycle %0d",
+                                context_text, env.requests.outcomes[serials[corrupted]].answered, frame.last_word_cycle));
+        end
+        foreach (order[k]) begin
+          if (order[k] == corrupted) begin
+            break;
+          end
+          if (env.requests.outcomes[serials[order[k]]].answered > returned_cycle + 12) begin
+            bench_error($sformatf("%s: fill answered at edge %0d stayed clean although the write had returned at cycle %0d; a later fill took the error",
+                                  context_text, env.requests.outcomes[serials[order[k]]].answered, returned_cycle));
+          end
+        end
+      end
+      $display("%s: written at cycle %0d with %0d table reads outstanding, %0d of 6 fills before the one that took it",
+               context_text, frame.header_cycle, outstanding, clean_before);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Read-back, clearing and a write at the edge of a fill
+    // ------------------------------------------------------------------------
+
+    task automatic c1_arming();
+      leaf_t        hot [$];
+      leaf_t        leaves [$];
+      leaf_t        none [$];
+      leaf_t        short_leaf;
+      bit           found;
+      code_status_t status;
+
+      start();
+      env.responder.latency_min = 8;
+      env.responder.latency_max = 20;
+      env.configure(4);
+      corr_expected   = 0;
+      uncorr_expected = 0;
+
+      // Bits 2:0 read back, bits 63:3 read 0
+      env.expect_register(REG_ERR_INJECT, 64'd0, "c1_arming: reset value");
+      for (int value = 0; value < 8; value++) begin
+        arm_injection(3'(value), "c1_arming: read back");
+      end
+      env.write_register(REG_ERR_INJECT, '1);
+      env.registers.err_inject = 64'h7;
+      env.expect_register(REG_ERR_INJECT, 64'h7, "c1_arming: all ones written");
+      env.write_register(REG_ERR_INJECT, 64'hFFFF_FFFF_FFFF_FFF8);
+      env.registers.err_inject = '0;
+      env.expect_register(REG_ERR_INJECT, 64'd0, "c1_arming: bits 63:3 written");
+
+      // Hot ranges cached clean
+      distinct_leaves(16, hot, none);
+      foreach (hot[i]) begin
+        void'(env.send_leaf(hot[i]));
+      end
+      env.drain();
+      readable_leaves(4, leaves, hot);
+
+      // Hits, walks that end in a fault and an invalidation leave bit 2 armed
+      arm_injection(3'b100, "c1_arming: armed before hits and faults");
+      for (int i = 0; i < 40; i++) begin
+        void'(env.send_leaf(hot[env.random.below(hot.size())], 0, FLAG_HIT));
+      end
+      found = 0;
+      foreach (env.builder.leaves[i]) begin
+        if (!found && env.builder.leaves[i].length < (25'd1 << env.builder.leaves[i].remaining)) begin
+          short_leaf = env.builder.leaves[i];
+          found      = 1;
+        end
+      end
+      if (!found) begin
+        bench_error("c1_arming: no leaf shorter than its region for a walk that ends in fault 3");
+      end else begin
+        expect_fault(short_leaf.window, env.builder.address_in(short_leaf, 1), 1'b0, FAULT_NO_XLATE,
+                     "c1_arming: outside a leaf");
+      end
+      expect_fault(4'd9, 46'(env.random.next()), 1'b0, FAULT_DISABLED, "c1_arming: window disabled");
+      env.drain();
+      evict(leaves[0]);
+      env.expect_register(REG_ERR_INJECT, 64'h4, "c1_arming: after hits, faults and an invalidation");
+
+      // The next fill takes it and clears it; the fill after is clean
+      fill_leaf(leaves[0], "c1_arming: fill with bit 2 armed");
+      env.registers.err_inject = '0;
+      env.expect_register(REG_ERR_INJECT, 64'd0, "c1_arming: cleared by the fill");
+      injected_lookup(leaves[0], 3'b100, 1'b0, "c1_arming: hit after the fill with bit 2", status);
+      fill_leaf(leaves[1], "c1_arming: fill after the injected one");
+      injected_lookup(leaves[1], 3'b000, 1'b0, "c1_arming: hit after the next fill", status);
+      expect_counters("c1_arming: counters after the fills");
+
+      write_at_fill(leaves[2], leaves[3], hot);
+      read_all_registers("c1_arming: registers at the end");
+    endtask
+
+    // An ERR_INJECT write lands before, at or after the SRAM write of a fill,
+    // depending on when the fill's leaf is let go. Before, the fill takes the
+    // new value and clears it. At or after, the fill takes the old value and
+    // the new one arms the next fill. The bench cannot see the edge of the
+    // register write, so releases are swept across it; the last release that
+    // keeps the write puts it at the edge of the SRAM write.
+    task automatic write_at_fill(leaf_t target, leaf_t follow, leaf_t hot [$]);
+      bit [2:0] first_values [$];
+      bit [2:0] second_values [$];
+      int       grant_low;
+      int       grant_high;
+      int       fill_delay;
+      int       centre;
+
+      env.quiesce();
+      env.write_register(REG_INV_WINDOW, {59'd0, 1'b0, target.window});
+      env.registers.write(REG_INV_WINDOW, {59'd0, 1'b0, target.window});
+      env.write_register(REG_INV_BASE, 64'(target.region_base));
+      env.registers.write(REG_INV_BASE, 64'(target.region_base));
+      env.write_register(REG_INV_LIMIT, 64'(region_limit(target)));
+      env.registers.write(REG_INV_LIMIT, 64'(region_limit(target)));
+      measure_invalidation_grant(target, hot, grant_low, grant_high);
+      measure_fill_grant(target, hot, fill_delay);
+      $display("c1_arming: invalidation granted %0d..%0d cycles after the header, fill granted %0d cycles after its leaf",
+               grant_low, grant_high, fill_delay);
+
+      // Later trials empty the whole cache
+      env.write_register(REG_INV_WINDOW, 64'h10);
+      env.registers.write(REG_INV_WINDOW, 64'h10);
+      env.write_register(REG_INV_BASE, 64'h0);
+      env.registers.write(REG_INV_BASE, 64'h0);
+      env.write_register(REG_INV_LIMIT, 64'hFF_FFFF);
+      env.registers.write(REG_INV_LIMIT, 64'hFF_FFFF);
+
+      // A fill granted at g writes its SRAM word at g+5. Pairs give hits that
+      // differ, so that the hit on the target confirms the read-back.
+      centre        = grant_low - fill_delay - 5;
+      first_values  = '{3'b001, 3'b010, 3'b011, 3'b001};
+      second_values = '{3'b010, 3'b001, 3'b001, 3'b011};
+      sweep_write_at_fill(target, follow, centre, first_values, second_values, "bits 1:0");
+      first_values  = '{3'b100, 3'b110, 3'b101, 3'b111, 3'b011, 3'b001};
+      second_values = '{3'b110, 3'b101, 3'b100, 3'b011, 3'b001, 3'b111};
+      sweep_write_at_fill(target, follow, centre, first_values, second_values, "bits 2:0");
+    endtask
+
+    task automatic sweep_write_at_fill(leaf_t target, leaf_t follow, int centre, bit [2:0] first_values [$],
+                                       bit [2:0] second_values [$], string label);
+      int    offsets [$];
+      int    kept_at [int];
+      int    taken_at [int];
+      int    boundary;
+      int    pair;
+      bit    kept;
+      string tally;
+
+      for (int step = -8; step <= 6; step++) begin
+        offsets.push_back(centre + step);
+      end
+      foreach (offsets[i]) begin
+        kept_at[offsets[i]]  = 0;
+        taken_at[offsets[i]] = 0;
+      end
+
+      // Coarse pass, then the two releases around the change at other phases of the ring clock
+      boundary = offsets[offsets.size() - 1] + 1;
+      foreach (offsets[i]) begin
+        pair = i % first_values.size();
+        write_at_fill_trial(target, follow, offsets[i], first_values[pair], second_values[pair], kept);
+        kept_at[offsets[i]]  += kept ? 1 : 0;
+        taken_at[offsets[i]] += kept ? 0 : 1;
+        if (!kept && boundary > offsets[i]) begin
+          boundary = offsets[i];
+        end
+      end
+      if (boundary > offsets[0] && boundary <= offsets[offsets.size() - 1]) begin
+        for (int round = 0; round < 4; round++) begin
+          for (int offset = boundary - 1; offset <= boundary; offset++) begin
+            pair = (round + offset - offsets[0]) % first_values.size();
+            write_at_fill_trial(target, follow, offset, first_values[pair], second_values[pair], kept);
+            kept_at[offset]  += kept ? 1 : 0;
+            taken_at[offset] += kept ? 0 : 1;
+          end
+          env.wait_ring_cycles(env.random.range(0, 1200));
+        end
+      end else begin
+        bench_error($sformatf("c1_arming, %s: leaf releases %0d..%0d cycles after the header never crossed the register write",
+                              label, offsets[0], offsets[offsets.size() - 1]));
+      end
+
+      tally = "";
+      foreach (offsets[i]) begin
+        tally = {tally, $sformatf(" %0d:%0d/%0d", offsets[i], kept_at[offsets[i]], taken_at[offsets[i]])};
+      end
+      $display("c1_arming, %s: ERR_INJECT write against a fill, leaf release: trials kept/taken%s", label, tally);
+    endtask
+
+    task automatic write_at_fill_trial(leaf_t target, leaf_t follow, int offset, bit [2:0] first, bit [2:0] second,
+                                       output bit kept);
+      ring_frame    frame;
+      bit [63:0]    value;
+      bit [63:0]    seen;
+      int           serial;
+      longint       release_cycle;
+      string        context_text;
+      code_status_t status;
+
+      context_text = $sformatf("c1_arming: %03b then %03b, leaf let go %0d cycles after the header", first, second,
+                               offset);
+      kept = 0;
+      env.repeat_invalidation();
+      env.wait_invalidations();
+      arm_injection(first, {context_text, ": first value"});
+
+      // Walk of the target stopped at its leaf read
+      env.responder.hold[target.address] = 1;
+      serial = env.requests.push(target.window, env.builder.address_in(target), 1'b0);
+      while (env.responder.held_reads(target.address) == 0) begin
+        env.wait_cycles(1);
+      end
+
+      // Second value written, the leaf let go a set time after the header
+      value = {61'(env.random.next()), second};
+      env.lock_ring();
+      env.wait_ring_cycles(8);
+      frame = env.ring.send_access(1, 1'b1, REG_ERR_INJECT, value);
+      while (frame.header_cycle < 0) begin
+        env.wait_cycles(1);
+      end
+      release_cycle = frame.header_cycle + offset;
+      if (env.cycle + 1 > release_cycle) begin
+        bench_error({context_text, ": release time already passed"});
+      end
+      while (env.cycle + 1 < release_cycle) begin
+        env.wait_cycles(1);
+      end
+      env.responder.let_go(target.address, env.cycle + 1);
+      env.wait_frame(frame);
+      env.unlock_ring();
+      if (!frame.returned || frame.back[0][10]) begin
+        bench_error({context_text, ": write frame refused with the crossing idle"});
+      end
+      env.wait_serial(serial);
+
+      // Kept: the fill used the first value. Taken: the fill used the second and cleared it.
+      env.ring_read(REG_ERR_INJECT, seen);
+      if (seen == 64'(second)) begin
+        kept = 1;
+      end else if (seen != 64'd0) begin
+        bench_error($sformatf("%s: ERR_INJECT reads %016h after the fill, expected %0d or 0", context_text, seen, second));
+      end
+      env.registers.err_inject = kept ? 64'(second) : 64'd0;
+      injected_lookup(target, kept ? first : second, 1'b0, {context_text, ": hit on the fill"}, status);
+      fill_leaf(follow, {context_text, ": next fill"});
+      env.registers.err_inject = '0;
+      env.expect_register(REG_ERR_INJECT, 64'd0, {context_text, ": after the next fill"});
+      injected_lookup(follow, kept ? second : 3'b000, 1'b0, {context_text, ": hit on the next fill"}, status);
+      expect_counters({context_text, ": counters"});
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Core and ring resets with bit 2 armed
+    // ------------------------------------------------------------------------
+
+    task automatic c1_reset();
+      leaf_t        hot [$];
+      leaf_t        leaves [$];
+      leaf_t        none [$];
+      code_status_t status;
+      int           serial;
+      longint       k;
+
+      start();
+      env.responder.latency_min = 60;
+      env.responder.latency_max = 150;
+      env.configure(4);
+      corr_expected   = 0;
+      uncorr_expected = 0;
+      distinct_leaves(12, hot, none);
+      foreach (hot[i]) begin
+        void'(env.send_leaf(hot[i]));
+      end
+      env.drain();
+      readable_leaves(4, leaves, hot);
+
+      // Core reset in mid-traffic, with a walk held that would take the error
+      arm_injection(3'b100, "c1_reset: armed before a core reset");
+      injected_lookup(hot[0], 3'b000, 1'b0, "c1_reset: hit while armed", status);
+      expect_counters("c1_reset: counters before the reset");
+      start_hit_traffic(hot, 0);
+      env.responder.hold[leaves[0].address] = 1;
+      void'(env.requests.push(leaves[0].window, env.builder.address_in(leaves[0]), 1'b0));
+      while (env.responder.held_reads(leaves[0].address) == 0 || env.requests.flights.size() < 3) begin
+        env.wait_cycles(1);
+      end
+      $display("c1_reset: core reset at cycle %0d with bit 2 armed, %0d table reads and %0d requests outstanding",
+               env.cycle, env.responder.outstanding(), env.requests.flights.size());
+      stop_traffic();
+      pulse_core_reset(4);
+      env.responder.let_go(leaves[0].address, env.cycle + 1);
+      env.drain();
+      corr_expected   = 0;
+      uncorr_expected = 0;
+      env.expect_register(REG_ERR_INJECT, 64'd0, "c1_reset: after a core reset with bit 2 armed");
+      expect_counters("c1_reset: counters after the core reset");
+      reconfigure(4);
+      fill_leaf(leaves[0], "c1_reset: first fill after the core reset");
+      injected_lookup(leaves[0], 3'b000, 1'b0, "c1_reset: hit on the first fill after the core reset", status);
+      expect_counters("c1_reset: counters after the first fill");
+
+      // Request accepted in the first cycle after the reset ends, with bit 2 armed before it
+      arm_injection(3'b111, "c1_reset: armed before a short core reset");
+      env.quiesce();
+      env.core_reset_n = 0;
+      env.wait_cycles(1);
+      k = env.reset_fall_edge;
+      while (env.cycle < k + 3) begin
+        env.wait_cycles(1);
+      end
+      serial = env.requests.push(leaves[1].window, env.builder.address_in(leaves[1]), 1'b0);
+      env.core_reset_n = 1;
+      env.wait_serial(serial);
+      if (env.requests.outcomes[serial].accepted != env.reset_rise_edge + 4) begin
+        bench_error($sformatf("c1_reset: request waiting through the reset accepted at edge %0d, first allowed edge %0d",
+                              env.requests.outcomes[serial].accepted, env.reset_rise_edge + 4));
+      end
+      $display("c1_reset: rst_n low at edges %0d..%0d, request accepted at edge %0d",
+               k, env.reset_rise_edge - 1, env.requests.outcomes[serial].accepted);
+      corr_expected   = 0;
+      uncorr_expected = 0;
+      env.expect_register(REG_ERR_INJECT, 64'd0, "c1_reset: after a short core reset with bits 2:0 armed");
+      reconfigure(4);
+      fill_leaf(leaves[1], "c1_reset: first fill after the short core reset");
+      injected_lookup(leaves[1], 3'b000, 1'b0, "c1_reset: hit on the first fill after the short reset", status);
+      expect_counters("c1_reset: counters after the short reset");
+
+      // Bit 2 written as the first access after a core reset
+      pulse_core_reset(3);
+      corr_expected   = 0;
+      uncorr_expected = 0;
+      arm_injection(3'b100, "c1_reset: first write after a core reset");
+      reconfigure(4);
+      fill_leaf(leaves[2], "c1_reset: fill armed by the first write after the reset");
+      env.registers.err_inject = '0;
+      env.expect_register(REG_ERR_INJECT, 64'd0, "c1_reset: cleared by the first fill after the reset");
+      injected_lookup(leaves[2], 3'b100, 1'b0, "c1_reset: hit on the fill armed after the reset", status);
+      expect_counters("c1_reset: counters after the fill armed after the reset");
+
+      // A ring reset alone keeps bit 2 armed
+      arm_injection(3'b100, "c1_reset: armed before a ring reset");
+      env.lock_ring();
+      env.ring.reset_n = 0;
+      env.wait_ring_cycles(4);
+      env.ring.reset_n = 1;
+      env.wait_ring_cycles(20);
+      env.unlock_ring();
+      env.expect_register(REG_ERR_INJECT, 64'h4, "c1_reset: after a ring reset with bit 2 armed");
+      fill_leaf(leaves[3], "c1_reset: fill after the ring reset");
+      env.registers.err_inject = '0;
+      env.expect_register(REG_ERR_INJECT, 64'd0, "c1_reset: cleared by the fill after the ring reset");
+      injected_lookup(leaves[3], 3'b100, 1'b0, "c1_reset: hit on the fill after the ring reset", status);
+      expect_counters("c1_reset: counters at the end");
+      read_all_registers("c1_reset: registers at the end");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // The four sequences in one run
+    // ------------------------------------------------------------------------
+
+    task automatic c1_all();
+      c1_inject();
+      next_sequence();
+      c1_traffic();
+      next_sequence();
+      c1_arming();
+      next_sequence();
+      c1_reset();
+    endtask
+
+    // Every sequence resets both domains and builds its trees again, at new
+    // table addresses. The leaves of the last trees are dropped first, since
+    // their root entries are overwritten and they can no longer be reached.
+    task automatic next_sequence();
+      env.quiesce();
+      env.builder.leaves.delete();
+      env.builder.pointers.delete();
+    endtask
   endclass
 
 endpackage
