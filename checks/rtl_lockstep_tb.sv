`timescale 1ns / 1ps

module rtl_lockstep_tb;

  parameter int INTAKE_DEPTH = 6;

  localparam int CORE_RESET_CYCLES = 20;   // minimum 16
  localparam int RING_RESET_CYCLES = 6;    // minimum 4
  localparam int SETTLE_CYCLES = 400;      // from the power-up reset to the second reset, past the table clear
  localparam int ANSWER_LIMIT = 200;       // clk_ring cycles for the node to answer a request
  localparam int POOL = 48;
  localparam int WALKERS = 32;             // flows of the expiry walks, 16 sets of two

  localparam logic [7:0] FIN = 8'h01;
  localparam logic [7:0] SYN = 8'h02;
  localparam logic [7:0] RST = 8'h04;
  localparam logic [7:0] PSH = 8'h08;
  localparam logic [7:0] ACK = 8'h10;

  localparam logic [7:0] ADDR_PROG_CTRL = 8'h40;
  localparam logic [7:0] ADDR_AGING_LIMIT = 8'h44;
  localparam logic [7:0] ADDR_SWEEP_INTERVAL = 8'h45;
  localparam logic [7:0] ADDR_ID = 8'h47;
  localparam logic [7:0] ADDR_COUNTER = 8'h80;

  localparam int STATUS_OK = 0;
  localparam int STATUS_NOT_READY = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_LOST = -1;

  // RUN SETTINGS
  int seed = 1;
  int run_cycles = 200000;
  bit setup_done = 1'b0;

  // RANDOM STREAMS
  // Each process draws from a stream of its own, so that the order of processes within a time step
  // cannot change the stimulus.
  localparam int STREAM_SETUP = 0;
  localparam int STREAM_PARSER = 1;
  localparam int STREAM_CAPTURE = 2;
  localparam int STREAM_RING = 3;
  localparam int STREAM_SCENARIO = 4;
  localparam int STREAM_PHASE = 5;
  localparam int STREAM_WALK = 6;

  int unsigned random_state [7];

  function automatic int unsigned random_word(int stream);
    int unsigned x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int below(int stream, int limit);
    return int'(random_word(stream) % limit);
  endfunction

  // CLOCKS
  // clk_ring runs at 9.7 ns, so its phase against clk_core steps through ten positions, and each of its
  // edges stays 25 ps or more from a clk_core edge. No crossing then depends on the order of events
  // within a time step.
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #3.325;
    forever begin
      clk_ring = 1'b1;
      #4.85;
      clk_ring = 1'b0;
      #4.85;
    end
  end

  // INPUTS
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         port_valid [2];
  logic [159:0] port_desc [2];
  logic         cap_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;

  // RTL
  wire [9:0]  rtl_scan_out;
  wire        rtl_par_clk;
  wire        rtl_par0_ready;
  wire        rtl_par1_ready;
  wire        rtl_cap_clk;
  wire        rtl_cap_valid;
  wire [63:0] rtl_cap_data;
  wire        rtl_ring_out_valid;
  wire [47:0] rtl_ring_out_data;

  trg #(
    .INTAKE_DEPTH (INTAKE_DEPTH)
  ) rtl (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .scan_clk       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (rtl_scan_out),
    .par_clk        (rtl_par_clk),
    .par0_valid     (port_valid[0]),
    .par0_ready     (rtl_par0_ready),
    .par0_desc      (port_desc[0]),
    .par1_valid     (port_valid[1]),
    .par1_ready     (rtl_par1_ready),
    .par1_desc      (port_desc[1]),
    .cap_clk        (rtl_cap_clk),
    .cap_valid      (rtl_cap_valid),
    .cap_ready      (cap_ready),
    .cap_data       (rtl_cap_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (rtl_ring_out_valid),
    .ring_out_data  (rtl_ring_out_data)
  );

  // NETLIST
  wire [9:0]  net_scan_out;
  wire        net_par_clk;
  wire        net_par0_ready;
  wire        net_par1_ready;
  wire        net_cap_clk;
  wire        net_cap_valid;
  wire [63:0] net_cap_data;
  wire        net_ring_out_valid;
  wire [47:0] net_ring_out_data;

  trg_netlist net (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .scan_clk       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (net_scan_out),
    .par_clk        (net_par_clk),
    .par0_valid     (port_valid[0]),
    .par0_ready     (net_par0_ready),
    .par0_desc      (port_desc[0]),
    .par1_valid     (port_valid[1]),
    .par1_ready     (net_par1_ready),
    .par1_desc      (port_desc[1]),
    .cap_clk        (net_cap_clk),
    .cap_valid      (net_cap_valid),
    .cap_ready      (cap_ready),
    .cap_data       (net_cap_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (net_ring_out_valid),
    .ring_out_data  (net_ring_out_data)
  );

  // RESETS
  // Every flop and memory word without a reset powers up random, and differently in the two copies.
  // The power-up reset brings both sequencers to a known state, but the divider runs on from its own
  // start, and only the hold at the start of a later core reset stops it at a known cycle. The
  // comparison therefore starts when a second reset ends. One more core reset and one more ring reset
  // fall inside the run.
  bit     comparing = 1'b0;
  longint cycles = 0;
  int     core_resets = 0;
  int     ring_resets = 0;

  // A length of zero leaves that pin high
  task automatic reset_pulse(int core_low, int ring_low);
    fork
      if (core_low > 0) begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (core_low) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      if (ring_low > 0) begin
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
        repeat (ring_low) @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join
  endtask

  // The RTL's assertions are off until then, because a random power-up state may break them
  initial begin
    $assertoff;
    wait (setup_done);
    reset_pulse(CORE_RESET_CYCLES, RING_RESET_CYCLES);
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    reset_pulse(CORE_RESET_CYCLES, RING_RESET_CYCLES);
    @(negedge clk_core);
    $asserton;
    comparing = 1'b1;
  end

  initial begin
    int core_at;
    int core_low;
    int ring_at;
    int ring_low;
    wait (comparing);
    core_at = run_cycles / 3 + below(STREAM_SETUP, run_cycles / 6 + 1);
    core_low = 16 + below(STREAM_SETUP, 24);
    ring_at = run_cycles / 2 + below(STREAM_SETUP, run_cycles / 6 + 1);
    ring_low = 4 + below(STREAM_SETUP, 5);
    fork
      begin
        wait (cycles >= core_at);
        core_resets++;
        reset_pulse(core_low, 0);
      end
      begin
        wait (cycles >= ring_at);
        ring_resets++;
        reset_pulse(0, ring_low);
      end
    join
  end

  // FLOW KEYS
  // Keys come in threes and twos that share a set, so that ways are replaced, aged and collide, and in
  // ones. A tenth of the descriptors take a new random key.
  logic [103:0] pool_key [POOL];
  logic [103:0] walk_key [WALKERS];

  function automatic logic [31:0] flow_hash(logic [103:0] key);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 104; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ key[i]) ? 32'h82F6_3B78 : 32'h0);
    return ~crc;
  endfunction

  function automatic logic [103:0] random_key(int stream);
    logic [7:0] protocol = below(stream, 4) == 0 ? 8'd17 : 8'd6;
    return {protocol, 16'(random_word(stream)), 16'(random_word(stream)), random_word(stream),
            random_word(stream)};
  endfunction

  // SETUP
  initial begin
    logic [103:0] first [2048];
    logic [103:0] second [2048];
    int           seen [2048];
    int           triples;
    int           pairs;
    int           singles;
    logic [103:0] key;
    int           index;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    for (int i = 0; i < 7; i++) begin
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h6A09_E667 * (i + 1);
      repeat (8) void'(random_word(i));
    end

    triples = 0;
    pairs = 0;
    singles = 0;
    for (int i = 0; i < 2048; i++)
      seen[i] = 0;
    while (triples < 8 || pairs < 8 || singles < 8) begin
      key = random_key(STREAM_SETUP);
      index = int'(flow_hash(key) & 32'h7FF);
      seen[index]++;
      if (seen[index] == 1) begin
        first[index] = key;
        if (singles < 8) begin
          pool_key[40 + singles] = key;
          singles++;
        end
      end else if (seen[index] == 2) begin
        second[index] = key;
        if (pairs < 8) begin
          pool_key[24 + 2 * pairs] = first[index];
          pool_key[24 + 2 * pairs + 1] = key;
          pairs++;
        end
      end else if (seen[index] == 3 && triples < 8) begin
        pool_key[3 * triples] = first[index];
        pool_key[3 * triples + 1] = second[index];
        pool_key[3 * triples + 2] = key;
        triples++;
      end
    end

    // Keys of the expiry walks come in twos that share a set, so that walks run in way 1 as well as in
    // way 0. They are not in the pool.
    for (int i = 0; i < 2048; i++)
      seen[i] = 0;
    pairs = 0;
    while (pairs < WALKERS / 2) begin
      key = random_key(STREAM_WALK);
      index = int'(flow_hash(key) & 32'h7FF);
      seen[index]++;
      if (seen[index] == 1) begin
        first[index] = key;
      end else if (seen[index] == 2) begin
        walk_key[2 * pairs] = first[index];
        walk_key[2 * pairs + 1] = key;
        pairs++;
      end
    end
    for (int w = 0; w < WALKERS; w++)
      walk_hash[w] = flow_hash(walk_key[w]);
    setup_done = 1'b1;
  end

  // TRAFFIC PHASES
  // Every 500 to 3,000 clk_core cycles the ports' load, the capture controller's readiness and the pace
  // of the timestamps change.
  int          valid_percent [2] = '{0, 0};
  int          ready_percent = 100;
  int unsigned stamp_step = 16;
  int unsigned stamp_clock = 0;

  always @(posedge clk_core)
    stamp_clock = stamp_clock + stamp_step;

  int unsigned step_choices [4] = '{16, 1024, 16384, 65536};
  int          valid_choices [5] = '{0, 30, 70, 100, 100};
  int          ready_choices [5] = '{0, 5, 50, 100, 100};

  // The share of descriptors that come from the expiry walks below changes with the phase as well, and
  // a quarter of the phases have none. In every other phase the ports carry nothing but walk pairs, eight
  // to eleven par_clk edges apart, so that both intake queues are empty when a pair arrives.
  int          walk_percent = 0;
  int          walk_choices [4] = '{0, 30, 60, 90};
  bit          pair_phase = 1'b0;

  initial begin
    wait (comparing);
    forever begin
      valid_percent[0] = valid_choices[below(STREAM_PHASE, 5)];
      valid_percent[1] = valid_choices[below(STREAM_PHASE, 5)];
      ready_percent = ready_choices[below(STREAM_PHASE, 5)];
      stamp_step = step_choices[below(STREAM_PHASE, 4)];
      walk_percent = walk_choices[below(STREAM_WALK, 4)];
      pair_phase = below(STREAM_WALK, 2) == 0;
      repeat (500 + below(STREAM_PHASE, 2500)) @(posedge clk_core);
    end
  end

  // PROGRAMS AS WRITTEN
  // Every ring write to a stage word or a PROG_CTRL register that the node answered ok is kept here, and a
  // core reset returns them to their reset values. The expiry walks read them.
  logic [47:0] shadow_stage [4][8];
  bit          shadow_enable [4];
  int          shadow_last [4];

  function automatic void clear_shadow();
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++)
        shadow_stage[p][s] = '0;
      shadow_enable[p] = 1'b0;
      shadow_last[p] = 0;
    end
  endfunction

  function automatic void note_write(logic [7:0] addr, logic [31:0] data);
    if (addr < 8'h40) begin
      if (addr[0])
        shadow_stage[addr[5:4]][addr[3:1]][47:32] = data[15:0];
      else
        shadow_stage[addr[5:4]][addr[3:1]][31:0] = data;
    end else if (addr < 8'h44) begin
      shadow_enable[addr[1:0]] = data[0];
      shadow_last[addr[1:0]] = int'(data[6:4]);
    end
  endfunction

  // EXPIRY WALKS
  // A walk takes one of its flows through an enabled program, one stage a descriptor, with flags and a
  // length that match the stage. The first descriptor carries the current time. Each later one comes at
  // the window of its stage from the one before, at an offset: mostly exactly at the window (in time), one
  // unit past it (expired) or inside it, so that the age test of every stage is met at its edge and across
  // its bits, and its outcome decides whether the flow goes on and fires. Offsets a little below zero give
  // ages just behind the stage time, which count as zero. A walk that expects its flow to expire starts
  // again. Now and then a walk sends its two next steps on both ports at one par_clk edge, so that the
  // second meets the first as its producer one cycle later (the stage time that the producer has just
  // written or kept). Walks use flows of their own, whose times therefore stay on the walk's course.
  longint      walk_descriptors = 0;
  longint      walk_pairs = 0;
  int          walk_program [WALKERS];
  int          walk_stage [WALKERS];
  logic [15:0] walk_unit [WALKERS];
  logic [31:0] walk_hash [WALKERS];

  initial begin
    clear_shadow();
    for (int w = 0; w < WALKERS; w++) begin
      walk_program[w] = 0;
      walk_stage[w] = 0;
      walk_unit[w] = '0;
    end
  end

  function automatic bit stage_matches(logic [47:0] word, logic [7:0] flags, logic [15:0] length);
    logic [15:0] bound = {2'b00, word[31:18]};
    if ((flags & word[15:8]) != (word[7:0] & word[15:8]))
      return 1'b0;
    case (word[17:16])
      2'd1: return length <= bound;
      2'd2: return length >= bound;
      2'd3: return length == bound;
      default: return 1'b1;
    endcase
  endfunction

  // A stage 0 step avoids, where it can, the stage 0 of every enabled program below its own, which an
  // idle flow would start first.
  function automatic void matching_fields(int number, int stage, output logic [7:0] flags,
                                          output logic [15:0] length);
    logic [47:0] word = shadow_stage[number][stage];
    logic [15:0] bound = {2'b00, word[31:18]};
    bit          blocked;
    for (int attempt = 0; attempt < 16; attempt++) begin
      flags = (8'(random_word(STREAM_WALK)) & ~word[15:8]) | (word[7:0] & word[15:8]);
      case (word[17:16])
        2'd1: length = bound - 16'(below(STREAM_WALK, (bound < 40 ? int'(bound) : 40) + 1));
        2'd2: length = bound + 16'(below(STREAM_WALK, 40));
        2'd3: length = bound;
        default: length = 16'(40 + below(STREAM_WALK, 1461));
      endcase
      if (stage != 0)
        return;
      blocked = 1'b0;
      for (int q = 0; q < number; q++)
        if (shadow_enable[q] && stage_matches(shadow_stage[q][0], flags, length))
          blocked = 1'b1;
      if (!blocked)
        return;
    end
  endfunction

  // Age of a step against the stage time of its flow. Besides the edge of the window itself, an age that
  // keeps the window's bits above a random position and takes random bits below it brings the age
  // compare's result into every group of its bits. An age of zero or up to three units behind the stage
  // time counts as zero, and the stage time then stays.
  function automatic logic [15:0] near_window(logic [15:0] window);
    logic [15:0] mask = 16'((32'd1 << (1 + below(STREAM_WALK, 16))) - 1);
    return (window & ~mask) | (16'(random_word(STREAM_WALK)) & mask);
  endfunction

  // An age inside the window that agrees with it above one of its set bits, has that bit clear and random
  // bits below. Edge ages alone leave the compare's upper groups untested against a smaller age, which
  // is where a wrong carry into bit 14 of a large window shows.
  function automatic logic [15:0] inside_window(logic [15:0] window);
    int          first = below(STREAM_WALK, 15);
    logic [15:0] mask;
    for (int i = 0; i < 15; i++) begin
      int bit_index = (first + i) % 15;
      if (window[bit_index]) begin
        mask = 16'((32'd1 << bit_index) - 1);
        return (window & ~mask & ~(16'd1 << bit_index)) | (16'(random_word(STREAM_WALK)) & mask);
      end
    end
    return 16'd0;
  endfunction

  function automatic logic [15:0] walk_age(logic [15:0] window);
    int pick = below(STREAM_WALK, 100);
    if (pick < 20) return window;
    if (pick < 38) return window + 16'd1;
    if (pick < 44) return window - 16'd1;
    if (pick < 47) return window + 16'd2;
    if (pick < 52) return 16'(0 - below(STREAM_WALK, 4));
    if (pick < 58) return 16'(1 + below(STREAM_WALK, 40));
    if (pick < 74) return near_window(window);
    if (pick < 96) return inside_window(window);
    return 16'(random_word(STREAM_WALK));
  endfunction

  // The second step of a pair tests the flags that its pipeline selects by the outcome of the first,
  // which take the window of the next stage against a stage time that has just been written or kept.
  // A third of its ages lie inside the window.
  function automatic logic [15:0] follower_age(logic [15:0] window);
    int pick = below(STREAM_WALK, 100);
    if (pick < 15) return window;
    if (pick < 30) return window + 16'd1;
    if (pick < 35) return window - 16'd1;
    if (pick < 45) return 16'(1 + below(STREAM_WALK, 40));
    if (pick < 60) return near_window(window);
    if (pick < 95) return inside_window(window);
    return 16'(random_word(STREAM_WALK));
  endfunction

  // The first step of a pair stays within its window, so that it advances the flow for the second: at
  // the edge, below it, or at or behind the stage time, which then stays.
  function automatic logic [15:0] producer_age(logic [15:0] window);
    int pick = below(STREAM_WALK, 100);
    logic [15:0] age;
    if (pick < 50) return 16'(0 - below(STREAM_WALK, 4));
    if (pick < 62) return window;
    if (pick < 67) return window - 16'd1;
    if (pick < 82) return inside_window(window);
    age = near_window(window);
    return age > window ? window : age;
  endfunction

  // The next step of walk w. A walk without an enabled program gives an ordinary descriptor. The walk
  // follows what its step should do: a step past its window restarts the walk, a step that does not
  // match holds it, and a matching one moves it to the next stage, or restarts it after the last. A step
  // whose age counts as zero leaves the stage time. This is a task, not a function: Verilator may turn an
  // if-else whose branches assign function results into one conditional expression that calls both
  // functions, and a walk's state must move only when its step is sent.
  task automatic walk_step(int w, bit producer, bit follower, output logic [159:0] descriptor);
    int          number = walk_program[w];
    int          stage = walk_stage[w];
    int          first;
    int          window;
    logic [15:0] unit;
    logic [15:0] age;
    logic [7:0]  flags;
    logic [15:0] length;
    bit          matched;
    if (stage == 0 || !shadow_enable[number] || stage > shadow_last[number]) begin
      stage = 0;
      first = below(STREAM_WALK, 4);
      number = -1;
      for (int i = 0; i < 4 && number < 0; i++)
        if (shadow_enable[(first + i) % 4])
          number = (first + i) % 4;
      if (number < 0) begin
        descriptor = new_descriptor();
        return;
      end
      unit = stamp_clock[29:14] - 16'(below(STREAM_WALK, 3));
      age = 16'd1;
      window = 32767;
    end else begin
      window = int'(shadow_stage[number][stage][46:32]);
      age = producer ? producer_age(16'(window)) : follower ? follower_age(16'(window)) : walk_age(16'(window));
      unit = walk_unit[w] + age;
    end
    // one step in ten does not match its stage, except the first of a pair
    matched = producer || below(STREAM_WALK, 10) != 0;
    if (matched) begin
      matching_fields(number, stage, flags, length);
    end else begin
      flags = 8'(random_word(STREAM_WALK));
      length = 16'(40 + below(STREAM_WALK, 1461));
    end
    walk_program[w] = number;
    if (age < 16'd65532 && int'(age) > window) begin
      walk_stage[w] = 0;
    end else if (matched) begin
      walk_stage[w] = stage >= shadow_last[number] ? 0 : stage + 1;
      if (age != 0 && age < 16'd65532)
        walk_unit[w] = unit;
    end
    walk_descriptors++;
    descriptor = {2'(random_word(STREAM_WALK)), unit, 14'(random_word(STREAM_WALK)), length, flags, walk_key[w]};
  endtask

  // PARSER PORTS
  // Inputs change a quarter cycle after the par_clk edge. A descriptor stays on its port until it is
  // taken, and a port without one carries random bits.
  longint descriptors = 0;
  logic   ready_seen [2];

  function automatic logic [7:0] random_flags();
    int pick = below(STREAM_PARSER, 100);
    if (pick < 55) return ACK;
    if (pick < 65) return SYN;
    if (pick < 70) return SYN | ACK;
    if (pick < 75) return RST;
    if (pick < 82) return FIN | ACK;
    if (pick < 93) return PSH | ACK;
    return 8'(random_word(STREAM_PARSER));
  endfunction

  function automatic logic [15:0] random_length();
    int pick = below(STREAM_PARSER, 100);
    if (pick < 40) return 16'd64;
    if (pick < 50) return 16'd1500;
    return 16'(40 + below(STREAM_PARSER, 1461));
  endfunction

  // Timestamps lag the clock by up to three units, and one in a hundred is random
  function automatic logic [159:0] new_descriptor();
    logic [103:0] key;
    logic [31:0]  stamp;
    if (below(STREAM_PARSER, 10) == 0)
      key = random_key(STREAM_PARSER);
    else
      key = pool_key[below(STREAM_PARSER, POOL)];
    if (below(STREAM_PARSER, 100) == 0)
      stamp = random_word(STREAM_PARSER);
    else
      stamp = stamp_clock - 32'(below(STREAM_PARSER, 3 * 16384));
    return {stamp, random_length(), random_flags(), key};
  endfunction

  // A walk's single steps go to either port, so that each flow of a walk, in way 0 or way 1 of its set,
  // meets both pipelines. A pair goes out on both ports at once, its first step on either. Three pairs in
  // four take, where they find one, a walk past stage 0 whose first step does not finish the program, so
  // that the second step is tested against the stage that the first step opens. The others take a walk
  // at stage 0, whose first step starts the program.
  function automatic int pair_walk();
    int first = below(STREAM_WALK, WALKERS);
    bit start = below(STREAM_WALK, 4) == 0;
    for (int i = 0; i < WALKERS; i++) begin
      int walk = (first + i) % WALKERS;
      if (start ? walk_stage[walk] == 0
                : walk_stage[walk] > 0 && shadow_enable[walk_program[walk]] &&
                  walk_stage[walk] < shadow_last[walk_program[walk]])
        return walk;
    end
    return -1;
  endfunction

  // A walk can lose step with its flow: a pair outside a pair phase may arrive the other way round, and
  // the sweep, an aged replacement or a reset can return the flow to idle. In a pair phase the walks
  // therefore take program, stage and stage time of their flows from the RTL's table before each pair.
  // The pairs there are far enough apart that the table holds every earlier step.
  function automatic logic [127:0] table_set(logic [2:0] bank, logic [7:0] set);
    case (bank)
      3'd0: return rtl.u_lookup.g_bank[0].u_bank.u_ram.mem[set];
      3'd1: return rtl.u_lookup.g_bank[1].u_bank.u_ram.mem[set];
      3'd2: return rtl.u_lookup.g_bank[2].u_bank.u_ram.mem[set];
      3'd3: return rtl.u_lookup.g_bank[3].u_bank.u_ram.mem[set];
      3'd4: return rtl.u_lookup.g_bank[4].u_bank.u_ram.mem[set];
      3'd5: return rtl.u_lookup.g_bank[5].u_bank.u_ram.mem[set];
      3'd6: return rtl.u_lookup.g_bank[6].u_bank.u_ram.mem[set];
      default: return rtl.u_lookup.g_bank[7].u_bank.u_ram.mem[set];
    endcase
  endfunction

  function automatic void sync_walks();
    for (int w = 0; w < WALKERS; w++) begin
      logic [127:0] value = table_set(walk_hash[w][2:0], walk_hash[w][10:3]);
      walk_stage[w] = 0;
      for (int way = 0; way < 2; way++) begin
        logic [63:0] entry = value[way*64 +: 64];
        if (entry[63] && !entry[62] && entry[61:41] == walk_hash[w][31:11] && entry[38:36] != 0 &&
            shadow_enable[entry[40:39]] && int'(entry[38:36]) <= shadow_last[entry[40:39]]) begin
          walk_program[w] = int'(entry[40:39]);
          walk_stage[w] = int'(entry[38:36]);
          walk_unit[w] = entry[35:20];
        end
      end
    end
  endfunction

  // Without such a walk a single step on one port moves a walk on instead. Both steps of a pair reach the
  // bank arbiter in one cycle, and the order between the ports is free. In a pair phase nothing else
  // conflicts, so the first step goes to the port whose pipeline the RTL's round-robin pointer favours,
  // which keeps the walk in step with the flow. Elsewhere the port is random and half the pairs arrive
  // the other way round.
  task automatic send_pair();
    int walk;
    int first = pair_phase ? int'(rtl.u_lookup.u_arbiter.priority_pipe) : below(STREAM_WALK, 2);
    if (pair_phase)
      sync_walks();
    walk = pair_walk();
    if (walk < 0) begin
      walk_step(below(STREAM_WALK, WALKERS), 1'b0, 1'b0, port_desc[first]);
      port_valid[first] = 1'b1;
      return;
    end
    walk_pairs++;
    walk_step(walk, 1'b1, 1'b0, port_desc[first]);
    walk_step(walk, 1'b0, 1'b1, port_desc[1 - first]);
    port_valid[0] = 1'b1;
    port_valid[1] = 1'b1;
  endtask

  initial begin
    bit sending [2];
    int pair_gap = 0;
    for (int p = 0; p < 2; p++) begin
      port_valid[p] = 1'b0;
      port_desc[p] = '0;
      ready_seen[p] = 1'b0;
    end
    forever begin
      @(posedge rtl_par_clk);
      #0.25;
      for (int p = 0; p < 2; p++) begin
        if (port_valid[p] && ready_seen[p]) begin
          descriptors++;
          port_valid[p] = 1'b0;
        end
        sending[p] = !port_valid[p] && comparing && below(STREAM_PARSER, 100) < valid_percent[p];
      end
      if (pair_phase) begin
        sending[0] = 1'b0;
        sending[1] = 1'b0;
        if (pair_gap > 0) begin
          pair_gap--;
        end else if (comparing && !port_valid[0] && !port_valid[1]) begin
          send_pair();
          pair_gap = 8 + below(STREAM_WALK, 4);
        end
      end else if (sending[0] && sending[1] && below(STREAM_WALK, 100) < walk_percent) begin
        send_pair();
      end
      for (int p = 0; p < 2; p++) begin
        if (!port_valid[p]) begin
          if (sending[p]) begin
            port_valid[p] = 1'b1;
            if (below(STREAM_WALK, 100) < walk_percent)
              walk_step(below(STREAM_WALK, WALKERS), 1'b0, 1'b0, port_desc[p]);
            else
              port_desc[p] = new_descriptor();
          end else begin
            port_desc[p] = {random_word(STREAM_PARSER), random_word(STREAM_PARSER), random_word(STREAM_PARSER),
                            random_word(STREAM_PARSER), random_word(STREAM_PARSER)};
          end
        end
      end
      ready_seen[0] = rtl_par0_ready;
      ready_seen[1] = rtl_par1_ready;
    end
  end

  // CAPTURE PORT
  longint records = 0;
  logic   cap_valid_seen = 1'b0;

  initial begin
    forever begin
      @(posedge rtl_cap_clk);
      #0.25;
      if (cap_valid_seen && cap_ready)
        records++;
      cap_valid_seen = rtl_cap_valid;
      cap_ready = comparing && below(STREAM_CAPTURE, 100) < ready_percent;
    end
  end

  // RING SLOTS
  // A slot is driven 1 ns after the clk_ring edge, and the slot that the node made of the previous one
  // is read at the same time. Requests of the scenario below go out one at a time. Between them the
  // slots carry flits for other nodes, empty slots, and now and then a second request for the node
  // while one is pending, which the node answers busy in its own slot.
  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_OTHER = 1;
  localparam int SLOT_REQUEST = 2;
  localparam int SLOT_EXTRA = 3;

  int          background_percent = 30;
  longint      responses = 0;
  bit          request_waiting = 1'b0;
  logic [47:0] request_flit;
  bit          request_done = 1'b0;
  int          request_status;
  logic [31:0] request_data;
  bit          pending = 1'b0;
  int          last_slot = SLOT_EMPTY;

  function automatic void finish_request(int status, logic [31:0] data);
    request_status = status;
    request_data = data;
    request_done = 1'b1;
  endfunction

  function automatic logic [47:0] flit(logic [1:0] op, logic [5:0] hop, logic [7:0] addr, logic [31:0] data);
    return {data, addr, hop, op};
  endfunction

  initial begin
    logic [1:0] op;
    logic [5:0] hop;
    forever begin
      @(posedge clk_ring);
      #1.0;

      // outcome of the previous slot
      if (last_slot == SLOT_REQUEST || last_slot == SLOT_EXTRA) begin
        if (rtl_ring_out_valid) begin
          responses++;
          if (last_slot == SLOT_REQUEST)
            finish_request(int'(rtl_ring_out_data[3:2]), '0);
        end else if (last_slot == SLOT_REQUEST) begin
          pending = 1'b1;
        end
      end else if (last_slot == SLOT_EMPTY && rtl_ring_out_valid) begin
        responses++;
        if (pending) begin
          pending = 1'b0;
          finish_request(int'(rtl_ring_out_data[3:2]), rtl_ring_out_data[47:16]);
        end
      end

      // A ring reset drops the pending request without an answer
      if (!rst_ring_n && pending) begin
        pending = 1'b0;
        finish_request(STATUS_LOST, '0);
      end

      // next slot
      if (request_waiting && !pending) begin
        request_waiting = 1'b0;
        ring_in_valid = 1'b1;
        ring_in_data = request_flit;
        last_slot = SLOT_REQUEST;
      end else if (pending && below(STREAM_RING, 100) < 5) begin
        ring_in_valid = 1'b1;
        ring_in_data = flit(2'(below(STREAM_RING, 2)), 6'd0, 8'(random_word(STREAM_RING)),
                            random_word(STREAM_RING));
        last_slot = SLOT_EXTRA;
      end else if (below(STREAM_RING, 100) < background_percent) begin
        op = 2'(below(STREAM_RING, 4));
        hop = 6'(random_word(STREAM_RING));
        if (op < 2 && hop == 0)
          hop = 6'd1 + 6'(below(STREAM_RING, 63));
        ring_in_valid = 1'b1;
        ring_in_data = flit(op, hop, 8'(random_word(STREAM_RING)), random_word(STREAM_RING));
        last_slot = SLOT_OTHER;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = {16'(random_word(STREAM_RING)), random_word(STREAM_RING)};
        last_slot = SLOT_EMPTY;
      end
    end
  end

  // RING SCENARIO
  // Programs, the aging limit and the sweep interval are set after every core reset, then the scenario
  // reads counters and registers, changes the limits and reprograms programs at random until the run
  // ends. Writes that the node refuses are part of the stimulus.
  longint ok_answers = 0;

  task automatic access(logic write, logic [7:0] addr, logic [31:0] data, output int status,
                        output logic [31:0] rdata);
    int waited = 0;
    request_flit = flit({1'b0, write}, 6'd0, addr, data);
    request_done = 1'b0;
    request_waiting = 1'b1;
    while (!request_done && waited < ANSWER_LIMIT) begin
      @(posedge clk_ring);
      waited++;
    end
    if (!request_done) begin
      request_waiting = 1'b0;
      pending = 1'b0;
      status = STATUS_LOST;
      rdata = '0;
      return;
    end
    status = request_status;
    rdata = request_data;
    if (status == STATUS_OK)
      ok_answers++;
    if (write && status == STATUS_OK)
      note_write(addr, data);
  endtask

  // Retries through a reset or the table clear, and a few times on busy, which comes from the program
  // change rules here and can last for a whole sweep pass
  task automatic access_retry(logic write, logic [7:0] addr, logic [31:0] data, output int status,
                              output logic [31:0] rdata);
    int busy = 0;
    for (int attempt = 0; attempt < 100 && busy < 3; attempt++) begin
      access(write, addr, data, status, rdata);
      if (status == STATUS_BUSY)
        busy++;
      else if (status != STATUS_NOT_READY)
        return;
      repeat (2 + below(STREAM_SCENARIO, 8)) @(posedge clk_ring);
    end
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    int status;
    logic [31:0] rdata;
    access_retry(1'b1, addr, data, status, rdata);
  endtask

  // Windows are short (up to 15 units) in a fifth of the stages and up to 399 units in a quarter. The rest
  // are large: 2,048 to 16,383 units, 16,384 to 32,767 units (bit 14 set), or any 16-bit value. A stage 0
  // that matches every descriptor keeps every idle flow in the lowest program that has it, so three in
  // four stage 0 words test at least one flag.
  function automatic logic [47:0] random_stage(bit first);
    logic [7:0]  flag_bits [5] = '{FIN, SYN, RST, PSH, ACK};
    logic [7:0]  mask = '0;
    logic [7:0]  value;
    logic [1:0]  compare = '0;
    logic [13:0] bound = '0;
    logic [15:0] window;
    int          pick;
    repeat (below(STREAM_SCENARIO, 3))
      mask = mask | flag_bits[below(STREAM_SCENARIO, 5)];
    if (first && mask == 0 && below(STREAM_SCENARIO, 4) != 0)
      mask = flag_bits[below(STREAM_SCENARIO, 5)];
    value = mask & 8'(random_word(STREAM_SCENARIO));
    if (below(STREAM_SCENARIO, 4) == 0) begin
      compare = 2'(1 + below(STREAM_SCENARIO, 3));
      bound = 14'(compare == 3 ? 64 : 100 + below(STREAM_SCENARIO, 1300));
    end
    pick = below(STREAM_SCENARIO, 20);
    if (pick < 4)
      window = 16'(below(STREAM_SCENARIO, 16));
    else if (pick < 9)
      window = 16'(below(STREAM_SCENARIO, 400));
    else if (pick < 13)
      window = 16'(2048 + below(STREAM_SCENARIO, 14336));
    else if (pick < 17)
      window = 16'(16384 + below(STREAM_SCENARIO, 16384));
    else
      window = 16'(random_word(STREAM_SCENARIO));
    return {window, bound, compare, mask, value};
  endfunction

  // Program 0 mostly fires on its first stage, and one time in four it has two to eight stages. The others
  // have one to eight stages, mostly two or more, and may stay disabled. The windows of stages 4 to 7
  // are reached through the same select as the others and need long programs to be tested.
  task automatic set_program(int number);
    int last_choices [8] = '{0, 1, 2, 2, 3, 4, 5, 7};
    int last = number != 0 ? last_choices[below(STREAM_SCENARIO, 8)] :
               below(STREAM_SCENARIO, 4) == 0 ? 1 + below(STREAM_SCENARIO, 7) : 0;
    for (int stage = 0; stage <= last; stage++) begin
      logic [47:0] word = random_stage(stage == 0);
      write_register(8'(number * 16 + stage * 2), word[31:0]);
      write_register(8'(number * 16 + stage * 2 + 1), {16'd0, word[47:32]});
    end
    if (number == 0 || below(STREAM_SCENARIO, 4) != 0)
      write_register(ADDR_PROG_CTRL + 8'(number), {25'd0, 3'(last), 4'd1});
  endtask

  function automatic logic [31:0] random_interval();
    int pick = below(STREAM_SCENARIO, 20);
    if (pick == 0) return 32'd0;
    if (pick == 1) return 32'h000F_FFFF;
    if (pick == 2) return 32'(20 + below(STREAM_SCENARIO, 200));
    return 32'(1 + below(STREAM_SCENARIO, 3));
  endfunction

  task automatic configure();
    int status;
    logic [31:0] rdata;
    clear_shadow();
    access_retry(1'b0, ADDR_ID, '0, status, rdata);
    write_register(ADDR_SWEEP_INTERVAL, random_interval());
    write_register(ADDR_AGING_LIMIT, 32'(8 + below(STREAM_SCENARIO, 4000)));
    for (int number = 0; number < 4; number++)
      set_program(number);
  endtask

  // Disable, wait for the drain, write the stages and enable again
  task automatic reprogram(int number);
    int status;
    logic [31:0] rdata;
    write_register(ADDR_PROG_CTRL + 8'(number), '0);
    for (int poll = 0; poll < 40; poll++) begin
      access_retry(1'b0, ADDR_PROG_CTRL + 8'(number), '0, status, rdata);
      if (status == STATUS_OK && !rdata[8])
        break;
      repeat (20) @(posedge clk_ring);
    end
    set_program(number);
  endtask

  task automatic random_action();
    int status;
    logic [31:0] rdata;
    int pick = below(STREAM_SCENARIO, 100);
    if (pick < 40) begin
      int counter = below(STREAM_SCENARIO, 11);
      access_retry(1'b0, ADDR_COUNTER + 8'(2 * counter), '0, status, rdata);
      access_retry(1'b0, ADDR_COUNTER + 8'(2 * counter + 1), '0, status, rdata);
    end else if (pick < 55) begin
      access_retry(1'b0, 8'(random_word(STREAM_SCENARIO)), '0, status, rdata);
    end else if (pick < 65) begin
      if (below(STREAM_SCENARIO, 2) == 0)
        write_register(ADDR_SWEEP_INTERVAL, random_interval());
      else
        write_register(ADDR_AGING_LIMIT, 32'(below(STREAM_SCENARIO, 65536)));
    end else if (pick < 72) begin
      reprogram(below(STREAM_SCENARIO, 4));
    end else if (pick < 80) begin
      access(1'b1, 8'(below(STREAM_SCENARIO, 64)), random_word(STREAM_SCENARIO), status, rdata);
    end else if (pick < 85) begin
      access(1'b1, 8'(random_word(STREAM_SCENARIO)), random_word(STREAM_SCENARIO), status, rdata);
    end else begin
      repeat (below(STREAM_SCENARIO, 50)) @(posedge clk_ring);
    end
  endtask

  initial begin
    int resets_seen;
    wait (comparing);
    forever begin
      resets_seen = core_resets;
      configure();
      while (core_resets == resets_seen)
        random_action();
    end
  end

  // COMPARISON
  // Every output but scan_out is compared at each falling clk_core edge, midway between rising edges.
  // cap_data has no reset and is compared from the first record on.
  longint comparisons = 0;
  bit     record_offered = 1'b0;
  bit     failed = 1'b0;

  function automatic void fail_run(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("rtl lockstep: FAIL at %0.3f ns: %s", $realtime, message);
    $fatal(1, "seed %0d failed", seed);
  endfunction

  function automatic void compare(string port, logic [63:0] rtl_value, logic [63:0] net_value);
    comparisons++;
    if (rtl_value != net_value)
      fail_run($sformatf("%s RTL %0h netlist %0h", port, rtl_value, net_value));
  endfunction

  always @(negedge clk_core) begin
    if (comparing && !failed) begin
      cycles++;
      if (rtl_cap_valid)
        record_offered = 1'b1;
      compare("par_clk", 64'(rtl_par_clk), 64'(net_par_clk));
      compare("par0_ready", 64'(rtl_par0_ready), 64'(net_par0_ready));
      compare("par1_ready", 64'(rtl_par1_ready), 64'(net_par1_ready));
      compare("cap_clk", 64'(rtl_cap_clk), 64'(net_cap_clk));
      compare("cap_valid", 64'(rtl_cap_valid), 64'(net_cap_valid));
      if (record_offered)
        compare("cap_data", rtl_cap_data, net_cap_data);
      compare("ring_out_valid", 64'(rtl_ring_out_valid), 64'(net_ring_out_valid));
      compare("ring_out_data", 64'(rtl_ring_out_data), 64'(net_ring_out_data));
      if (cycles == run_cycles)
        finish_run();
    end
  end

  // RESULT
  task automatic finish_run();
    $write("seed %0d: %0d cycles, %0d output comparisons, %0d descriptors in, %0d fire records out, ", seed, cycles,
           comparisons, descriptors, records);
    $display("%0d ring responses (%0d ok), %0d core and %0d ring resets", responses, ok_answers, core_resets,
             ring_resets);
    $write("seed %0d: RTL counters since the last core reset: descriptors %0d %0d, hits %0d, allocations %0d, ", seed,
           rtl.u_regs.counter_value[0], rtl.u_regs.counter_value[1], rtl.u_regs.counter_value[2],
           rtl.u_regs.counter_value[3]);
    $display("aged %0d, collisions %0d, fires %0d %0d %0d %0d, dropped %0d", rtl.u_regs.counter_value[4],
             rtl.u_regs.counter_value[5], rtl.u_regs.counter_value[6], rtl.u_regs.counter_value[7],
             rtl.u_regs.counter_value[8], rtl.u_regs.counter_value[9], rtl.u_regs.counter_value[10]);
    $display("seed %0d: expiry walks: %0d descriptors, %0d pairs", seed, walk_descriptors, walk_pairs);
    if (descriptors == 0 || records == 0 || responses == 0 || walk_descriptors == 0)
      fail_run("the stimulus produced no descriptor, fire record, ring response or expiry walk step");
    $display("seed %0d: PASS", seed);
    $finish;
  endtask

endmodule

// CLOCK GATE MODELS
// The Liberty reader gives no model for the integrated clock gates, whose function is a state table:
// the enable is latched while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// The flow swaps the wrappers' gates for the x4 SLVT gate, with the same function.
module ICGx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
