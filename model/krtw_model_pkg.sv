// ----------------------------------------------------------------------------
// krtw_model_pkg.sv
// Transaction-level reference model of the translator
// ----------------------------------------------------------------------------

package krtw_model_pkg;

  // ==========================================================================
  // Codes and register map
  // ==========================================================================

  localparam bit [2:0] FAULT_NONE     = 3'd0;
  localparam bit [2:0] FAULT_DISABLED = 3'd1;
  localparam bit [2:0] FAULT_SIZE     = 3'd2;
  localparam bit [2:0] FAULT_NO_XLATE = 3'd3;
  localparam bit [2:0] FAULT_PERM     = 3'd4;
  localparam bit [2:0] FAULT_TABLE    = 3'd5;
  localparam bit [2:0] FAULT_PAYLOAD  = 3'd6;

  localparam bit [7:0] REG_TABLE_BASE    = 8'h00;
  localparam bit [7:0] REG_INV_WINDOW    = 8'h01;
  localparam bit [7:0] REG_INV_BASE      = 8'h02;
  localparam bit [7:0] REG_INV_LIMIT     = 8'h03;
  localparam bit [7:0] REG_INV_START     = 8'h04;
  localparam bit [7:0] REG_INV_STATUS    = 8'h05;
  localparam bit [7:0] REG_ERR_INJECT    = 8'h06;
  localparam bit [7:0] REG_CORR_COUNT    = 8'h08;
  localparam bit [7:0] REG_UNCORR_COUNT  = 8'h09;
  localparam bit [7:0] REG_TBL_ERR_COUNT = 8'h0A;
  localparam bit [7:0] REG_WINDOW_FIRST  = 8'h10;
  localparam bit [7:0] REG_WINDOW_LAST   = 8'h1F;

  localparam int UNIT_BITS  = 24;
  localparam int MAX_LEVELS = 3;

  typedef bit [48:0] entry_address_t;

  // ==========================================================================
  // Payload code
  // ==========================================================================

  typedef enum int {
    CODE_CLEAN,
    CODE_CORRECTED,
    CODE_UNCORRECTABLE
  } code_status_t;

  // Position of data bit i: the i-th integer from 3 up that is not a power of two
  function automatic bit [5:0] code_position(int index);
    int value;
    int found;
    value = 2;
    found = -1;
    while (found < index) begin
      value++;
      if ((value & (value - 1)) != 0) begin
        found++;
      end
    end
    return 6'(value);
  endfunction

  function automatic bit [6:0] code_check_bits(bit [33:0] data);
    bit [6:0] check;
    bit [5:0] position;
    check = '0;
    for (int i = 0; i < 34; i++) begin
      position = code_position(i);
      for (int j = 0; j < 6; j++) begin
        if (position[j]) begin
          check[j] ^= data[i];
        end
      end
    end
    check[6] = ^data ^ ^check[5:0];
    return check;
  endfunction

  function automatic code_status_t code_decode(bit [33:0] data, bit [6:0] check, output bit [33:0] corrected);
    bit [6:0] expected;
    bit [5:0] syndrome;
    bit       parity_error;
    corrected    = data;
    expected     = code_check_bits(data);
    syndrome     = expected[5:0] ^ check[5:0];
    parity_error = ^data ^ ^check;

    if (syndrome == 0 && !parity_error) begin
      return CODE_CLEAN;
    end
    if (!parity_error) begin
      return CODE_UNCORRECTABLE;
    end

    // Single error: in a data bit, or in a check bit
    if ((syndrome & (syndrome - 1)) == 0) begin
      return CODE_CORRECTED;
    end
    for (int i = 0; i < 34; i++) begin
      if (code_position(i) == syndrome) begin
        corrected[i] = !corrected[i];
        return CODE_CORRECTED;
      end
    end
    return CODE_UNCORRECTABLE;
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================

  typedef struct packed {
    bit        perm_write;
    bit        perm_read;
    bit [23:0] device_base;
    bit [7:0]  device;
  } payload_t;

  typedef struct {
    bit [2:0]  fault;
    bit [7:0]  device;
    bit [45:0] address;
  } response_t;

  typedef struct {
    response_t response;
    bit        filled;
    bit [23:0] fill_base;
    bit [23:0] fill_limit;
    payload_t  payload;
    int        level;
    int        remaining;
  } translation_t;

  typedef struct {
    int             level;
    entry_address_t address;
    bit [23:0]      consumed;
    bit             leaf;
  } walk_step_t;

  // Response of a cached or filled range for one request
  function automatic response_t range_response(payload_t payload, bit [23:0] range_base, bit [45:0] address, bit write);
    response_t response;
    bit [23:0] unit;
    response = '{default: 0};
    unit     = address[45:22];
    if (write ? !payload.perm_write : !payload.perm_read) begin
      response.fault = FAULT_PERM;
      return response;
    end
    response.device  = payload.device;
    response.address = {payload.device_base + (unit - range_base), address[21:0]};
    return response;
  endfunction

  function automatic response_t fault_response(bit [2:0] fault);
    response_t response;
    response       = '{default: 0};
    response.fault = fault;
    return response;
  endfunction

  function automatic bit same_response(response_t a, response_t b);
    return a.fault == b.fault && a.device == b.device && a.address == b.address;
  endfunction

  function automatic string show_response(response_t response);
    return $sformatf("fault %0d device %02h address %012h", response.fault, response.device, response.address);
  endfunction

  // Hit on an entry whose payload word carries an injected error
  function automatic response_t injected_hit(payload_t payload, bit [23:0] range_base, bit [45:0] address, bit write,
                                             bit [1:0] inject, output code_status_t status);
    bit [33:0] data;
    bit [33:0] corrected;
    bit [6:0]  check;
    data  = 34'(payload);
    check = code_check_bits(data);
    if (inject[1]) begin
      data[1:0] = ~data[1:0];
    end else if (inject[0]) begin
      data[0] = !data[0];
    end
    status = code_decode(data, check, corrected);
    if (status == CODE_UNCORRECTABLE) begin
      return fault_response(FAULT_PAYLOAD);
    end
    return range_response(payload_t'(corrected), range_base, address, write);
  endfunction

  // ==========================================================================
  // Table image and configuration
  // ==========================================================================

  class table_image;
    bit [63:0]      entries [entry_address_t];
    bit             read_error [entry_address_t];
    entry_address_t table_base;
    bit             window_enable [16];
    bit [15:0]      root_index [16];

    function new();
      table_base = '0;
      foreach (window_enable[w]) begin
        window_enable[w] = 0;
        root_index[w]    = '0;
      end
    endfunction

    function table_image copy();
      table_image image;
      image = new();
      image.entries       = entries;
      image.read_error    = read_error;
      image.table_base    = table_base;
      image.window_enable = window_enable;
      image.root_index    = root_index;
      return image;
    endfunction

    function bit [63:0] read(entry_address_t address);
      return entries.exists(address) ? entries[address] : 64'd0;
    endfunction

    function bit fails(entry_address_t address);
      return read_error.exists(address) ? read_error[address] : 1'b0;
    endfunction

    function void write(entry_address_t address, bit [63:0] value);
      entries[address] = value;
    endfunction

    function entry_address_t root_address(bit [3:0] window);
      return table_base + 49'(root_index[window]);
    endfunction

    function void clear_config();
      table_base = '0;
      foreach (window_enable[w]) begin
        window_enable[w] = 0;
        root_index[w]    = '0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Walk
  // ==========================================================================

  function automatic translation_t translate(table_image image, bit [3:0] window, bit [45:0] address, bit write,
                                             output walk_step_t steps[$]);
    translation_t   result;
    bit [63:0]      root;
    bit [63:0]      entry;
    bit [23:0]      unit;
    entry_address_t table_address;
    entry_address_t entry_address;
    int             size;
    int             width;
    int             remaining;
    bit [24:0]      index;
    bit [24:0]      region;
    bit [24:0]      start;
    bit [24:0]      length;

    result          = '{default: 0};
    result.response = '{default: 0};
    result.payload  = '0;
    steps.delete();
    unit = address[45:22];

    // Window and root
    if (!image.window_enable[window]) begin
      result.response = fault_response(FAULT_DISABLED);
      return result;
    end
    entry_address = image.root_address(window);
    steps.push_back('{0, entry_address, 24'd0, 1'b0});
    if (image.fails(entry_address)) begin
      result.response = fault_response(FAULT_TABLE);
      return result;
    end
    root = image.read(entry_address);
    if (!root[63] || root[55:52] != 0 || root[4:0] == 0) begin
      result.response = fault_response(FAULT_NO_XLATE);
      return result;
    end
    size  = int'({root[62:61], root[7:5]});
    size  = size > UNIT_BITS ? UNIT_BITS : size;
    width = int'(root[4:0]);

    // Tree size, ahead of the top width, which the first level checks
    if (size < UNIT_BITS && (unit >> size) != 0) begin
      result.response = fault_response(FAULT_SIZE);
      return result;
    end

    // Levels
    table_address = {root[51:8], 5'd0};
    remaining     = size;
    for (int level = 1; level <= MAX_LEVELS; level++) begin
      if (width == 0 || width > remaining) begin
        result.response = fault_response(FAULT_NO_XLATE);
        return result;
      end
      index         = (25'(unit) >> (remaining - width)) & ((25'd1 << width) - 25'd1);
      remaining     = remaining - width;
      entry_address = table_address + 49'(index);
      steps.push_back('{level, entry_address, 24'(25'(unit) >> remaining), 1'b0});
      if (image.fails(entry_address)) begin
        result.response = fault_response(FAULT_TABLE);
        return result;
      end
      entry = image.read(entry_address);
      if (!entry[63]) begin
        result.response = fault_response(FAULT_NO_XLATE);
        return result;
      end

      if (entry[62]) begin
        steps[steps.size() - 1].leaf = 1'b1;
        region = 25'd1 << remaining;
        start  = 25'(unit) & ~(region - 25'd1);
        length = 25'(entry[31:8]);
        result.level     = level;
        result.remaining = remaining;
        if (length == 0 || length > region || (25'(unit) - start) >= length) begin
          result.response = fault_response(FAULT_NO_XLATE);
          return result;
        end
        result.filled              = 1'b1;
        result.fill_base           = 24'(start);
        result.fill_limit          = 24'(start + length - 25'd1);
        result.payload.device      = entry[7:0];
        result.payload.device_base = entry[55:32];
        result.payload.perm_read   = entry[60];
        result.payload.perm_write  = entry[61];
        result.response = range_response(result.payload, result.fill_base, address, write);
        return result;
      end

      if (level == MAX_LEVELS) begin
        result.response = fault_response(FAULT_NO_XLATE);
        return result;
      end
      table_address = {entry[51:8], 5'd0};
      width         = int'(entry[4:0]);
    end
    result.response = fault_response(FAULT_NO_XLATE);
    return result;
  endfunction

  // ==========================================================================
  // Table versions
  // ==========================================================================

  // Every table or configuration change makes a new version. Until the
  // invalidation that follows it has completed, any version from the oldest
  // legal one on may answer; after completion only the new one may.
  class table_history;
    table_image versions [$];
    int         first_version;
    int         oldest_legal;

    function new(table_image image);
      versions.push_back(image);
      first_version = 0;
      oldest_legal  = 0;
    endfunction

    function int newest_version();
      return first_version + versions.size() - 1;
    endfunction

    function table_image newest();
      return versions[versions.size() - 1];
    endfunction

    function table_image change();
      table_image image;
      image = newest().copy();
      versions.push_back(image);
      return image;
    endfunction

    function void complete(int version);
      if (version > oldest_legal) begin
        oldest_legal = version;
      end
      while (first_version < oldest_legal) begin
        void'(versions.pop_front());
        first_version++;
      end
    endfunction

    // After a core reset only the newest image, with its configuration cleared, stands
    function void restart();
      table_image image;
      image = change();
      image.clear_config();
      complete(newest_version());
    endfunction

    function int legal_versions();
      return versions.size();
    endfunction

    function bit accepts(bit [3:0] window, bit [45:0] address, bit write, response_t seen, output string expected);
      translation_t result;
      walk_step_t   steps [$];
      expected = "";
      for (int v = versions.size() - 1; v >= 0; v--) begin
        result = translate(versions[v], window, address, write, steps);
        if (same_response(result.response, seen)) begin
          return 1'b1;
        end
        if (expected != "") begin
          expected = {expected, " or "};
        end
        expected = {expected, $sformatf("v%0d: %s", first_version + v, show_response(result.response))};
      end
      return 1'b0;
    endfunction
  endclass

  // ==========================================================================
  // Register map
  // ==========================================================================

  class register_model;
    bit [63:0] table_base;
    bit [63:0] inv_window;
    bit [63:0] inv_base;
    bit [63:0] inv_limit;
    bit [63:0] err_inject;
    bit [63:0] window [16];
    bit [31:0] corr_count;
    bit [31:0] uncorr_count;
    bit [31:0] tbl_err_count;
    int        invalidations_started;

    function new();
      reset();
    endfunction

    function void reset();
      table_base    = '0;
      inv_window    = '0;
      inv_base      = '0;
      inv_limit     = '0;
      err_inject    = '0;
      corr_count    = '0;
      uncorr_count  = '0;
      tbl_err_count = '0;
      invalidations_started = 0;
      foreach (window[w]) begin
        window[w] = '0;
      end
    endfunction

    static function bit starts_invalidation(bit [7:0] address);
      return address == REG_TABLE_BASE || address == REG_INV_START ||
             (address >= REG_WINDOW_FIRST && address <= REG_WINDOW_LAST);
    endfunction

    function void write(bit [7:0] address, bit [63:0] data);
      case (address)
        REG_TABLE_BASE: table_base = data & 64'h000F_FFFF_FFFF_FFF8;
        REG_INV_WINDOW: inv_window = data & 64'h1F;
        REG_INV_BASE:   inv_base   = data & 64'hFF_FFFF;
        REG_INV_LIMIT:  inv_limit  = data & 64'hFF_FFFF;
        REG_ERR_INJECT: err_inject = data & 64'h3;
        default: begin
          if (address >= REG_WINDOW_FIRST && address <= REG_WINDOW_LAST) begin
            window[address[3:0]] = data & 64'h1_FFFF;
          end
        end
      endcase
      if (starts_invalidation(address)) begin
        invalidations_started++;
      end
    endfunction

    function bit [63:0] status(bit busy, bit done);
      return {48'd0, 8'(invalidations_started), 6'd0, done, busy};
    endfunction

    // INV_STATUS is read with no invalidation running
    function bit [63:0] read(bit [7:0] address);
      case (address)
        REG_TABLE_BASE:    return table_base;
        REG_INV_WINDOW:    return inv_window;
        REG_INV_BASE:      return inv_base;
        REG_INV_LIMIT:     return inv_limit;
        REG_INV_STATUS:    return status(1'b0, invalidations_started != 0);
        REG_ERR_INJECT:    return err_inject;
        REG_CORR_COUNT:    return 64'(corr_count);
        REG_UNCORR_COUNT:  return 64'(uncorr_count);
        REG_TBL_ERR_COUNT: return 64'(tbl_err_count);
        default: begin
          if (address >= REG_WINDOW_FIRST && address <= REG_WINDOW_LAST) begin
            return window[address[3:0]];
          end
          return 64'd0;
        end
      endcase
    endfunction

    // Configuration as the walkers see it once applied
    function void apply(table_image image);
      image.table_base = table_base[51:3];
      foreach (window[w]) begin
        image.window_enable[w] = window[w][16];
        image.root_index[w]    = window[w][15:0];
      end
    endfunction
  endclass

endpackage
