package trg_model_pkg;

  // TIME AND TABLE CONSTANTS
  localparam int DISORDER = 4;
  localparam int SWEEP_AGE = 32771;
  localparam int SETS = 2048;

  // COUNTER INDEX
  localparam int COUNT_DESC0 = 0;
  localparam int COUNT_DESC1 = 1;
  localparam int COUNT_HIT = 2;
  localparam int COUNT_ALLOC = 3;
  localparam int COUNT_AGED = 4;
  localparam int COUNT_COLLISION = 5;
  localparam int COUNT_FIRE = 6;
  localparam int COUNT_DROPPED = 10;
  localparam int COUNTERS = 11;

  // RING
  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_READ_RSP = 2'd2;
  localparam bit [1:0] OP_WRITE_RSP = 2'd3;
  localparam bit [5:0] ST_OK = 6'd0;
  localparam bit [5:0] ST_NOT_READY = 6'd1;
  localparam bit [5:0] ST_BUSY = 6'd2;
  localparam bit [5:0] ST_ERROR = 6'd3;
  localparam int OUTCOME_LOST = 8;

  // REGISTER ADDRESSES
  localparam bit [7:0] ADDR_PROG_CTRL = 8'h40;
  localparam bit [7:0] ADDR_AGING = 8'h44;
  localparam bit [7:0] ADDR_SWEEP = 8'h45;
  localparam bit [7:0] ADDR_STATUS = 8'h46;
  localparam bit [7:0] ADDR_ID = 8'h47;
  localparam bit [7:0] ADDR_COUNTER_CTRL = 8'h48;
  localparam bit [7:0] ADDR_COUNTER = 8'h80;
  localparam bit [31:0] ID_VALUE = 32'h5452_4732;
  localparam bit [15:0] AGING_RESET = 16'h7FFF;
  localparam bit [19:0] SWEEP_RESET = 20'd122070;
  localparam bit [19:0] SWEEP_LIMIT = 20'd262000;

  typedef struct packed {
    bit [31:0] timestamp;
    bit [15:0] length;
    bit [7:0]  flags;
    bit [7:0]  protocol;
    bit [15:0] dst_port;
    bit [15:0] src_port;
    bit [31:0] dst_addr;
    bit [31:0] src_addr;
  } descriptor_t;

  typedef struct packed {
    bit        valid;
    bit        stale;
    bit [20:0] tag;
    bit [1:0]  program_number;
    bit [2:0]  stage;
    bit [15:0] stage_time;
    bit [15:0] last_seen;
    bit [3:0]  reserved;
  } way_t;

  typedef struct packed {
    bit [31:0] data;
    bit [7:0]  addr;
    bit [5:0]  hop;
    bit [1:0]  op;
  } flit_t;

  typedef struct {
    bit        hit;
    bit        alloc;
    bit        aged;
    bit        collision;
    bit        fire;
    bit [1:0]  program_number;
    bit [63:0] record;
    bit [2:0]  bank;
    bit [7:0]  set;
    int        way;
    bit [2:0]  stage_after;
  } outcome_t;

  // CRC-32C, reflected, bit by bit
  function automatic bit [31:0] crc32c_update(bit [31:0] crc, bit [7:0] data);
    /*verilator no_inline_task*/
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      if (crc[0])
        crc = (crc >> 1) ^ 32'h82F6_3B78;
      else
        crc = crc >> 1;
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc32c_string(string text);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc32c_update(crc, text[i]);
    return ~crc;
  endfunction

  function automatic bit [31:0] flow_hash(bit [159:0] desc);
    /*verilator no_inline_task*/
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 13; i++)
      crc = crc32c_update(crc, desc[8*i +: 8]);
    return ~crc;
  endfunction

  function automatic int flow_index(bit [31:0] hash);
    return {hash[2:0], hash[10:3]};
  endfunction

  // TIME RULES
  function automatic bit [15:0] time_unit(bit [31:0] timestamp);
    return timestamp[29:14];
  endfunction

  function automatic int unsigned age(bit [15:0] now, bit [15:0] stored);
    bit [15:0] difference = now - stored;
    if (difference >= 16'(65536 - DISORDER))
      return 0;
    return difference;
  endfunction

  function automatic bit [15:0] forward_time(bit [15:0] stored, bit [15:0] now);
    if (age(now, stored) == 0)
      return stored;
    return now;
  endfunction

  // STAGE WORD
  function automatic bit [47:0] stage_word(bit [7:0] value, bit [7:0] mask, bit [1:0] compare,
                                           bit [13:0] bound, bit [15:0] window);
    return {window, bound, compare, mask, value};
  endfunction

  function automatic bit stage_matches(bit [47:0] word, bit [7:0] flags, bit [15:0] length);
    bit [15:0] bound = {2'b00, word[31:18]};
    bit length_ok;
    case (word[17:16])
      2'd0: length_ok = 1'b1;
      2'd1: length_ok = length <= bound;
      2'd2: length_ok = length >= bound;
      default: length_ok = length == bound;
    endcase
    return ((flags & word[15:8]) == (word[7:0] & word[15:8])) && length_ok;
  endfunction

  function automatic int unsigned stage_window(bit [47:0] word);
    return word[46:32];
  endfunction

  function automatic bit [159:0] make_descriptor(bit [103:0] key, bit [31:0] timestamp, bit [7:0] flags,
                                                 bit [15:0] length);
    return {timestamp, length, flags, key};
  endfunction

  function automatic bit [63:0] fire_record(bit [31:0] timestamp, bit [1:0] program_number, bit [31:0] hash);
    return {timestamp[29:0], program_number, hash};
  endfunction

  function automatic bit [47:0] make_flit(bit [1:0] op, bit [5:0] hop, bit [7:0] addr, bit [31:0] data);
    return {data, addr, hop, op};
  endfunction

  class record_bag;
    int unsigned count [bit [63:0]];
    int unsigned total = 0;

    function void add(bit [63:0] record);
      if (count.exists(record))
        count[record]++;
      else
        count[record] = 1;
      total++;
    endfunction

    function bit take(bit [63:0] record);
      if (!count.exists(record))
        return 1'b0;
      count[record]--;
      if (count[record] == 0)
        count.delete(record);
      total--;
      return 1'b1;
    endfunction

    function bit [63:0] any_record();
      bit [63:0] record;
      void'(count.first(record));
      return record;
    endfunction
  endclass

  class trg_model;
    way_t       ways [SETS][2];
    bit [47:0]  stages [4][8];
    bit         enable [4];
    bit [2:0]   last [4];
    bit         draining [4];
    bit [15:0]  aging_limit;
    bit [19:0]  sweep_interval;
    longint unsigned counter [COUNTERS];        // events since the core reset
    longint unsigned interval_total [COUNTERS]; // values taken out by clearing reads
    bit [15:0]  counter_hold [COUNTERS];
    bit         clear_on_read;
    record_bag  expected;
    int unsigned fires_total;

    function new();
      reset();
    endfunction

    // RESET
    function void reset();
      for (int i = 0; i < SETS; i++) begin
        ways[i][0] = '0;
        ways[i][1] = '0;
      end
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 8; s++)
          stages[p][s] = '0;
        enable[p] = 1'b0;
        last[p] = 3'd0;
        draining[p] = 1'b0;
      end
      aging_limit = AGING_RESET;
      sweep_interval = SWEEP_RESET;
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] = 0;
        interval_total[i] = 0;
        counter_hold[i] = 0;
      end
      clear_on_read = 1'b0;
      expected = new();
      fires_total = 0;
    endfunction

    function void copy_config(trg_model other);
      stages = other.stages;
      enable = other.enable;
      last = other.last;
      draining = other.draining;
      aging_limit = other.aging_limit;
      sweep_interval = other.sweep_interval;
    endfunction

    // COUNTER VALUES
    // A counter holds its events since the core reset less the intervals that clearing reads took out
    function longint unsigned value(int i);
      return (counter[i] - interval_total[i]) & 64'hFFFF_FFFF_FFFF;
    endfunction

    // Interval read under traffic, where the bench knows the value only from the response
    function void interval_taken(int i, longint unsigned amount);
      interval_total[i] += amount;
    endfunction

    function void drop(longint unsigned records);
      counter[COUNT_DROPPED] += records;
    endfunction

    function int unsigned aging();
      return aging_limit[14:0];
    endfunction

    function bit aged(way_t way, bit [15:0] now);
      return way.stale || age(now, way.last_seen) > aging();
    endfunction

    // TRIGGER STEP ON ONE WAY
    protected function void trigger(ref way_t way, input bit [159:0] desc, input bit [31:0] hash,
                                    ref outcome_t result);
      descriptor_t packet = desc;
      bit [15:0] now = time_unit(packet.timestamp);
      bit idle;

      if (way.stale) begin
        way.stale = 1'b0;
        way.stage = 3'd0;
      end

      idle = way.stage == 3'd0;
      if (!idle) begin
        if (!enable[way.program_number] ||
            age(now, way.stage_time) > stage_window(stages[way.program_number][way.stage])) begin
          way.stage = 3'd0;
          idle = 1'b1;
        end
      end

      if (!idle) begin
        if (stage_matches(stages[way.program_number][way.stage], packet.flags, packet.length)) begin
          if (way.stage == last[way.program_number]) begin
            fire(way.program_number, desc, hash, result);
            way.stage = 3'd0;
          end else begin
            way.stage = way.stage + 3'd1;
            way.stage_time = forward_time(way.stage_time, now);
          end
        end
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (enable[p] && stage_matches(stages[p][0], packet.flags, packet.length)) begin
            if (last[p] == 3'd0) begin
              fire(2'(p), desc, hash, result);
            end else begin
              way.program_number = 2'(p);
              way.stage = 3'd1;
              way.stage_time = forward_time(way.stage_time, now);
            end
            break;
          end
        end
      end

      way.last_seen = forward_time(way.last_seen, now);
      result.stage_after = way.stage;
    endfunction

    protected function void fire(bit [1:0] program_number, bit [159:0] desc, bit [31:0] hash, ref outcome_t result);
      descriptor_t packet = desc;
      result.fire = 1'b1;
      result.program_number = program_number;
      result.record = fire_record(packet.timestamp, program_number, hash);
      counter[COUNT_FIRE + program_number]++;
      fires_total++;
      expected.add(result.record);
    endfunction

    // LOOKUP STEP
    function outcome_t step(bit [159:0] desc, int port);
      descriptor_t packet = desc;
      bit [31:0] hash = flow_hash(desc);
      int index = flow_index(hash);
      bit [20:0] tag = hash[31:11];
      bit [15:0] now = time_unit(packet.timestamp);
      outcome_t result;
      way_t entry;
      int way = -1;

      result = '{default: 0};
      result.bank = hash[2:0];
      result.set = hash[10:3];
      counter[port == 0 ? COUNT_DESC0 : COUNT_DESC1]++;

      for (int w = 0; w < 2; w++) begin
        if (way < 0 && ways[index][w].valid && ways[index][w].tag == tag)
          way = w;
      end

      if (way >= 0) begin
        result.hit = 1'b1;
        counter[COUNT_HIT]++;
      end else begin
        for (int w = 0; w < 2; w++) begin
          if (way < 0 && !ways[index][w].valid)
            way = w;
        end
        if (way < 0) begin
          bit aged0 = aged(ways[index][0], now);
          bit aged1 = aged(ways[index][1], now);
          if (aged0 && aged1)
            way = age(now, ways[index][1].last_seen) > age(now, ways[index][0].last_seen) ? 1 : 0;
          else if (aged0)
            way = 0;
          else if (aged1)
            way = 1;
          if (way >= 0) begin
            result.aged = 1'b1;
            counter[COUNT_AGED]++;
          end
        end
        if (way < 0) begin
          result.collision = 1'b1;
          counter[COUNT_COLLISION]++;
          result.way = -1;
          return result;
        end
        result.alloc = 1'b1;
        counter[COUNT_ALLOC]++;
        ways[index][way] = '0;
        ways[index][way].valid = 1'b1;
        ways[index][way].tag = tag;
        ways[index][way].stage_time = now;
        ways[index][way].last_seen = now;
      end

      result.way = way;
      entry = ways[index][way];
      trigger(entry, desc, hash, result);
      ways[index][way] = entry;
      return result;
    endfunction

    // EXPIRY SWEEP (one whole pass at a known current time)
    function void sweep_all(bit [31:0] current_time);
      bit [15:0] now = time_unit(current_time);
      for (int i = 0; i < SETS; i++) begin
        for (int w = 0; w < 2; w++) begin
          if (ways[i][w].valid) begin
            if (ways[i][w].stage != 3'd0 &&
                (!enable[ways[i][w].program_number] || age(now, ways[i][w].stage_time) > SWEEP_AGE))
              ways[i][w].stage = 3'd0;
            if (age(now, ways[i][w].last_seen) > SWEEP_AGE)
              ways[i][w].stale = 1'b1;
          end
        end
      end
    endfunction

    // A completed drain leaves no flow of the program active
    function void drain_done(int program_number);
      draining[program_number] = 1'b0;
      for (int i = 0; i < SETS; i++)
        for (int w = 0; w < 2; w++)
          if (ways[i][w].valid && ways[i][w].stage != 3'd0 && ways[i][w].program_number == program_number &&
              !enable[program_number])
            ways[i][w].stage = 3'd0;
    endfunction

    // A sweep visit of unknown order made this flow idle before a descriptor found it there and fired
    function void visited_fire(bit [63:0] record);
      bit [31:0] hash = record[31:0];
      int index = flow_index(hash);
      for (int w = 0; w < 2; w++)
        if (ways[index][w].valid && ways[index][w].tag == hash[31:11])
          ways[index][w].stage = 3'd0;
      counter[COUNT_FIRE + record[33:32]]++;
      fires_total++;
    endfunction

    function bit [2:0] flow_stage(bit [103:0] key, output bit present);
      bit [31:0] hash = flow_hash({56'd0, key});
      int index = flow_index(hash);
      present = 1'b0;
      for (int w = 0; w < 2; w++)
        if (ways[index][w].valid && ways[index][w].tag == hash[31:11]) begin
          present = 1'b1;
          return ways[index][w].stage;
        end
      return 3'd0;
    endfunction

    function bit [1:0] flow_program(bit [103:0] key);
      bit [31:0] hash = flow_hash({56'd0, key});
      int index = flow_index(hash);
      for (int w = 0; w < 2; w++)
        if (ways[index][w].valid && ways[index][w].tag == hash[31:11])
          return ways[index][w].program_number;
      return 2'd0;
    endfunction

    // REGISTER MODEL
    function bit [5:0] write(bit [7:0] addr, bit [31:0] data);
      int p;
      if (addr < 8'h40) begin
        p = addr[5:4];
        if (enable[p] || draining[p])
          return ST_BUSY;
        if (addr[0])
          stages[p][addr[3:1]][47:32] = data[15:0];
        else
          stages[p][addr[3:1]][31:0] = data;
        return ST_OK;
      end
      if (addr >= ADDR_PROG_CTRL && addr < ADDR_AGING) begin
        p = addr[1:0];
        if (data[0] && (enable[p] || draining[p]))
          return ST_BUSY;
        if (!data[0] && enable[p])
          draining[p] = 1'b1;
        enable[p] = data[0];
        last[p] = data[6:4];
        return ST_OK;
      end
      if (addr == ADDR_AGING) begin
        aging_limit = {1'b0, data[14:0]};
        return ST_OK;
      end
      if (addr == ADDR_SWEEP) begin
        sweep_interval = data[19:0] > SWEEP_LIMIT ? SWEEP_LIMIT : data[19:0];
        return ST_OK;
      end
      if (addr == ADDR_COUNTER_CTRL) begin
        clear_on_read = data[0];
        return ST_OK;
      end
      return ST_ERROR;
    endfunction

    function bit [5:0] read(bit [7:0] addr, output bit [31:0] data);
      int p;
      data = '0;
      if (addr < 8'h40) begin
        p = addr[5:4];
        if (addr[0])
          data = {16'd0, stages[p][addr[3:1]][47:32]};
        else
          data = stages[p][addr[3:1]][31:0];
        return ST_OK;
      end
      if (addr >= ADDR_PROG_CTRL && addr < ADDR_AGING) begin
        p = addr[1:0];
        data = {23'd0, draining[p], 1'b0, last[p], 3'd0, enable[p]};
        return ST_OK;
      end
      case (addr)
        ADDR_AGING: data = {16'd0, aging_limit & 16'h7FFF};
        ADDR_SWEEP: data = {12'd0, sweep_interval};
        ADDR_STATUS: data = {26'd0, draining[3], draining[2], draining[1], draining[0], 1'b0, 1'b0};
        ADDR_ID: data = ID_VALUE;
        ADDR_COUNTER_CTRL: data = {31'd0, clear_on_read};
        default: begin
          if (addr >= ADDR_COUNTER && addr < ADDR_COUNTER + 2 * COUNTERS) begin
            int i = (addr - ADDR_COUNTER) >> 1;
            if (addr[0]) begin
              data = {16'd0, counter_hold[i]};
            end else begin
              longint unsigned present = value(i);
              data = present[31:0];
              counter_hold[i] = present[47:32];
              if (clear_on_read)
                interval_total[i] += present;
            end
          end else begin
            return ST_ERROR;
          end
        end
      endcase
      return ST_OK;
    endfunction

    function bit writable(bit [7:0] addr);
      return addr < ADDR_STATUS || addr == ADDR_COUNTER_CTRL;
    endfunction

    function bit mapped(bit [7:0] addr);
      return addr <= ADDR_COUNTER_CTRL || (addr >= ADDR_COUNTER && addr < ADDR_COUNTER + 2 * COUNTERS);
    endfunction
  endclass

  // MODEL SELF-TEST
  function automatic int model_self_test();
    int errors = 0;
    trg_model model;
    outcome_t result;
    bit [103:0] key;
    bit [159:0] desc;
    bit [31:0] hash;
    bit [31:0] stamp;

    if (crc32c_string("123456789") != 32'hE306_9283) begin
      $display("ERROR model: CRC-32C check value %h, expected e3069283", crc32c_string("123456789"));
      errors++;
    end

    if (age(16'd1, 16'd2) != 0 || age(16'd2, 16'd6) != 0 || age(16'd2, 16'd7) != 65531 ||
        age(16'd5, 16'd65534) != 7 || age(16'd100, 16'd100) != 0) begin
      $display("ERROR model: age rule");
      errors++;
    end
    if (forward_time(16'd10, 16'd7) != 10 || forward_time(16'd10, 16'd5) != 5 ||
        forward_time(16'd10, 16'd11) != 11) begin
      $display("ERROR model: stored time rule");
      errors++;
    end
    if (!stage_matches(stage_word(8'h02, 8'h12, 2'd0, 14'd0, 16'd0), 8'h02, 16'd60) ||
        stage_matches(stage_word(8'h02, 8'h12, 2'd0, 14'd0, 16'd0), 8'h12, 16'd60) ||
        !stage_matches(stage_word(8'h00, 8'h00, 2'd1, 14'd64, 16'd0), 8'hFF, 16'd64) ||
        stage_matches(stage_word(8'h00, 8'h00, 2'd1, 14'd64, 16'd0), 8'hFF, 16'd65) ||
        !stage_matches(stage_word(8'h00, 8'h00, 2'd2, 14'd64, 16'd0), 8'hFF, 16'd65) ||
        stage_matches(stage_word(8'h00, 8'h00, 2'd3, 14'd64, 16'd0), 8'hFF, 16'h4040)) begin
      $display("ERROR model: stage match");
      errors++;
    end

    // SYN then RST within the window
    model = new();
    void'(model.write(8'h00, stage_word(8'h02, 8'h12, 2'd0, 14'd0, 16'd0)));
    void'(model.write(8'h02, stage_word(8'h04, 8'h04, 2'd0, 14'd0, 16'd122)));
    void'(model.write(8'h03, 32'd122));
    void'(model.write(ADDR_PROG_CTRL, 32'h11));
    key = 104'h06_0050_1F90_0A00_0002_0A00_0001;
    hash = flow_hash({56'd0, key});
    stamp = 32'h0100_0000;
    result = model.step(make_descriptor(key, stamp, 8'h02, 16'd64), 0);
    if (!result.alloc || result.fire || result.stage_after != 1) begin
      $display("ERROR model: SYN start");
      errors++;
    end
    result = model.step(make_descriptor(key, stamp + 32'd122 * 16384, 8'h14, 16'd64), 1);
    if (!result.hit || !result.fire || result.record != fire_record(stamp + 32'd122 * 16384, 2'd0, hash)) begin
      $display("ERROR model: RST fire");
      errors++;
    end
    void'(model.step(make_descriptor(key, stamp, 8'h02, 16'd64), 0));
    result = model.step(make_descriptor(key, stamp + 32'd123 * 16384, 8'h04, 16'd64), 0);
    if (result.fire || result.stage_after != 0) begin
      $display("ERROR model: expired window fired");
      errors++;
    end

    // two flows fill a set, a third collides, then replaces an aged way
    model = new();
    void'(model.write(ADDR_AGING, 32'd10));
    begin
      bit [103:0] keys [3];
      int found = 0;
      int index = -1;
      for (int i = 0; found < 3; i++) begin
        bit [103:0] candidate = {72'h1100_2200_3300_4400_55, 32'(i)};
        int candidate_index = flow_index(flow_hash({56'd0, candidate}));
        if (found == 0 || candidate_index == index) begin
          index = candidate_index;
          keys[found] = candidate;
          found++;
        end
      end
      void'(model.step(make_descriptor(keys[0], 32'h0010_0000, 8'h10, 16'd64), 0));
      void'(model.step(make_descriptor(keys[1], 32'h0010_0000 + 32'd5 * 16384, 8'h10, 16'd64), 1));
      result = model.step(make_descriptor(keys[2], 32'h0010_0000 + 32'd10 * 16384, 8'h10, 16'd64), 0);
      if (!result.collision) begin
        $display("ERROR model: collision");
        errors++;
      end
      result = model.step(make_descriptor(keys[2], 32'h0010_0000 + 32'd11 * 16384, 8'h10, 16'd64), 0);
      if (!result.aged || result.way != 0) begin
        $display("ERROR model: aged replacement");
        errors++;
      end
      if (model.counter[COUNT_ALLOC] != 3 || model.counter[COUNT_COLLISION] != 1 ||
          model.counter[COUNT_AGED] != 1 || model.counter[COUNT_HIT] != 0) begin
        $display("ERROR model: counters");
        errors++;
      end
    end

    // registers
    model = new();
    void'(model.write(ADDR_PROG_CTRL + 8'd2, 32'h1));
    if (model.write(8'h20, 32'h1234) != ST_BUSY || model.write(ADDR_PROG_CTRL + 8'd2, 32'h1) != ST_BUSY ||
        model.write(ADDR_PROG_CTRL + 8'd2, 32'h0) != ST_OK || !model.draining[2] ||
        model.write(8'h20, 32'h1234) != ST_BUSY || model.write(ADDR_ID, 32'h0) != ST_ERROR) begin
      $display("ERROR model: program change rules");
      errors++;
    end
    void'(model.write(ADDR_SWEEP, 32'd262001));
    if (model.sweep_interval != SWEEP_LIMIT) begin
      $display("ERROR model: SWEEP_INTERVAL saturation");
      errors++;
    end

    // interval reads
    begin
      bit [31:0] data;
      bit [31:0] high;
      model = new();
      model.counter[COUNT_HIT] = 64'h0001_2345_6789;
      if (model.write(ADDR_COUNTER_CTRL, 32'hFFFF_FFFE) != ST_OK || model.read(ADDR_COUNTER_CTRL, data) != ST_OK ||
          data != 0 || model.write(ADDR_COUNTER_CTRL, 32'hFFFF_FFFF) != ST_OK ||
          model.read(ADDR_COUNTER_CTRL, data) != ST_OK || data != 1 || model.read(8'h49, data) != ST_ERROR ||
          model.write(8'h49, 32'h1) != ST_ERROR || model.read(ADDR_ID, data) != ST_OK || data != 32'h5452_4732) begin
        $display("ERROR model: COUNTER_CTRL and ID");
        errors++;
      end
      void'(model.read(ADDR_COUNTER + 2 * COUNT_HIT + 1, high));
      void'(model.read(ADDR_COUNTER + 2 * COUNT_HIT, data));
      if (high != 0 || data != 32'h2345_6789 || model.value(COUNT_HIT) != 0) begin
        $display("ERROR model: clearing read");
        errors++;
      end
      model.counter[COUNT_HIT] += 3;
      void'(model.read(ADDR_COUNTER + 2 * COUNT_HIT + 1, high));
      void'(model.read(ADDR_COUNTER + 2 * COUNT_HIT + 1, high));
      if (high != 1 || model.value(COUNT_HIT) != 3) begin
        $display("ERROR model: high-word read after a clearing read");
        errors++;
      end
      void'(model.write(ADDR_COUNTER_CTRL, 32'h0));
      void'(model.read(ADDR_COUNTER + 2 * COUNT_HIT, data));
      void'(model.read(ADDR_COUNTER + 2 * COUNT_HIT + 1, high));
      if (data != 3 || high != 0 || model.value(COUNT_HIT) != 3 ||
          model.interval_total[COUNT_HIT] + model.value(COUNT_HIT) != model.counter[COUNT_HIT]) begin
        $display("ERROR model: read with clear-on-read off");
        errors++;
      end
    end
    return errors;
  endfunction

endpackage
