// Coucal-PCL reference model

package coucal_model_pkg;

  localparam int TUPLES = 32;
  localparam int BANKS = 4;
  localparam int BUCKETS = 256;
  localparam int WAYS = 2;
  localparam int TRIES = 2;
  localparam int LEVELS = 4;
  localparam int TRIE_ENTRIES = 2048;
  localparam int BASE_LATENCY = 18;
  localparam int IDLE_MISS_LATENCY = 19;

  localparam logic [31:0] ID_VALUE = 32'hC0CA0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C0CA001;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TRIE_INDEX = 16'h0010;
  localparam logic [15:0] ADDR_TRIE_BITMAP = 16'h0014;
  localparam logic [15:0] ADDR_TRIE_CHILD = 16'h0018;
  localparam logic [15:0] ADDR_TRIE_COMMAND = 16'h001C;
  localparam logic [15:0] ADDR_TUPLE_MASK = 16'h0100;
  localparam logic [15:0] ADDR_RULE = 16'h1000;

  // Rule register offsets within a bank
  localparam int RULE_INDEX = 0;
  localparam int RULE_KEY0 = 1;
  localparam int RULE_KEY1 = 2;
  localparam int RULE_KEY2 = 3;
  localparam int RULE_META = 4;
  localparam int RULE_ID = 5;
  localparam int RULE_SOURCE_PORTS = 6;
  localparam int RULE_DESTINATION_PORTS = 7;
  localparam int RULE_COMMAND = 8;
  localparam int RULE_REGISTERS = 9;

  localparam logic [31:0] RULE_WRITE_MASK [RULE_REGISTERS] = '{
    32'h0000_01FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF,
    32'h801F_7FFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000};
  localparam logic [31:0] TRIE_INDEX_MASK = 32'h0001_37FF;
  localparam logic [31:0] TRIE_CHILD_MASK = 32'h0000_010F;
  localparam logic [31:0] TUPLE_MASK_MASK = 32'h0003_3F3F;

  function automatic logic [15:0] rule_address(int bank, int offset);
    return ADDR_RULE + 16'(bank * 16'h100) + 16'(offset * 4);
  endfunction

  function automatic logic [15:0] tuple_mask_address(int tuple);
    return ADDR_TUPLE_MASK + 16'(tuple * 4);
  endfunction

  typedef struct packed {
    logic [15:0] zone;
    logic [31:0] source;
    logic [31:0] destination;
    logic [7:0] protocol;
    logic [15:0] source_port;
    logic [15:0] destination_port;
  } key_t;

  typedef struct packed {
    logic [31:0] bitmap;
    logic [3:0] child;
    logic child_valid;
  } trie_entry_t;

  typedef struct packed {
    logic valid;
    logic [4:0] tuple;
    logic [14:0] rule_priority;
    logic [15:0] rule_id;
    logic [87:0] key;
    logic [15:0] source_low;
    logic [15:0] source_high;
    logic [15:0] destination_low;
    logic [15:0] destination_high;
  } rule_t;

  typedef enum int {CHANGE_NONE, CHANGE_TRIE, CHANGE_RULE} change_kind_t;

  typedef struct packed {
    change_kind_t kind;
    int table_select;
    int level;
    int index;
    trie_entry_t entry;
    int bank;
    int bucket;
    int way;
    rule_t rule;
    logic known;
  } table_change_t;

  typedef enum int {
    REG_NONE, REG_ID, REG_CONTROL, REG_STATUS, REG_TRIE_INDEX, REG_TRIE_BITMAP,
    REG_TRIE_CHILD, REG_TRIE_COMMAND, REG_TUPLE_MASK, REG_RULE
  } register_kind_t;

  // Decode a byte address
  function automatic register_kind_t decode(logic [15:0] address, output int select, output int offset);
    select = 0;
    offset = 0;
    if (address[1:0] != 2'b00) return REG_NONE;
    case (address)
      ADDR_ID: return REG_ID;
      ADDR_CONTROL: return REG_CONTROL;
      ADDR_STATUS: return REG_STATUS;
      ADDR_TRIE_INDEX: return REG_TRIE_INDEX;
      ADDR_TRIE_BITMAP: return REG_TRIE_BITMAP;
      ADDR_TRIE_CHILD: return REG_TRIE_CHILD;
      ADDR_TRIE_COMMAND: return REG_TRIE_COMMAND;
      default: ;
    endcase
    if (address >= 16'h0100 && address <= 16'h017C) begin
      select = int'(address[6:2]);
      return REG_TUPLE_MASK;
    end
    if (address >= 16'h1000 && address <= 16'h1320 && address[7:0] <= 8'h20) begin
      select = int'(address[9:8]);
      offset = int'(address[7:2]);
      return REG_RULE;
    end
    return REG_NONE;
  endfunction

  function automatic logic is_command(logic [15:0] address);
    int select;
    int offset;
    register_kind_t kind;
    kind = decode(address, select, offset);
    return kind == REG_TRIE_COMMAND || (kind == REG_RULE && offset == RULE_COMMAND);
  endfunction

  // Expand TUPLE_MASK into the 88-bit key mask
  function automatic logic [87:0] mask_bits(logic [31:0] mask_register);
    logic [87:0] bits;
    int source_length;
    int destination_length;
    bits = '0;
    destination_length = int'(mask_register[5:0]);
    source_length = int'(mask_register[13:8]);
    if (destination_length > 32) destination_length = 32;
    if (source_length > 32) source_length = 32;
    if (mask_register[17]) bits[87:72] = '1;
    for (int i = 0; i < source_length; i++) bits[71 - i] = 1'b1;
    for (int i = 0; i < destination_length; i++) bits[39 - i] = 1'b1;
    if (mask_register[16]) bits[7:0] = '1;
    return bits;
  endfunction

  function automatic logic [31:0] make_mask(int source_length, int destination_length,
                                            logic protocol_exact, logic zone_exact);
    return {14'd0, zone_exact, protocol_exact, 2'd0, 6'(source_length), 2'd0, 6'(destination_length)};
  endfunction

  function automatic logic [87:0] masked_key(key_t key, logic [31:0] mask_register);
    return {key.zone, key.source, key.destination, key.protocol} & mask_bits(mask_register);
  endfunction

  function automatic logic [7:0] bucket_hash(logic [4:0] tuple, logic [87:0] key);
    logic [95:0] value;
    logic [7:0] hash;
    logic [7:0] byte_value;
    int rotation;
    value = {3'b000, tuple, key};
    hash = '0;
    for (int i = 0; i < 12; i++) begin
      byte_value = value[8 * i +: 8];
      rotation = i % 8;
      if (rotation != 0) byte_value = (byte_value << rotation) | (byte_value >> (8 - rotation));
      hash ^= byte_value;
    end
    return hash;
  endfunction

  function automatic logic [31:0] bank_tuples(int bank);
    return 32'h1111_1111 << bank;
  endfunction

  function automatic int busiest_bank_load(logic [31:0] feasible_set);
    int most;
    int count;
    most = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      count = $countones(feasible_set & bank_tuples(bank));
      if (count > most) most = count;
    end
    return most;
  endfunction

  // Idle latency: exact for one or more tuples, an upper bound for none
  function automatic int idle_latency(logic [31:0] feasible_set);
    int load;
    load = busiest_bank_load(feasible_set);
    return load == 0 ? IDLE_MISS_LATENCY : BASE_LATENCY + load;
  endfunction

  function automatic logic [39:0] make_result(logic [7:0] tag, logic hit, logic [14:0] rule_priority,
                                              logic [15:0] rule_id);
    if (!hit) return {tag, 32'd0};
    return {tag, 1'b1, rule_priority, rule_id};
  endfunction

  function automatic logic port_match(rule_t rule, key_t key);
    return key.source_port >= rule.source_low && key.source_port <= rule.source_high &&
           key.destination_port >= rule.destination_low && key.destination_port <= rule.destination_high;
  endfunction

  function automatic logic [31:0] rule_word(rule_t rule, int offset);
    case (offset)
      RULE_KEY0: return rule.key[31:0];
      RULE_KEY1: return rule.key[63:32];
      RULE_KEY2: return {8'd0, rule.key[87:64]};
      RULE_META: return {rule.valid, 10'd0, rule.tuple, 1'b0, rule.rule_priority};
      RULE_ID: return {16'd0, rule.rule_id};
      RULE_SOURCE_PORTS: return {rule.source_high, rule.source_low};
      RULE_DESTINATION_PORTS: return {rule.destination_high, rule.destination_low};
      default: return '0;
    endcase
  endfunction

  class coucal_model;
    logic lookup_enable;
    logic bist_active;
    logic [2:0] status;
    logic [31:0] trie_index;
    logic [31:0] trie_bitmap;
    logic [31:0] trie_child;
    logic trie_staging_known;
    logic [31:0] tuple_mask [TUPLES];
    logic [31:0] rule_staging [BANKS][RULE_REGISTERS];
    logic rule_staging_known [BANKS];
    trie_entry_t trie [TRIES][LEVELS][TRIE_ENTRIES];
    logic trie_known [TRIES][LEVELS][TRIE_ENTRIES];
    rule_t rules [BANKS][BUCKETS][WAYS];
    logic rule_known [BANKS][BUCKETS][WAYS];

    function new();
      forget_tables();
      reset_core();
    endfunction

    // Core reset: registers cleared, memories kept
    function void reset_core();
      lookup_enable = 1'b0;
      bist_active = 1'b0;
      status = '0;
      trie_index = '0;
      trie_bitmap = '0;
      trie_child = '0;
      trie_staging_known = 1'b1;
      for (int t = 0; t < TUPLES; t++) tuple_mask[t] = '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int r = 0; r < RULE_REGISTERS; r++) rule_staging[b][r] = '0;
        rule_staging_known[b] = 1'b1;
      end
    endfunction

    // Memories with unknown contents, as at power-up or after an interrupted BIST run
    function void forget_tables();
      for (int table_select = 0; table_select < TRIES; table_select++)
        for (int level = 0; level < LEVELS; level++)
          for (int index = 0; index < TRIE_ENTRIES; index++) begin
            trie[table_select][level][index] = '0;
            trie_known[table_select][level][index] = 1'b0;
          end
      for (int b = 0; b < BANKS; b++)
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          for (int way = 0; way < WAYS; way++) begin
            rules[b][bucket][way] = '0;
            rule_known[b][bucket][way] = 1'b0;
          end
    endfunction

    // Passing BIST run: every memory zero, admission off
    function void finish_bist();
      for (int table_select = 0; table_select < TRIES; table_select++)
        for (int level = 0; level < LEVELS; level++)
          for (int index = 0; index < TRIE_ENTRIES; index++) begin
            trie[table_select][level][index] = '0;
            trie_known[table_select][level][index] = 1'b1;
          end
      for (int b = 0; b < BANKS; b++)
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          for (int way = 0; way < WAYS; way++) begin
            rules[b][bucket][way] = '0;
            rule_known[b][bucket][way] = 1'b1;
          end
      lookup_enable = 1'b0;
      bist_active = 1'b0;
      status = 3'b010;
    endfunction

    function rule_t staged_rule(int bank);
      rule_t rule;
      rule.key = {rule_staging[bank][RULE_KEY2][23:0], rule_staging[bank][RULE_KEY1], rule_staging[bank][RULE_KEY0]};
      rule.valid = rule_staging[bank][RULE_META][31];
      rule.tuple = rule_staging[bank][RULE_META][20:16];
      rule.rule_priority = rule_staging[bank][RULE_META][14:0];
      rule.rule_id = rule_staging[bank][RULE_ID][15:0];
      rule.source_low = rule_staging[bank][RULE_SOURCE_PORTS][15:0];
      rule.source_high = rule_staging[bank][RULE_SOURCE_PORTS][31:16];
      rule.destination_low = rule_staging[bank][RULE_DESTINATION_PORTS][15:0];
      rule.destination_high = rule_staging[bank][RULE_DESTINATION_PORTS][31:16];
      return rule;
    endfunction

    // Expected response of a write
    function logic [1:0] write_response(logic [15:0] address, logic [3:0] strobe);
      int select;
      int offset;
      if (decode(address, select, offset) == REG_NONE) return RESP_DECERR;
      if (strobe != 4'hF) return RESP_SLVERR;
      if (is_command(address) && bist_active) return RESP_SLVERR;
      return RESP_OKAY;
    endfunction

    // Table change that a command write makes, or none
    function table_change_t command_change(logic [15:0] address, logic [31:0] data);
      table_change_t change;
      int select;
      int offset;
      register_kind_t kind;
      change = '0;
      change.kind = CHANGE_NONE;
      kind = decode(address, select, offset);
      if (kind == REG_TRIE_COMMAND && data == 32'd1) begin
        change.kind = CHANGE_TRIE;
        change.table_select = int'(trie_index[16]);
        change.level = int'(trie_index[13:12]);
        change.index = int'(trie_index[10:0]);
        change.entry.bitmap = trie_bitmap;
        change.entry.child = trie_child[3:0];
        change.entry.child_valid = trie_child[8];
        change.known = trie_staging_known;
      end
      if (kind == REG_RULE && offset == RULE_COMMAND && data == 32'd1) begin
        change.kind = CHANGE_RULE;
        change.bank = select;
        change.bucket = int'(rule_staging[select][RULE_INDEX][7:0]);
        change.way = int'(rule_staging[select][RULE_INDEX][8]);
        change.rule = staged_rule(select);
        change.known = rule_staging_known[select];
      end
      return change;
    endfunction

    // Apply a table change and return what it replaced
    function table_change_t apply_change(table_change_t change);
      table_change_t previous;
      previous = change;
      case (change.kind)
        CHANGE_TRIE: begin
          previous.entry = trie[change.table_select][change.level][change.index];
          previous.known = trie_known[change.table_select][change.level][change.index];
          trie[change.table_select][change.level][change.index] = change.entry;
          trie_known[change.table_select][change.level][change.index] = change.known;
        end
        CHANGE_RULE: begin
          previous.rule = rules[change.bank][change.bucket][change.way];
          previous.known = rule_known[change.bank][change.bucket][change.way];
          rules[change.bank][change.bucket][change.way] = change.rule;
          rule_known[change.bank][change.bucket][change.way] = change.known;
        end
        default: ;
      endcase
      return previous;
    endfunction

    // Effect of a write that was answered OKAY
    function void write_register(logic [15:0] address, logic [31:0] data);
      int select;
      int offset;
      table_change_t change;
      table_change_t previous;
      case (decode(address, select, offset))
        REG_CONTROL: lookup_enable = data[0];
        REG_TRIE_INDEX: trie_index = data & TRIE_INDEX_MASK;
        REG_TRIE_BITMAP: trie_bitmap = data;
        REG_TRIE_CHILD: trie_child = data & TRIE_CHILD_MASK;
        REG_TUPLE_MASK: tuple_mask[select] = data & TUPLE_MASK_MASK;
        REG_TRIE_COMMAND: begin
          if (data == 32'd1) begin
            change = command_change(address, data);
            previous = apply_change(change);
          end
          if (data == 32'd2) begin
            trie_bitmap = trie[trie_index[16]][trie_index[13:12]][trie_index[10:0]].bitmap;
            trie_child = {23'd0, trie[trie_index[16]][trie_index[13:12]][trie_index[10:0]].child_valid,
                          4'd0, trie[trie_index[16]][trie_index[13:12]][trie_index[10:0]].child};
            trie_staging_known = trie_known[trie_index[16]][trie_index[13:12]][trie_index[10:0]];
          end
        end
        REG_RULE: begin
          if (offset == RULE_COMMAND) begin
            if (data == 32'd1) begin
              change = command_change(address, data);
              previous = apply_change(change);
            end
            if (data == 32'd2) begin
              for (int r = RULE_KEY0; r < RULE_COMMAND; r++)
                rule_staging[select][r] = rule_word(rules[select][rule_staging[select][RULE_INDEX][7:0]]
                                                         [rule_staging[select][RULE_INDEX][8]], r);
              rule_staging_known[select] = rule_known[select][rule_staging[select][RULE_INDEX][7:0]]
                                                     [rule_staging[select][RULE_INDEX][8]];
            end
          end else begin
            rule_staging[select][offset] = data & RULE_WRITE_MASK[offset];
          end
        end
        default: ;
      endcase
    endfunction

    // Expected read: response, data, and whether the data is defined
    function logic [1:0] read_register(logic [15:0] address, output logic [31:0] data, output logic known);
      int select;
      int offset;
      data = '0;
      known = 1'b1;
      case (decode(address, select, offset))
        REG_NONE: return RESP_DECERR;
        REG_ID: data = ID_VALUE;
        REG_CONTROL: data = {31'd0, lookup_enable};
        REG_STATUS: data = {29'd0, status};
        REG_TRIE_INDEX: data = trie_index;
        REG_TRIE_BITMAP: begin
          data = trie_bitmap;
          known = trie_staging_known;
        end
        REG_TRIE_CHILD: begin
          data = trie_child;
          known = trie_staging_known;
        end
        REG_TRIE_COMMAND: data = '0;
        REG_TUPLE_MASK: data = tuple_mask[select];
        REG_RULE: begin
          data = rule_staging[select][offset];
          if (offset != RULE_INDEX && offset != RULE_COMMAND) known = rule_staging_known[select];
        end
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    // Trie walk: tuple set and whether every entry read was defined
    function logic [31:0] trie_tuples(int table_select, logic [31:0] address, output logic known);
      logic [31:0] tuples;
      logic [10:0] index;
      trie_entry_t entry;
      tuples = '0;
      known = 1'b1;
      index = address[31:21];
      for (int level = 0; level < LEVELS; level++) begin
        if (!trie_known[table_select][level][index]) known = 1'b0;
        entry = trie[table_select][level][index];
        tuples |= entry.bitmap;
        if (level == LEVELS - 1 || !entry.child_valid) break;
        case (level)
          0: index = {entry.child, address[20:14]};
          1: index = {entry.child, address[13:7]};
          default: index = {entry.child, address[6:0]};
        endcase
      end
      return tuples;
    endfunction

    // First undefined entry on a key's path in one trie
    function logic first_unknown_entry(int table_select, logic [31:0] address, output int level_found,
                                       output int index_found);
      logic [10:0] index;
      trie_entry_t entry;
      level_found = 0;
      index_found = 0;
      index = address[31:21];
      for (int level = 0; level < LEVELS; level++) begin
        if (!trie_known[table_select][level][index]) begin
          level_found = level;
          index_found = int'(index);
          return 1'b1;
        end
        entry = trie[table_select][level][index];
        if (level == LEVELS - 1 || !entry.child_valid) break;
        case (level)
          0: index = {entry.child, address[20:14]};
          1: index = {entry.child, address[13:7]};
          default: index = {entry.child, address[6:0]};
        endcase
      end
      return 1'b0;
    endfunction

    function logic [31:0] feasible(key_t key, output logic known);
      logic source_known;
      logic destination_known;
      logic [31:0] tuples;
      tuples = trie_tuples(0, key.source, source_known) & trie_tuples(1, key.destination, destination_known);
      known = source_known && destination_known;
      return tuples;
    endfunction

    function int probe_bucket(key_t key, int tuple);
      return int'(bucket_hash(5'(tuple), masked_key(key, tuple_mask[tuple])));
    endfunction

    // Best matching rule, with known clear where a path or a probed bucket is undefined
    function logic [39:0] lookup(key_t key, logic [7:0] tag, output logic known);
      logic [31:0] tuples;
      logic hit;
      logic [14:0] best_priority;
      logic [15:0] best_id;
      logic [87:0] key_bits;
      int bank;
      int bucket;
      rule_t rule;
      tuples = feasible(key, known);
      hit = 1'b0;
      best_priority = '0;
      best_id = '0;
      for (int tuple = 0; tuple < TUPLES; tuple++) begin
        if (!tuples[tuple]) continue;
        bank = tuple % BANKS;
        key_bits = masked_key(key, tuple_mask[tuple]);
        bucket = int'(bucket_hash(5'(tuple), key_bits));
        for (int way = 0; way < WAYS; way++) begin
          if (!rule_known[bank][bucket][way]) known = 1'b0;
          rule = rules[bank][bucket][way];
          if (!rule.valid || rule.tuple != 5'(tuple) || rule.key != key_bits || !port_match(rule, key)) continue;
          if (!hit || rule.rule_priority < best_priority ||
              (rule.rule_priority == best_priority && rule.rule_id < best_id)) begin
            hit = 1'b1;
            best_priority = rule.rule_priority;
            best_id = rule.rule_id;
          end
        end
      end
      return make_result(tag, hit, best_priority, best_id);
    endfunction

    // Lookup as it would be with one table change made
    function logic [39:0] lookup_with(key_t key, logic [7:0] tag, table_change_t change, output logic known);
      table_change_t previous;
      logic [39:0] result;
      previous = apply_change(change);
      result = lookup(key, tag, known);
      void'(apply_change(previous));
      return result;
    endfunction

    // Bucket a rule must be stored in
    function int rule_bucket(rule_t rule);
      return int'(bucket_hash(rule.tuple, rule.key));
    endfunction
  endclass

endpackage
