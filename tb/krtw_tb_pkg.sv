// ----------------------------------------------------------------------------
// krtw_tb_pkg.sv
// Testbench agents, scoreboard and environment
// ----------------------------------------------------------------------------

package krtw_tb_pkg;

  import krtw_model_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  typedef struct {
    bit        req_ready;
    bit        resp_valid;
    bit [9:0]  resp_tag;
    bit [45:0] resp_addr;
    bit [7:0]  resp_device;
    bit [2:0]  resp_fault;
    bit        tbl_req_valid;
    bit [48:0] tbl_req_addr;
    bit [2:0]  tbl_req_id;
    bit        tbl_resp_ready;
  } core_outputs_t;

  typedef struct {
    bit        rst_n;
    bit        req_valid;
    bit [45:0] req_addr;
    bit [3:0]  req_window;
    bit [9:0]  req_tag;
    bit        req_write;
    bit        resp_ready;
    bit        tbl_req_ready;
    bit        tbl_resp_valid;
    bit [63:0] tbl_resp_data;
    bit [2:0]  tbl_resp_id;
    bit        tbl_resp_error;
  } core_inputs_t;

  // ==========================================================================
  // Core clock
  // ==========================================================================

  // Period of a slowed core clock, or 0 for the run's own period
  real core_slow_period_ns = 0.0;

  // ==========================================================================
  // Errors
  // ==========================================================================

  localparam int ERRORS_SHOWN = 20;

  bit     bench_trace  = 0;
  int     bench_errors = 0;
  string  first_error  = "";

  function automatic void bench_error(string message);
    bench_errors++;
    if (bench_errors == 1) begin
      first_error = message;
    end
    if (bench_errors <= ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // String operands keep a conditional from padding the shorter literal
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same run on every simulator start
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(longint unsigned bound);
      return (bound == 0) ? 0 : int'(next() % bound);
    endfunction

    function int range(int low, int high);
      return low + int'(below(longint'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Table construction
  // ==========================================================================

  typedef struct {
    bit [3:0]       window;
    int             level;
    int             remaining;
    bit [23:0]      region_base;
    bit [24:0]      length;
    entry_address_t address;
  } leaf_t;

  typedef struct {
    bit [3:0]       window;
    int             level;
    int             remaining;
    bit [23:0]      region_base;
    entry_address_t address;
    bit [51:0]      table_byte;
    int             width;
  } pointer_t;

  function automatic bit [63:0] root_entry(bit [51:0] table_byte, int size, int width);
    bit [4:0] size_code;
    size_code = 5'(size);
    return {1'b1, size_code[4:3], 9'd0, table_byte[51:8], size_code[2:0], 5'(width)};
  endfunction

  function automatic bit [63:0] pointer_entry(bit [51:0] table_byte, int width);
    return {1'b1, 1'b0, 10'd0, table_byte[51:8], 3'd0, 5'(width)};
  endfunction

  function automatic bit [63:0] leaf_entry(bit perm_read, bit perm_write, bit [23:0] device_base, bit [23:0] length,
                                           bit [7:0] device);
    return {1'b1, 1'b1, perm_write, perm_read, 4'd0, device_base, length, device};
  endfunction

  localparam bit [51:0] ROOT_TABLE_BYTE = 52'h0_0040_0000_0000;
  localparam bit [51:0] POOL_FIRST_BYTE = 52'h0_0100_0000_0000;

  class table_builder;
    random_source random;
    bit [51:0]    next_byte;
    leaf_t        leaves [$];
    pointer_t     pointers [$];
    int           fanout [4];
    int           leaf_percent [4];
    int           max_width [4];
    int           write_percent;
    int           widths [16][4];

    function new(random_source random);
      this.random   = random;
      next_byte     = POOL_FIRST_BYTE;
      fanout        = '{0, 6, 4, 3};
      leaf_percent  = '{0, 30, 45, 100};
      max_width     = '{0, 5, 6, 5};
      write_percent = 80;
    endfunction

    function bit [51:0] allocate(int width);
      bit [51:0] table_byte;
      longint    bytes;
      table_byte = next_byte;
      bytes      = longint'(8) << width;
      bytes      = (bytes + 255) & ~longint'(255);
      next_byte  = next_byte + 52'(bytes) + 52'h100;
      return table_byte;
    endfunction

    static function entry_address_t entry_of(bit [51:0] table_byte, longint index);
      return {table_byte[51:8], 5'd0} + 49'(index);
    endfunction

    function bit [63:0] random_leaf(int remaining, output bit [24:0] length);
      bit [24:0] region;
      region = 25'd1 << remaining;
      if (random.chance(50) || region == 1) begin
        length = region;
      end else begin
        length = 25'(random.range(1, int'(region > 25'd4096 ? 25'd4096 : region) - 1));
      end
      if (length > 25'hFF_FFFF) begin
        length = 25'hFF_FFFF;
      end
      return leaf_entry(random.chance(92), random.chance(write_percent), 24'(random.next()), 24'(length),
                        8'(random.next()));
    endfunction

    // One level of a tree, populated at a few random indices
    function void grow(table_image image, bit [3:0] window, int level, bit [51:0] table_byte, int width,
                       int remaining, bit [23:0] prefix);
      int        count;
      int        index;
      int        entry_remaining;
      int        next_width;
      bit [51:0] next_table;
      bit [23:0] region_base;
      bit [24:0] length;
      bit [63:0] entry;
      bit        used [int];
      entry_address_t address;

      count           = (fanout[level] < (1 << width)) ? fanout[level] : (1 << width);
      entry_remaining = remaining - width;
      for (int slot = 0; slot < count; slot++) begin
        do begin
          index = int'(random.below(longint'(1) << width));
        end while (used.exists(index));
        used[index] = 1'b1;
        region_base = 24'((longint'(prefix) << width | longint'(index)) << entry_remaining);
        address     = entry_of(table_byte, index);

        // The first slot of a table is a leaf and the second a pointer, so every level is reached
        if (level == MAX_LEVELS || entry_remaining == 0 || widths[window][level + 1] == 0 || slot == 0 ||
            (slot != 1 && random.chance(leaf_percent[level]))) begin
          entry = random_leaf(entry_remaining, length);
          image.write(address, entry);
          leaves.push_back('{window, level, entry_remaining, region_base, length, address});
        end else begin
          next_width = widths[window][level + 1];
          next_table = allocate(next_width);
          image.write(address, pointer_entry(next_table, next_width));
          pointers.push_back('{window, level, entry_remaining, region_base, address, next_table, next_width});
          grow(image, window, level + 1, next_table, next_width, entry_remaining, 24'(region_base >> entry_remaining));
        end
      end
    endfunction

    // Root entry at the root index, and a random tree below it
    function void build_window(table_image image, bit [3:0] window, bit [15:0] root_index, int size, int top_width,
                               bit [51:0] root_table_byte = ROOT_TABLE_BYTE);
      bit [51:0] top_table;
      int        remaining;

      // One index width for each level of a window, as radix tables are usually laid out
      remaining = (size > UNIT_BITS ? UNIT_BITS : size) - top_width;
      widths[window][1] = top_width;
      for (int level = 2; level <= MAX_LEVELS; level++) begin
        widths[window][level] = (remaining == 0) ? 0 : random.range(1, max_width[level] < remaining ? max_width[level] : remaining);
        remaining = remaining - widths[window][level];
      end
      top_table = allocate(top_width);
      image.write(entry_of(root_table_byte, root_index), root_entry(top_table, size, top_width));
      grow(image, window, 1, top_table, top_width, size > UNIT_BITS ? UNIT_BITS : size, 24'd0);
    endfunction

    function leaf_t pick_leaf(bit [3:0] window, int level = 0);
      leaf_t found [$];
      foreach (leaves[i]) begin
        if (leaves[i].window == window && (level == 0 || leaves[i].level == level)) begin
          found.push_back(leaves[i]);
        end
      end
      if (found.size() == 0) begin
        bench_error($sformatf("table builder: no leaf at level %0d in window %0d", level, window));
        return leaves[0];
      end
      return found[random.below(found.size())];
    endfunction

    // Line address inside the leaf's range, or past its length when outside is set
    function bit [45:0] address_in(leaf_t leaf, bit outside = 0);
      bit [24:0] unit;
      bit [24:0] region;
      region = 25'd1 << leaf.remaining;
      if (outside && leaf.length < region) begin
        unit = 25'(leaf.region_base) + leaf.length + 25'(random.below(region - leaf.length));
      end else begin
        unit = 25'(leaf.region_base) + 25'(random.below(leaf.length));
      end
      return {24'(unit), 22'(random.next())};
    endfunction
  endclass

  // ==========================================================================
  // Cached ranges, as the bench can know them
  // ==========================================================================

  typedef struct {
    bit [3:0]  window;
    bit [23:0] base;
    bit [23:0] limit;
  } range_t;

  typedef struct {
    bit        all_windows;
    bit [3:0]  window;
    bit [23:0] base;
    bit [23:0] limit;
    int        number;
    int        version;
    longint    started_cycle;
  } invalidation_t;

  function automatic bit covers(invalidation_t invalidation, bit [3:0] window, bit [23:0] base, bit [23:0] limit);
    return (invalidation.all_windows || invalidation.window == window) &&
           invalidation.base <= limit && base <= invalidation.limit;
  endfunction

  // A range counts as cached from the response that filled it until an
  // invalidation covering it is started
  class range_tracker;
    range_t        cached [$];
    invalidation_t pending [$];
    bit            enabled;

    function new();
      enabled = 0;
    endfunction

    function bit expects_hit(bit [3:0] window, bit [23:0] unit);
      if (!enabled) begin
        return 0;
      end
      foreach (pending[i]) begin
        if (covers(pending[i], window, unit, unit)) begin
          return 0;
        end
      end
      foreach (cached[i]) begin
        if (cached[i].window == window && cached[i].base <= unit && unit <= cached[i].limit) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void filled(bit [3:0] window, bit [23:0] base, bit [23:0] limit);
      for (int i = cached.size() - 1; i >= 0; i--) begin
        if (cached[i].window == window && cached[i].base <= limit && base <= cached[i].limit) begin
          cached.delete(i);
        end
      end
      cached.push_back('{window, base, limit});
    endfunction

    function void started(invalidation_t invalidation);
      pending.push_back(invalidation);
    endfunction

    function void completed(invalidation_t invalidation);
      for (int i = cached.size() - 1; i >= 0; i--) begin
        if (covers(invalidation, cached[i].window, cached[i].base, cached[i].limit)) begin
          cached.delete(i);
        end
      end
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].number == invalidation.number) begin
          pending.delete(i);
        end
      end
    endfunction

    function void clear();
      cached.delete();
      pending.delete();
    endfunction
  endclass

  // ==========================================================================
  // Requests and responses
  // ==========================================================================

  localparam int HIT_LATENCY = 7;

  localparam int FLAG_HIT      = 1;
  localparam int FLAG_OVERRIDE = 2;
  localparam int FLAG_RESERVED = 4;

  typedef struct {
    bit [3:0]  window;
    bit [45:0] address;
    bit        write;
    int        flags;
    response_t expected;
    int        serial;
  } request_t;

  // A known hit keeps its response slot from acceptance to transfer
  typedef struct {
    request_t request;
    longint   accepted;
    bit       exact_hit;
    bit       reserved;
  } flight_t;

  typedef struct {
    bit        done;
    bit        dropped;
    response_t response;
    longint    accepted;
    longint    answered;
  } outcome_t;

  class request_agent;
    table_history history;
    range_tracker tracker;
    random_source random;

    request_t     queue [$];
    bit           presenting;
    request_t     current;
    bit [9:0]     current_tag;
    bit [9:0]     next_tag;
    int           next_serial;
    flight_t      flights [bit [9:0]];
    outcome_t     outcomes [int];

    int           gap_percent;
    int           resp_ready_percent;
    bit           stall_after_gap;
    longint       stall_from;
    int           resp_stall_left;
    bit           resp_ready_now;
    int           latency_limit;

    // Previous cycle, for the hold rule of resp_valid
    bit           held_valid;
    bit [9:0]     held_tag;
    bit [45:0]    held_addr;
    bit [7:0]     held_device;
    bit [2:0]     held_fault;

    // Edges at which a presented request found req_ready low
    longint       blocked_edges [$];

    // Statistics
    longint       accepted_count;
    longint       answered_count;
    longint       first_accept;
    longint       last_accept;
    int           latency_max;
    int           hit_latency_max;
    int           exact_hits;
    int           fault_count [8];

    function new(table_history history, range_tracker tracker, random_source random);
      this.history       = history;
      this.tracker       = tracker;
      this.random        = random;
      presenting         = 0;
      next_tag           = '0;
      next_serial        = 0;
      gap_percent        = 0;
      resp_ready_percent = 100;
      stall_after_gap    = 0;
      stall_from         = -1;
      resp_stall_left    = 0;
      resp_ready_now     = 1;
      latency_limit      = 30000;
      held_valid         = 0;
      clear_statistics();
    endfunction

    function void clear_statistics();
      accepted_count  = 0;
      answered_count  = 0;
      first_accept    = -1;
      last_accept     = -1;
      latency_max     = 0;
      hit_latency_max = 0;
      exact_hits      = 0;
      foreach (fault_count[i]) begin
        fault_count[i] = 0;
      end
    endfunction

    function int push(bit [3:0] window, bit [45:0] address, bit write, int flags = 0);
      request_t request;
      request.window   = window;
      request.address  = address;
      request.write    = write;
      request.flags    = flags;
      request.expected = '{default: 0};
      request.serial   = next_serial++;
      outcomes[request.serial] = '{default: 0};
      queue.push_back(request);
      return request.serial;
    endfunction

    function int push_expecting(bit [3:0] window, bit [45:0] address, bit write, response_t expected);
      int serial;
      serial = push(window, address, write, FLAG_OVERRIDE);
      queue[queue.size() - 1].expected = expected;
      return serial;
    endfunction

    function bit idle();
      return queue.size() == 0 && !presenting && flights.size() == 0;
    endfunction

    // First edge of the first run of at least two blocked acceptance edges after
    // `after`; a fill or invalidation granted at edge g blocks g+2 and g+3
    function longint double_block_after(longint after);
      for (int i = 0; i + 1 < blocked_edges.size(); i++) begin
        if (blocked_edges[i] > after && blocked_edges[i + 1] == blocked_edges[i] + 1) begin
          return blocked_edges[i];
        end
      end
      return -1;
    endfunction

    function bit [9:0] free_tag();
      while (flights.exists(next_tag)) begin
        next_tag++;
      end
      return next_tag++;
    endfunction

    // A core reset has cleared every request in flight
    function void drop_all();
      foreach (flights[tag]) begin
        outcomes[flights[tag].request.serial].dropped = 1;
      end
      flights.delete();
    endfunction

    function void check_response(longint edge_number, core_outputs_t out);
      flight_t   flight;
      response_t seen;
      string     expected;
      int        latency;
      translation_t newest;
      walk_step_t   steps [$];

      seen.fault   = out.resp_fault;
      seen.device  = out.resp_device;
      seen.address = out.resp_addr;
      if (!flights.exists(out.resp_tag)) begin
        bench_error($sformatf("response with tag %0d at edge %0d: no request with this tag is outstanding (%s)",
                              out.resp_tag, edge_number, show_response(seen)));
        return;
      end
      flight  = flights[out.resp_tag];
      latency = int'(edge_number - flight.accepted);
      flights.delete(out.resp_tag);

      if (seen.fault != FAULT_NONE && (seen.device != 0 || seen.address != 0)) begin
        bench_error($sformatf("tag %0d: fault %0d with device %02h address %012h, both must be 0",
                              out.resp_tag, seen.fault, seen.device, seen.address));
      end
      if ((flight.request.flags & FLAG_OVERRIDE) != 0) begin
        if (!same_response(seen, flight.request.expected)) begin
          bench_error($sformatf("tag %0d window %0d address %012h %s: seen %s, expected %s", out.resp_tag,
                                flight.request.window, flight.request.address, choose(flight.request.write, "write", "read"),
                                show_response(seen), show_response(flight.request.expected)));
        end
      end else if (!history.accepts(flight.request.window, flight.request.address, flight.request.write, seen,
                                    expected)) begin
        bench_error($sformatf("tag %0d window %0d address %012h %s accepted at edge %0d: seen %s, expected %s",
                              out.resp_tag, flight.request.window, flight.request.address,
                              choose(flight.request.write, "write", "read"), flight.accepted, show_response(seen), expected));
      end
      if (flight.exact_hit) begin
        exact_hits++;
        if (latency > hit_latency_max) begin
          hit_latency_max = latency;
        end
        if (latency != HIT_LATENCY) begin
          bench_error($sformatf("tag %0d window %0d address %012h: hit answered after %0d cycles, not %0d",
                                out.resp_tag, flight.request.window, flight.request.address, latency, HIT_LATENCY));
        end
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end

      // Learn the ranges that responses show to be filled
      if (tracker.enabled && history.legal_versions() == 1 && (seen.fault == FAULT_NONE || seen.fault == FAULT_PERM)) begin
        newest = translate(history.newest(), flight.request.window, flight.request.address, flight.request.write, steps);
        if (newest.filled && same_response(newest.response, seen)) begin
          tracker.filled(flight.request.window, newest.fill_base, newest.fill_limit);
        end
      end

      fault_count[seen.fault]++;
      answered_count++;
      outcomes[flight.request.serial].done     = 1;
      outcomes[flight.request.serial].response = seen;
      outcomes[flight.request.serial].accepted = flight.accepted;
      outcomes[flight.request.serial].answered = edge_number;
    endfunction

    // Called at the falling edge of clk before edge edge_number
    function void step(longint edge_number, bit port_forced, bit judged, core_outputs_t out, ref core_inputs_t in);
      bit resp_transfer;

      // Response side
      if (stall_from >= 0 && edge_number >= stall_from) begin
        resp_ready_now = 0;
      end else if (resp_ready_percent >= 100) begin
        resp_ready_now = 1;
      end else if (resp_stall_left > 0) begin
        resp_stall_left--;
        resp_ready_now = 0;
      end else if (random.chance(5)) begin
        resp_stall_left = random.range(5, 40);
        resp_ready_now  = 0;
      end else begin
        resp_ready_now = random.chance(resp_ready_percent);
      end
      in.resp_ready = resp_ready_now;

      if (held_valid && !port_forced && judged) begin
        if (!out.resp_valid || out.resp_tag != held_tag || out.resp_addr != held_addr ||
            out.resp_device != held_device || out.resp_fault != held_fault) begin
          bench_error($sformatf("resp_valid or its payload changed before the transfer (tag %0d)", held_tag));
        end
      end
      resp_transfer = out.resp_valid && resp_ready_now;
      held_valid    = out.resp_valid && !resp_ready_now;
      held_tag      = out.resp_tag;
      held_addr     = out.resp_addr;
      held_device   = out.resp_device;
      held_fault    = out.resp_fault;
      if (resp_transfer && judged) begin
        if (bench_trace) begin
          $display("trace %0d response tag %0d fault %0d device %02h address %012h", edge_number, out.resp_tag,
                   out.resp_fault, out.resp_device, out.resp_addr);
        end
        check_response(edge_number, out);
      end

      // Request side
      if (!presenting && queue.size() > 0 && !random.chance(gap_percent)) begin
        current     = queue.pop_front();
        current_tag = free_tag();
        presenting  = 1;
      end
      in.req_valid  = presenting;
      in.req_addr   = presenting ? current.address : 46'(random.next());
      in.req_window = presenting ? current.window : 4'(random.next());
      in.req_tag    = presenting ? current_tag : 10'(random.next());
      in.req_write  = presenting ? current.write : 1'(random.next());
      if (presenting && !out.req_ready && !port_forced) begin
        // Second blocked edge of a grant at g is g+3, where the operation enters R2
        if (stall_after_gap && blocked_edges.size() > 0 && blocked_edges[blocked_edges.size() - 1] == edge_number - 1) begin
          stall_from      = edge_number + 1;
          stall_after_gap = 0;
        end
        blocked_edges.push_back(edge_number);
        if (blocked_edges.size() > 4096) begin
          void'(blocked_edges.pop_front());
        end
      end
      if (presenting && out.req_ready) begin
        flights[current_tag].request   = current;
        flights[current_tag].accepted  = edge_number;
        flights[current_tag].exact_hit = ((current.flags & FLAG_HIT) != 0) ||
                                         tracker.expects_hit(current.window, current.address[45:22]);
        flights[current_tag].reserved  = flights[current_tag].exact_hit || ((current.flags & FLAG_RESERVED) != 0);
        outcomes[current.serial].accepted = edge_number;
        if (bench_trace) begin
          $display("trace %0d request tag %0d window %0d address %012h unit %06h %s", edge_number, current_tag,
                   current.window, current.address, current.address[45:22], choose(current.write, "write", "read"));
        end
        accepted_count++;
        if (first_accept < 0) begin
          first_accept = edge_number;
        end
        last_accept = edge_number;
        presenting  = 0;
      end

      // Watchdog on every request in flight
      foreach (flights[tag]) begin
        if (edge_number - flights[tag].accepted == latency_limit) begin
          bench_error($sformatf("tag %0d window %0d address %012h accepted at edge %0d: no response after %0d cycles",
                                tag, flights[tag].request.window, flights[tag].request.address,
                                flights[tag].accepted, latency_limit));
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Table port responder
  // ==========================================================================

  typedef struct {
    bit [2:0]       id;
    entry_address_t address;
    bit [63:0]      data;
    bit             error;
    longint         issued;
    longint         due;
    bit             spurious;
  } table_read_t;

  class table_responder;
    table_history   history;
    random_source   random;

    table_read_t    reads [$];
    table_read_t    spurious [$];
    bit             presenting;
    table_read_t    current;

    int             ready_percent;
    int             latency_min;
    int             latency_max;
    bit             out_of_order;
    bit             hold [entry_address_t];
    int             read_count [entry_address_t];
    longint         total_reads;
    longint         total_errors;
    longint         dropped_reads;

    // Previous cycle, for the hold rule of tbl_req_valid
    bit             held_valid;
    entry_address_t held_addr;
    bit [2:0]       held_id;

    function new(table_history history, random_source random);
      this.history  = history;
      this.random   = random;
      presenting    = 0;
      ready_percent = 100;
      latency_min   = 4;
      latency_max   = 12;
      out_of_order  = 1;
      total_reads   = 0;
      total_errors  = 0;
      dropped_reads = 0;
      held_valid    = 0;
    endfunction

    function bit waiting(bit [2:0] id);
      foreach (reads[i]) begin
        if (reads[i].id == id) begin
          return 1;
        end
      end
      return presenting && !current.spurious && current.id == id;
    endfunction

    function int outstanding();
      return reads.size() + ((presenting && !current.spurious) ? 1 : 0);
    endfunction

    function int held_reads(entry_address_t address);
      int count;
      count = 0;
      foreach (reads[i]) begin
        if (reads[i].address == address) begin
          count++;
        end
      end
      return count;
    endfunction

    // Answer held reads of the address from edge_number on
    function void let_go(entry_address_t address, longint edge_number);
      hold.delete(address);
      foreach (reads[i]) begin
        if (reads[i].address == address) begin
          reads[i].due = edge_number;
        end
      end
    endfunction

    function void inject(bit [2:0] id, bit [63:0] data, bit error);
      spurious.push_back('{id, '0, data, error, 0, 0, 1'b1});
    endfunction

    function void clear_counts();
      read_count.delete();
      total_reads = 0;
    endfunction

    function int pick(longint edge_number);
      int eligible [$];
      foreach (reads[i]) begin
        if (reads[i].due <= edge_number) begin
          eligible.push_back(i);
          if (!out_of_order) begin
            break;
          end
        end
      end
      if (eligible.size() == 0) begin
        return -1;
      end
      return eligible[random.below(eligible.size())];
    endfunction

    // Called at the falling edge of clk before edge edge_number, with in_reset for rst_n low there
    function void step(longint edge_number, bit in_reset, bit port_forced, bit judged, core_outputs_t out,
                       ref core_inputs_t in);
      table_read_t read;
      int          chosen;
      bit          ready;

      // Request side
      ready            = random.chance(ready_percent);
      in.tbl_req_ready = ready;
      if (held_valid && !port_forced && judged) begin
        if (!out.tbl_req_valid || out.tbl_req_addr != held_addr || out.tbl_req_id != held_id) begin
          bench_error($sformatf("tbl_req_valid or its payload changed before the transfer (walker %0d, entry %013h)",
                                held_id, held_addr));
        end
      end
      held_valid = out.tbl_req_valid && !ready;
      held_addr  = out.tbl_req_addr;
      held_id    = out.tbl_req_id;
      if (out.tbl_req_valid && ready) begin
        if (in_reset) begin
          dropped_reads++;
        end else begin
          if (waiting(out.tbl_req_id)) begin
            bench_error($sformatf("walker %0d issued a table read of %013h at edge %0d with one still outstanding",
                                  out.tbl_req_id, out.tbl_req_addr, edge_number));
          end
          read.id       = out.tbl_req_id;
          read.address  = out.tbl_req_addr;
          read.data     = history.newest().read(out.tbl_req_addr);
          read.error    = history.newest().fails(out.tbl_req_addr);
          read.issued   = edge_number;
          read.due      = hold.exists(out.tbl_req_addr) ? longint'(64'h7FFF_FFFF_FFFF_FFFF)
                                                        : edge_number + random.range(latency_min, latency_max);
          read.spurious = 0;
          reads.push_back(read);
          if (bench_trace) begin
            $display("trace %0d table read walker %0d entry %013h data %016h%s", edge_number, read.id, read.address,
                     read.data, choose(read.error, " error", ""));
          end
          total_reads++;
          if (read.error) begin
            total_errors++;
          end
          if (read_count.exists(read.address)) begin
            read_count[read.address]++;
          end else begin
            read_count[read.address] = 1;
          end
        end
      end

      // The responder's end of the port is reset with rst_n
      if (in_reset) begin
        dropped_reads += reads.size();
        reads.delete();
        spurious.delete();
        presenting        = 0;
        in.tbl_resp_valid = 0;
        in.tbl_resp_data  = 64'(random.next());
        in.tbl_resp_id    = 3'(random.next());
        in.tbl_resp_error = 1'(random.next());
        return;
      end

      // Response side
      if (!presenting) begin
        if (spurious.size() > 0) begin
          current    = spurious.pop_front();
          presenting = 1;
        end else begin
          chosen = pick(edge_number);
          if (chosen >= 0) begin
            current = reads[chosen];
            reads.delete(chosen);
            presenting = 1;
          end
        end
      end
      in.tbl_resp_valid = presenting;
      in.tbl_resp_data  = presenting ? current.data : 64'(random.next());
      in.tbl_resp_id    = presenting ? current.id : 3'(random.next());
      in.tbl_resp_error = presenting ? current.error : 1'(random.next());
      if (presenting && out.tbl_resp_ready) begin
        if (bench_trace) begin
          $display("trace %0d table response walker %0d entry %013h data %016h%s", edge_number, current.id,
                   current.address, current.data, choose(current.error, " error", ""));
        end
        presenting = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  localparam int FRAME_WORDS = 5;

  class ring_frame;
    bit [15:0] words [$];
    bit        raw;
    longint    header_edge;
    longint    header_cycle;
    longint    last_word_cycle;
    bit        returned;
    bit        lost;
    bit [15:0] back [$];

    function new(bit [15:0] words [$], bit raw);
      this.words    = words;
      this.raw      = raw;
      header_edge   = -1;
      header_cycle  = -1;
      last_word_cycle = -1;
      returned      = 0;
      lost          = 0;
    endfunction

    function bit finished();
      return returned || lost;
    endfunction
  endclass

  typedef struct {
    bit        valid;
    bit [15:0] data;
    bit        reset_n;
    bit        starts_frame;
  } ring_cycle_t;

  function automatic bit [15:0] ring_header(int hop, bit write, bit [7:0] address);
    return {4'(hop), write, 3'd0, address};
  endfunction

  class ring_agent;
    random_source random;

    ring_frame    to_send [$];
    ring_frame    sending;
    int           word_index;
    int           idle_cycles;
    ring_frame    in_flight [$];
    ring_cycle_t  raw [$];
    ring_frame    raw_frames [$];
    bit [15:0]    run [$];
    longint       run_start;
    ring_frame    strays [$];

    longint       ring_edge;
    bit           reset_n;
    bit           driven_reset_n;
    bit           stage1;
    bit           stage2;
    bit           stage3;
    bit           forced;
    longint       forced_edges;
    longint       last_forced_edge;
    int           latency;
    bit           expect_strays;

    bit           fetch_known;

    event         tick;

    function new(random_source random);
      this.random     = random;
      word_index      = 0;
      idle_cycles     = 0;
      ring_edge            = 0;
      reset_n         = 0;
      driven_reset_n  = 0;

      // Unknown at power-up, taken as released as in the core domain
      stage1          = 1;
      stage2          = 1;
      stage3          = 1;
      forced          = 0;
      forced_edges    = 0;
      last_forced_edge = -100;
      latency         = -1;
      expect_strays   = 0;
      fetch_known     = 0;
    endfunction

    function ring_frame send(bit [15:0] words [$]);
      ring_frame frame;
      frame = new(words, 0);
      to_send.push_back(frame);
      return frame;
    endfunction

    function ring_frame send_access(int hop, bit write, bit [7:0] address, bit [63:0] data);
      bit [15:0] words [$];
      words.push_back(ring_header(hop, write, address));
      for (int i = 0; i < 4; i++) begin
        words.push_back(data[16 * i +: 16]);
      end
      return send(words);
    endfunction

    function void push_raw(bit valid, bit [15:0] data, bit reset_n_value);
      raw.push_back('{valid, data, reset_n_value, 1'b0});
    endfunction

    // A whole frame inside a raw sequence, tracked like a sent frame
    function ring_frame push_raw_frame(bit [15:0] words [$], bit reset_n_value);
      ring_frame frame;
      frame = new(words, 0);
      raw_frames.push_back(frame);
      foreach (words[i]) begin
        raw.push_back('{1'b1, words[i], reset_n_value, i == 0});
      end
      return frame;
    endfunction

    function void deliver(longint start);
      ring_frame frame;
      bit [15:0] copy [$];
      int        found;
      found = -1;
      foreach (in_flight[i]) begin
        if (latency >= 0 ? (start - in_flight[i].header_edge == latency)
                         : (start - in_flight[i].header_edge >= 0 && start - in_flight[i].header_edge <= 2)) begin
          found = i;
          break;
        end
      end
      copy = run;
      if (found < 0) begin
        if (expect_strays) begin
          frame           = new(copy, 1);
          frame.back      = copy;
          frame.returned  = 1;
          strays.push_back(frame);
        end else begin
          bench_error($sformatf("ring: %0d words on ring_out at ring edge %0d that belong to no frame sent",
                                run.size(), start));
        end
        return;
      end
      frame = in_flight[found];
      in_flight.delete(found);
      if (latency < 0 && !frame.raw) begin
        latency = int'(start - frame.header_edge);
      end
      frame.back      = copy;
      if (!frame.raw && frame.back.size() != frame.words.size()) begin
        if (forced || ring_edge - last_forced_edge < 4) begin
          frame.lost = 1;
          return;
        end
        bench_error($sformatf("ring: frame sent at ring edge %0d came back with %0d words, not %0d",
                              frame.header_edge, frame.back.size(), frame.words.size()));
      end
      frame.returned  = 1;
    endfunction

    // Called at the falling edge of ring_clk before ring edge ring_edge + 1
    function void step(bit out_valid, bit [15:0] out_data, longint core_cycle, output bit in_valid,
                       output bit [15:0] in_data, output bit rst_n);
      ring_cycle_t cycle;

      ring_edge++;

      // Reset synchronizer, as the pins and the edge rules give it
      forced = !stage2 || !stage3;
      stage3 = stage2;
      stage2 = stage1;
      stage1 = driven_reset_n;
      if (forced) begin
        forced_edges++;
        last_forced_edge = ring_edge;
        fetch_known      = 0;
        if (out_valid) begin
          bench_error($sformatf("ring_out_valid is 1 after ring edge %0d, while the ring logic is in reset", ring_edge));
        end
      end

      // Monitor, from the first reset on
      if (forced_edges == 0) begin
        run.delete();
      end else if (out_valid) begin
        if (run.size() == 0) begin
          run_start = ring_edge;
        end
        run.push_back(out_data);
      end else if (run.size() > 0) begin
        deliver(run_start);
        run.delete();
      end
      for (int i = in_flight.size() - 1; i >= 0; i--) begin
        if (ring_edge - in_flight[i].header_edge > longint'(in_flight[i].words.size() + 3)) begin
          in_flight[i].lost = 1;
          if (ring_edge - last_forced_edge > longint'(in_flight[i].words.size() + 6) && !expect_strays) begin
            bench_error($sformatf("ring: frame sent at ring edge %0d never came back, with no ring reset near",
                                  in_flight[i].header_edge));
          end
          in_flight.delete(i);
        end
      end

      // Driver
      if (raw.size() > 0) begin
        cycle    = raw.pop_front();
        in_valid = cycle.valid;
        in_data  = cycle.data;
        reset_n  = cycle.reset_n;
        idle_cycles = cycle.valid ? 0 : idle_cycles + 1;
        if (cycle.starts_frame && raw_frames.size() > 0) begin
          raw_frames[0].header_edge  = ring_edge + 1;
          raw_frames[0].header_cycle = core_cycle;
          in_flight.push_back(raw_frames.pop_front());
        end
      end else if (sending != null) begin
        in_valid = 1;
        in_data  = sending.words[word_index];
        word_index++;
        if (word_index == sending.words.size()) begin
          sending.last_word_cycle = core_cycle;
          sending     = null;
          idle_cycles = 0;
        end
      end else if (to_send.size() > 0 && idle_cycles >= 1) begin
        sending              = to_send.pop_front();
        sending.header_edge  = ring_edge + 1;
        sending.header_cycle = core_cycle;
        in_flight.push_back(sending);
        in_valid   = 1;
        in_data    = sending.words[0];
        word_index = 1;
        if (word_index == sending.words.size()) begin
          sending.last_word_cycle = core_cycle;
          sending     = null;
          idle_cycles = 0;
        end
      end else begin
        in_valid    = 0;
        in_data     = 16'(random.next());
        idle_cycles++;
      end
      rst_n          = reset_n;
      driven_reset_n = reset_n;
      ->tick;
    endfunction
  endclass

  // ==========================================================================
  // Environment
  // ==========================================================================

  class bench_env;
    random_source   random;
    table_history   history;
    register_model  registers;
    range_tracker   tracker;
    table_builder   builder;
    request_agent   requests;
    table_responder responder;
    ring_agent      ring;

    longint         cycle;
    bit             core_reset_n;
    bit             driven_reset_n;
    bit             stage1;
    bit             stage2;
    bit             stage3;
    bit             forced;
    bit             logic_reset;
    longint         reset_fall_edge;
    longint         reset_rise_edge;
    longint         logic_reset_edges;
    bit             reset_handled;
    core_outputs_t  last_outputs;

    bit             ring_locked;
    longint         accepted_header_cycle;
    invalidation_t  pending [$];
    int             attempts_limit;
    int             nacks;

    event           tick;

    function new(bit [63:0] seed);
      table_image image;
      random    = new(seed);
      image     = new();
      history   = new(image);
      registers = new();
      tracker   = new();
      builder   = new(random);
      requests  = new(history, tracker, random);
      responder = new(history, random);
      ring      = new(random);
      cycle          = 0;
      core_reset_n   = 0;
      driven_reset_n = 0;

      // The synchronizer starts unknown at power-up. Taking it as released
      // judges the ports from the second edge after rst_n is first sampled
      // low, once the reset has acted whatever the flops held.
      stage1         = 1;
      stage2         = 1;
      stage3         = 1;
      forced         = 0;
      logic_reset    = 0;
      reset_fall_edge = 1;
      reset_rise_edge = -1;
      logic_reset_edges = 0;
      reset_handled  = 1;
      ring_locked    = 0;
      accepted_header_cycle = -1;
      attempts_limit = 400;
      nacks          = 0;
    endfunction

    // Called at the falling edge of clk after edge `cycle`
    function void core_step(core_outputs_t out, output core_inputs_t in);
      cycle++;

      // Reset synchronizer, as the pins and the edge rules give it
      forced      = !stage2 || !stage3;
      logic_reset = !stage3;
      stage3      = stage2;
      stage2      = stage1;
      stage1      = driven_reset_n;
      if (logic_reset) begin
        logic_reset_edges++;
        if (!reset_handled) begin
          reset_handled = 1;
          requests.drop_all();
          history.restart();
          registers.reset();
          tracker.clear();
          pending.delete();
        end
      end

      if (bench_trace && cycle < 12) begin
        $display("trace %0d outputs after the edge: req_ready %0d resp_valid %0d tbl_req_valid %0d tbl_resp_ready %0d, rst_n %0d",
                 cycle, out.req_ready, out.resp_valid, out.tbl_req_valid, out.tbl_resp_ready, driven_reset_n);
      end

      // No port transfers while the logic behind it is in reset
      if (forced) begin
        if (out.req_ready || out.resp_valid || out.tbl_req_valid || out.tbl_resp_ready) begin
          bench_error($sformatf("after edge %0d, in reset: req_ready %0d resp_valid %0d tbl_req_valid %0d tbl_resp_ready %0d",
                                cycle, out.req_ready, out.resp_valid, out.tbl_req_valid, out.tbl_resp_ready));
        end
      end else if (cycle > 4 && !out.tbl_resp_ready) begin
        bench_error($sformatf("tbl_resp_ready is 0 after edge %0d with the core out of reset", cycle));
      end

      // Reset pin for the next edge
      if (core_reset_n != driven_reset_n) begin
        if (!core_reset_n) begin
          reset_fall_edge = cycle + 1;
          reset_handled   = 0;
        end else begin
          reset_rise_edge = cycle + 1;
        end
      end
      in.rst_n       = core_reset_n;
      driven_reset_n = core_reset_n;

      responder.step(cycle + 1, !core_reset_n || logic_reset_edges == 0, forced, logic_reset_edges > 0, out, in);
      requests.step(cycle + 1, forced, logic_reset_edges > 0, out, in);
      last_outputs = out;
      ->tick;
    endfunction

    // ========================================================================
    // Waiting
    // ========================================================================

    task automatic wait_cycles(int count);
      repeat (count) begin
        @(tick);
      end
    endtask

    task automatic wait_ring_cycles(int count);
      repeat (count) begin
        @(ring.tick);
      end
    endtask

    task automatic wait_serial(int serial, int limit = 40000);
      longint start;
      start = cycle;
      while (!requests.outcomes[serial].done && !requests.outcomes[serial].dropped) begin
        @(tick);
        if (cycle - start > limit) begin
          bench_error($sformatf("request %0d not answered in %0d cycles", serial, limit));
          return;
        end
      end
    endtask

    task automatic drain(int limit = 60000);
      longint start;
      start = cycle;
      while (!requests.idle()) begin
        @(tick);
        if (cycle - start > limit) begin
          bench_error($sformatf("%0d requests still outstanding after %0d cycles", requests.flights.size(), limit));
          return;
        end
      end
    endtask

    // Every request answered and no table read left
    task automatic quiesce();
      drain();
      while (responder.outstanding() != 0) begin
        @(tick);
      end
      wait_cycles(20);
    endtask

    // ========================================================================
    // Ring accesses
    // ========================================================================

    task automatic lock_ring();
      while (ring_locked) begin
        @(ring.tick);
      end
      ring_locked = 1;
    endtask

    task automatic unlock_ring();
      ring_locked = 0;
    endtask

    task automatic wait_frame(ring_frame frame);
      while (!frame.finished()) begin
        @(ring.tick);
      end
    endtask

    function bit check_return(ring_frame frame, bit write, bit [7:0] address);
      bit [15:0] header;
      if (frame.back.size() != FRAME_WORDS) begin
        return 0;
      end
      header = frame.back[0];
      if (header[15:12] != 4'd0 || header[11] != write || header[8] != 0 || header[7:0] != address) begin
        bench_error($sformatf("ring: frame for register %02h came back with header %04h", address, header));
        return 0;
      end
      if (write && header[9]) begin
        bench_error($sformatf("ring: write frame for register %02h came back with the read-data flag", address));
      end
      if (write || header[10]) begin
        for (int i = 1; i < FRAME_WORDS; i++) begin
          if (frame.back[i] != frame.words[i]) begin
            bench_error($sformatf("ring: data word %0d of a %s frame for register %02h changed from %04h to %04h", i,
                                  choose(header[10], "refused", "write"), address, frame.words[i], frame.back[i]));
          end
        end
      end
      if (!write && header[10] && header[9]) begin
        bench_error($sformatf("ring: refused read frame for register %02h has the read-data flag", address));
      end
      return 1;
    endfunction

    task automatic ring_write(bit [7:0] address, bit [63:0] data);
      ring_frame frame;
      int        attempts;
      attempts = 0;
      lock_ring();
      forever begin
        frame = ring.send_access(1, 1'b1, address, data);
        wait_frame(frame);
        attempts++;
        if (frame.returned && check_return(frame, 1'b1, address)) begin
          if (!frame.back[0][10]) begin
            accepted_header_cycle = frame.header_cycle;
            break;
          end
          nacks++;
        end
        if (attempts >= attempts_limit) begin
          bench_error($sformatf("ring: write of register %02h refused %0d times", address, attempts));
          break;
        end
        wait_ring_cycles(1);
      end
      unlock_ring();
    endtask

    // A read frame returns the fetch that the previous accepted frame started, so
    // data counts only once a frame of this call has started the fetch
    task automatic ring_read(bit [7:0] address, output bit [63:0] data);
      ring_frame frame;
      int        attempts;
      bit        started;
      attempts = 0;
      started  = 0;
      data     = '0;
      lock_ring();
      forever begin
        frame = ring.send_access(1, 1'b0, address, random.next());
        wait_frame(frame);
        attempts++;
        if (frame.returned && check_return(frame, 1'b0, address)) begin
          if (frame.back[0][10]) begin
            nacks++;
          end else begin
            if (frame.back[0][9] && !ring.fetch_known) begin
              bench_error($sformatf("ring: read frame for register %02h flags read data with no fetch started", address));
            end
            if (frame.back[0][9] && started && ring.fetch_known) begin
              data = {frame.back[4], frame.back[3], frame.back[2], frame.back[1]};
              break;
            end
            started          = 1;
            ring.fetch_known = 1;
          end
        end else if (frame.lost) begin
          ring.fetch_known = 0;
          started          = 0;
        end
        if (attempts >= attempts_limit) begin
          bench_error($sformatf("ring: read of register %02h not answered after %0d frames", address, attempts));
          break;
        end
        wait_ring_cycles(1);
      end
      unlock_ring();
    endtask

    task automatic write_register(bit [7:0] address, bit [63:0] data);
      ring_write(address, data);
    endtask

    task automatic expect_register(bit [7:0] address, bit [63:0] expected, string context_text);
      bit [63:0] seen;
      ring_read(address, seen);
      if (seen !== expected) begin
        bench_error($sformatf("%s: register %02h reads %016h, expected %016h", context_text, address, seen, expected));
      end
    endtask

    // ========================================================================
    // Configuration and invalidations
    // ========================================================================

    // TABLE_BASE or a WINDOW register: a new configuration version and an invalidation
    task automatic write_config(bit [7:0] address, bit [63:0] data);
      table_image    image;
      invalidation_t invalidation;
      image = history.change();
      registers.write(address, data);
      registers.apply(image);
      invalidation.all_windows = (address == REG_TABLE_BASE);
      invalidation.window      = address[3:0];
      invalidation.base        = '0;
      invalidation.limit       = '1;
      invalidation.number        = registers.invalidations_started;
      invalidation.version       = history.newest_version();
      invalidation.started_cycle = -1;
      pending.push_back(invalidation);
      tracker.started(invalidation);
      write_register(address, data);
      started_at(invalidation.number, accepted_header_cycle);
    endtask

    // Explicit invalidation that makes the newest version the only legal one once complete
    task automatic invalidate(bit all_windows, bit [3:0] window, bit [23:0] base, bit [23:0] limit);
      invalidation_t invalidation;
      write_register(REG_INV_WINDOW, {59'd0, all_windows, window});
      registers.write(REG_INV_WINDOW, {59'd0, all_windows, window});
      write_register(REG_INV_BASE, 64'(base));
      registers.write(REG_INV_BASE, 64'(base));
      write_register(REG_INV_LIMIT, 64'(limit));
      registers.write(REG_INV_LIMIT, 64'(limit));
      registers.write(REG_INV_START, '0);
      invalidation.all_windows = all_windows;
      invalidation.window      = window;
      invalidation.base        = base;
      invalidation.limit       = limit;
      invalidation.number        = registers.invalidations_started;
      invalidation.version       = history.newest_version();
      invalidation.started_cycle = -1;
      pending.push_back(invalidation);
      tracker.started(invalidation);
      write_register(REG_INV_START, random.next());
      started_at(invalidation.number, accepted_header_cycle);
    endtask

    // INV_START again, for the range the INV_ registers already name
    task automatic repeat_invalidation();
      invalidation_t invalidation;
      registers.write(REG_INV_START, '0);
      invalidation.all_windows   = registers.inv_window[4];
      invalidation.window        = registers.inv_window[3:0];
      invalidation.base          = registers.inv_base[23:0];
      invalidation.limit         = registers.inv_limit[23:0];
      invalidation.number        = registers.invalidations_started;
      invalidation.version       = history.newest_version();
      invalidation.started_cycle = -1;
      pending.push_back(invalidation);
      tracker.started(invalidation);
      write_register(REG_INV_START, random.next());
      started_at(invalidation.number, accepted_header_cycle);
    endtask

    // Header of the frame that started an invalidation; every hit accepted before
    // it holds a response reserved before the invalidation's entry
    function void started_at(int number, longint header_cycle);
      foreach (pending[i]) begin
        if (pending[i].number == number) begin
          pending[i].started_cycle = header_cycle;
        end
      end
    endfunction

    function void complete_up_to(int completed);
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].number <= completed) begin
          foreach (requests.flights[tag]) begin
            if (pending[i].started_cycle >= 0 && requests.flights[tag].reserved &&
                requests.flights[tag].accepted < pending[i].started_cycle) begin
              bench_error($sformatf("invalidation %0d complete while hit tag %0d, accepted at edge %0d before its frame at cycle %0d, is unanswered",
                                    pending[i].number, tag, requests.flights[tag].accepted, pending[i].started_cycle));
            end
          end
          history.complete(pending[i].version);
          tracker.completed(pending[i]);
          pending.delete(i);
        end
      end
    endfunction

    // Poll INV_STATUS until every started invalidation has completed and no poisoned walk is left
    task automatic wait_invalidations(int limit = 400);
      bit [63:0] status;
      int        behind;
      int        polls;
      polls = 0;
      forever begin
        ring_read(REG_INV_STATUS, status);
        behind = (registers.invalidations_started - int'(status[15:8])) & 255;
        if (behind > 64) begin
          bench_error($sformatf("INV_STATUS counts %0d invalidations, only %0d were started", status[15:8],
                                registers.invalidations_started & 255));
          return;
        end
        complete_up_to(registers.invalidations_started - behind);
        if (behind == 0 && status[1] && !status[0]) begin
          return;
        end
        if (status[63:16] != 0 || status[7:2] != 0) begin
          bench_error($sformatf("INV_STATUS reads %016h, with bits set outside busy, done and count", status));
        end
        polls++;
        if (polls > limit) begin
          bench_error($sformatf("invalidation %0d not complete after %0d polls (INV_STATUS %016h)",
                                registers.invalidations_started, polls, status));
          return;
        end
      end
    endtask

    // ========================================================================
    // Tables
    // ========================================================================

    // Trees for windows 0 .. count-1, TABLE_BASE and the window registers written
    task automatic configure(int count);
      table_image image;
      int         size;
      image = history.newest();
      for (int w = 0; w < count; w++) begin
        size = (w % 4 == 1) ? random.range(16, 22) : 24;
        builder.build_window(image, 4'(w), 16'(w * 5 + 2), size, random.range(2, 5));
      end
      write_config(REG_TABLE_BASE, 64'(ROOT_TABLE_BYTE));
      for (int w = 0; w < count; w++) begin
        write_config(REG_WINDOW_FIRST + 8'(w), 64'({1'b1, 16'(w * 5 + 2)}));
      end
      wait_invalidations();
    endtask

    function int send_leaf(leaf_t leaf, bit outside = 0, int flags = 0);
      return requests.push(leaf.window, builder.address_in(leaf, outside), random.chance(25), flags);
    endfunction

    function response_t expected_now(bit [3:0] window, bit [45:0] address, bit write);
      translation_t result;
      walk_step_t   steps [$];
      result = translate(history.newest(), window, address, write, steps);
      return result.response;
    endfunction
  endclass

endpackage
