// ----------------------------------------------------------------------------
// krtw_tb_tests_pkg.sv
// Test sequences selected by plusarg
// ----------------------------------------------------------------------------

package krtw_tb_tests_pkg;

  import krtw_model_pkg::*;
  import krtw_tb_pkg::*;

  class bench_tests;
    bench_env env;
    bit       traffic_on;
    bit       traffic_done;
    int       traffic_outside_percent;
    int       traffic_stray_percent;

    function new(bench_env env);
      this.env                = env;
      traffic_on              = 0;
      traffic_done            = 1;
      traffic_outside_percent = 8;
      traffic_stray_percent   = 6;
    endfunction

    task automatic run(string name);
      case (name)
        "workload":     workload();
        "cold":         cold_start();
        "backpressure": back_pressure();
        "fill_inval":   fills_and_invalidations();
        "rewrite":      table_rewrite();
        "faults":       faults();
        "core_reset":   core_reset();
        "ring_reset":   ring_reset();
        "registers":    registers();
        "inval_storm":  invalidation_storm();
        "walk_key":     walk_cache_key();
        "crossing":     crossing();
        default:        bench_error($sformatf("no test named '%s'", name));
      endcase
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    task automatic start();
      env.core_reset_n   = 0;
      env.ring.reset_n   = 0;
      env.wait_cycles(40);
      env.ring.reset_n   = 1;
      env.core_reset_n   = 1;
      env.wait_ring_cycles(12);
    endtask

    function int random_request();
      leaf_t     leaf;
      bit [3:0]  window;
      bit [45:0] address;
      if (env.random.chance(traffic_stray_percent)) begin
        window  = 4'(env.random.below(8));
        address = 46'(env.random.next());
        if (env.random.chance(50)) begin
          address[45:38] = '0;
        end
        return env.requests.push(window, address, env.random.chance(30));
      end
      leaf = env.builder.leaves[env.random.below(env.builder.leaves.size())];
      return env.send_leaf(leaf, env.random.chance(traffic_outside_percent));
    endfunction

    task automatic traffic(int gap_min, int gap_max, int queue_limit = 8);
      traffic_done = 0;
      while (traffic_on) begin
        if (env.requests.queue.size() < queue_limit) begin
          void'(random_request());
        end
        env.wait_cycles(env.random.range(gap_min, gap_max));
      end
      traffic_done = 1;
    endtask

    task automatic start_traffic(int gap_min, int gap_max, int queue_limit = 8);
      traffic_on = 1;
      fork
        traffic(gap_min, gap_max, queue_limit);
      join_none
    endtask

    task automatic stop_traffic();
      traffic_on = 0;
      while (!traffic_done) begin
        env.wait_cycles(1);
      end
    endtask

    function void distinct_leaves(int count, ref leaf_t chosen [$], input leaf_t avoid [$]);
      leaf_t pool [$];
      int    index;
      bit    taken;
      pool = env.builder.leaves;
      while (chosen.size() < count && pool.size() > 0) begin
        index = int'(env.random.below(pool.size()));
        taken = 0;
        foreach (avoid[i]) begin
          if (avoid[i].address == pool[index].address) begin
            taken = 1;
          end
        end
        if (!taken) begin
          chosen.push_back(pool[index]);
        end
        pool.delete(index);
      end
    endfunction

    function bit [23:0] region_limit(leaf_t leaf);
      return 24'(25'(leaf.region_base) + (25'd1 << leaf.remaining) - 25'd1);
    endfunction

    // Check that the model gives the fault a directed case is built for, then send it
    task automatic expect_fault(bit [3:0] window, bit [45:0] address, bit write, bit [2:0] fault, string name,
                                int flags = 0);
      response_t expected;
      int        serial;
      expected = env.expected_now(window, address, write);
      if (expected.fault != fault) begin
        bench_error($sformatf("table for case '%s' gives %s in the model, not fault %0d", name,
                              show_response(expected), fault));
      end
      serial = env.requests.push(window, address, write, flags);
      env.wait_serial(serial);
    endtask

    // Every listed register, INV_STATUS last so that invalidations have finished
    task automatic read_all_registers(string context_text);
      bit [7:0] addresses [$];
      addresses = '{REG_TABLE_BASE, REG_INV_WINDOW, REG_INV_BASE, REG_INV_LIMIT, REG_INV_START, REG_ERR_INJECT,
                    REG_CORR_COUNT, REG_UNCORR_COUNT, REG_TBL_ERR_COUNT};
      for (int w = 0; w < 16; w++) begin
        addresses.push_back(REG_WINDOW_FIRST + 8'(w));
      end
      addresses.push_back(REG_INV_STATUS);
      foreach (addresses[i]) begin
        env.expect_register(addresses[i], env.registers.read(addresses[i]), context_text);
      end
    endtask

    // ========================================================================
    // Workload: back-to-back hits
    // ========================================================================

    task automatic workload();
      leaf_t     chosen [$];
      leaf_t     none [$];
      leaf_t     leaf;
      int        rate;
      longint    span;
      int        hits;

      start();
      env.responder.latency_min = 6;
      env.responder.latency_max = 16;
      env.configure(6);

      // Warm the range cache with one miss per range
      distinct_leaves(64, chosen, none);
      foreach (chosen[i]) begin
        void'(env.send_leaf(chosen[i]));
      end
      env.drain();

      // Back-to-back hits
      hits = 4000;
      env.requests.clear_statistics();
      for (int i = 0; i < hits; i++) begin
        leaf = chosen[env.random.below(chosen.size())];
        void'(env.requests.push(leaf.window, env.builder.address_in(leaf), env.random.chance(30), FLAG_HIT));
      end
      env.drain();

      span = env.requests.last_accept - env.requests.first_accept + 1;
      rate = int'((env.requests.accepted_count * 1000) / span);
      $display("workload: %0d hits accepted over %0d cycles, longest hit latency %0d cycles", env.requests.accepted_count,
               span, env.requests.hit_latency_max);
      $display("FIGURE hit_lookups_per_kcycle %0d", rate);
      $display("FIGURE hit_latency_cycles %0d", env.requests.hit_latency_max);
      if (env.requests.exact_hits != hits) begin
        bench_error($sformatf("workload: %0d of %0d hits checked", env.requests.exact_hits, hits));
      end
    endtask

    // ========================================================================
    // Cold start: misses and walks
    // ========================================================================

    // Walk-cache contents as the bench predicts them with no invalidation running
    bit  root_cached [16];
    bit  walk_cached [string];
    int  set_keys [int];
    bit  set_crowded [int];

    function string walk_key(bit [3:0] window, int level, bit [23:0] consumed);
      return $sformatf("%0d/%0d/%06h", window, level, consumed);
    endfunction

    function int walk_set(bit [3:0] window, int level, bit [23:0] consumed);
      bit [7:0] set;
      set = consumed[7:0] ^ consumed[15:8] ^ consumed[23:16] ^ {window, 2'(level), 2'b00};
      return int'(set);
    endfunction

    // One walk with nothing else running: exactly the table reads that the caches do not hold
    task automatic serial_walk(leaf_t leaf, ref int walks_checked);
      walk_step_t   steps [$];
      translation_t result;
      bit [45:0]    address;
      int           serial;
      int           expected_reads;
      int           seen;
      string        key;
      int           set;
      bit           optional;
      bit           cached;
      string        expectation;

      address = env.builder.address_in(leaf);
      result  = translate(env.history.newest(), leaf.window, address, 1'b0, steps);
      env.responder.clear_counts();
      serial = env.requests.push(leaf.window, address, 1'b0);
      env.wait_serial(serial);
      if (env.requests.outcomes[serial].answered - env.requests.outcomes[serial].accepted <= HIT_LATENCY) begin
        bench_error($sformatf("cold: first request to window %0d unit %06h answered as a hit", leaf.window,
                              address[45:22]));
      end

      expected_reads = 0;
      foreach (steps[i]) begin
        seen     = env.responder.read_count.exists(steps[i].address) ? env.responder.read_count[steps[i].address] : 0;
        optional = 0;
        cached   = 0;
        if (steps[i].level == 0) begin
          cached = root_cached[leaf.window];
        end else if (!steps[i].leaf) begin
          key      = walk_key(leaf.window, steps[i].level, steps[i].consumed);
          set      = walk_set(leaf.window, steps[i].level, steps[i].consumed);
          optional = set_crowded.exists(set);
          cached   = walk_cached.exists(key);
        end
        expectation = choose(optional, "at most once", choose(cached, "none, it is cached", "once"));
        if (optional ? seen > 1 : seen != (cached ? 0 : 1)) begin
          bench_error($sformatf("cold: entry %013h (level %0d) of window %0d read %0d times, expected %s", steps[i].address,
                                steps[i].level, leaf.window, seen, expectation));
        end
        expected_reads += seen;
      end
      if (env.responder.total_reads != expected_reads) begin
        bench_error($sformatf("cold: walk of window %0d unit %06h made %0d table reads, %0d on its path",
                              leaf.window, address[45:22], env.responder.total_reads, expected_reads));
      end

      // Caches after the walk
      root_cached[leaf.window] = 1;
      foreach (steps[i]) begin
        if (steps[i].level > 0 && !steps[i].leaf) begin
          key = walk_key(leaf.window, steps[i].level, steps[i].consumed);
          set = walk_set(leaf.window, steps[i].level, steps[i].consumed);
          if (!walk_cached.exists(key)) begin
            walk_cached[key] = 1;
            set_keys[set] = set_keys.exists(set) ? set_keys[set] + 1 : 1;
            if (set_keys[set] > 2) begin
              set_crowded[set] = 1;
            end
          end
        end
      end

      // The range is now cached
      if (result.filled) begin
        env.responder.clear_counts();
        serial = env.requests.push(leaf.window, env.builder.address_in(leaf), env.random.chance(30), FLAG_HIT);
        env.wait_serial(serial);
        if (env.responder.total_reads != 0) begin
          bench_error($sformatf("cold: hit in window %0d made %0d table reads", leaf.window, env.responder.total_reads));
        end
      end
      walks_checked++;
    endtask

    // Level-2 entries under two level-1 pointers of different index widths,
    // whose consumed bits right-aligned are equal (window 6, level 2, value 2)
    task automatic walk_key_widths();
      table_image image;
      bit [51:0]  top;
      bit [51:0]  table_a;
      bit [51:0]  table_b;
      bit [51:0]  leaves_a;
      bit [51:0]  leaves_b;
      bit [45:0]  address_a;
      bit [45:0]  address_b;
      int         serial;
      response_t  expected;

      image    = env.history.change();
      top      = env.builder.allocate(1);
      table_a  = env.builder.allocate(3);
      table_b  = env.builder.allocate(1);
      leaves_a = env.builder.allocate(4);
      leaves_b = env.builder.allocate(4);
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 90), root_entry(top, 24, 1));
      image.write(table_builder::entry_of(top, 0), pointer_entry(table_a, 3));
      image.write(table_builder::entry_of(top, 1), pointer_entry(table_b, 1));
      image.write(table_builder::entry_of(table_a, 2), pointer_entry(leaves_a, 4));
      image.write(table_builder::entry_of(table_b, 0), pointer_entry(leaves_b, 4));
      for (int index = 0; index < 16; index++) begin
        image.write(table_builder::entry_of(leaves_a, index), leaf_entry(1, 1, 24'h0A_0000 + 24'(index << 16), 24'h01_0000,
                                                                         8'hA0 + 8'(index)));
        image.write(table_builder::entry_of(leaves_b, index), leaf_entry(1, 1, 24'h0B_0000 + 24'(index << 18), 24'h04_0000,
                                                                         8'hB0 + 8'(index)));
      end
      env.write_config(REG_WINDOW_FIRST + 8'd6, {47'd0, 1'b1, 16'd90});
      env.wait_invalidations();

      // Path A: units 23:20 = 0010, key (6, 2, unit >> 20 = 2); path B: units 23:22 = 10, key (6, 2, unit >> 22 = 2)
      address_a = {24'h23_4567, 22'h1234};
      address_b = {24'h94_5678, 22'h2345};
      serial = env.requests.push(4'd6, address_a, 1'b0);
      env.wait_serial(serial);
      serial = env.requests.push(4'd6, address_b, 1'b0);
      env.wait_serial(serial);
      expected = env.expected_now(4'd6, address_b, 1'b0);
      if (!same_response(env.requests.outcomes[serial].response, expected)) begin
        bench_error($sformatf("cold: unit %06h of window 6 was walked through the level-2 entry cached for unit %06h (both have window 6, level 2, consumed bits 2); seen %s, expected %s",
                              address_b[45:22], address_a[45:22], show_response(env.requests.outcomes[serial].response),
                              show_response(expected)));
      end
      env.write_config(REG_WINDOW_FIRST + 8'd6, 64'd0);
      env.wait_invalidations();
    endtask

    task automatic walk_cache_key();
      start();
      env.configure(4);
      walk_key_widths();
      for (int i = 0; i < 200; i++) begin
        void'(random_request());
      end
      env.drain();
    endtask

    // Both ways of two walk-cache sets that differ only in address bit 4. In each
    // set a level-1 entry (top index first) and a level-2 entry (below top index
    // second) are placed whose keys fold to that set; later walks to sibling
    // leaves must read only the leaf and translate through the right entry.
    task automatic walk_cache_ways();
      table_image image;
      bit [51:0]  top;
      bit [51:0]  lower_first [2];
      bit [51:0]  lower_second [2];
      bit [51:0]  leaves [2];
      bit [23:0]  consumed;
      int         first [2];
      int         second [2];
      int         index [2];
      int         set [2];
      int         serial;
      bit [23:0]  unit;
      int         reads;

      // Window 7: top width 8, level 2 width 4, level 3 width 4 over 24 bits
      for (int pair = 0; pair < 2; pair++) begin
        first[pair]  = 8'h35 ^ (pair << 4);
        set[pair]    = walk_set(4'd7, 1, 24'(first[pair]));
        second[pair] = -1;
        index[pair]  = -1;
        for (int top_index = 128; top_index < 256 && index[pair] < 0; top_index++) begin
          for (int candidate = 0; candidate < 16 && index[pair] < 0; candidate++) begin
            consumed = 24'((top_index << 4) | candidate);
            if (walk_set(4'd7, 2, consumed) == set[pair] && (pair == 0 || top_index != second[0])) begin
              second[pair] = top_index;
              index[pair]  = candidate;
            end
          end
        end
        if (index[pair] < 0) begin
          bench_error("cold: no level-2 index shares a walk-cache set with the level-1 entry");
          return;
        end
      end

      image = env.history.change();
      top   = env.builder.allocate(8);
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 95), root_entry(top, 24, 8));
      for (int pair = 0; pair < 2; pair++) begin
        lower_first[pair]  = env.builder.allocate(4);
        lower_second[pair] = env.builder.allocate(4);
        leaves[pair]       = env.builder.allocate(4);
        image.write(table_builder::entry_of(top, first[pair]), pointer_entry(lower_first[pair], 4));
        image.write(table_builder::entry_of(top, second[pair]), pointer_entry(lower_second[pair], 4));
        image.write(table_builder::entry_of(lower_second[pair], index[pair]), pointer_entry(leaves[pair], 4));
        for (int slot = 3; slot <= 6; slot++) begin
          image.write(table_builder::entry_of(lower_first[pair], slot),
                      leaf_entry(1, 1, 24'(32'h71_0000 + (pair << 16) + (slot << 12)), 24'h00_1000, 8'(8'h70 + 8 * pair + slot)));
          image.write(table_builder::entry_of(leaves[pair], slot),
                      leaf_entry(1, 1, 24'(32'h72_0000 + (pair << 16) + (slot << 8)), 24'h00_0100, 8'(8'h90 + 8 * pair + slot)));
        end
      end
      env.write_config(REG_WINDOW_FIRST + 8'd7, {47'd0, 1'b1, 16'd95});
      env.wait_invalidations();

      // Way 0 then way 1 of the first set, then of the second
      for (int pair = 0; pair < 2; pair++) begin
        serial = env.requests.push(4'd7, {24'((first[pair] << 16) | (3 << 12) | 12'h123), 22'h15}, 1'b0);
        env.wait_serial(serial);
        serial = env.requests.push(4'd7, {24'((second[pair] << 16) | (index[pair] << 12) | (5 << 8) | 8'h45), 22'h15}, 1'b0);
        env.wait_serial(serial);
      end

      // Sibling leaves: one table read each
      for (int pair = 0; pair < 2; pair++) begin
        for (int path = 0; path < 2; path++) begin
          unit = (path == 0) ? 24'((first[pair] << 16) | (4 << 12) | 12'h321)
                             : 24'((second[pair] << 16) | (index[pair] << 12) | (6 << 8) | 8'h54);
          env.responder.clear_counts();
          serial = env.requests.push(4'd7, {unit, 22'h16}, 1'b0);
          env.wait_serial(serial);
          reads = int'(env.responder.total_reads);
          if (reads != 1) begin
            bench_error($sformatf("cold: walk of window 7 unit %06h, whose upper entries share walk-cache set %0d, made %0d table reads, expected 1 (the leaf)",
                                  unit, set[pair], reads));
          end
        end
      end
      $display("cold: level-1 and level-2 entries held in both ways of walk-cache sets %0d and %0d", set[0], set[1]);
      env.write_config(REG_WINDOW_FIRST + 8'd7, 64'd0);
      env.wait_invalidations();
    endtask

    task automatic cold_start();
      leaf_t  touched [$];
      leaf_t  leaf;
      leaf_t  fresh [$];
      leaf_t  hot [$];
      int     walks;
      int     levels_seen [4];
      int     serials [$];
      int     leaf_reads;
      int     hit_serials [$];
      bit     walks_running;

      start();
      env.responder.latency_min  = 10;
      env.responder.latency_max  = 10;
      env.responder.out_of_order = 0;
      env.configure(4);
      foreach (root_cached[w]) begin
        root_cached[w] = 0;
      end

      // Walks one at a time, leaves at levels 1, 2 and 3
      walks = 0;
      levels_seen = '{0, 0, 0, 0};
      for (int w = 0; w < 4; w++) begin
        for (int level = 1; level <= 3; level++) begin
          foreach (env.builder.leaves[i]) begin
            leaf = env.builder.leaves[i];
            if (leaf.window == 4'(w) && leaf.level == level) begin
              serial_walk(leaf, walks);
              touched.push_back(leaf);
              levels_seen[level]++;
              break;
            end
          end
        end
      end
      distinct_leaves(6, fresh, touched);
      foreach (fresh[i]) begin
        serial_walk(fresh[i], walks);
        touched.push_back(fresh[i]);
      end
      fresh.delete();
      for (int level = 1; level <= 3; level++) begin
        if (levels_seen[level] == 0) begin
          bench_error($sformatf("cold: no leaf at level %0d was walked", level));
        end
      end
      $display("cold: %0d walks checked read by read (levels 1/2/3: %0d/%0d/%0d)", walks, levels_seen[1],
               levels_seen[2], levels_seen[3]);
      walk_cache_ways();

      // Several misses to one range
      distinct_leaves(1, fresh, touched);
      env.responder.clear_counts();
      for (int i = 0; i < 6; i++) begin
        serials.push_back(env.send_leaf(fresh[0]));
      end
      foreach (serials[i]) begin
        env.wait_serial(serials[i]);
      end
      leaf_reads = env.responder.read_count.exists(fresh[0].address) ? env.responder.read_count[fresh[0].address] : 0;
      if (leaf_reads < 1 || leaf_reads > 6) begin
        bench_error($sformatf("cold: six misses to one range read its leaf %0d times", leaf_reads));
      end
      touched.push_back(fresh[0]);

      // Hits flowing while walks wait on slow table reads
      env.responder.latency_min = 250;
      env.responder.latency_max = 300;
      fresh.delete();
      distinct_leaves(12, fresh, touched);
      foreach (fresh[i]) begin
        void'(env.send_leaf(fresh[i]));
      end
      env.wait_cycles(20);
      hot = touched;
      for (int i = 0; i < 300; i++) begin
        leaf = hot[env.random.below(hot.size())];
        hit_serials.push_back(env.requests.push(leaf.window, env.builder.address_in(leaf), env.random.chance(30), FLAG_HIT));
      end
      foreach (hit_serials[i]) begin
        env.wait_serial(hit_serials[i]);
      end
      walks_running = env.responder.outstanding() > 0;
      if (!walks_running) begin
        bench_error("cold: the walks ended before the hits behind them, so hits did not flow during walks");
      end
      $display("cold: %0d hits answered in %0d cycles each while %0d table reads were outstanding", hit_serials.size(),
               HIT_LATENCY, env.responder.outstanding());
      env.drain();

      // Streaming misses over many ranges, hits among them
      env.responder.latency_min  = 5;
      env.responder.latency_max  = 40;
      env.responder.out_of_order = 1;
      env.requests.gap_percent   = 30;
      for (int i = 0; i < 600; i++) begin
        void'(random_request());
      end
      env.drain();
      $display("cold: %0d requests answered, faults 0..6: %0d %0d %0d %0d %0d %0d %0d", env.requests.answered_count,
               env.requests.fault_count[0], env.requests.fault_count[1], env.requests.fault_count[2],
               env.requests.fault_count[3], env.requests.fault_count[4], env.requests.fault_count[5],
               env.requests.fault_count[6]);
    endtask

    // ========================================================================
    // Back-pressure on both ports
    // ========================================================================

    task automatic back_pressure();
      longint answered;
      leaf_t  hot [$];
      leaf_t  none [$];

      // Dense trees over six windows, so that every range-cache entry and both walk-cache ways are used
      start();
      env.builder.fanout       = '{0, 8, 6, 3};
      env.builder.leaf_percent = '{0, 25, 40, 100};
      env.configure(6);
      distinct_leaves(80, hot, none);

      // A few leaves whose reads fail, set before anything is cached
      for (int i = 0; i < 4; i++) begin
        env.history.newest().read_error[env.builder.leaves[env.random.below(env.builder.leaves.size())].address] = 1;
      end
      env.responder.ready_percent     = 45;
      env.responder.latency_min       = 1;
      env.responder.latency_max       = 60;
      env.responder.out_of_order      = 1;
      env.requests.resp_ready_percent = 50;
      env.requests.gap_percent        = 40;
      for (int i = 0; i < 2500; i++) begin
        if (env.random.chance(60)) begin
          void'(env.send_leaf(hot[env.random.below(hot.size())], env.random.chance(5)));
        end else begin
          void'(random_request());
        end
      end
      env.drain();
      $display("backpressure: %0d leaves in six windows", env.builder.leaves.size());
      $display("backpressure: %0d requests answered with %0d table reads (%0d failed), longest latency %0d cycles",
               env.requests.answered_count, env.responder.total_reads, env.responder.total_errors,
               env.requests.latency_max);
      env.expect_register(REG_TBL_ERR_COUNT, 64'(env.responder.total_errors), "backpressure: table read errors");

      // Table responses to idle walkers
      env.quiesce();
      answered = env.requests.answered_count;
      for (int id = 0; id < 8; id++) begin
        env.responder.inject(3'(id), leaf_entry(1'b1, 1'b1, 24'(env.random.next()), 24'd1, 8'(id)), 1'(id % 2));
      end
      env.wait_cycles(300);
      if (env.requests.answered_count != answered) begin
        bench_error("backpressure: a table response sent to an idle walker produced a response");
      end
      env.expect_register(REG_TBL_ERR_COUNT, 64'(env.responder.total_errors), "backpressure: responses to idle walkers");

      // Traffic after the dropped responses
      env.requests.resp_ready_percent = 70;
      for (int i = 0; i < 300; i++) begin
        void'(random_request());
      end
      env.drain();
    endtask

    // ========================================================================
    // Fills and invalidations among back-to-back hits
    // ========================================================================

    task automatic fills_and_invalidations();
      leaf_t  hot [$];
      leaf_t  cold [$];
      leaf_t  none [$];
      leaf_t  leaf;
      int     count;
      int     invalidations;

      start();
      env.responder.latency_min = 8;
      env.responder.latency_max = 20;
      env.configure(4);
      env.tracker.enabled = 1;

      distinct_leaves(16, hot, none);
      distinct_leaves(8, cold, hot);
      foreach (hot[i]) begin
        void'(env.send_leaf(hot[i]));
      end
      env.drain();

      // Stream: mostly hits, some misses that end in fills, invalidations over the ring
      env.requests.clear_statistics();
      count = 5000;
      for (int i = 0; i < count; i++) begin
        leaf = env.random.chance(93) ? hot[env.random.below(hot.size())] : cold[env.random.below(cold.size())];
        void'(env.send_leaf(leaf));
      end
      invalidations = 0;
      while (env.requests.queue.size() > 200) begin
        leaf = env.random.chance(75) ? cold[env.random.below(cold.size())] : hot[env.random.below(hot.size())];
        env.invalidate(1'b0, leaf.window, leaf.region_base, region_limit(leaf));
        env.wait_invalidations();
        invalidations++;
      end
      env.drain();
      $display("fill_inval: %0d requests, %0d hits checked at %0d cycles, %0d invalidations, longest hit %0d cycles",
               env.requests.answered_count, env.requests.exact_hits, HIT_LATENCY, invalidations,
               env.requests.hit_latency_max);
      if (env.requests.exact_hits < count / 2) begin
        bench_error($sformatf("fill_inval: only %0d hits were known to hit", env.requests.exact_hits));
      end

      fill_behind_invalidation(cold[0], hot);
    endtask

    // INV_START of the range named in INV_WINDOW/BASE/LIMIT, tracked but not yet sent
    function invalidation_t note_start(leaf_t target);
      invalidation_t invalidation;
      env.registers.write(REG_INV_START, '0);
      invalidation.all_windows = 0;
      invalidation.window      = target.window;
      invalidation.base        = target.region_base;
      invalidation.limit       = region_limit(target);
      invalidation.number        = env.registers.invalidations_started;
      invalidation.version       = env.history.newest_version();
      invalidation.started_cycle = -1;
      env.pending.push_back(invalidation);
      env.tracker.started(invalidation);
      return invalidation;
    endfunction

    // Cycles from the header of an INV_START frame to the grant of its
    // invalidation, seen as the req_ready gap it leaves among back-to-back hits
    task automatic measure_invalidation_grant(leaf_t target, leaf_t hot [$], output int low, output int high);
      ring_frame frame;
      longint    blocked;
      low  = 1000;
      high = -1;
      for (int n = 0; n < 3; n++) begin
        for (int i = 0; i < 250; i++) begin
          void'(env.send_leaf(hot[env.random.below(hot.size())]));
        end
        void'(note_start(target));
        env.lock_ring();
        env.wait_ring_cycles(8);
        env.wait_cycles(3 * n);
        frame = env.ring.send_access(1, 1'b1, REG_INV_START, env.random.next());
        env.wait_frame(frame);
        env.unlock_ring();
        if (!frame.returned || frame.back[0][10]) begin
          bench_error("fill_inval: INV_START frame refused with the crossing idle");
        end
        env.wait_invalidations();
        env.drain();
        blocked = env.requests.double_block_after(frame.header_cycle);
        if (blocked < 0) begin
          bench_error("fill_inval: no req_ready gap of an invalidation grant seen");
          continue;
        end
        low  = int'(blocked - 2 - frame.header_cycle) < low ? int'(blocked - 2 - frame.header_cycle) : low;
        high = int'(blocked - 2 - frame.header_cycle) > high ? int'(blocked - 2 - frame.header_cycle) : high;
      end
    endtask

    // Cycles from a leaf response to the grant of the fill it leads to
    task automatic measure_fill_grant(leaf_t target, leaf_t hot [$], output int delay);
      int     serial;
      longint released;
      longint blocked;
      delay = -1;
      void'(note_start(target));
      env.write_register(REG_INV_START, env.random.next());
      env.wait_invalidations();
      env.responder.hold[target.address] = 1;
      serial = env.requests.push(target.window, env.builder.address_in(target), 1'b0);
      while (env.responder.held_reads(target.address) == 0) begin
        env.wait_cycles(1);
      end
      for (int i = 0; i < 150; i++) begin
        void'(env.send_leaf(hot[env.random.below(hot.size())]));
      end
      env.wait_cycles(20);
      released = env.cycle + 1;
      env.responder.let_go(target.address, released);
      env.wait_serial(serial);
      env.drain();
      blocked = env.requests.double_block_after(released);
      if (blocked < 0) begin
        bench_error("fill_inval: no req_ready gap of a fill grant seen");
        return;
      end
      delay = int'(blocked - 2 - released);
    endtask

    // A walk holding an old leaf asks for its fill around the grant of an
    // invalidation of that range; after completion only the new leaf may answer
    task automatic fill_behind_invalidation(leaf_t target, leaf_t hot [$]);
      table_image image;
      ring_frame  frame;
      int         serial;
      int         offset;
      bit [63:0]  entry;
      longint     release_cycle;
      int         attempts;
      int         grant_low;
      int         grant_high;
      int         fill_delay;

      env.quiesce();
      env.write_register(REG_INV_WINDOW, {59'd0, 1'b0, target.window});
      env.registers.write(REG_INV_WINDOW, {59'd0, 1'b0, target.window});
      env.write_register(REG_INV_BASE, 64'(target.region_base));
      env.registers.write(REG_INV_BASE, 64'(target.region_base));
      env.write_register(REG_INV_LIMIT, 64'(region_limit(target)));
      env.registers.write(REG_INV_LIMIT, 64'(region_limit(target)));

      // Aim: the fill asked for from a few cycles before to a few after the invalidation's grant
      measure_invalidation_grant(target, hot, grant_low, grant_high);
      measure_fill_grant(target, hot, fill_delay);
      $display("fill_inval: invalidation granted %0d..%0d cycles after the INV_START header, fill granted %0d cycles after its leaf response",
               grant_low, grant_high, fill_delay);

      attempts = 0;
      for (int step = -8; step <= 8; step++) begin
        offset = grant_low - fill_delay + step;

        // Range out of the cache, then a walk stopped at its leaf read
        void'(note_start(target));
        env.write_register(REG_INV_START, env.random.next());
        env.wait_invalidations();
        env.responder.hold[target.address] = 1;
        serial = env.requests.push(target.window, env.builder.address_in(target), 1'b0);
        while (env.responder.held_reads(target.address) == 0) begin
          env.wait_cycles(1);
        end

        // New leaf in memory, hits running beside
        image = env.history.change();
        entry = image.read(target.address);
        entry[55:32] = entry[55:32] + 24'h1111;
        entry[7:0]   = entry[7:0] + 8'd1;
        image.write(target.address, entry);
        for (int i = 0; i < 200; i++) begin
          void'(env.send_leaf(hot[env.random.below(hot.size())]));
        end

        // INV_START, with the old leaf let go a set time after its header
        void'(note_start(target));
        env.lock_ring();
        env.wait_ring_cycles(8);
        frame = env.ring.send_access(1, 1'b1, REG_INV_START, env.random.next());
        while (frame.header_cycle < 0) begin
          env.wait_cycles(1);
        end
        release_cycle = frame.header_cycle + offset;
        while (env.cycle + 1 < release_cycle) begin
          env.wait_cycles(1);
        end
        env.responder.let_go(target.address, env.cycle + 1);
        env.wait_frame(frame);
        env.unlock_ring();
        if (!frame.returned || frame.back[0][10]) begin
          bench_error($sformatf("fill_inval: INV_START frame at offset %0d was not accepted", offset));
        end
        env.wait_invalidations();
        env.wait_serial(serial);

        // Only the new leaf may answer now, from the range cache or a new walk
        for (int i = 0; i < 3; i++) begin
          serial = env.requests.push(target.window, env.builder.address_in(target), 1'b0);
          env.wait_serial(serial);
        end
        env.drain();
        attempts++;
      end
      $display("fill_inval: fill behind an invalidation tried at %0d leaf release times, %0d..%0d cycles after the INV_START header",
               attempts, grant_low - fill_delay - 8, grant_low - fill_delay + 8);
    endtask

    // ========================================================================
    // Table rewritten and invalidated during walks
    // ========================================================================

    // Entries below a replaced pointer or root are no longer reachable
    function void forget_leaves(bit [3:0] window, bit [23:0] base, bit [23:0] limit);
      for (int i = env.builder.leaves.size() - 1; i >= 0; i--) begin
        if (env.builder.leaves[i].window == window && env.builder.leaves[i].region_base >= base &&
            env.builder.leaves[i].region_base <= limit) begin
          env.builder.leaves.delete(i);
        end
      end
      for (int i = env.builder.pointers.size() - 1; i >= 0; i--) begin
        if (env.builder.pointers[i].window == window && env.builder.pointers[i].region_base >= base &&
            env.builder.pointers[i].region_base <= limit) begin
          env.builder.pointers.delete(i);
        end
      end
    endfunction

    task automatic rewrite_leaves();
      table_image image;
      leaf_t      leaf;
      bit [23:0]  base;
      bit [23:0]  limit;
      bit [24:0]  length;
      int         count;
      bit [3:0]   window;

      image  = env.history.change();
      window = 4'(env.random.below(4));
      base   = '1;
      limit  = '0;
      count  = 0;
      foreach (env.builder.leaves[i]) begin
        leaf = env.builder.leaves[i];
        if (leaf.window == window && count < 3 && env.random.chance(40)) begin
          image.write(leaf.address, env.builder.random_leaf(leaf.remaining, length));
          env.builder.leaves[i].length = length;
          base  = (leaf.region_base < base) ? leaf.region_base : base;
          limit = (region_limit(leaf) > limit) ? region_limit(leaf) : limit;
          count++;
        end
      end
      if (count == 0) begin
        base  = '0;
        limit = '1;
      end
      env.invalidate(1'b0, window, base, limit);
    endtask

    task automatic swap_subtree();
      table_image image;
      pointer_t   pointer;
      bit [51:0]  table_byte;
      int         width;

      image   = env.history.change();
      pointer = env.builder.pointers[env.random.below(env.builder.pointers.size())];
      forget_leaves(pointer.window, pointer.region_base,
                    24'(25'(pointer.region_base) + (25'd1 << pointer.remaining) - 25'd1));
      width      = env.builder.widths[pointer.window][pointer.level + 1];
      table_byte = env.builder.allocate(width);
      pointer.table_byte = table_byte;
      pointer.width      = width;
      env.builder.pointers.push_back(pointer);
      env.builder.grow(image, pointer.window, pointer.level + 1, table_byte, width, pointer.remaining,
                       24'(pointer.region_base >> pointer.remaining));
      image.write(pointer.address, pointer_entry(table_byte, width));
      env.invalidate(1'b0, pointer.window, pointer.region_base,
                     24'(25'(pointer.region_base) + (25'd1 << pointer.remaining) - 25'd1));
    endtask

    // Root entries are read from the table base for every window whose root is flushed;
    // the reads are held and let go at a set time after the frame that moves the base
    task automatic base_move_during_root_reads(int offset, bit [51:0] new_base_byte);
      table_image image;
      ring_frame  frame;
      int         serials [$];
      entry_address_t roots [$];
      longint     release_cycle;
      invalidation_t invalidation;
      bit [51:0]  old_base_byte;

      old_base_byte = {env.registers.table_base[51:3], 3'd0};

      // Flush every root, then hold the root reads that follow
      env.write_config(REG_TABLE_BASE, 64'(old_base_byte));
      env.wait_invalidations();
      for (int w = 0; w < 4; w++) begin
        roots.push_back(env.history.newest().root_address(4'(w)));
        env.responder.hold[roots[w]] = 1;
      end
      for (int w = 0; w < 4; w++) begin
        serials.push_back(env.send_leaf(env.builder.pick_leaf(4'(w))));
      end
      for (int w = 0; w < 4; w++) begin
        while (env.responder.held_reads(roots[w]) == 0 && env.requests.outcomes[serials[w]].done == 0) begin
          env.wait_cycles(1);
        end
      end

      // New root table: the same roots, window 0 on a fresh copy of its top table with new leaves
      image = env.history.change();
      for (int w = 0; w < 16; w++) begin
        image.write(table_builder::entry_of(new_base_byte, w * 5 + 2),
                    image.read(table_builder::entry_of(old_base_byte, w * 5 + 2)));
      end
      forget_leaves(4'd0, 24'd0, 24'hFF_FFFF);
      env.builder.build_window(image, 4'd0, 16'd2, 24, env.random.range(2, 5), new_base_byte);
      env.registers.write(REG_TABLE_BASE, 64'(new_base_byte));
      env.registers.apply(image);
      invalidation.all_windows = 1;
      invalidation.window      = 0;
      invalidation.base        = '0;
      invalidation.limit       = '1;
      invalidation.number        = env.registers.invalidations_started;
      invalidation.version       = env.history.newest_version();
      invalidation.started_cycle = -1;
      env.pending.push_back(invalidation);

      env.lock_ring();
      env.wait_ring_cycles(8);
      frame = env.ring.send_access(1, 1'b1, REG_TABLE_BASE, 64'(new_base_byte));
      while (frame.header_cycle < 0) begin
        env.wait_cycles(1);
      end
      release_cycle = frame.header_cycle + offset;
      while (env.cycle + 1 < release_cycle) begin
        env.wait_cycles(1);
      end
      foreach (roots[w]) begin
        env.responder.let_go(roots[w], env.cycle + 1 + w);
      end
      env.wait_frame(frame);
      env.unlock_ring();
      if (!frame.returned || frame.back[0][10]) begin
        bench_error($sformatf("rewrite: TABLE_BASE frame at offset %0d was not accepted", offset));
      end
      env.wait_invalidations();
      foreach (serials[i]) begin
        env.wait_serial(serials[i]);
      end

      // Every window answered from the new base
      for (int i = 0; i < 24; i++) begin
        void'(env.send_leaf(env.builder.pick_leaf(4'(env.random.below(4)))));
      end
      env.drain();
    endtask

    // A window register moved to another root entry while its root read is held
    task automatic window_move_during_root_read(int offset, bit [3:0] window, bit enable);
      table_image image;
      ring_frame  frame;
      int         serial;
      entry_address_t root;
      longint     release_cycle;
      invalidation_t invalidation;
      bit [15:0]  new_index;
      bit [63:0]  value;

      env.write_config(REG_WINDOW_FIRST + 8'(window), env.registers.window[window]);
      env.wait_invalidations();
      root = env.history.newest().root_address(window);
      env.responder.hold[root] = 1;
      serial = env.send_leaf(env.builder.pick_leaf(window));
      while (env.responder.held_reads(root) == 0 && !env.requests.outcomes[serial].done) begin
        env.wait_cycles(1);
      end

      // New tree at another root index
      image     = env.history.change();
      new_index = 16'(100 + env.random.below(200));
      forget_leaves(window, 24'd0, 24'hFF_FFFF);
      env.builder.build_window(image, window, new_index, 24, env.random.range(2, 5),
                               {env.registers.table_base[51:3], 3'd0});
      value = {47'd0, enable, new_index};
      env.registers.write(REG_WINDOW_FIRST + 8'(window), value);
      env.registers.apply(image);
      invalidation.all_windows = 0;
      invalidation.window      = window;
      invalidation.base        = '0;
      invalidation.limit       = '1;
      invalidation.number        = env.registers.invalidations_started;
      invalidation.version       = env.history.newest_version();
      invalidation.started_cycle = -1;
      env.pending.push_back(invalidation);

      env.lock_ring();
      env.wait_ring_cycles(8);
      frame = env.ring.send_access(1, 1'b1, REG_WINDOW_FIRST + 8'(window), value);
      while (frame.header_cycle < 0) begin
        env.wait_cycles(1);
      end
      release_cycle = frame.header_cycle + offset;
      while (env.cycle + 1 < release_cycle) begin
        env.wait_cycles(1);
      end
      env.responder.let_go(root, env.cycle + 1);
      env.wait_frame(frame);
      env.unlock_ring();
      if (!frame.returned || frame.back[0][10]) begin
        bench_error($sformatf("rewrite: WINDOW frame at offset %0d was not accepted", offset));
      end
      env.wait_invalidations();
      env.wait_serial(serial);
      for (int i = 0; i < 12; i++) begin
        void'(env.send_leaf(env.builder.pick_leaf(window)));
      end
      env.drain();
    endtask

    // The root entry in memory moves to a new top table that differs in one
    // leaf; an invalidation naming the window (or all windows) must flush the
    // cached root so that the new tree is walked
    task automatic root_flush_on_invalidation(bit all_windows);
      table_image image;
      bit [63:0]  root;
      bit [51:0]  old_top;
      bit [51:0]  new_top;
      int         width;
      leaf_t      targets [$];
      leaf_t      leaf;
      bit [63:0]  entry;
      bit [23:0]  base;
      bit [23:0]  limit;
      int         serial;
      int         windows;

      windows = all_windows ? 2 : 1;
      for (int w = 0; w < windows; w++) begin
        targets.push_back(env.builder.pick_leaf(4'(w + (all_windows ? 1 : 0)), 1));
      end

      // Roots cached
      foreach (targets[i]) begin
        serial = env.send_leaf(targets[i]);
        env.wait_serial(serial);
      end

      image = env.history.change();
      base  = '1;
      limit = '0;
      foreach (targets[i]) begin
        leaf    = targets[i];
        root    = image.read(image.root_address(leaf.window));
        old_top = {root[51:8], 8'd0};
        width   = int'(root[4:0]);
        new_top = env.builder.allocate(width);
        for (int index = 0; index < (1 << width); index++) begin
          entry = image.read(table_builder::entry_of(old_top, index));
          if (entry != 0) begin
            image.write(table_builder::entry_of(new_top, index), entry);
          end
        end
        entry = image.read(leaf.address);
        entry[55:32] = entry[55:32] + 24'h0A0A;
        entry[7:0]   = ~entry[7:0];
        entry[60]    = 1'b1;
        image.write(table_builder::entry_of(new_top, leaf.address - table_builder::entry_of(old_top, 0)), entry);
        root[51:8] = new_top[51:8];
        image.write(image.root_address(leaf.window), root);
        base  = (leaf.region_base < base) ? leaf.region_base : base;
        limit = (region_limit(leaf) > limit) ? region_limit(leaf) : limit;
      end
      env.invalidate(all_windows, targets[0].window, base, limit);
      env.wait_invalidations();

      foreach (targets[i]) begin
        for (int n = 0; n < 3; n++) begin
          serial = env.requests.push(targets[i].window, env.builder.address_in(targets[i]), 1'b0);
          env.wait_serial(serial);
        end
      end
      env.drain();
    endtask

    // Invalidation grant delay after an INV_START header, for a harmless invalidation
    task automatic invalidation_grant_delay_task(output int delay);
      leaf_t hot [$];
      leaf_t none [$];
      leaf_t dummy;
      int    high;
      distinct_leaves(6, hot, none);
      foreach (hot[i]) begin
        void'(env.send_leaf(hot[i]));
      end
      env.drain();
      dummy             = hot[0];
      dummy.window      = 4'd15;
      dummy.region_base = 24'd0;
      dummy.remaining   = 0;
      env.write_register(REG_INV_WINDOW, 64'd15);
      env.registers.write(REG_INV_WINDOW, 64'd15);
      env.write_register(REG_INV_BASE, 64'd0);
      env.registers.write(REG_INV_BASE, 64'd0);
      env.write_register(REG_INV_LIMIT, 64'd0);
      env.registers.write(REG_INV_LIMIT, 64'd0);
      measure_invalidation_grant(dummy, hot, delay, high);
      $display("rewrite: invalidation granted %0d..%0d cycles after the header of its frame", delay, high);
    endtask

    // Bookkeeping of an INV_START, for the range the INV_ registers name, sent by hand
    function invalidation_t note_start_named();
      invalidation_t invalidation;
      env.registers.write(REG_INV_START, '0);
      invalidation.all_windows   = env.registers.inv_window[4];
      invalidation.window        = env.registers.inv_window[3:0];
      invalidation.base          = env.registers.inv_base[23:0];
      invalidation.limit         = env.registers.inv_limit[23:0];
      invalidation.number        = env.registers.invalidations_started;
      invalidation.version       = env.history.newest_version();
      invalidation.started_cycle = -1;
      env.pending.push_back(invalidation);
      env.tracker.started(invalidation);
      return invalidation;
    endfunction

    // INV_STATUS must not count the newest invalidation as complete yet
    task automatic expect_running(string reason, int polls);
      bit [63:0] status;
      for (int i = 0; i < polls; i++) begin
        env.ring_read(REG_INV_STATUS, status);
        if (status[15:8] == 8'(env.registers.invalidations_started) || !status[0]) begin
          bench_error($sformatf("rewrite: invalidation %0d reported complete (INV_STATUS %016h) while %s",
                                env.registers.invalidations_started, status, reason));
          return;
        end
      end
    endtask

    // Completion waits for responses reserved before the invalidation's entry and
    // for the table reads outstanding at that entry
    task automatic completion_waits(int grant);
      ring_frame  frame;
      int         serials [$];
      int         before_entry;
      int         old_hits;
      leaf_t      chosen [$];
      leaf_t      none [$];
      table_image image;
      bit [63:0]  entry;
      int         serial;

      env.quiesce();
      distinct_leaves(2, chosen, none);
      serial = env.send_leaf(chosen[0]);
      env.wait_serial(serial);

      // Old hits held in the response queue
      env.requests.resp_ready_percent = 0;
      for (int i = 0; i < 8; i++) begin
        void'(env.send_leaf(chosen[0], 1'b0, FLAG_RESERVED));
      end
      while (env.requests.queue.size() != 0 || env.requests.presenting) begin
        env.wait_cycles(1);
      end
      env.wait_cycles(20);
      image = env.history.change();
      entry = image.read(chosen[0].address);
      entry[55:32] = entry[55:32] ^ 24'h00_5A5A;
      image.write(chosen[0].address, entry);
      env.invalidate(1'b0, chosen[0].window, chosen[0].region_base, region_limit(chosen[0]));
      expect_running("old responses wait in the response queue", 4);
      env.requests.resp_ready_percent = 100;
      env.wait_invalidations();
      env.drain();

      // A table read outstanding at the entry, held by the responder
      env.responder.hold[chosen[1].address] = 1;
      serial = env.send_leaf(chosen[1]);
      while (env.responder.held_reads(chosen[1].address) == 0) begin
        env.wait_cycles(1);
      end
      env.invalidate(1'b0, 4'd15, 24'd0, 24'd0);
      expect_running("a table read outstanding at its entry has not returned", 4);
      env.responder.let_go(chosen[1].address, env.cycle + 1);
      env.wait_invalidations();
      env.wait_serial(serial);
      env.drain();

      // Hits still in the pipeline at the entry edge, then held from the next edge on
      serial = env.send_leaf(chosen[0]);
      env.wait_serial(serial);
      for (int i = 0; i < 300; i++) begin
        void'(env.send_leaf(chosen[0], 1'b0, FLAG_RESERVED));
      end
      env.wait_cycles(30);
      env.requests.blocked_edges.delete();
      env.requests.stall_after_gap = 1;
      env.repeat_invalidation();
      if (env.requests.stall_from < 0) begin
        bench_error("rewrite: no req_ready gap of the invalidation seen among back-to-back hits");
      end
      if (env.requests.flights.size() == 0) begin
        bench_error("rewrite: no hit was held in the pipeline at the invalidation's entry");
      end
      $display("rewrite: %0d hits accepted before the entry edge %0d held from the next edge on",
               env.requests.flights.size(), env.requests.stall_from - 1);
      expect_running("hits accepted just before its entry wait behind resp_ready", 3);
      env.requests.stall_from      = -1;
      env.requests.stall_after_gap = 0;
      env.wait_invalidations();
      env.drain();

      // Only two old hits, accepted at the grant edge g and g+1, so that they are
      // in R4 and R3 at the entry edge g+3; later hits show the grant's gap
      old_hits = 0;
      for (int attempt = 0; attempt < 4; attempt++) begin
        env.wait_cycles(30);
        env.requests.blocked_edges.delete();
        env.requests.stall_after_gap = 1;
        void'(note_start_named());
        env.lock_ring();
        env.wait_ring_cycles(8);
        frame = env.ring.send_access(1, 1'b1, REG_INV_START, env.random.next());
        while (frame.header_cycle < 0) begin
          env.wait_cycles(1);
        end
        while (env.cycle < frame.header_cycle + grant - 2 - (attempt % 2)) begin
          env.wait_cycles(1);
        end
        serials.delete();
        for (int i = 0; i < 6; i++) begin
          serials.push_back(env.send_leaf(chosen[0], 1'b0, FLAG_RESERVED));
        end
        env.wait_frame(frame);
        env.unlock_ring();
        env.started_at(env.registers.invalidations_started, frame.header_cycle);
        if (!frame.returned || frame.back[0][10]) begin
          bench_error("rewrite: INV_START frame refused with the crossing idle");
        end
        env.wait_cycles(20);
        if (env.requests.stall_from >= 0) begin
          before_entry = 0;
          foreach (serials[i]) begin
            if (env.requests.outcomes[serials[i]].accepted < env.requests.stall_from - 1) begin
              before_entry++;
            end
          end
          old_hits += before_entry;
          expect_running("hits in R3 and R4 at its entry wait behind resp_ready", 2);
        end else begin
          bench_error("rewrite: no req_ready gap of the invalidation seen");
        end
        env.requests.stall_from      = -1;
        env.requests.stall_after_gap = 0;
        env.wait_invalidations();
        env.drain();
      end
      $display("rewrite: completion held back by queued old responses, by responses in the pipeline at entry (%0d placed just before the entry edge in 4 tries) and by an outstanding table read",
               old_hits);
    endtask

    task automatic table_rewrite();
      int changes;
      int grant;

      start();
      env.responder.latency_min  = 5;
      env.responder.latency_max  = 80;
      env.responder.ready_percent = 80;
      env.configure(4);

      // Changes under random traffic
      start_traffic(0, 6, 12);
      changes = 0;
      for (int i = 0; i < 12; i++) begin
        case (env.random.below(3))
          0: rewrite_leaves();
          1: swap_subtree();
          default: env.invalidate(1'b1, 4'd0, 24'd0, 24'hFF_FFFF);
        endcase
        env.wait_invalidations();
        changes++;
      end
      stop_traffic();
      env.drain();
      $display("rewrite: %0d table changes under traffic, %0d requests answered", changes, env.requests.answered_count);

      // Base and window moves with root reads answered around the invalidation's entry
      env.responder.ready_percent = 100;
      env.responder.latency_min   = 5;
      env.responder.latency_max   = 20;
      invalidation_grant_delay_task(grant);
      for (int i = 0; i < 8; i++) begin
        base_move_during_root_reads(grant - 10 + 3 * i, (i % 2 == 0) ? 52'h0_0050_0000_0000 : ROOT_TABLE_BYTE);
      end
      for (int i = 0; i < 8; i++) begin
        window_move_during_root_read(grant - 10 + 3 * i, 4'(1 + i % 3), i != 3);
      end
      window_move_during_root_read(grant, 4'd1, 1'b1);
      $display("rewrite: TABLE_BASE and WINDOW moves with root reads answered %0d..%0d cycles after the header", grant - 10,
               grant + 11);

      // Cached root flushed by explicit invalidations
      root_flush_on_invalidation(1'b0);
      root_flush_on_invalidation(1'b1);

      // Completion rules
      completion_waits(grant);
      $display("rewrite: %0d requests answered in all", env.requests.answered_count);
    endtask

    // ========================================================================
    // Fault codes, payload errors and counters
    // ========================================================================

    task automatic faults();
      table_image image;
      bit [51:0]  top;
      bit [51:0]  level2;
      bit [51:0]  level3;
      bit [51:0]  other;
      leaf_t      none [$];
      leaf_t      chosen [$];
      int         corrected;
      int         sizes [5];
      int         widths [5];

      start();
      env.configure(2);

      // Hand-made windows
      image = env.history.change();

      // 6: tree of 12 bits
      top = env.builder.allocate(4);
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 60), root_entry(top, 12, 4));
      image.write(table_builder::entry_of(top, 0), leaf_entry(1, 1, 24'h00_1000, 24'd256, 8'h61));
      // 7: root not valid
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 61), root_entry(top, 12, 4) & ~(64'd1 << 63));
      // 8: root with bits 55:52 set
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 62), root_entry(top, 12, 4) | (64'h3 << 52));
      // 9: top width 0
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 63), root_entry(top, 12, 0));
      // 10: top width above the tree size
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 64), root_entry(top, 10, 12));
      // 12: root read fails
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 66), root_entry(top, 12, 4));
      image.read_error[table_builder::entry_of(ROOT_TABLE_BYTE, 66)] = 1;
      // 13: tree size 29 taken as 24
      other = env.builder.allocate(8);
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 67), root_entry(other, 29, 8));
      image.write(table_builder::entry_of(other, 255), leaf_entry(1, 1, 24'h00_2000, 24'h01_0000, 8'h6D));
      // 14: tree size 31 taken as 24, top width 25 above it
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 68), root_entry(other, 31, 25));

      // 11: structure faults below a top table of 16 entries (20 bits left)
      top    = env.builder.allocate(4);
      level2 = env.builder.allocate(4);
      level3 = env.builder.allocate(4);
      other  = env.builder.allocate(8);
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 65), root_entry(top, 24, 4));
      image.write(table_builder::entry_of(top, 0), 64'h7FFF_0000_1234_5678);
      image.write(table_builder::entry_of(top, 1), pointer_entry(level2, 0));
      image.write(table_builder::entry_of(top, 2), pointer_entry(level2, 21));
      image.write(table_builder::entry_of(top, 3), pointer_entry(level2, 4));
      image.write(table_builder::entry_of(level2, 0), pointer_entry(level3, 4));
      image.write(table_builder::entry_of(level3, 0), pointer_entry(level3, 4));
      image.write(table_builder::entry_of(level3, 1), leaf_entry(1, 1, 24'h03_0000, 24'd4096, 8'h31));
      image.write(table_builder::entry_of(top, 4), leaf_entry(1, 1, 24'h04_0000, 24'd0, 8'h41));
      image.write(table_builder::entry_of(top, 5), leaf_entry(1, 1, 24'h05_0000, 24'h10_0001, 8'h51));
      image.write(table_builder::entry_of(top, 6), leaf_entry(1, 1, 24'h06_0000, 24'd100, 8'h61));
      image.write(table_builder::entry_of(top, 7), leaf_entry(1, 0, 24'h07_0000, 24'h10_0000, 8'h71));
      image.write(table_builder::entry_of(top, 8), leaf_entry(0, 1, 24'h08_0000, 24'h10_0000, 8'h81));
      image.write(table_builder::entry_of(top, 9), pointer_entry(other, 8));
      image.write(table_builder::entry_of(other, 5), leaf_entry(1, 1, 24'h09_0000, 24'd4096, 8'h95));
      image.read_error[table_builder::entry_of(other, 5)] = 1;
      image.write(table_builder::entry_of(other, 6), leaf_entry(1, 1, 24'h09_1000, 24'd4096, 8'h96));
      image.write(table_builder::entry_of(top, 10), pointer_entry(other, 8));
      image.read_error[table_builder::entry_of(top, 10)] = 1;
      image.write(table_builder::entry_of(top, 11), leaf_entry(1, 1, 24'h0B_0000, 24'h10_0000, 8'hB1));
      level2 = env.builder.allocate(20);
      image.write(table_builder::entry_of(top, 12), pointer_entry(level2, 20));
      image.write(table_builder::entry_of(level2, 7), leaf_entry(1, 1, 24'h0C_0007, 24'd1, 8'hC7));
      image.write(table_builder::entry_of(level2, 8), leaf_entry(1, 1, 24'h0C_0008, 24'd2, 8'hC8));

      env.write_config(REG_WINDOW_FIRST + 8'd5, {47'd0, 1'b0, 16'd65});
      env.write_config(REG_WINDOW_FIRST + 8'd6, {47'd0, 1'b1, 16'd60});
      env.write_config(REG_WINDOW_FIRST + 8'd7, {47'd0, 1'b1, 16'd61});
      env.write_config(REG_WINDOW_FIRST + 8'd8, {47'd0, 1'b1, 16'd62});
      env.write_config(REG_WINDOW_FIRST + 8'd9, {47'd0, 1'b1, 16'd63});
      env.write_config(REG_WINDOW_FIRST + 8'd10, {47'd0, 1'b1, 16'd64});
      env.write_config(REG_WINDOW_FIRST + 8'd11, {47'd0, 1'b1, 16'd65});
      env.write_config(REG_WINDOW_FIRST + 8'd12, {47'd0, 1'b1, 16'd66});
      env.write_config(REG_WINDOW_FIRST + 8'd13, {47'd0, 1'b1, 16'd67});
      env.write_config(REG_WINDOW_FIRST + 8'd14, {47'd0, 1'b1, 16'd68});
      env.wait_invalidations();

      // Fault 1
      expect_fault(4'd5, {24'h00_0010, 22'h1}, 1'b0, FAULT_DISABLED, "window disabled");
      expect_fault(4'd15, {24'h12_3456, 22'h2}, 1'b1, FAULT_DISABLED, "window never written");

      // Fault 2
      expect_fault(4'd6, {24'h00_0020, 22'h3}, 1'b0, FAULT_NONE, "inside a 12-bit tree");
      expect_fault(4'd6, {24'h00_1000, 22'h3}, 1'b0, FAULT_SIZE, "just above a 12-bit tree");
      expect_fault(4'd6, {24'hFF_FFFF, 22'h3}, 1'b1, FAULT_SIZE, "top of the unit space");

      // Faults 2 and 3 from roots with a top width above the tree size
      sizes  = '{1, 3, 8, 16, 23};
      widths = '{2, 4, 31, 17, 24};
      foreach (sizes[i]) begin
        wide_root(4'd2, 16'(70 + i), sizes[i], widths[i], i % 2 == 1);
      end

      // Fault 3 from the root
      expect_fault(4'd7, {24'h00_0020, 22'h4}, 1'b0, FAULT_NO_XLATE, "root not valid");
      expect_fault(4'd8, {24'h00_0020, 22'h4}, 1'b0, FAULT_NO_XLATE, "root base bits 55:52 set");
      expect_fault(4'd9, {24'h00_0020, 22'h4}, 1'b0, FAULT_NO_XLATE, "top width 0");
      expect_fault(4'd10, {24'h00_0020, 22'h4}, 1'b0, FAULT_NO_XLATE, "top width above tree size");
      expect_fault(4'd14, {24'h00_0020, 22'h4}, 1'b0, FAULT_NO_XLATE, "top width above tree size 31");
      expect_fault(4'd13, {24'hFF_FFFF, 22'h5}, 1'b0, FAULT_NONE, "tree size 29 taken as 24");

      // Fault 3 below the root
      expect_fault(4'd11, {24'h00_1234, 22'h6}, 1'b0, FAULT_NO_XLATE, "level-1 entry not valid");
      expect_fault(4'd11, {24'h10_0000, 22'h6}, 1'b0, FAULT_NO_XLATE, "next width 0");
      expect_fault(4'd11, {24'h20_0000, 22'h6}, 1'b0, FAULT_NO_XLATE, "next width above remaining bits");
      expect_fault(4'd11, {24'h30_0000, 22'h6}, 1'b0, FAULT_NO_XLATE, "pointer at level 3");
      expect_fault(4'd11, {24'h30_1ABC, 22'h6}, 1'b0, FAULT_NONE, "leaf at level 3");
      expect_fault(4'd11, {24'h40_0000, 22'h6}, 1'b0, FAULT_NO_XLATE, "leaf length 0");
      expect_fault(4'd11, {24'h50_0000, 22'h6}, 1'b0, FAULT_NO_XLATE, "leaf length above its region");
      expect_fault(4'd11, {24'hC0_0007, 22'h6}, 1'b0, FAULT_NONE, "leaf of one unit");
      expect_fault(4'd11, {24'hC0_0008, 22'h6}, 1'b0, FAULT_NO_XLATE, "leaf length 2 in a region of one unit");

      // Request beyond the leaf's length: fault 3, and nothing filled
      expect_fault(4'd11, {24'h60_0064, 22'h7}, 1'b0, FAULT_NO_XLATE, "first unit past the length");
      expect_fault(4'd11, {24'h60_0064, 22'h8}, 1'b0, FAULT_NO_XLATE, "first unit past the length, again");
      expect_fault(4'd11, {24'h6F_FFFF, 22'h7}, 1'b0, FAULT_NO_XLATE, "end of the leaf's region");
      expect_fault(4'd11, {24'h60_0063, 22'h7}, 1'b0, FAULT_NONE, "last unit of the length");
      expect_fault(4'd11, {24'h60_0064, 22'h9}, 1'b0, FAULT_NO_XLATE, "past the length after a fill");
      expect_fault(4'd11, {24'h60_00A0, 22'h9}, 1'b1, FAULT_NO_XLATE, "past the length after a fill, write");
      expect_fault(4'd11, {24'hBF_FFFF, 22'h9}, 1'b0, FAULT_NONE, "last unit of a full region");

      // Fault 4, from the walk and from the hit
      expect_fault(4'd11, {24'h70_0001, 22'hA}, 1'b1, FAULT_PERM, "write without W, walk");
      expect_fault(4'd11, {24'h70_0002, 22'hA}, 1'b1, FAULT_PERM, "write without W, hit", FLAG_HIT);
      expect_fault(4'd11, {24'h70_0003, 22'hA}, 1'b0, FAULT_NONE, "read with R, hit", FLAG_HIT);
      expect_fault(4'd11, {24'h80_0001, 22'hB}, 1'b0, FAULT_PERM, "read without R, walk");
      expect_fault(4'd11, {24'h80_0002, 22'hB}, 1'b1, FAULT_NONE, "write with W, hit", FLAG_HIT);
      expect_fault(4'd11, {24'h80_0003, 22'hB}, 1'b0, FAULT_PERM, "read without R, hit", FLAG_HIT);

      // Fault 5
      expect_fault(4'd11, {24'h90_5000, 22'hC}, 1'b0, FAULT_TABLE, "leaf read fails");
      expect_fault(4'd11, {24'h90_5001, 22'hC}, 1'b0, FAULT_TABLE, "leaf read fails again");
      expect_fault(4'd11, {24'h90_6000, 22'hC}, 1'b0, FAULT_NONE, "neighbour leaf reads");
      expect_fault(4'd11, {24'hA0_0000, 22'hC}, 1'b0, FAULT_TABLE, "pointer read fails");
      expect_fault(4'd12, {24'h00_0000, 22'hC}, 1'b0, FAULT_TABLE, "root read fails");
      expect_fault(4'd12, {24'h00_0001, 22'hC}, 1'b1, FAULT_TABLE, "root read fails again");
      env.registers.tbl_err_count = 32'(env.responder.total_errors);

      // Payload errors through ERR_INJECT
      distinct_leaves(2, chosen, none);
      corrected = 0;
      env.write_register(REG_ERR_INJECT, 64'h1);
      env.registers.write(REG_ERR_INJECT, 64'h1);
      env.expect_register(REG_ERR_INJECT, 64'h1, "faults: single-bit injection armed");
      payload_error(chosen[0], 2'b01, corrected);
      env.write_register(REG_ERR_INJECT, 64'h2);
      env.registers.write(REG_ERR_INJECT, 64'h2);
      env.expect_register(REG_ERR_INJECT, 64'h2, "faults: double-bit injection armed");
      payload_error(chosen[1], 2'b10, corrected);

      // Counters
      env.registers.corr_count   = 32'(corrected);
      env.registers.uncorr_count = 32'(env.requests.fault_count[FAULT_PAYLOAD]);
      env.expect_register(REG_CORR_COUNT, 64'(corrected), "faults: corrected payload errors");
      env.expect_register(REG_UNCORR_COUNT, 64'(env.requests.fault_count[FAULT_PAYLOAD]), "faults: uncorrectable payload errors");
      env.expect_register(REG_TBL_ERR_COUNT, 64'(env.responder.total_errors), "faults: table read errors");
      for (int code = 1; code <= 6; code++) begin
        if (env.requests.fault_count[code] == 0) begin
          bench_error($sformatf("faults: no response carried fault %0d", code));
        end
      end
      $display("faults: responses with faults 0..6: %0d %0d %0d %0d %0d %0d %0d; table errors %0d, corrected %0d",
               env.requests.fault_count[0], env.requests.fault_count[1], env.requests.fault_count[2],
               env.requests.fault_count[3], env.requests.fault_count[4], env.requests.fault_count[5],
               env.requests.fault_count[6], env.responder.total_errors, corrected);
      read_all_registers("faults: registers at the end");
    endtask

    // A root with m > s passes the root checks and is cached, so the size
    // check gives fault 2 and level 1 gives fault 3, all from one root read
    task automatic wide_root(bit [3:0] window, bit [15:0] root_index, int size, int width, bit below_first);
      table_image     image;
      entry_address_t root;
      bit [23:0]      lowest_above;
      bit [23:0]      above;
      bit [23:0]      below;
      string          name;
      int             reads;

      image = env.history.change();
      root  = table_builder::entry_of(ROOT_TABLE_BYTE, root_index);
      image.write(root, root_entry(env.builder.allocate(4), size, width));
      env.write_config(REG_WINDOW_FIRST + 8'(window), {47'd0, 1'b1, root_index});
      env.wait_invalidations();

      lowest_above = 24'd1 << size;
      above        = 24'(env.random.next()) | lowest_above;
      below        = 24'(env.random.below(longint'(1) << size));
      name         = $sformatf("tree size %0d, top width %0d", size, width);
      if (below_first) begin
        expect_fault(window, {below, 22'(env.random.next())}, 1'b1, FAULT_NO_XLATE, {name, ", below the tree size"});
      end
      expect_fault(window, {lowest_above, 22'(env.random.next())}, 1'b0, FAULT_SIZE, {name, ", lowest unit above"});
      expect_fault(window, {above, 22'(env.random.next())}, 1'b1, FAULT_SIZE, {name, ", above, root cached"});
      if (!below_first) begin
        expect_fault(window, {below, 22'(env.random.next())}, 1'b0, FAULT_NO_XLATE,
                     {name, ", below the tree size, root cached"});
      end

      reads = env.responder.read_count.exists(root) ? env.responder.read_count[root] : 0;
      if (reads != 1) begin
        bench_error($sformatf("faults: root with tree size %0d and top width %0d read %0d times for three walks, once expected",
                              size, width, reads));
      end
    endtask

    // Fill with an injected error, then hits that see it
    task automatic payload_error(leaf_t leaf, bit [1:0] inject, ref int corrected);
      bit [45:0]    address;
      translation_t result;
      walk_step_t   steps [$];
      response_t    expected;
      code_status_t status;
      int           serial;
      bit           write;
      int           last;

      address = env.builder.address_in(leaf);
      serial  = env.requests.push(leaf.window, address, 1'b0);
      env.wait_serial(serial);
      env.registers.err_inject = '0;
      env.expect_register(REG_ERR_INJECT, 64'h0, "faults: injection consumed by the fill");

      for (int n = 0; n < 2; n++) begin
        address  = env.builder.address_in(leaf);
        write    = env.random.chance(30);
        result   = translate(env.history.newest(), leaf.window, address, write, steps);
        expected = injected_hit(result.payload, result.fill_base, address, write, inject, status);
        serial   = env.requests.push_expecting(leaf.window, address, write, expected);
        last = env.requests.queue.size() - 1;
        env.requests.queue[last].flags = env.requests.queue[last].flags | FLAG_HIT;
        env.wait_serial(serial);
        if (status == CODE_CORRECTED) begin
          corrected++;
        end
        if (status == CODE_UNCORRECTABLE) begin
          break;
        end
      end

      // The uncorrectable entry is dropped, so the range is walked and filled again
      if (inject[1]) begin
        env.wait_cycles(40);
        serial = env.requests.push(leaf.window, env.builder.address_in(leaf), 1'b0);
        env.wait_serial(serial);
        if (env.requests.outcomes[serial].answered - env.requests.outcomes[serial].accepted <= HIT_LATENCY) begin
          bench_error("faults: range with an uncorrectable payload still hit after the error");
        end
        serial = env.requests.push(leaf.window, env.builder.address_in(leaf), 1'b0, FLAG_HIT);
        env.wait_serial(serial);
      end
    endtask

    // ========================================================================
    // Core reset alone
    // ========================================================================

    // rst_n low for `length` edges; returns the fall and rise edges
    task automatic pulse_core_reset(int length);
      env.core_reset_n = 0;
      env.wait_cycles(length);
      env.core_reset_n = 1;
      env.wait_cycles(1);
    endtask

    // Port registers at the exact edges around a reset, from an idle core
    task automatic reset_edges(int length);
      longint k;
      longint j;
      int     serial;
      bit     expect_high;

      env.quiesce();
      if (!env.last_outputs.req_ready || !env.last_outputs.tbl_resp_ready) begin
        bench_error("core_reset: idle core without req_ready and tbl_resp_ready");
      end
      env.core_reset_n = 0;
      env.wait_cycles(1);
      k = env.reset_fall_edge;
      serial = -1;
      while (env.core_reset_n == 0 || env.cycle < env.reset_rise_edge + 6) begin
        if (env.cycle == k + 3) begin
          serial = env.requests.push(4'd0, 46'(env.random.next()), 1'b0);
        end
        if (env.core_reset_n == 0 && env.cycle >= k + length - 2) begin
          env.core_reset_n = 1;
        end
        env.wait_cycles(1);
        j = (env.reset_rise_edge > k) ? env.reset_rise_edge : 64'h7FFF_FFFF;
        expect_high = env.cycle < k + 2 || env.cycle >= j + 3;
        if (env.last_outputs.req_ready != expect_high || env.last_outputs.tbl_resp_ready != expect_high) begin
          bench_error($sformatf("core_reset: rst_n low at edge %0d, high at edge %0d: after edge %0d req_ready %0d tbl_resp_ready %0d, expected %0d",
                                k, j, env.cycle, env.last_outputs.req_ready, env.last_outputs.tbl_resp_ready, expect_high));
        end
      end
      env.wait_serial(serial);
      if (env.requests.outcomes[serial].accepted != env.reset_rise_edge + 4) begin
        bench_error($sformatf("core_reset: request waiting through the reset accepted at edge %0d, first allowed edge %0d",
                              env.requests.outcomes[serial].accepted, env.reset_rise_edge + 4));
      end
      $display("core_reset: rst_n sampled low at edge %0d for %0d edges, ports low after edges %0d..%0d, request accepted at edge %0d",
               k, length, k + 2, env.reset_rise_edge + 2, env.requests.outcomes[serial].accepted);
    endtask

    // resp_valid and tbl_req_valid held high by back-pressure must drop after edge k+2
    task automatic reset_with_held_ports();
      longint start;
      env.requests.resp_ready_percent = 0;
      env.responder.ready_percent     = 0;
      for (int i = 0; i < 12; i++) begin
        void'(random_request());
      end
      start = env.cycle;
      while (!(env.last_outputs.resp_valid && env.last_outputs.tbl_req_valid) && env.cycle - start < 3000) begin
        env.wait_cycles(1);
      end
      if (!(env.last_outputs.resp_valid && env.last_outputs.tbl_req_valid)) begin
        bench_error("core_reset: resp_valid and tbl_req_valid never both high under back-pressure");
      end
      pulse_core_reset(4);
      env.wait_cycles(8);
      $display("core_reset: reset with resp_valid and tbl_req_valid held, rst_n low at edges %0d..%0d",
               env.reset_fall_edge, env.reset_rise_edge - 1);
      env.requests.resp_ready_percent = 100;
      env.responder.ready_percent     = 100;
      env.requests.queue.delete();
      env.quiesce();
      reconfigure(4);
    endtask

    task automatic reconfigure(int count);
      env.write_config(REG_TABLE_BASE, 64'(ROOT_TABLE_BYTE));
      for (int w = 0; w < count; w++) begin
        env.write_config(REG_WINDOW_FIRST + 8'(w), 64'({1'b1, 16'(w * 5 + 2)}));
      end
      env.wait_invalidations();
    endtask

    // A ring write, and a short core reset at a set time after its header. A
    // write handed to the crossing before the reset is either performed before
    // it, and then cleared, or dropped with the held access. One whose frame was
    // still arriving may also be performed once after the reset.
    task automatic reset_during_write(bit [7:0] address, bit [63:0] value, int offset, int length, ref int strict_checks);
      ring_frame frame;
      bit [63:0] seen;
      bit [63:0] written;
      bit        strict;

      env.lock_ring();
      env.wait_ring_cycles(8);
      frame = env.ring.send_access(1, 1'b1, address, value);
      while (frame.header_cycle < 0) begin
        env.wait_cycles(1);
      end
      while (env.cycle < frame.header_cycle + offset) begin
        env.wait_cycles(1);
      end
      pulse_core_reset(length);
      env.wait_frame(frame);
      env.unlock_ring();
      strict = frame.last_word_cycle >= 0 && frame.last_word_cycle + 6 < env.reset_fall_edge;

      env.wait_ring_cycles(30);
      env.ring_read(address, seen);
      written = value & 64'hFF_FFFF;
      if (strict ? seen != env.registers.read(address) : (seen != env.registers.read(address) && seen != written)) begin
        bench_error($sformatf("core_reset: register %02h, written in a frame %0d cycles before a %0d-edge reset, reads %016h, expected %016h%s",
                              address, offset, length, seen, env.registers.read(address), choose(strict, "", " or the written value")));
      end
      if (seen == written && seen != env.registers.read(address)) begin
        env.registers.write(address, value);
      end
      strict_checks += strict ? 1 : 0;
    endtask

    task automatic core_reset();
      ring_frame frame;
      int        strict_checks;

      start();
      env.configure(4);

      // Mid-traffic, with table reads outstanding
      env.responder.latency_min = 60;
      env.responder.latency_max = 150;
      start_traffic(0, 4, 6);
      while (env.responder.outstanding() < 3 || env.requests.flights.size() < 4) begin
        env.wait_cycles(1);
      end
      $display("core_reset: reset at cycle %0d with %0d table reads and %0d requests outstanding", env.cycle,
               env.responder.outstanding(), env.requests.flights.size());
      env.core_reset_n = 0;
      env.wait_cycles(2);

      // Ring keeps forwarding; frames for this node are refused while the core is in reset
      env.wait_ring_cycles(3);
      env.lock_ring();
      frame = env.ring.send_access(2, 1'b1, REG_INV_BASE, 64'h1234);
      env.wait_frame(frame);
      if (!frame.returned || frame.back[0] != ring_header(1, 1'b1, REG_INV_BASE) ||
          frame.back[1] != 16'h1234) begin
        bench_error("core_reset: frame for the next node not forwarded during the core reset");
      end
      frame = env.ring.send_access(1, 1'b1, REG_INV_BASE, 64'h5678);
      env.wait_frame(frame);
      if (!frame.returned || !frame.back[0][10]) begin
        bench_error("core_reset: write frame accepted while the core was in reset");
      end
      env.unlock_ring();
      stop_traffic();
      env.core_reset_n = 1;
      env.wait_cycles(3);
      env.wait_serial(env.requests.push(4'd0, 46'(env.random.next()), 1'b0));
      if (env.requests.fault_count[FAULT_DISABLED] == 0) begin
        bench_error("core_reset: first request after reset not answered with fault 1");
      end
      env.quiesce();
      env.wait_ring_cycles(20);
      read_all_registers("core_reset: registers after reset");

      // Translation again, from the same tables
      env.responder.latency_min = 4;
      env.responder.latency_max = 40;
      reconfigure(4);
      for (int i = 0; i < 300; i++) begin
        void'(random_request());
      end
      env.drain();

      // Port registers holding a transfer when the reset comes
      reset_with_held_ports();

      // Exact edges of the port registers
      reset_edges(1);
      reset_edges(2);
      reset_edges(3);
      reset_edges(7);

      // Short core resets at several points of a ring write, the window register only where the write was complete
      env.wait_ring_cycles(20);
      strict_checks = 0;
      for (int offset = 0; offset <= 110; offset += 10) begin
        reset_during_write((offset < 60 || offset % 20 == 0) ? REG_INV_BASE : REG_WINDOW_FIRST + 8'd5,
                           64'hAB_0000 + 64'(offset), offset, 2 + (offset / 10) % 7, strict_checks);
      end
      $display("core_reset: 12 short resets during ring writes, %0d of them after the write had been handed over",
               strict_checks);
      env.wait_ring_cycles(20);
      read_all_registers("core_reset: registers after short resets");

      // Traffic once more
      reconfigure(4);
      for (int i = 0; i < 200; i++) begin
        void'(random_request());
      end
      env.drain();
    endtask

    // ========================================================================
    // Ring reset alone
    // ========================================================================

    // Runs on ring_out that belong to no tracked frame
    function string stray_runs();
      string text;
      text = "";
      foreach (env.ring.strays[i]) begin
        text = {text, choose(i == 0, "{", " {")};
        foreach (env.ring.strays[i].back[n]) begin
          text = {text, $sformatf("%s%04h", choose(n == 0, "", " "), env.ring.strays[i].back[n])};
        end
        text = {text, "}"};
      end
      return (text == "") ? "no words" : text;
    endfunction

    function bit stray_word(bit [15:0] word);
      foreach (env.ring.strays[i]) begin
        foreach (env.ring.strays[i].back[n]) begin
          if (env.ring.strays[i].back[n] == word) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Exactly one stray run, holding these words
    function bit strays_are(bit [15:0] expected [$]);
      if (env.ring.strays.size() != 1 || env.ring.strays[0].back.size() != expected.size()) begin
        return 0;
      end
      foreach (expected[n]) begin
        if (env.ring.strays[0].back[n] != expected[n]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    task automatic ring_reset();
      longint    answered_before;
      bit [63:0] value;
      bit [63:0] previous;
      bit [15:0] words [$];
      bit [15:0] expected_words [$];
      ring_frame frame;
      ring_frame first;
      bit [15:0] header;
      bit [15:0] false_header;
      bit        found;
      int        accesses_done;

      start();
      env.configure(4);
      env.responder.latency_min = 20;
      env.responder.latency_max = 80;
      start_traffic(0, 3, 8);
      env.wait_cycles(2000);

      // Mid-traffic, during ring accesses
      for (int round = 0; round < 3; round++) begin
        accesses_done = 0;
        fork
          begin
            for (int i = 0; i < 6; i++) begin
              value = env.random.next() & 64'hFF_FFFF;
              env.write_register(REG_INV_BASE, value);
              env.registers.write(REG_INV_BASE, value);
              env.expect_register(REG_INV_BASE, env.registers.read(REG_INV_BASE), "ring_reset: INV_BASE around a ring reset");
              accesses_done++;
            end
          end
          begin
            env.wait_ring_cycles(5 + 7 * round);
            while (env.responder.outstanding() == 0) begin
              env.wait_cycles(1);
            end
            $display("ring_reset: ring reset at cycle %0d with %0d table reads and %0d requests outstanding", env.cycle,
                     env.responder.outstanding(), env.requests.flights.size());
            answered_before = env.requests.answered_count;
            env.ring.reset_n = 0;
            env.wait_ring_cycles(3 + round);
            env.ring.reset_n = 1;
            env.wait_ring_cycles(3);
            if (env.requests.answered_count == answered_before) begin
              bench_error("ring_reset: no response left the core during the ring reset");
            end
          end
        join
      end
      stop_traffic();
      env.drain();
      read_all_registers("ring_reset: registers after ring resets");

      // A frame behind a single idle cycle after the ring reset ends
      env.lock_ring();
      for (int i = 0; i < 3; i++) begin
        env.ring.push_raw(1'b0, 16'd0, 1'b0);
      end
      for (int i = 0; i < 4; i++) begin
        env.ring.push_raw(1'b0, 16'd0, 1'b1);
      end
      words = '{ring_header(1, 1'b1, REG_INV_LIMIT), 16'h4321, 16'h0087, 16'h0000, 16'h0000};
      frame = env.ring.push_raw_frame(words, 1'b1);
      env.wait_frame(frame);
      env.unlock_ring();
      if (!frame.returned) begin
        bench_error("ring_reset: frame in the first allowed cycle after the reset never came back");
      end else if (frame.back[0][15:12] != 4'd0) begin
        bench_error($sformatf("ring_reset: frame sent at the first allowed edge %0d after the reset was not taken as a header (%04h)",
                              frame.header_edge, frame.back[0]));
      end else begin
        void'(env.check_return(frame, 1'b1, REG_INV_LIMIT));
        if (!frame.back[0][10]) begin
          env.registers.write(REG_INV_LIMIT, 64'h87_4321);
        end
      end
      $display("ring_reset: header sent at the first allowed ring edge came back %s",
               choose(frame.returned && !frame.back[0][10], "accepted", "refused"));
      env.wait_ring_cycles(10);
      env.expect_register(REG_INV_LIMIT, env.registers.read(REG_INV_LIMIT), "ring_reset: first access after reset");

      // A frame at the first edge after the ring reset ends, before any idle
      // cycle: dropped whole, so it leaves nothing on ring_out and WINDOW 0 keeps its value
      previous = env.registers.read(REG_WINDOW_FIRST);
      env.wait_ring_cycles(4);
      env.lock_ring();
      env.ring.strays.delete();
      env.ring.expect_strays = 1;
      for (int i = 0; i < 3; i++) begin
        env.ring.push_raw(1'b0, 16'd0, 1'b0);
      end
      for (int i = 0; i < 3; i++) begin
        env.ring.push_raw(1'b0, 16'd0, 1'b1);
      end
      words = '{ring_header(1, 1'b1, REG_WINDOW_FIRST), 16'h0000, 16'h0000, 16'h0000, 16'h0000};
      foreach (words[i]) begin
        env.ring.push_raw(1'b1, words[i], 1'b1);
      end
      env.ring.push_raw(1'b0, 16'd0, 1'b1);
      words = '{ring_header(1, 1'b1, REG_INV_LIMIT), 16'h6655, 16'h0044, 16'h0000, 16'h0000};
      frame = env.ring.push_raw_frame(words, 1'b1);
      env.wait_frame(frame);
      env.wait_ring_cycles(4);
      if (env.ring.strays.size() != 0) begin
        bench_error($sformatf("ring_reset: frame at the first edge after the ring reset left words on ring_out: %s",
                              stray_runs()));
      end
      if (!frame.returned || frame.back.size() != FRAME_WORDS || frame.back[0][15:12] != 4'd0) begin
        bench_error("ring_reset: frame one idle cycle behind a dropped frame was not taken as a header");
      end else begin
        void'(env.check_return(frame, 1'b1, REG_INV_LIMIT));
        if (!frame.back[0][10]) begin
          env.registers.write(REG_INV_LIMIT, 64'h44_6655);
        end
      end
      $display("ring_reset: frame at the first edge after a ring reset left %0d runs on ring_out, next frame %s",
               env.ring.strays.size(),
               choose(frame.returned && frame.back[0][15:12] == 0,
                      choose(frame.back[0][10], "taken as a header and refused", "taken as a header and accepted"), "lost"));
      env.ring.expect_strays = 0;
      env.unlock_ring();
      env.wait_ring_cycles(10);
      env.expect_register(REG_WINDOW_FIRST, previous, "ring_reset: WINDOW 0 named by a frame at the first edge after the reset");
      env.expect_register(REG_INV_LIMIT, env.registers.read(REG_INV_LIMIT), "ring_reset: frame behind a dropped frame");
      env.expect_register(REG_INV_STATUS, env.registers.read(REG_INV_STATUS), "ring_reset: invalidations after a dropped WINDOW frame");

      // Ring reset in mid-frame: only the header taken before the reset leaves, and the tail is dropped
      env.write_register(REG_INV_BASE, 64'h00AA_5500);
      env.registers.write(REG_INV_BASE, 64'h00AA_5500);
      env.write_register(REG_INV_LIMIT, 64'h0055_AA00);
      env.registers.write(REG_INV_LIMIT, 64'h0055_AA00);
      env.wait_ring_cycles(4);
      header       = ring_header(1, 1'b1, REG_INV_BASE);
      false_header = ring_header(1, 1'b1, REG_INV_LIMIT);
      env.lock_ring();
      env.ring.expect_strays = 1;
      env.ring.strays.delete();
      env.ring.push_raw(1'b0, 16'd0, 1'b1);
      env.ring.push_raw(1'b0, 16'd0, 1'b0);
      env.ring.push_raw(1'b1, header, 1'b1);
      env.ring.push_raw(1'b1, 16'hDEAD, 1'b1);
      env.ring.push_raw(1'b1, 16'hBEEF, 1'b1);
      env.ring.push_raw(1'b1, false_header, 1'b1);
      env.ring.push_raw(1'b1, 16'h0013, 1'b1);
      env.ring.push_raw(1'b0, 16'd0, 1'b1);
      words = '{ring_header(1, 1'b0, REG_INV_LIMIT), 16'h1111, 16'h2222, 16'h3333, 16'h4444};
      frame = env.ring.push_raw_frame(words, 1'b1);
      env.wait_frame(frame);
      env.wait_ring_cycles(4);
      found = stray_word(false_header) || stray_word(16'h0013);
      if (stray_word(ring_header(0, 1'b1, REG_INV_LIMIT))) begin
        bench_error("ring_reset: a data word of a broken frame was taken as a header after the ring reset");
      end
      expected_words = '{ring_header(0, 1'b1, REG_INV_BASE)};
      if (found) begin
        bench_error($sformatf("ring_reset: the tail of a frame cut by a ring reset passed through: %s", stray_runs()));
      end else if (!strays_are(expected_words)) begin
        bench_error($sformatf("ring_reset: frame cut by a ring reset left %s on ring_out, only its header %04h expected",
                              stray_runs(), expected_words[0]));
      end
      if (!frame.returned || frame.back[0][15:12] != 4'd0) begin
        bench_error("ring_reset: the frame after the broken one and an idle cycle was not taken as a header");
      end
      $display("ring_reset: reset in mid-frame, ring_out carried %s, next frame %s", stray_runs(),
               choose(frame.returned && frame.back[0][15:12] == 0,
                      choose(frame.back[0][10], "taken as a header and refused", "taken as a header and accepted"), "lost"));
      env.ring.expect_strays = 0;

      // Whole frame straight out of a reset, with no idle cycle first: dropped, not performed
      env.ring.strays.delete();
      env.ring.expect_strays = 1;
      env.ring.push_raw(1'b0, 16'd0, 1'b1);
      env.ring.push_raw(1'b1, ring_header(3, 1'b1, REG_INV_BASE), 1'b0);
      env.ring.push_raw(1'b1, 16'h0101, 1'b1);
      env.ring.push_raw(1'b1, 16'h0202, 1'b1);
      env.ring.push_raw(1'b1, 16'h0303, 1'b1);
      env.ring.push_raw(1'b1, header, 1'b1);
      env.ring.push_raw(1'b1, 16'h7777, 1'b1);
      env.ring.push_raw(1'b1, 16'h0066, 1'b1);
      env.ring.push_raw(1'b1, 16'h0000, 1'b1);
      env.ring.push_raw(1'b1, 16'h0000, 1'b1);
      env.ring.push_raw(1'b0, 16'd0, 1'b1);
      env.wait_ring_cycles(20);
      found          = stray_word(header) || stray_word(16'h7777) || stray_word(16'h0066);
      expected_words = '{ring_header(2, 1'b1, REG_INV_BASE), 16'h0101};
      if (found) begin
        bench_error($sformatf("ring_reset: frame arriving with no idle cycle after the reset left on ring_out: %s",
                              stray_runs()));
      end else if (!strays_are(expected_words)) begin
        bench_error($sformatf("ring_reset: frame for another node cut by a ring reset left %s on ring_out, %04h %04h expected",
                              stray_runs(), expected_words[0], expected_words[1]));
      end
      $display("ring_reset: whole frame arriving with no idle cycle after a reset %s", choose(found, "left on ring_out", "dropped"));
      env.ring.expect_strays = 0;

      // A frame directly behind another, with no idle cycle: the first is taken and the second dropped
      env.wait_ring_cycles(10);
      env.ring.strays.delete();
      env.ring.expect_strays = 1;
      words = '{ring_header(1, 1'b1, REG_INV_BASE), 16'h3412, 16'h0056, 16'h0000, 16'h0000};
      first = env.ring.push_raw_frame(words, 1'b1);
      words = '{ring_header(1, 1'b1, REG_INV_LIMIT), 16'h7856, 16'h0034, 16'h0000, 16'h0000};
      foreach (words[i]) begin
        env.ring.push_raw(1'b1, words[i], 1'b1);
      end
      env.ring.push_raw(1'b0, 16'd0, 1'b1);
      words = '{ring_header(1, 1'b0, REG_INV_BASE), 16'h5555, 16'h6666, 16'h7777, 16'h8888};
      frame = env.ring.push_raw_frame(words, 1'b1);
      env.wait_frame(first);
      env.wait_frame(frame);
      env.wait_ring_cycles(4);
      if (!first.returned || !env.check_return(first, 1'b1, REG_INV_BASE) || first.back[0][10]) begin
        bench_error("ring_reset: write frame ahead of a frame with no idle cycle between was not accepted");
      end else begin
        env.registers.write(REG_INV_BASE, 64'h56_3412);
      end
      if (env.ring.strays.size() != 0) begin
        bench_error($sformatf("ring_reset: frame following another with no idle cycle left words on ring_out: %s",
                              stray_runs()));
      end
      if (!frame.returned || frame.back.size() != FRAME_WORDS || frame.back[0][15:12] != 4'd0) begin
        bench_error("ring_reset: frame after the dropped one and an idle cycle was not taken as a header");
      end else if (!frame.back[0][10]) begin
        env.ring.fetch_known = 1;
      end
      env.ring.expect_strays = 0;
      env.unlock_ring();
      env.wait_ring_cycles(10);
      env.expect_register(REG_INV_BASE, env.registers.read(REG_INV_BASE), "ring_reset: first of two frames with no idle cycle");
      env.expect_register(REG_INV_LIMIT, 64'h0055_AA00, "ring_reset: register named by a frame with no idle cycle ahead");

      // Ring resets around the start of a held WINDOW write
      held_writes_under_ring_reset();

      // Core untouched
      read_all_registers("ring_reset: registers at the end");
      for (int i = 0; i < 200; i++) begin
        void'(random_request());
      end
      env.drain();
    endtask

    // A WINDOW write waits in the crossing behind an invalidation, which stays
    // busy until the walk it poisoned ends. The ring is reset and the last
    // table read of that walk is let go a set time later. The write is either
    // performed with its own invalidation or dropped. A dropped write whose
    // invalidation had already started still runs that invalidation, so the
    // count rises by one or two, and by two whenever the register changed.
    task automatic reset_during_held_write(leaf_t target, int offset, ref int outcomes [3]);
      ring_frame frame;
      bit [63:0] status;
      bit [63:0] seen;
      bit [63:0] previous;
      bit [63:0] value;
      int        count_before;
      int        completed;
      int        polls;

      // Range out of the cache, then a walk held at its leaf read
      env.repeat_invalidation();
      env.wait_invalidations();
      env.responder.hold[target.address] = 1;
      void'(env.send_leaf(target));
      while (env.responder.held_reads(target.address) == 0) begin
        env.wait_cycles(1);
      end

      // Invalidation that poisons the walk, and the write behind it
      count_before = env.registers.invalidations_started;
      env.repeat_invalidation();
      previous = env.registers.window[3];
      value    = {47'd0, 1'b1, (previous[15:0] == 16'd17) ? 16'd117 : 16'd17};
      env.lock_ring();
      env.wait_ring_cycles(8);
      frame = env.ring.send_access(1, 1'b1, REG_WINDOW_FIRST + 8'd3, value);
      env.wait_frame(frame);
      if (!frame.returned || frame.back[0][10]) begin
        bench_error($sformatf("ring_reset: WINDOW write refused with only an invalidation busy (offset %0d)", offset));
      end

      // The restarted walk held at its leaf read, whose return ends it
      env.responder.let_go(target.address, env.cycle + 1);
      env.responder.hold[target.address] = 1;
      while (env.responder.held_reads(target.address) != 0) begin
        env.wait_cycles(1);
      end
      while (env.responder.held_reads(target.address) == 0) begin
        env.wait_cycles(1);
      end

      // Ring reset, and the read let go a set time after it
      env.ring.reset_n = 0;
      env.wait_ring_cycles(1);
      fork
        begin
          env.wait_ring_cycles(1 + offset % 3);
          env.ring.reset_n = 1;
        end
        begin
          env.wait_cycles(offset);
          env.responder.let_go(target.address, env.cycle + 1);
        end
      join
      env.unlock_ring();

      // Outcome once nothing is busy
      polls = 0;
      do begin
        env.ring_read(REG_INV_STATUS, status);
        polls++;
      end while ((status[0] || !status[1] || status[15:8] == 8'(count_before)) && polls < 400);
      if (polls >= 400) begin
        bench_error($sformatf("ring_reset: invalidations not complete after a held write and a ring reset (INV_STATUS %016h)",
                              status));
      end
      completed = int'(8'(status[15:8] - 8'(count_before)));
      env.ring_read(REG_WINDOW_FIRST + 8'd3, seen);
      if (completed < 1 || completed > 2) begin
        bench_error($sformatf("ring_reset: %0d invalidations completed for an INV_START and one held WINDOW write (offset %0d)",
                              completed, offset));
      end
      if (seen == value) begin
        outcomes[0]++;
        if (completed != 2) begin
          bench_error($sformatf("ring_reset: WINDOW 3 written without its invalidation (offset %0d)", offset));
        end
      end else if (seen == previous) begin
        outcomes[completed == 2 ? 1 : 2]++;
      end else begin
        bench_error($sformatf("ring_reset: WINDOW 3 reads %016h after a held write of %016h over %016h (offset %0d)", seen,
                              value, previous, offset));
      end

      // Bookkeeping from what was seen
      if (completed == 2) begin
        env.registers.invalidations_started++;
      end
      if (seen == value) begin
        env.registers.window[3] = value;
        env.registers.apply(env.history.newest());
      end
      env.wait_invalidations();
      env.drain();
    endtask

    task automatic held_writes_under_ring_reset();
      table_image image;
      leaf_t      target;
      int         outcomes [3];
      int         latency_min;
      int         latency_max;

      // Root index 117 holds a copy of window 3's root, so both values translate alike
      image = env.history.change();
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, 117), image.read(table_builder::entry_of(ROOT_TABLE_BYTE, 17)));
      env.history.complete(env.history.newest_version());

      env.write_register(REG_INV_WINDOW, 64'd3);
      env.registers.write(REG_INV_WINDOW, 64'd3);
      env.write_register(REG_INV_BASE, 64'd0);
      env.registers.write(REG_INV_BASE, 64'd0);
      env.write_register(REG_INV_LIMIT, 64'hFF_FFFF);
      env.registers.write(REG_INV_LIMIT, 64'hFF_FFFF);
      latency_min = env.responder.latency_min;
      latency_max = env.responder.latency_max;
      env.responder.latency_min = 6;
      env.responder.latency_max = 6;
      target   = env.builder.pick_leaf(4'd3);
      outcomes = '{0, 0, 0};
      for (int offset = 0; offset < 48; offset++) begin
        reset_during_held_write(target, offset, outcomes);
      end
      env.responder.latency_min = latency_min;
      env.responder.latency_max = latency_max;
      $display("ring_reset: held WINDOW writes under a ring reset: %0d performed, %0d dropped after their invalidation started, %0d dropped before",
               outcomes[0], outcomes[1], outcomes[2]);
      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0) begin
        bench_error("ring_reset: the ring resets did not reach all three outcomes of a held WINDOW write");
      end
    endtask

    // ========================================================================
    // Register map over the ring
    // ========================================================================

    task automatic registers();
      bit [7:0]  address;
      bit [63:0] value;
      bit [7:0]  unlisted [$];
      ring_frame write_frame;
      ring_frame read_frame;
      ring_frame frame;

      start();
      read_all_registers("registers: reset values");

      // Write and read back every register
      for (int a = 0; a < 32; a++) begin
        address = 8'(a);
        value   = env.random.next();
        if (address == REG_TABLE_BASE || (address >= REG_WINDOW_FIRST && address <= REG_WINDOW_LAST)) begin
          env.write_config(address, value);
        end else begin
          env.write_register(address, value);
          env.registers.write(address, value);
        end
        if (address == REG_INV_START || address == REG_INV_STATUS) begin
          env.wait_invalidations();
        end
        env.expect_register(address, env.registers.read(address), "registers: read back");
      end
      unlisted = '{8'h07, 8'h0B, 8'h0F, 8'h20, 8'h7F, 8'hFF};
      foreach (unlisted[i]) begin
        env.write_register(unlisted[i], env.random.next());
        env.expect_register(unlisted[i], 64'd0, "registers: unlisted address");
      end
      env.wait_invalidations();
      read_all_registers("registers: after writing every register");

      // A read frame directly behind a write frame
      for (int i = 0; i < 6; i++) begin
        address = (i % 2 == 0) ? REG_INV_BASE : REG_WINDOW_FIRST + 8'(i);
        value   = env.random.next();
        if (address != REG_INV_BASE) begin
          void'(env.history.change());
          env.registers.write(address, value);
          env.registers.apply(env.history.newest());
          env.history.complete(env.history.newest_version());
        end else begin
          env.registers.write(address, value);
        end
        env.lock_ring();
        write_frame = env.ring.send_access(1, 1'b1, address, value);
        read_frame  = env.ring.send_access(1, 1'b0, address, 64'd0);
        env.wait_frame(write_frame);
        env.wait_frame(read_frame);
        if (!write_frame.returned || write_frame.back[0][10]) begin
          bench_error("registers: write frame refused with the crossing idle");
        end
        if (read_frame.returned && !read_frame.back[0][10]) begin
          env.ring.fetch_known = 1;
        end
        env.unlock_ring();
        env.expect_register(address, env.registers.read(address), "registers: read directly behind a write");
        env.wait_invalidations();
      end

      // Frames for other nodes pass with the hop count lowered and do nothing
      env.lock_ring();
      for (int hop = 0; hop < 16; hop += 5) begin
        if (hop == 1) begin
          continue;
        end
        frame = env.ring.send_access(hop, 1'b1, REG_INV_BASE, 64'hFFFF_FFFF_FFFF_FFFF);
        env.wait_frame(frame);
        if (!frame.returned || frame.back[0] != ring_header((hop + 15) % 16, 1'b1, REG_INV_BASE) ||
            frame.back[1] != 16'hFFFF || frame.back[4] != 16'hFFFF) begin
          bench_error($sformatf("registers: frame with hop count %0d not passed on with the count lowered", hop));
        end
        frame = env.ring.send_access(hop, 1'b0, REG_INV_BASE, 64'h0123_4567_89AB_CDEF);
        env.wait_frame(frame);
        if (!frame.returned || frame.back[0] != ring_header((hop + 15) % 16, 1'b0, REG_INV_BASE) ||
            frame.back[1] != 16'hCDEF || frame.back[4] != 16'h0123) begin
          bench_error($sformatf("registers: read frame with hop count %0d changed on its way", hop));
        end
      end
      env.unlock_ring();
      $display("registers: ring forwarding latency %0d cycles beyond the word's own edge", env.ring.latency);
      env.expect_register(REG_INV_BASE, env.registers.read(REG_INV_BASE), "registers: after frames for other nodes");
      env.write_register(REG_ERR_INJECT, 64'h0);
      env.registers.write(REG_ERR_INJECT, 64'h0);
      read_all_registers("registers: at the end");

      // Translation, then table responses sent to idle walkers
      for (int w = 0; w < 16; w++) begin
        env.write_config(REG_WINDOW_FIRST + 8'(w), 64'd0);
      end
      env.configure(2);
      for (int i = 0; i < 100; i++) begin
        void'(random_request());
      end
      env.quiesce();
      for (int id = 0; id < 8; id++) begin
        env.responder.inject(3'(id), 64'hC000_0000_0000_0000 | 64'(id), 1'(id / 4));
      end
      env.wait_cycles(200);
      env.expect_register(REG_TBL_ERR_COUNT, 64'd0, "registers: table error responses to idle walkers");
      for (int i = 0; i < 200; i++) begin
        void'(random_request());
      end
      env.drain();

      // Window compare of every range-cache entry, each window bit both ways
      env.write_config(REG_WINDOW_FIRST + 8'd1, 64'd0);
      entry_windows(4'd15, 16'd130);
      entry_windows(4'd0, 16'd131);
      $display("registers: range-cache entries filled with windows 15 and 0, probed from the windows one bit away");
    endtask

    // Every range-cache entry filled with ranges of one window, up to 28 entries
    // a bank; requests from the four windows one bit away, all disabled, must
    // miss them and end in fault 1
    task automatic entry_windows(bit [3:0] window, bit [15:0] root_index);
      table_image image;
      bit [51:0]  top;
      bit [3:0]   other;

      image = env.history.change();
      top   = env.builder.allocate(7);
      image.write(table_builder::entry_of(ROOT_TABLE_BYTE, root_index), root_entry(top, 24, 7));
      for (int index = 0; index < 128; index++) begin
        image.write(table_builder::entry_of(top, index),
                    leaf_entry(1, 1, 24'(env.random.next()), 24'h02_0000, 8'(index)));
      end
      env.write_config(REG_WINDOW_FIRST + 8'(window), {47'd0, 1'b1, root_index});
      env.wait_invalidations();

      for (int index = 0; index < 112; index++) begin
        void'(env.requests.push(window, {24'((index << 17) | env.random.below(1 << 17)), 22'(env.random.next())}, 1'b0));
      end
      env.drain();
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        other = window ^ 4'(1 << bit_index);
        if (env.registers.window[other][16]) begin
          bench_error($sformatf("registers: window %0d must be disabled for the entry check", other));
        end
        for (int index = 0; index < 112; index++) begin
          void'(env.requests.push(other, {24'((index << 17) | env.random.below(1 << 17)), 22'(env.random.next())},
                                  env.random.chance(50)));
        end
      end
      env.drain();
      env.write_config(REG_WINDOW_FIRST + 8'(window), 64'd0);
      env.wait_invalidations();
    endtask

    // ========================================================================
    // Invalidations back to back while walks are in flight
    // ========================================================================

    task automatic invalidation_storm();
      int        storm;
      int        nacks_before;
      longint    answered_before;

      start();
      env.configure(4);
      env.responder.latency_min  = 50;
      env.responder.latency_max  = 70;
      env.requests.latency_limit = 2500;
      env.write_register(REG_INV_WINDOW, 64'h10);
      env.registers.write(REG_INV_WINDOW, 64'h10);
      env.write_register(REG_INV_BASE, 64'h0);
      env.registers.write(REG_INV_BASE, 64'h0);
      env.write_register(REG_INV_LIMIT, 64'hFF_FFFF);
      env.registers.write(REG_INV_LIMIT, 64'hFF_FFFF);

      traffic_stray_percent   = 2;
      traffic_outside_percent = 2;
      start_traffic(20, 80, 4);
      env.wait_cycles(300);
      nacks_before    = env.nacks;
      answered_before = env.requests.answered_count;
      storm = 60;
      for (int i = 0; i < storm; i++) begin
        env.registers.write(REG_INV_START, '0);
        env.pending.push_back('{1'b1, 4'd0, 24'd0, 24'hFF_FFFF, env.registers.invalidations_started,
                                env.history.newest_version(), -1});
        env.write_register(REG_INV_START, env.random.next());
        env.started_at(env.registers.invalidations_started, env.accepted_header_cycle);
      end
      env.wait_invalidations();
      stop_traffic();
      env.drain();
      $display("inval_storm: %0d invalidations started back to back, %0d frames refused while held, %0d requests answered during the storm, longest latency %0d cycles",
               storm, env.nacks - nacks_before, env.requests.answered_count - answered_before, env.requests.latency_max);
      env.expect_register(REG_INV_STATUS, env.registers.read(REG_INV_STATUS), "inval_storm: status after the storm");
    endtask

    // ========================================================================
    // Register crossing: held writes and a slow core clock
    // ========================================================================

    task automatic crossing();
      leaf_t hot [$];
      leaf_t cold [$];
      leaf_t none [$];

      start();
      env.responder.latency_min = 8;
      env.responder.latency_max = 20;
      env.configure(4);

      distinct_leaves(16, hot, none);
      distinct_leaves(1, cold, hot);
      foreach (hot[i]) begin
        void'(env.send_leaf(hot[i]));
      end
      env.drain();
      fill_at_held_write(cold[0], hot);

      slow_core_bursts(57.7);
      read_all_registers("crossing: at the end");
    endtask

    // A WINDOW write stays held in the crossing until its invalidation enters
    // R2. A fill granted at the edge where the write starts the invalidation
    // takes the slot that the invalidation would have had, so the grant moves
    // one edge later. The leaf of a held walk is let go at a range of times
    // around that edge.
    task automatic fill_at_held_write(leaf_t target, leaf_t hot [$]);
      table_image    image;
      invalidation_t invalidation;
      ring_frame     frame;
      bit [7:0]      address;
      bit [63:0]     value;
      int            serial;
      int            offset;
      int            grant_low;
      int            grant_high;
      int            fill_delay;
      longint        release_cycle;

      env.quiesce();
      env.write_register(REG_INV_WINDOW, {59'd0, 1'b0, target.window});
      env.registers.write(REG_INV_WINDOW, {59'd0, 1'b0, target.window});
      env.write_register(REG_INV_BASE, 64'(target.region_base));
      env.registers.write(REG_INV_BASE, 64'(target.region_base));
      env.write_register(REG_INV_LIMIT, 64'(region_limit(target)));
      env.registers.write(REG_INV_LIMIT, 64'(region_limit(target)));

      // A WINDOW write starts its invalidation at the same edge as INV_START
      measure_invalidation_grant(target, hot, grant_low, grant_high);
      measure_fill_grant(target, hot, fill_delay);
      $display("crossing: invalidation granted %0d..%0d cycles after the header, fill granted %0d cycles after its leaf response",
               grant_low, grant_high, fill_delay);

      for (int step = -4; step <= 4; step++) begin
        offset = grant_low - 1 - fill_delay + step;

        // Range out of the cache, then a walk stopped at its leaf read
        void'(note_start(target));
        env.write_register(REG_INV_START, env.random.next());
        env.wait_invalidations();
        env.responder.hold[target.address] = 1;
        serial = env.requests.push(target.window, env.builder.address_in(target), 1'b0);
        while (env.responder.held_reads(target.address) == 0) begin
          env.wait_cycles(1);
        end
        for (int i = 0; i < 200; i++) begin
          void'(env.send_leaf(hot[env.random.below(hot.size())]));
        end

        // Disabled windows 14 and 15 take new root indexes, so that only the
        // register value and the invalidation count show the write
        address = REG_WINDOW_FIRST + 8'(14 + (step & 1));
        value   = 64'(env.random.below(1 << 16));
        image   = env.history.change();
        env.registers.write(address, value);
        env.registers.apply(image);
        invalidation.all_windows   = 0;
        invalidation.window        = address[3:0];
        invalidation.base          = '0;
        invalidation.limit         = '1;
        invalidation.number        = env.registers.invalidations_started;
        invalidation.version       = env.history.newest_version();
        invalidation.started_cycle = -1;
        env.pending.push_back(invalidation);
        env.tracker.started(invalidation);

        env.lock_ring();
        env.wait_ring_cycles(8);
        frame = env.ring.send_access(1, 1'b1, address, value);
        while (frame.header_cycle < 0) begin
          env.wait_cycles(1);
        end
        release_cycle = frame.header_cycle + offset;
        while (env.cycle + 1 < release_cycle) begin
          env.wait_cycles(1);
        end
        env.responder.let_go(target.address, env.cycle + 1);
        env.wait_frame(frame);
        env.unlock_ring();
        if (!frame.returned || frame.back[0][10]) begin
          bench_error($sformatf("crossing: WINDOW frame at leaf offset %0d was not accepted", offset));
        end
        env.started_at(invalidation.number, frame.header_cycle);

        // One invalidation for the write, and the register holds the new value
        env.wait_invalidations();
        env.wait_serial(serial);
        env.expect_register(address, value, "crossing: WINDOW write held with a fill at its start");
        env.drain();
      end
      $display("crossing: WINDOW writes held while a fill was granted %0d..%0d cycles after the header",
               grant_low - 5, grant_low + 3);
    endtask

    // With the core clock several ring cycles long, the core lowers acknowledge
    // well after the ring side has taken the result, and read frames sent
    // directly behind an access arrive while it is still high. Each fetch must
    // still read the register it names.
    task automatic slow_core_bursts(real period_ns);
      ring_frame frames [$];
      bit [63:0] limit;
      bit [63:0] base;
      bit [63:0] data;
      bit        started;
      int        accepted;
      int        returned;

      env.quiesce();
      limit = 64'(env.random.below(1 << 24));
      env.write_register(REG_INV_LIMIT, limit);
      env.registers.write(REG_INV_LIMIT, limit);
      core_slow_period_ns = period_ns;
      accepted = 0;
      returned = 0;

      for (int burst = 0; burst < 3; burst++) begin
        do begin
          base = 64'(env.random.below(1 << 24));
        end while (base == limit || base == env.registers.inv_base);

        // A write, then read frames one idle cycle apart. The gap ahead of the
        // write leaves the crossing idle, whatever the previous access was.
        env.lock_ring();
        env.wait_ring_cycles(100);
        frames.delete();
        frames.push_back(env.ring.send_access(1, 1'b1, REG_INV_BASE, base));
        for (int i = 0; i < 16; i++) begin
          frames.push_back(env.ring.send_access(1, 1'b0, REG_INV_LIMIT, env.random.next()));
        end
        foreach (frames[i]) begin
          env.wait_frame(frames[i]);
        end
        env.registers.write(REG_INV_BASE, base);

        if (!frames[0].returned || !env.check_return(frames[0], 1'b1, REG_INV_BASE) || frames[0].back[0][10]) begin
          bench_error("crossing: INV_BASE write refused with the crossing idle");
        end

        // Each accepted read returns the fetch of the accepted read before it
        started = 0;
        for (int i = 1; i < frames.size(); i++) begin
          if (!frames[i].returned || !env.check_return(frames[i], 1'b0, REG_INV_LIMIT)) begin
            bench_error($sformatf("crossing: read frame %0d of burst %0d lost", i, burst));
            continue;
          end
          if (frames[i].back[0][10]) begin
            continue;
          end
          data = {frames[i].back[4], frames[i].back[3], frames[i].back[2], frames[i].back[1]};
          if (started) begin
            if (!frames[i].back[0][9]) begin
              bench_error($sformatf("crossing: read frame %0d of burst %0d accepted behind a fetch without its data",
                                    i, burst));
            end else if (data != limit) begin
              bench_error($sformatf("crossing: fetch of INV_LIMIT returned %016h, expected %016h (burst %0d)", data,
                                    limit, burst));
            end
            returned++;
          end
          started = 1;
          accepted++;
        end
        env.ring.fetch_known = started || env.ring.fetch_known;
        env.unlock_ring();
        env.expect_register(REG_INV_BASE, base, "crossing: write directly ahead of read frames");
      end

      core_slow_period_ns = 0.0;
      $display("crossing: core clock at %0.1f ns, %0d reads accepted directly behind an access, %0d fetches returned",
               period_ns, accepted, returned);
      if (returned == 0) begin
        bench_error("crossing: no fetch was returned within a burst");
      end
    endtask
  endclass

endpackage
