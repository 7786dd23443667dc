`timescale 1ns/1ps

module trg_tb;
  import trg_model_pkg::*;

  // LIMITS FROM THE SPECIFICATION
  localparam int CORE_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 4;
  localparam int CLEAR_MIN = 256;
  localparam int PASS_VISITS = 2048;

  // Ports may still show ready or valid for a few edges after rst_core_n falls, because the assertion
  // passes a two-flop synchronizer before the port flops on the divided clocks see it.
  localparam int PAR_BLOCK_LATENCY = 6;
  localparam int CAP_BLOCK_LATENCY = 8;
  localparam int READY_LIMIT = 600;
  localparam int READY_RISE_MIN = 256;
  localparam int READY_RISE_MAX = 270;

  // The bench counts an event when its descriptor is accepted, the block when the descriptor leaves its intake
  // queue or L6. Both intake queues and L1 to L6 of both pipelines hold fewer events than this.
  localparam int EVENTS_IN_FLIGHT = 64;

  // Descriptors of one set on different ports stay this far apart, so that only one bank order is possible
  localparam real SPACING_NS = 200.0;

  localparam bit [7:0] FIN = 8'h01;
  localparam bit [7:0] SYN = 8'h02;
  localparam bit [7:0] RST = 8'h04;
  localparam bit [7:0] PSH = 8'h08;
  localparam bit [7:0] ACK = 8'h10;
  localparam bit [7:0] URG = 8'h20;
  localparam longint UNIT = 16384;

  // CLOCKS
  real core_period = 1.0;
  real ring_period = 10.0;
  real ring_phase = 3.3;
  real ring_drive = 1.0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  bit scan_clock_on = 1'b0;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      #(ring_period / 2.0);
    end
  end

  initial begin
    forever begin
      wait (scan_clock_on);
      #5.0;
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
    end
  end

  always @(posedge clk_core)
    core_cycle++;

  // DESIGN
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;
  wire          par_clk;
  logic         par0_valid = 1'b0;
  wire          par0_ready;
  logic [159:0] par0_desc = '0;
  logic         par1_valid = 1'b0;
  wire          par1_ready;
  logic [159:0] par1_desc = '0;
  wire          cap_clk;
  wire          cap_valid;
  logic         cap_ready = 1'b0;
  wire  [63:0]  cap_data;
  wire          ring_in_valid;
  wire  [47:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;

  trg dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .par_clk       (par_clk),
    .par0_valid    (par0_valid),
    .par0_ready    (par0_ready),
    .par0_desc     (par0_desc),
    .par1_valid    (par1_valid),
    .par1_ready    (par1_ready),
    .par1_desc     (par1_desc),
    .cap_clk       (cap_clk),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  trg_ring_master u_ring (
    .clk_ring      (clk_ring),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // RUN STATE
  string    test_name = "workload";
  bit       failed = 1'b0;
  real      watchdog_ns = 200000.0;
  real      test_started = 0.0;
  trg_model model = new();
  trg_model shadow = new();
  record_bag leftover = new();
  real      leftover_until = -1.0;
  longint unsigned dropped_expected = 0;

  // Records that a sweep visit of unknown order may cause, and those seen
  record_bag visit_bag = new();
  bit [63:0] visit_found [$];

  // Records of a test that judges them itself, taken in order of capture while capture_log_on is set
  bit        capture_log_on = 1'b0;
  bit [63:0] capture_log [$];

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR %s: %s (at %0.3f ns)", test_name, message, $realtime);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: %s", test_name, message);
  endfunction

  initial begin
    forever begin
      #1000.0;
      if ($realtime - test_started > watchdog_ns)
        fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, watchdog_ns));
    end
  end

  // RESET WINDOWS
  real core_reset_at = 0.0;
  real core_release_at = -1.0e9;
  bit  core_in_reset = 1'b1;
  int  core_allow_window = -1;
  int  core_require_window = -1;
  int  ring_allow_window = -1;
  int  ring_require_window = -1;

  // Latest time after the release of rst_core_n at which the ring node may still answer not ready: the table
  // clear, then the crossing of core-ready into the ring domain
  function automatic real ready_latest();
    return (CLEAR_MIN + 64) * core_period + 4.0 * ring_period;
  endfunction

  function automatic bit port_blocked(real edge_time, int latency);
    if (edge_time <= core_reset_at + latency * core_period)
      return 1'b0;
    if (core_in_reset)
      return 1'b1;
    return edge_time < core_release_at + CLEAR_MIN * core_period;
  endfunction

  // FLOW KEYS
  function automatic bit [103:0] random_key();
    return {8'd6, 16'($urandom()), 16'($urandom()), $urandom(), $urandom()};
  endfunction

  function automatic int key_index(bit [103:0] key);
    return flow_index(flow_hash({56'd0, key}));
  endfunction

  function automatic bit [31:0] key_hash(bit [103:0] key);
    return flow_hash({56'd0, key});
  endfunction

  // Random keys drawn while searching are kept by set, so that later searches mostly find one waiting
  bit [103:0] spare_key [int][$];

  function automatic bit [103:0] key_at(int index, bit [103:0] other = '0);
    bit [103:0] key;
    forever begin
      if (spare_key.exists(index) && spare_key[index].size() > 0) begin
        key = spare_key[index].pop_front();
        if (key_hash(key)[31:11] != key_hash(other)[31:11])
          return key;
      end else begin
        key = random_key();
        spare_key[key_index(key)].push_back(key);
      end
    end
  endfunction

  int used_index [int];

  function automatic bit [103:0] fresh_key();
    bit [103:0] key;
    do
      key = random_key();
    while (used_index.exists(key_index(key)));
    used_index[key_index(key)] = 1;
    return key;
  endfunction

  function automatic bit [103:0] key_in_bank(int bank);
    bit [103:0] key;
    do
      key = random_key();
    while (key_index(key) >> 8 != bank || used_index.exists(key_index(key)));
    used_index[key_index(key)] = 1;
    return key;
  endfunction

  // PARSER PORTS
  typedef struct {
    bit         idle;
    bit [159:0] desc;
  } entry_t;

  localparam int MIX_WORKLOAD = 0;
  localparam int MIX_RESET = 1;

  entry_t     port_queue [2][$];
  bit         port_random [2];
  bit         port_valid [2];
  bit [159:0] port_desc [2];
  int         port_index [2];
  bit         ready_seen [2];
  bit         ready_waiting [2] = '{1'b1, 1'b1};
  longint     accepted [2];
  outcome_t   last_outcome [2];
  longint     discarded = 0;
  bit         model_active = 1'b0;
  real        last_accept [2][SETS];
  bit         window_open = 1'b0;
  longint     window_accepted = 0;
  real        stamp_scale = 16.0;
  longint     stamp_base = 0;
  int         traffic_mix = MIX_WORKLOAD;
  bit [103:0] pool_key [];
  int         pool_index [];
  longint     spacing_retries = 0;

  function automatic void build_pool(int size);
    pool_key = new[size];
    pool_index = new[size];
    foreach (pool_key[i]) begin
      pool_key[i] = random_key();
      pool_index[i] = key_index(pool_key[i]);
    end
  endfunction

  function automatic bit [7:0] random_flags();
    int pick = $urandom_range(0, 99);
    if (traffic_mix == MIX_RESET)
      return pick < 20 ? PSH | ACK : ACK;
    if (pick < 60) return ACK;
    if (pick < 68) return SYN;
    if (pick < 72) return SYN | ACK;
    if (pick < 77) return RST;
    if (pick < 83) return FIN | ACK;
    if (pick < 93) return PSH | ACK;
    return 8'($urandom());
  endfunction

  function automatic bit [15:0] random_length();
    int pick = $urandom_range(0, 99);
    if (pick < 40) return 16'd64;
    if (pick < 50) return 16'd1500;
    return 16'($urandom_range(40, 1500));
  endfunction

  function automatic bit random_descriptor(int port, real edge_time, output bit [159:0] desc);
    int other = 1 - port;
    int pick = 0;
    bit found = 1'b0;
    for (int attempt = 0; attempt < 64 && !found; attempt++) begin
      pick = $urandom_range(0, pool_key.size() - 1);
      found = port_index[other] != pool_index[pick] &&
              edge_time - last_accept[other][pool_index[pick]] > SPACING_NS;
      if (!found)
        spacing_retries++;
    end
    desc = make_descriptor(pool_key[pick], 32'(stamp_base + longint'(edge_time * stamp_scale)),
                           random_flags(), random_length());
    return found;
  endfunction

  function automatic void accept(int port, real edge_time);
    int index = flow_index(flow_hash(port_desc[port]));
    accepted[port]++;
    if (window_open)
      window_accepted++;
    last_accept[port][index] = edge_time;
    if (model_active)
      last_outcome[port] = model.step(port_desc[port], port);
    else
      discarded++;
    port_valid[port] = 1'b0;
    port_index[port] = -1;
  endfunction

  function automatic void next_entry(int port, real edge_time);
    bit [159:0] desc;
    port_valid[port] = 1'b0;
    port_index[port] = -1;
    port_desc[port] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    if (port_queue[port].size() > 0) begin
      entry_t entry = port_queue[port].pop_front();
      if (!entry.idle) begin
        port_valid[port] = 1'b1;
        port_desc[port] = entry.desc;
      end
    end else if (starve_on) begin
      port_valid[port] = 1'b1;
      port_desc[port] = make_descriptor(starve_key[port][$urandom_range(0, starve_key[port].size() - 1)], 32'd0,
                                        ACK, 16'd64);
    end else if (port_random[port]) begin
      if (random_descriptor(port, edge_time, desc)) begin
        port_valid[port] = 1'b1;
        port_desc[port] = desc;
      end
    end
    if (port_valid[port])
      port_index[port] = flow_index(flow_hash(port_desc[port]));
  endfunction

  // STARVE TRAFFIC
  // Every descriptor goes to one bank, and the one waiting on a port takes the stamp of the moment at each
  // edge, so that its stamp tells when it was accepted. The stamps climb a stair of one step an interval.
  localparam int STAIR_STEP = 616;         // units

  bit         starve_on = 1'b0;
  bit [103:0] starve_key [2][$];
  longint     starve_edges = 0;
  longint     starve_blocked [2] = '{0, 0};
  int         starve_low_run [2] = '{0, 0};   // par_clk edges in a row without a transfer on the port
  int         starve_low_max [2] = '{0, 0};
  longint     starve_taken [2] = '{0, 0};
  real        stair_from = 1.0e18;         // end of the first step
  real        stair_period = 32.0;
  longint     stair_base = 0;              // units

  function automatic int stair_slot(real at);
    if (at < stair_from)
      return 0;
    return $rtoi((at - stair_from) / stair_period) + 1;
  endfunction

  function automatic longint stair_unit(int slot);
    return (stair_base + longint'(slot) * STAIR_STEP) % 65536;
  endfunction

  function automatic void starve_edge(real edge_time);
    starve_edges++;
    for (int p = 0; p < 2; p++) begin
      if (!ready_seen[p]) begin
        starve_blocked[p]++;
        starve_low_run[p]++;
        if (starve_low_run[p] > starve_low_max[p])
          starve_low_max[p] = starve_low_run[p];
      end else begin
        starve_taken[p]++;
        starve_low_run[p] = 0;
      end
      if (port_valid[p])
        port_desc[p][159:128] = 32'(stair_unit(stair_slot(edge_time)) * UNIT + $urandom_range(0, 9999));
    end
  endfunction

  // FIRE STORM WINDOW
  bit  storm_open = 1'b0;
  int  storm_edges = 0;
  int  storm_lost = 0;                     // par_clk edges with either ready low
  int  storm_lost_port [2] = '{0, 0};
  int  storm_idle = 0;                     // edges at which a port offered nothing

  function automatic void storm_edge();
    storm_edges++;
    if (!ready_seen[0] || !ready_seen[1])
      storm_lost++;
    for (int p = 0; p < 2; p++) begin
      if (!ready_seen[p])
        storm_lost_port[p]++;
      if (!port_valid[p])
        storm_idle++;
    end
  endfunction

  function automatic void parser_edge(real edge_time);
    bit take [2];
    for (int p = 0; p < 2; p++)
      if (ready_seen[p] && port_blocked(edge_time, PAR_BLOCK_LATENCY))
        fail($sformatf("par%0d_ready high at a par_clk edge while the core is in reset or clearing", p));
    if (storm_open)
      storm_edge();
    for (int p = 0; p < 2; p++)
      take[p] = port_valid[p] && ready_seen[p];
    for (int p = 0; p < 2; p++)
      if (take[p])
        accept(p, edge_time);
    for (int p = 0; p < 2; p++)
      if (!port_valid[p])
        next_entry(p, edge_time);
    if (starve_on)
      starve_edge(edge_time);
    par0_valid = port_valid[0];
    par0_desc = port_desc[0];
    par1_valid = port_valid[1];
    par1_desc = port_desc[1];
    ready_seen[0] = par0_ready;
    ready_seen[1] = par1_ready;
    for (int p = 0; p < 2; p++)
      if (ready_seen[p] && ready_waiting[p] && !core_in_reset && edge_time > core_release_at)
        first_ready(p, edge_time);
  endfunction

  // First rise of par_ready after a core reset
  function automatic void first_ready(int port, real edge_time);
    real after = (edge_time - core_release_at) / core_period;
    ready_waiting[port] = 1'b0;
    if (after < READY_RISE_MIN || after > READY_RISE_MAX + 0.001)
      fail($sformatf("par%0d_ready rose %0.1f cycles after rst_core_n, outside %0d to %0d", port, after,
                     READY_RISE_MIN, READY_RISE_MAX));
  endfunction

  initial begin
    for (int p = 0; p < 2; p++) begin
      port_random[p] = 1'b0;
      port_valid[p] = 1'b0;
      port_index[p] = -1;
      ready_seen[p] = 1'b0;
      accepted[p] = 0;
      for (int i = 0; i < SETS; i++)
        last_accept[p][i] = -1.0e9;
    end
    forever begin
      @(posedge par_clk);
      #(0.2 * core_period);
      parser_edge($realtime - 0.2 * core_period);
    end
  end

  // CAPTURE PORT
  bit        cap_valid_seen = 1'b0;
  bit [63:0] cap_data_seen = '0;
  bit        cap_ready_driven = 1'b0;
  bit        capture_protocol = 1'b1;
  int        cap_ready_percent = 0;
  longint    captured = 0;
  real       last_capture = 0.0;

  function automatic string record_text(bit [63:0] record);
    return $sformatf("%h (timestamp %h, program %0d, hash %h)", record, record[63:34], record[33:32],
                     record[31:0]);
  endfunction

  function automatic void take_capture(bit [63:0] record, real edge_time);
    captured++;
    last_capture = edge_time;
    if (capture_log_on) begin
      capture_log.push_back(record);
      return;
    end
    if (model.expected.take(record))
      return;
    if (edge_time <= leftover_until && leftover.take(record))
      return;
    if (visit_bag.take(record)) begin
      visit_found.push_back(record);
      return;
    end
    fail({"unexpected fire record ", record_text(record)});
  endfunction

  // A record offered and not taken must stay on the port unchanged, unless a core reset has begun since
  function automatic bit capture_exempt(real edge_time);
    return !capture_protocol || core_in_reset || edge_time < core_reset_at + 8.0 * core_period ||
           edge_time < core_release_at + (CLEAR_MIN + 64) * core_period;
  endfunction

  function automatic void capture_edge(real edge_time);
    bit offered = cap_valid_seen && !cap_ready_driven;
    bit [63:0] offered_data = cap_data_seen;
    if (cap_valid_seen && port_blocked(edge_time, CAP_BLOCK_LATENCY))
      fail("cap_valid high at a cap_clk edge while the core is in reset or clearing");
    if (cap_valid_seen && cap_ready_driven)
      take_capture(cap_data_seen, edge_time);
    cap_valid_seen = cap_valid;
    cap_data_seen = cap_data;
    if (offered && !capture_exempt(edge_time) && (!cap_valid_seen || cap_data_seen != offered_data))
      fail($sformatf("record %h withdrawn from the capture port before it was taken", offered_data));
    cap_ready_driven = $urandom_range(0, 99) < cap_ready_percent;
    cap_ready = cap_ready_driven;
  endfunction

  initial begin
    forever begin
      @(posedge cap_clk);
      #(0.2 * core_period);
      capture_edge($realtime - 0.2 * core_period);
    end
  end

  // DIVIDED CLOCK MONITOR
  // A core reset holds the divider for HOLD_CYCLES clk_core cycles, which stretches the divided clocks low.
  // Outside that window every phase is exact, and inside it no phase may be shorter than nominal.
  // Scan shift loads the reset sequencer too, so a test-mode exit may be followed by one reset hold of its own
  // with rst_core_n high. The same window is opened from the fall of test_mode, and the clocks run counts it.
  localparam int HOLD_CYCLES = 4;
  localparam int HOLD_WINDOW = 20;         // cycles from a fall of rst_core_n or test_mode to the end of the hold

  bit  clock_checking = 1'b0;
  bit  in_test = 1'b0;
  bit  powered_up = 1'b0;
  real test_mode_rise = -1.0e9;
  real test_mode_fall = -1.0e9;
  real par_rise = -1.0;
  real cap_rise = -1.0;
  real par_fall = -1.0;
  real cap_fall = -1.0;
  real par_stretch_end = -1.0;
  real cap_stretch_end = -1.0;
  longint par_rises = 0;
  longint cap_rises = 0;
  int  par_stretches = 0;
  int  cap_stretches = 0;
  int  par_stretches_before = 0;           // counts at the last fall of rst_core_n or test_mode
  int  cap_stretches_before = 0;

  function automatic bit on_core_edge(real at);
    real cycles = at / core_period - 0.5;
    real offset = cycles - $rtoi(cycles + 0.5);
    return offset < 0.001 && offset > -0.001;
  endfunction

  // The power-up reset may start the controller anywhere, so the hold can come at any time before the first release
  function automatic bit hold_window(real from, real to);
    if (!powered_up)
      return 1'b1;
    if (to > test_mode_fall && from < test_mode_fall + HOLD_WINDOW * core_period)
      return 1'b1;
    return to > core_reset_at && from < core_reset_at + HOLD_WINDOW * core_period;
  endfunction

  function automatic bit divided_rise(string name, real at, real previous, real last_fall, int period, int high);
    real gap = at - previous;
    bit stretched = 1'b0;
    if (!on_core_edge(at))
      fail($sformatf("%s rising edge at %0.3f ns is not on a clk_core rising edge", name, at));
    if (in_test && at > test_mode_rise + 8.0 * core_period)
      fail($sformatf("%s toggles while test_mode is high", name));
    if (previous < 0.0)
      return 1'b0;
    if (gap < period * core_period - 0.001)
      fail($sformatf("%s period %0.3f ns is short", name, gap));
    if (test_mode_fall >= previous)
      return 1'b0;
    if (last_fall > previous && at - last_fall < (period - high) * core_period - 0.001)
      fail($sformatf("%s low for %0.3f ns", name, at - last_fall));
    if (gap > period * core_period + 0.001) begin
      if (!hold_window(previous, at))
        fail($sformatf("%s skipped an edge (gap %0.3f ns) outside test mode and the divider hold", name, gap));
      if (gap > (period + HOLD_CYCLES) * core_period + 0.001)
        fail($sformatf("%s stretched to %0.3f ns, more than the divider hold allows", name, gap));
      stretched = 1'b1;
    end
    return stretched;
  endfunction

  function automatic void divided_fall(string name, real at, real last_rise, int high);
    real width = at - last_rise;
    if (!clock_checking || in_test || last_rise < 0.0)
      return;
    if (width < high * core_period - 0.001)
      fail($sformatf("%s high for %0.3f ns", name, width));
    if (width > high * core_period + 0.001 && (!hold_window(last_rise, at) ||
                                               width > (high + HOLD_CYCLES) * core_period + 0.001))
      fail($sformatf("%s high for %0.3f ns", name, width));
  endfunction

  always @(posedge par_clk) begin
    if (clock_checking && divided_rise("par_clk", $realtime, par_rise, par_fall, 2, 1)) begin
      par_stretches++;
      par_stretch_end = $realtime;
    end
    par_rise = $realtime;
    par_rises++;
  end

  // Entering test mode may cut a high phase short, so pulse widths are judged outside test mode only
  always @(negedge par_clk) begin
    divided_fall("par_clk", $realtime, par_rise, 1);
    par_fall = $realtime;
  end

  always @(posedge cap_clk) begin
    real at;
    at = $realtime;
    if (clock_checking && divided_rise("cap_clk", at, cap_rise, cap_fall, 4, 2)) begin
      cap_stretches++;
      cap_stretch_end = at;
    end
    cap_rise = at;
    cap_rises++;
    #0.001;
    if (clock_checking && (par_clk !== 1'b1 || par_rise != at))
      fail("cap_clk rising edge without a par_clk rising edge");
  end

  always @(negedge cap_clk) begin
    divided_fall("cap_clk", $realtime, cap_rise, 2);
    cap_fall = $realtime;
  end

  // TEST PROCEDURES
  // Kept in a class so that each procedure compiles to a function of its own.
  class bench;

    // RING ACCESS
    task automatic ring_access(bit write, bit [7:0] addr, bit [31:0] data, output int status,
                               output bit [31:0] rdata);
      for (int attempt = 0; attempt < 400; attempt++) begin
        u_ring.access(write, addr, data, status, rdata);
        if (status != ST_NOT_READY)
          return;
        repeat (2) @(posedge clk_ring);
      end
      fail($sformatf("register %h still not ready after 400 attempts", addr));
    endtask

    task automatic ring_write(bit [7:0] addr, bit [31:0] data);
      int status;
      bit [31:0] rdata;
      int expected = model.write(addr, data);
      ring_access(1'b1, addr, data, status, rdata);
      if (status != expected)
        fail($sformatf("write of %h to register %h answered status %0d, expected %0d", data, addr, status,
                       expected));
    endtask

    task automatic ring_read(bit [7:0] addr, output bit [31:0] data);
      int status;
      ring_access(1'b0, addr, 32'd0, status, data);
      if (status != ST_OK)
        fail($sformatf("read of register %h answered status %0d", addr, status));
    endtask

    task automatic ring_check(bit [7:0] addr);
      int status;
      bit [31:0] data;
      bit [31:0] expected_data;
      int expected = model.read(addr, expected_data);
      ring_access(1'b0, addr, 32'd0, status, data);
      if (status != expected || data != expected_data)
        fail($sformatf("read of register %h gave status %0d data %h, expected status %0d data %h", addr,
                       status, data, expected, expected_data));
    endtask

    task automatic write_stage(int program_number, int stage, bit [47:0] word);
      ring_write(8'(program_number * 16 + stage * 2), word[31:0]);
      ring_write(8'(program_number * 16 + stage * 2 + 1), {16'd0, word[47:32]});
    endtask

    task automatic enable_program(int program_number, int last_stage);
      ring_write(ADDR_PROG_CTRL + 8'(program_number), {25'd0, 3'(last_stage), 4'd1});
    endtask

    task automatic check_counters(string where, bit high_words = 1'b1);
      for (int i = 0; i < COUNTERS; i++) begin
        bit [31:0] low;
        bit [31:0] high;
        longint unsigned expected = model.value(i);
        bit [31:0] unused;
        ring_read(ADDR_COUNTER + 8'(2 * i), low);
        void'(model.read(ADDR_COUNTER + 8'(2 * i), unused));
        high = '0;
        if (high_words)
          ring_read(ADDR_COUNTER + 8'(2 * i + 1), high);
        if (low != expected[31:0] || high != {16'd0, expected[47:32]})
          fail($sformatf("%s: counter %0d reads %0d, expected %0d", where, i, {high[15:0], low}, expected));
      end
      note($sformatf("%s: counters match (descriptors %0d %0d, hits %0d, allocations %0d, aged %0d, collisions %0d, fires %0d %0d %0d %0d, dropped %0d)",
                     where, model.counter[0], model.counter[1], model.counter[2], model.counter[3],
                     model.counter[4], model.counter[5], model.counter[6], model.counter[7],
                     model.counter[8], model.counter[9], dropped_expected));
    endtask

    // INTERVAL READS
    // A read under traffic is checked against the bench's own counts: it cannot exceed the events counted
    // since the last clearing read, nor fall short of them by more than the events still on their way. Drops
    // are known to the bench only after a drain, so a drop reading is held to the records fired and not yet
    // captured. The exact sum comes with check_counters once the traffic has stopped.
    longint unsigned captured_from = 0;
    longint unsigned plain_floor [COUNTERS];
    longint unsigned interval_count [COUNTERS];
    longint unsigned lost_total [COUNTERS];
    int              busy_reads = 0;

    task automatic interval_start();
      captured_from = captured;
      for (int i = 0; i < COUNTERS; i++) begin
        plain_floor[i] = 0;
        interval_count[i] = 0;
        lost_total[i] = 0;
      end
    endtask

    function automatic void interval_seen(int i, longint unsigned seen, longint unsigned earlier, string how);
      longint unsigned after = model.value(i);
      longint unsigned open_records = model.fires_total - (captured - captured_from);
      if (i == COUNT_DROPPED) begin
        if (model.interval_total[i] + seen > open_records)
          fail($sformatf("%s of the drop counter gave %0d, more than the %0d records fired and not captured",
                         how, seen, open_records));
      end else begin
        if (seen > after)
          fail($sformatf("%s of counter %0d gave %0d, only %0d events since the last clearing read", how, i, seen,
                         after));
        if (seen + EVENTS_IN_FLIGHT < earlier)
          fail($sformatf("%s of counter %0d gave %0d, %0d events before the request", how, i, seen, earlier));
      end
      if (model.clear_on_read) begin
        model.interval_taken(i, seen);
        interval_count[i]++;
        plain_floor[i] = 0;
      end else begin
        if (seen < plain_floor[i])
          fail($sformatf("%s of counter %0d gave %0d after %0d", how, i, seen, plain_floor[i]));
        plain_floor[i] = seen;
      end
    endfunction

    // Low word, then high word. With pipelined set a second low read follows in the next slot and must be
    // answered busy, which leaves the counter alone.
    task automatic interval_read(int i, bit pipelined = 1'b0);
      bit [7:0] low_addr = ADDR_COUNTER + 8'(2 * i);
      bit [31:0] low;
      bit [31:0] high;
      longint unsigned earlier;
      if (pipelined) begin
        int id [2];
        int status [2];
        bit [31:0] data [2];
        u_ring.wait_idle();
        after_ring_drive();
        earlier = model.value(i);
        id[0] = u_ring.queue_request(OP_READ, low_addr, 32'd0);
        id[1] = u_ring.queue_request(OP_READ, low_addr, 32'd0);
        for (int k = 0; k < 2; k++)
          u_ring.wait_outcome(id[k], status[k], data[k]);
        if (status[0] != ST_OK)
          fail($sformatf("read of counter %0d answered status %0d", i, status[0]));
        if (status[1] != ST_BUSY || !u_ring.outcome_in_slot[id[1]])
          fail($sformatf("read of counter %0d right behind another answered status %0d, expected busy in its slot",
                         i, status[1]));
        busy_reads++;
        low = data[0];
      end else begin
        earlier = model.value(i);
        ring_read(low_addr, low);
      end
      ring_read(low_addr + 8'd1, high);
      if (high[31:16] != 0)
        fail($sformatf("high word of counter %0d reads %h", i, high));
      interval_seen(i, {high[15:0], low}, earlier, model.clear_on_read ? "clearing read" : "read");
    endtask

    task automatic interval_round(bit pipelined = 1'b0);
      for (int i = 0; i < COUNTERS; i++)
        interval_read(i, pipelined);
    endtask

    // Events since the reset against the intervals taken out, once the counters stand still
    function automatic void interval_sums(string where);
      for (int i = 0; i < COUNTERS; i++)
        note($sformatf("%s: counter %0d counted %0d events, %0d taken out in %0d intervals, %0d lost, %0d present",
                       where, i, model.counter[i], model.interval_total[i] - lost_total[i], interval_count[i],
                       lost_total[i], model.value(i)));
    endfunction

    // Stop one port and let its last descriptor leave the intake queue, while the other port runs on
    task automatic quiet_port(int port);
      int cycles = 0;
      port_random[port] = 1'b0;
      while (port_queue[port].size() > 0 || port_valid[port]) begin
        @(posedge clk_core);
        cycles++;
        if (cycles > 10000)
          fail($sformatf("parser port %0d does not take its last descriptor", port));
      end
      wait_core(EVENTS_IN_FLIGHT);
    endtask

    // WAITS
    task automatic wait_core(int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_ports_idle();
      int cycles = 0;
      while (port_queue[0].size() > 0 || port_queue[1].size() > 0 || port_valid[0] || port_valid[1] ||
             port_random[0] || port_random[1]) begin
        @(posedge clk_core);
        cycles++;
        if (cycles > 100000)
          fail("parser ports do not take the offered descriptors");
      end
    endtask

    task automatic wait_until(real at);
      if (at > $realtime)
        #(at - $realtime);
    endtask

    task automatic settle(int cycles = 64);
      wait_ports_idle();
      wait_core(cycles);
    endtask

    task automatic wait_ports_ready();
      int cycles = 0;
      while (!(ready_seen[0] && ready_seen[1])) begin
        @(posedge clk_core);
        cycles++;
        if (cycles > READY_LIMIT + 40)
          fail("parser ports not ready after the reset ended");
      end
    endtask

    task automatic wait_records(int limit = 4000);
      int cycles = 0;
      while (model.expected.total > 0) begin
        @(posedge clk_core);
        cycles++;
        if (cycles > limit)
          fail($sformatf("%0d fire records missing, for example %s", model.expected.total,
                         record_text(model.expected.any_record())));
      end
    endtask

    // Stop the traffic and let every record out; with losses allowed the missing ones are the dropped ones.
    task automatic drain(bit allow_loss = 1'b0);
      real quiet_from;
      port_random[0] = 1'b0;
      port_random[1] = 1'b0;
      wait_ports_idle();
      wait_core(100);
      if (!allow_loss) begin
        wait_records();
      end else begin
        quiet_from = $realtime;
        while (model.expected.total > 0 && $realtime - (last_capture > quiet_from ? last_capture : quiet_from)
               < 800.0 * core_period)
          wait_core(16);
        dropped_expected += model.expected.total;
        model.drop(model.expected.total);
        model.expected = new();
      end
    endtask

    // RESETS
    task automatic core_reset_assert();
      real at = $realtime;
      rst_core_n = 1'b0;
      core_reset_at = at;
      par_stretches_before = par_stretches;
      cap_stretches_before = cap_stretches;
      core_in_reset = 1'b1;
      ready_waiting = '{1'b1, 1'b1};
      leftover = model.expected;
      leftover_until = at + (CAP_BLOCK_LATENCY + 4) * core_period;
      model_active = 1'b0;
      model.reset();
      dropped_expected = 0;
      core_allow_window = u_ring.open_window(1'b0, at);
      core_require_window = u_ring.open_window(1'b1, at + 10.0 * core_period + 3.0 * ring_period);
    endtask

    task automatic core_reset_release();
      real at = $realtime;
      rst_core_n = 1'b1;
      core_in_reset = 1'b0;
      core_release_at = at;
      powered_up = 1'b1;
      model_active = 1'b1;
      u_ring.close_window(core_allow_window, at + ready_latest());
      u_ring.close_window(core_require_window, at + CLEAR_MIN * core_period);
    endtask

    // A reset asserted at a ring drive time reaches the node after its two synchronizer flops, so the third
    // slot after the assertion is the first that must be refused.
    task automatic ring_reset_assert(bit aligned = 1'b1);
      real at = $realtime;
      rst_ring_n = 1'b0;
      ring_allow_window = u_ring.open_window(1'b0, at - 10.5);
      ring_require_window = u_ring.open_window(1'b1, at + (aligned ? 29.5 : 40.0));
      fork
        begin
          #35.0;
          u_ring.drop_pending();
        end
      join_none
    endtask

    task automatic ring_reset_release();
      real at = $realtime;
      rst_ring_n = 1'b1;
      u_ring.close_window(ring_allow_window, at + 4.0 * ring_period + 0.5);
      u_ring.close_window(ring_require_window, at + ring_period + 0.5);
    endtask

    // rst_core_n low for its minimum time, released in the background
    task automatic core_reset_pulse();
      core_reset_assert();
      fork
        begin
          #(CORE_RESET_MIN * core_period);
          core_reset_release();
        end
      join_none
    endtask

    task automatic align_ring();
      @(posedge clk_ring);
      #(ring_drive);
    endtask

    // Just after a drive time, so that a slot queued now leaves in the next ring cycle
    task automatic after_ring_drive();
      align_ring();
      #0.1;
    endtask

    task automatic start_run();
      if (powered_up) begin
        restart_run();
        return;
      end
      core_allow_window = u_ring.open_window(1'b0, 0.0);
      core_require_window = u_ring.open_window(1'b1, 10.0 * core_period + 3.0 * ring_period);
      ring_allow_window = u_ring.open_window(1'b0, 0.0);
      ring_require_window = u_ring.open_window(1'b1, 30.0);
      // Divided clocks are judged from the end of the power-up divider hold
      fork
        begin
          #((HOLD_WINDOW + 4) * core_period);
          clock_checking = 1'b1;
        end
      join_none
      #(100.0);
      align_ring();
      ring_reset_release();
      u_ring.drop_pending();
      align_ring();
      align_ring();
      u_ring.checking = 1'b1;
      #(0.3 * core_period);
      core_reset_release();
      wait_ports_ready();
      cap_ready_percent = 100;
    endtask

    // A later test of the same simulation starts from both resets, as a lone test starts from power-up
    task automatic restart_run();
      settle(32);
      u_ring.wait_idle();
      core_reset_assert();
      align_ring();
      ring_reset_assert();
      #(100.0);
      align_ring();
      ring_reset_release();
      u_ring.drop_pending();
      align_ring();
      align_ring();
      #(0.3 * core_period);
      core_reset_release();
      wait_ports_ready();
      cap_ready_percent = 100;
      used_index.delete();
    endtask

    task automatic finish_run();
      settle(32);
      if (model.expected.total > 0)
        wait_records();
      u_ring.wait_idle();
      if (failed || u_ring.failed)
        return;
      note($sformatf("accepted %0d and %0d descriptors, captured %0d records, %0d ring flits forwarded, %0d responses",
                     accepted[0], accepted[1], captured, u_ring.flits_forwarded, u_ring.responses_seen));
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    // DIRECTED TRAFFIC
    function automatic void send(int port, bit [103:0] key, longint stamp, bit [7:0] flags, bit [15:0] length);
      entry_t entry;
      entry.idle = 1'b0;
      entry.desc = make_descriptor(key, 32'(stamp), flags, length);
      port_queue[port].push_back(entry);
    endfunction

    function automatic void send_idle(int port, int edges);
      entry_t entry;
      entry.idle = 1'b1;
      entry.desc = '0;
      for (int i = 0; i < edges; i++)
        port_queue[port].push_back(entry);
    endfunction

    task automatic send_settle(int port, bit [103:0] key, longint stamp, bit [7:0] flags, bit [15:0] length);
      send(port, key, stamp, flags, length);
      settle();
    endtask

    function automatic void expect_outcome(string what, int port, bit hit, bit alloc, bit aged, bit collision,
                                           bit fire);
      outcome_t result = last_outcome[port];
      if (result.hit != hit || result.alloc != alloc || result.aged != aged || result.collision != collision ||
          result.fire != fire)
        fail($sformatf("bench scenario %s: model gives hit %0d alloc %0d aged %0d collision %0d fire %0d",
                       what, result.hit, result.alloc, result.aged, result.collision, result.fire));
    endfunction

    // Packet that matches the next stage of its flow most of the time, from a shadow copy of the table
    function automatic bit [159:0] guided_packet(int port, bit [103:0] key, longint stamp, int program_number);
      bit present;
      bit [2:0] stage = shadow.flow_stage(key, present);
      int target_program = stage == 0 ? program_number : shadow.flow_program(key);
      bit [47:0] word = shadow.stages[target_program][stage];
      bit [7:0] flags = random_flags();
      bit [15:0] length = random_length();
      bit [15:0] bound = {2'b00, word[31:18]};
      bit [159:0] desc;
      if ($urandom_range(0, 99) < 75) begin
        flags = (word[7:0] & word[15:8]) | (8'($urandom()) & ~word[15:8]);
        case (word[17:16])
          2'd1: length = 16'($urandom_range(0, bound));
          2'd2: length = bound + 16'($urandom_range(0, 500));
          2'd3: length = bound;
          default: ;
        endcase
      end
      desc = make_descriptor(key, 32'(stamp), flags, length);
      void'(shadow.step(desc, port));
      return desc;
    endfunction

    function automatic void offer(int port, bit [159:0] desc);
      entry_t entry;
      entry.idle = 1'b0;
      entry.desc = desc;
      port_queue[port].push_back(entry);
    endfunction

    // WORKLOAD
    task automatic configure_workload();
      write_stage(0, 0, stage_word(SYN, SYN | ACK | RST, 2'd0, 14'd0, 16'd0));
      write_stage(0, 1, stage_word(RST, RST, 2'd0, 14'd0, 16'd122));
      for (int s = 0; s < 3; s++)
        write_stage(1, s, stage_word(ACK, ACK, 2'd2, 14'd1200, 16'd4));
      write_stage(2, 0, stage_word(FIN | ACK, 8'hFF, 2'd3, 14'd64, 16'd0));
      for (int s = 0; s < 5; s++)
        write_stage(3, s, stage_word(PSH | ACK, 8'hFF, 2'd0, 14'd0, 16'd30));
      ring_write(ADDR_AGING, 32'd6);
      enable_program(0, 1);
      enable_program(1, 2);
      enable_program(2, 0);
      enable_program(3, 4);
    endtask

    task automatic measure_traffic(int warm_cycles, int window_cycles, output real rate);
      port_random[0] = 1'b1;
      port_random[1] = 1'b1;
      wait_core(warm_cycles);
      @(posedge par_clk);
      window_accepted = 0;
      window_open = 1'b1;
      wait_core(window_cycles);
      window_open = 1'b0;
      rate = window_accepted * 1000.0 / window_cycles;
    endtask

    function automatic string figure_text(real value);
      if (value == $rtoi(value))
        return $sformatf("%0d", $rtoi(value));
      return $sformatf("%0.1f", value);
    endfunction

    task automatic test_workload();
      real rate;
      watchdog_ns = 120000.0;
      start_run();
      u_ring.background_percent = 20;
      configure_workload();
      build_pool(3000);
      stamp_base = 64'($urandom());
      stamp_scale = 16.0;
      traffic_mix = MIX_WORKLOAD;
      cap_ready_percent = 90;
      measure_traffic(1000, 20000, rate);
      cap_ready_percent = 100;
      drain();
      check_counters("workload");
      note($sformatf("%0d fires, %0d spacing retries", model.fires_total, spacing_retries));
      $display("FIGURE descriptors_per_kcycle %s", figure_text(rate));
    endtask

    // PIPELINE
    task automatic test_pipeline();
      bit [7:0] stage_flags [8] = '{SYN, ACK, PSH | ACK, ACK, PSH | ACK, ACK, FIN | ACK, RST};
      int stage_window_units [8] = '{0, 40, 3, 40, 2, 40, 5, 40};
      bit [1:0] compare [8] = '{2'd0, 2'd0, 2'd0, 2'd2, 2'd0, 2'd1, 2'd3, 2'd0};
      bit [13:0] bound [8] = '{14'd0, 14'd0, 14'd0, 14'd500, 14'd0, 14'd100, 14'd64, 14'd0};
      int bank = $urandom_range(0, 7);
      int set_a = $urandom_range(0, 255);
      int set_b = (set_a + 37) % 256;
      bit [103:0] flow_f;
      bit [103:0] flow_f2;
      bit [103:0] flow_g [4];
      bit [103:0] flow_h;
      bit [103:0] flow_k;
      bit [103:0] flow_third;
      longint stamp [2];
      int fires_before;

      watchdog_ns = 120000.0;
      start_run();
      u_ring.background_percent = 20;
      for (int s = 0; s < 8; s++)
        write_stage(0, s, stage_word(stage_flags[s], 8'hFF, compare[s], bound[s], 16'(stage_window_units[s])));
      for (int s = 0; s < 8; s++)
        write_stage(1, s, stage_word(ACK, ACK, 2'd3, 14'd1000, 16'd1000));
      enable_program(0, 7);
      enable_program(1, 7);
      shadow.reset();
      shadow.copy_config(model);

      // one pipeline: two flows of one set on port 0, four flows of the same bank on port 1
      flow_f = key_at(bank * 256 + set_a);
      flow_f2 = key_at(bank * 256 + set_a, flow_f);
      for (int i = 0; i < 4; i++)
        flow_g[i] = key_at(bank * 256 + (set_a + 1 + i * 50) % 256);
      stamp[0] = 64'(1000) * UNIT;
      stamp[1] = stamp[0];
      for (int i = 0; i < 600; i++) begin
        stamp[0] += $urandom_range(0, 20000);
        stamp[1] = stamp[0] + $urandom_range(0, 2000);
        offer(0, guided_packet(0, $urandom_range(0, 99) < 70 ? flow_f : flow_f2, stamp[0], 0));
        offer(1, guided_packet(1, flow_g[$urandom_range(0, 3)], stamp[1], 0));
      end
      settle();
      wait_records();
      note($sformatf("one pipeline: %0d fires so far", model.fires_total));

      // two flows of one set, one on each port, at full rate
      flow_f = key_at(((bank + 3) % 8) * 256 + set_b);
      flow_h = key_at(((bank + 3) % 8) * 256 + set_b, flow_f);
      for (int i = 0; i < 400; i++) begin
        stamp[0] += $urandom_range(0, 20000);
        stamp[1] = stamp[0] + $urandom_range(0, 2000);
        offer(0, guided_packet(0, flow_f, stamp[0], 0));
        offer(1, guided_packet(1, flow_h, stamp[1], 0));
      end
      settle();
      wait_records();

      // A third flow of that set collides, since both ways are live and young
      flow_third = key_at(((bank + 3) % 8) * 256 + set_b, flow_f);
      while (key_hash(flow_third)[31:11] == key_hash(flow_h)[31:11])
        flow_third = key_at(((bank + 3) % 8) * 256 + set_b, flow_f);
      begin
        int index = key_index(flow_third);
      end
      for (int i = 0; i < 4; i++)
        send(0, flow_third, stamp[1] + i, ACK, 16'd64);
      settle();
      expect_outcome("third flow of a full set", 0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);

      // The same flow on both ports at the same edge, through a whole program many times. Both descriptors of a
      // pair are equal and the stamp changes only every fourth pair, so every bank order gives the same records.
      fires_before = model.fires_total;
      flow_k = key_at(((bank + 5) % 8) * 256 + set_a);
      stamp[0] = 64'(5000) * UNIT;
      for (int i = 0; i < 128; i++) begin
        bit [159:0] desc = make_descriptor(flow_k, 32'(stamp[0] + ((i + 2) / 4) * 1000), ACK, 16'd1000);
        offer(0, desc);
        offer(1, desc);
      end
      settle();
      wait_records();
      if (model.fires_total - fires_before != 32)
        fail($sformatf("bench scenario same flow on both ports: model gives %0d fires", model.fires_total - fires_before));

      // Same flow back to back on one port while the other port loads the same bank
      flow_k = key_at(((bank + 6) % 8) * 256 + set_b);
      for (int i = 0; i < 4; i++)
        flow_g[i] = key_at(((bank + 6) % 8) * 256 + (set_b + 1 + i * 40) % 256);
      for (int i = 0; i < 256; i++) begin
        stamp[0] += 300;
        offer(0, make_descriptor(flow_k, 32'(stamp[0]), ACK, 16'd1000));
        offer(1, make_descriptor(flow_g[i % 4], 32'(stamp[0]), ACK, 16'd1000));
      end
      settle();
      wait_records();

      // flows of one bank in different sets, interleaved on each port with gaps, so that the update history
      // holds records of other sets of the bank
      for (int group = 0; group < 8; group++) begin
        bit [103:0] flow_set [2][2];
        for (int port = 0; port < 2; port++)
          for (int i = 0; i < 2; i++)
            flow_set[port][i] = key_in_bank(group);
        for (int n = 0; n < 120; n++)
          for (int port = 0; port < 2; port++) begin
            stamp[0] += 37;
            if ($urandom_range(0, 2) == 0)
              send_idle(port, $urandom_range(1, 3));
            offer(port, make_descriptor(flow_set[port][$urandom_range(0, 1)], 32'(stamp[0]), ACK, 16'd1000));
          end
      end
      settle();
      wait_records();

      // a producer and a follower of one set at every distance, with windows and ages around their limits
      write_stage(2, 0, stage_word(SYN, SYN | ACK, 2'd0, 14'd0, 16'd0));
      write_stage(2, 1, stage_word(ACK, ACK | SYN, 2'd0, 14'd0, 16'd10));
      write_stage(2, 2, stage_word(RST, RST, 2'd0, 14'd0, 16'd10));
      write_stage(3, 0, stage_word(URG, URG, 2'd0, 14'd0, 16'd0));
      ring_write(ADDR_PROG_CTRL, 32'h0);
      ring_write(ADDR_PROG_CTRL + 8'd1, 32'h0);
      enable_program(2, 2);
      enable_program(3, 0);
      ring_write(ADDR_AGING, 32'd12);
      distance_trials(3);
      older_trials(4);
      follower_trials(192);
      wait_records();
      check_counters("pipeline");
    endtask


    // PRODUCER AND FOLLOWER
    // A descriptor of a set follows another of that set one or a few cycles later, on the same or the other
    // pipeline. The follower always leaves its port at least one par_clk edge after the producer, and a
    // descriptor of another set in the same bank delays the producer by up to one cycle, so the bank order
    // is fixed while the distance varies.
    function automatic int pick_int(int choices [$]);
      return choices[$urandom_range(0, choices.size() - 1)];
    endfunction

    task automatic follower_trials(int trials);
      for (int trial = 0; trial < trials; trial++) begin
        int q = trial % 2;
        int follower_port = (trial / 2) % 2 ? 1 - q : q;
        int gap = $urandom_range(0, 3) == 0 ? $urandom_range(2, 3) : 1;
        int blockers = follower_port == q ? $urandom_range(1, 2) : 1;
        int bank = $urandom_range(0, 7);
        int producer_kind = $urandom_range(0, 2);
        int follower_kind = $urandom_range(0, 4);
        int offset = pick_int('{0, 1, 4, 9, 10, 11, 12, 13, -1, -4, -5, -33, -34, -35, -36, -40});
        longint base = 64'(10000 + trial * 200);
        longint way_time [2];
        bit [103:0] way_flow [2];
        bit [103:0] new_flow [2];
        bit [103:0] producer;
        bit [103:0] follower;
        bit [7:0] producer_flags;
        bit [7:0] follower_flags;
        int queued [2] = '{0, 0};

        way_flow[0] = key_in_bank(bank);
        way_flow[1] = key_at(key_index(way_flow[0]), way_flow[0]);
        do
          new_flow[0] = key_at(key_index(way_flow[0]), way_flow[0]);
        while (key_hash(new_flow[0])[31:11] == key_hash(way_flow[1])[31:11]);
        do
          new_flow[1] = key_at(key_index(way_flow[0]), way_flow[0]);
        while (key_hash(new_flow[1])[31:11] == key_hash(way_flow[1])[31:11] ||
               key_hash(new_flow[1])[31:11] == key_hash(new_flow[0])[31:11]);
        case (producer_kind)
          0: {producer, producer_flags} = {way_flow[0], ACK};
          1: {producer, producer_flags} = {way_flow[0], RST};
          default: {producer, producer_flags} = {new_flow[0], URG};
        endcase
        case (follower_kind)
          0: {follower, follower_flags} = {way_flow[0], RST};
          1: {follower, follower_flags} = {way_flow[0], ACK};
          2: {follower, follower_flags} = {way_flow[1], ACK};
          3: {follower, follower_flags} = {new_flow[0], URG};
          default: {follower, follower_flags} = {new_flow[1], URG};
        endcase

        // the set holds one flow waiting for RST and one waiting for ACK, at ages around the limits
        for (int w = 0; w < 2; w++)
          way_time[w] = base - pick_int('{0, 1, 5, 9, 10, 11, 12, 13, 20, 30});
        send(0, way_flow[0], (way_time[0] - 1) * UNIT, SYN, 16'd64);
        send(0, way_flow[0], way_time[0] * UNIT, ACK, 16'd64);
        send(0, way_flow[1], way_time[1] * UNIT, SYN, 16'd64);
        send_idle(0, 10);
        send_idle(1, 13);

        // producer, blockers in the same bank, follower
        send(q, producer, base * UNIT + $urandom_range(0, UNIT - 1), producer_flags, 16'd64);
        for (int i = 0; i < blockers; i++)
          send(1 - q, key_in_bank(bank), base * UNIT, ACK, 16'd64);
        queued[q] = 1;
        queued[1 - q] = blockers;
        if (queued[follower_port] < gap)
          send_idle(follower_port, gap - queued[follower_port]);
        send(follower_port, follower, (base + offset) * UNIT + $urandom_range(0, UNIT - 1), follower_flags,
             16'd64);
        settle(24);

        // probes show which flows kept a way
        send(0, way_flow[0], (base + 14) * UNIT, ACK, 16'd64);
        send(0, way_flow[1], (base + 14) * UNIT, ACK, 16'd64);
        send(0, new_flow[0], (base + 14) * UNIT, ACK, 16'd64);
        send(0, new_flow[1], (base + 14) * UNIT, ACK, 16'd64);
        settle(24);
      end
    endtask

    // The same flow twice on one set, the second copy 0 to 4 par_clk edges behind the first, on every pair of
    // pipelines, with and without a descriptor of another set of the bank delaying the first. The copies are
    // equal, so two at one edge may reach the bank in either order. A stale read of the second shows as an
    // allocation instead of a hit.
    task automatic distance_trials(int repeats);
      for (int trial = 0; trial < 40 * repeats; trial++) begin
        int first_port = trial % 2;
        int second_port = (trial / 2) % 2;
        int gap = (trial / 4) % 5;
        bit blocked = (trial / 20) % 2;
        int bank = $urandom_range(0, 7);
        bit [103:0] flow = key_in_bank(bank);
        bit [159:0] desc = make_descriptor(flow, 32'(64'(30000 + trial) * UNIT), URG, 16'd64);
        int queued [2] = '{0, 0};
        if (gap == 0 && first_port == second_port)
          gap = 1;
        offer(first_port, desc);
        queued[first_port] = 1;
        if (blocked) begin
          offer(1 - first_port, make_descriptor(key_in_bank(bank), 32'(64'(30000 + trial) * UNIT), ACK, 16'd64));
          queued[1 - first_port]++;
        end
        if (queued[second_port] < gap)
          send_idle(second_port, gap - queued[second_port]);
        offer(second_port, desc);
        settle(20);
      end
    endtask

    // A follower that misses finds both ways aged right after a producer refreshed one of them; the way whose
    // last-seen time is older must be replaced. Probes show which flow was kept.
    task automatic older_trials(int repeats);
      for (int trial = 0; trial < 16 * repeats; trial++) begin
        int producer_port = trial % 2;
        int follower_port = (trial / 2) % 2;
        int refreshed = (trial / 4) % 2;
        bit blocked = (trial / 8) % 2;
        int bank = $urandom_range(0, 7);
        longint base = 64'(40000 + trial * 100);
        bit [103:0] way_flow [2];
        bit [103:0] new_flow;
        int queued [2] = '{0, 0};
        way_flow[0] = key_in_bank(bank);
        way_flow[1] = key_at(key_index(way_flow[0]), way_flow[0]);
        do
          new_flow = key_at(key_index(way_flow[0]), way_flow[0]);
        while (key_hash(new_flow)[31:11] == key_hash(way_flow[1])[31:11]);
        send(0, way_flow[0], (base - 20) * UNIT, ACK, 16'd64);
        send(0, way_flow[1], (base - 30) * UNIT, ACK, 16'd64);
        send_idle(0, 10);
        send_idle(1, 12);
        send(producer_port, way_flow[refreshed], base * UNIT, ACK, 16'd64);
        queued[producer_port] = 1;
        if (blocked) begin
          send(1 - producer_port, key_in_bank(bank), base * UNIT, ACK, 16'd64);
          queued[1 - producer_port]++;
        end
        if (queued[follower_port] < 1)
          send_idle(follower_port, 1);
        send(follower_port, new_flow, (base + 13) * UNIT, ACK, 16'd64);
        settle(20);
        send(0, way_flow[0], (base + 14) * UNIT, ACK, 16'd64);
        send(0, way_flow[1], (base + 14) * UNIT, ACK, 16'd64);
        settle(20);
      end
    endtask

    // PROGRAM
    task automatic sweep_pass();
      bit [31:0] data;
      longint start = core_cycle;
      ring_write(ADDR_PROG_CTRL + 8'd3, 32'h10);
      do begin
        ring_read(ADDR_PROG_CTRL + 8'd3, data);
        if (core_cycle - start > 40000)
          fail("program 3 still draining 40,000 cycles after its disable");
      end while (data[8]);
      if (data != 32'h10)
        fail($sformatf("PROG_CTRL 3 reads %h after its drain", data));
      model.drain_done(3);
      if (core_cycle - start < PASS_VISITS - 200)
        fail($sformatf("drain ended %0d cycles after the disable, before a whole sweep pass", core_cycle - start));
      enable_program(3, 1);
    endtask

    task automatic wait_drained();
      bit [31:0] data;
      longint start = core_cycle;
      do begin
        ring_read(ADDR_STATUS, data);
        if (core_cycle - start > 40000)
          fail("programs still draining 40,000 cycles after their disable");
      end while (data[5:2] != 0);
      for (int p = 0; p < 4; p++)
        model.drain_done(p);
    endtask

    task automatic test_program();
      typedef struct {
        bit [7:0]  flags;
        bit [15:0] length;
        bit        fire;
      } length_case_t;
      length_case_t length_case [16] = '{
        '{URG, 16'd9000, 1'b1}, '{URG, 16'd9001, 1'b0}, '{URG | ACK, 16'd0, 1'b1}, '{PSH, 16'd11999, 1'b0},
        '{PSH, 16'd12000, 1'b1}, '{PSH | ACK, 16'hFFFF, 1'b1}, '{PSH | URG, 16'd20000, 1'b0}, '{FIN, 16'd16383, 1'b1},
        '{FIN, 16'd16382, 1'b0}, '{FIN, 16'd16384, 1'b0}, '{FIN, 16'h7FFF, 1'b0}, '{FIN | PSH, 16'd16383, 1'b1},
        '{8'h40, 16'd5, 1'b1}, '{8'hC0, 16'd5, 1'b0}, '{8'h51, 16'd5, 1'b1}, '{8'h00, 16'd64, 1'b0}};
      bit [103:0] flow [10];
      bit [103:0] set_flow [3][3];
      bit [103:0] far_flow [2][3];
      bit [103:0] jump_flow;
      longint base;
      int fires_before;

      watchdog_ns = 250000.0;
      start_run();
      u_ring.background_percent = 10;
      ring_write(ADDR_SWEEP, 32'd1);

      // flags masks and length compares at their bounds, with four one-stage programs
      write_stage(0, 0, stage_word(URG, URG, 2'd1, 14'd9000, 16'd0));
      write_stage(1, 0, stage_word(PSH, PSH | URG, 2'd2, 14'd12000, 16'd0));
      write_stage(2, 0, stage_word(FIN, FIN | URG | PSH, 2'd3, 14'd16383, 16'd0));
      write_stage(3, 0, stage_word(8'h4F, 8'hC0, 2'd0, 14'd0, 16'h8000));
      for (int p = 0; p < 4; p++)
        enable_program(p, 0);
      foreach (length_case[i]) begin
        send(i % 2, fresh_key(), 500 * UNIT + i, length_case[i].flags, length_case[i].length);
        settle(24);
        expect_outcome($sformatf("length case %0d", i), i % 2, 1'b0, 1'b1, 1'b0, 1'b0, length_case[i].fire);
      end
      wait_records();
      for (int p = 0; p < 4; p++)
        ring_write(ADDR_PROG_CTRL + 8'(p), 32'h0);
      wait_drained();

      write_stage(0, 0, stage_word(SYN, SYN | ACK | RST | FIN, 2'd0, 14'd0, 16'd0));
      write_stage(0, 1, stage_word(RST, RST, 2'd0, 14'd0, 16'd122));
      write_stage(1, 0, stage_word(URG, URG, 2'd0, 14'd0, 16'd0));
      // window bit 47 and aging limit bit 15 are set here and must be ignored
      for (int s = 0; s < 3; s++)
        write_stage(2, s, stage_word(ACK, ACK, 2'd2, 14'd1000, 16'h8005));
      write_stage(3, 0, stage_word(SYN, SYN, 2'd0, 14'd0, 16'd0));
      write_stage(3, 1, stage_word(FIN, FIN, 2'd0, 14'd0, 16'd500));
      ring_write(ADDR_AGING, 32'h8032);
      enable_program(0, 1);
      enable_program(1, 0);
      enable_program(2, 2);
      enable_program(3, 1);
      for (int i = 0; i < 10; i++)
        flow[i] = fresh_key();

      // window boundary: an age of exactly the window fires, one unit more does not
      send_settle(0, flow[0], 1000 * UNIT, SYN, 16'd64);
      expect_outcome("SYN", 0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
      send_settle(0, flow[1], 1000 * UNIT + 100, SYN, 16'd64);
      send_settle(1, flow[0], 1122 * UNIT + 500, RST | ACK, 16'd64);
      expect_outcome("RST at the window", 1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
      send_settle(0, flow[1], 1123 * UNIT, RST, 16'd64);
      expect_outcome("RST past the window", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);

      // advance, no match, fire on the last stage, window expiry and restart
      send_settle(0, flow[2], 1200 * UNIT, ACK, 16'd1200);
      send_settle(0, flow[2], 1201 * UNIT, ACK, 16'd100);
      send_settle(1, flow[2], 1202 * UNIT, ACK | PSH, 16'd1000);
      send_settle(0, flow[2], 1204 * UNIT, ACK, 16'd1500);
      expect_outcome("third large packet", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
      send_settle(0, flow[2], 1300 * UNIT, ACK, 16'd1200);
      send_settle(0, flow[2], 1306 * UNIT, ACK, 16'd1200);
      send_settle(0, flow[2], 1311 * UNIT, ACK, 16'd1200);
      expect_outcome("restart after expiry", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      send_settle(0, flow[2], 1316 * UNIT, ACK, 16'd1200);
      expect_outcome("fire after restart", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);

      // a one-stage program fires at once; an active flow waits for its own program
      send_settle(0, flow[3], 1400 * UNIT, URG, 16'd64);
      expect_outcome("one-stage program", 0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1);
      send_settle(1, flow[4], 1400 * UNIT, SYN, 16'd64);
      send_settle(1, flow[4], 1401 * UNIT, URG | ACK, 16'd64);
      expect_outcome("URG while active", 1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      send_settle(1, flow[4], 1402 * UNIT, RST, 16'd64);
      expect_outcome("RST after URG", 1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);

      // the lowest enabled program whose first stage matches starts
      send_settle(0, flow[5], 1450 * UNIT, SYN | ACK, 16'd64);
      send_settle(0, flow[5], 1451 * UNIT, FIN | ACK, 16'd64);
      expect_outcome("FIN ends program 3", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
      send_settle(0, flow[6], 1460 * UNIT, SYN, 16'd64);
      send_settle(0, flow[6], 1461 * UNIT, FIN, 16'd64);
      expect_outcome("FIN in program 0", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      send_settle(0, flow[6], 1462 * UNIT, RST, 16'd64);
      expect_outcome("RST ends program 0", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
      wait_records();

      // active flows of a disabled program return to idle at a hit, and at a sweep visit
      send_settle(1, flow[8], 1500 * UNIT, SYN | ACK, 16'd64);
      send_settle(1, flow[9], 1500 * UNIT, SYN | ACK, 16'd64);
      sweep_pass();
      send_settle(1, flow[8], 1501 * UNIT, FIN | ACK, 16'd64);
      expect_outcome("FIN after the drain", 1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      send_settle(0, flow[9], 1502 * UNIT, SYN | ACK, 16'd64);
      ring_write(ADDR_PROG_CTRL + 8'd3, 32'h10);
      send_settle(0, flow[9], 1503 * UNIT, FIN | ACK, 16'd64);
      expect_outcome("FIN while disabled", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      wait_drained();
      enable_program(3, 1);
      send_settle(0, flow[9], 1504 * UNIT, FIN | ACK, 16'd64);
      expect_outcome("FIN after the enable", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);

      // aging and collisions with an aging limit of 50 units
      for (int s = 0; s < 3; s++) begin
        set_flow[s][0] = fresh_key();
        set_flow[s][1] = key_at(key_index(set_flow[s][0]), set_flow[s][0]);
        do
          set_flow[s][2] = key_at(key_index(set_flow[s][0]), set_flow[s][0]);
        while (key_hash(set_flow[s][2])[31:11] == key_hash(set_flow[s][1])[31:11]);
      end
      send_settle(0, set_flow[0][0], 2000 * UNIT, ACK, 16'd64);
      send_settle(1, set_flow[0][1], 2010 * UNIT, ACK, 16'd64);
      send_settle(0, set_flow[0][2], 2050 * UNIT, ACK, 16'd64);
      expect_outcome("age equal to the limit", 0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      send_settle(0, set_flow[0][2], 2051 * UNIT, ACK, 16'd64);
      expect_outcome("age over the limit", 0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
      send_settle(1, set_flow[0][0], 2052 * UNIT, ACK, 16'd64);
      expect_outcome("replaced flow returns", 1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      send_settle(1, set_flow[0][1], 2053 * UNIT, ACK, 16'd64);
      expect_outcome("survivor hits", 1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      send_settle(0, set_flow[1][0], 2100 * UNIT, ACK, 16'd64);
      send_settle(0, set_flow[1][1], 2120 * UNIT, ACK, 16'd64);
      send_settle(1, set_flow[1][2], 2200 * UNIT, ACK, 16'd64);
      expect_outcome("both aged", 1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
      send_settle(1, set_flow[1][1], 2201 * UNIT, ACK, 16'd64);
      expect_outcome("younger of two aged survives", 1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      send_settle(0, set_flow[2][0], 2300 * UNIT, ACK, 16'd64);
      send_settle(1, set_flow[2][1], 2300 * UNIT + 7, ACK, 16'd64);
      send_settle(0, set_flow[2][2], 2400 * UNIT, ACK, 16'd64);
      expect_outcome("equal ages", 0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
      send_settle(1, set_flow[2][1], 2401 * UNIT, ACK, 16'd64);
      expect_outcome("way 1 survives equal ages", 1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      check_counters("program basics", 1'b0);

      // SYN at 0.200 s, and sets whose flows are exactly at and just past the sweep age
      base = 16056;
      send_settle(0, flow[7], 200000000, SYN, 16'd64);
      for (int s = 0; s < 2; s++) begin
        far_flow[s][0] = fresh_key();
        far_flow[s][1] = key_at(key_index(far_flow[s][0]), far_flow[s][0]);
        do
          far_flow[s][2] = key_at(key_index(far_flow[s][0]), far_flow[s][0]);
        while (key_hash(far_flow[s][2])[31:11] == key_hash(far_flow[s][1])[31:11]);
        send_settle(0, far_flow[s][0], (base + s) * UNIT, ACK, 16'd64);
        send_settle(1, far_flow[s][1], (base + s) * UNIT + 3, ACK, 16'd64);
      end
      ring_write(ADDR_SWEEP, 32'd1);

      // jump to 0.8 s with another flow, then a whole sweep pass with no traffic
      jump_flow = fresh_key();
      send_settle(1, jump_flow, 48828 * UNIT, ACK, 16'd64);
      sweep_pass();
      model.sweep_all(32'(48828 * UNIT));

      // one span and five units later: a way marked stale is replaced, a way not marked collides
      send_settle(0, far_flow[0][2], (base + 65541) * UNIT, ACK, 16'd64);
      expect_outcome("way idle past one span", 0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
      send_settle(0, far_flow[1][2], (base + 65541) * UNIT, ACK, 16'd64);
      expect_outcome("way at the sweep age", 0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      sweep_pass();
      model.sweep_all(32'((base + 65541) * UNIT));

      // RST 1.0747 s after the SYN does not fire
      fires_before = model.fires_total;
      send_settle(1, flow[7], 1274700000, RST, 16'd64);
      expect_outcome("RST 1.0747 s after SYN", 1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      sweep_pass();
      model.sweep_all(32'(1274700000));
      wait_records();
      check_counters("program");

      // stage matrix from a clean table
      core_reset_assert();
      #(CORE_RESET_MIN * core_period);
      core_reset_release();
      wait_ports_ready();
      stage_matrix();
    endtask


    // PROGRAM CONTROL WRITES WITHIN TRAFFIC
    // An enabling PROG_CTRL[0] write that also changes the last stage index lands while both ports bring a
    // new flow at every par_clk edge. Stage words 0 to 3 of program 0 match every descriptor. A flow's first
    // descriptor may be in flight when the write lands and must behave under the old configuration (program 0
    // disabled) or the new one, and its later descriptors, accepted after the response, under the new one.
    //   widen:  last stage index 0 to 3. No record from descriptors 1 to 3, then exactly one, from
    //           descriptor 4 (first one new) or descriptor 5 (first one old).
    //   narrow: last stage index 3 to 0. Descriptor 1 fires (new) or not (old), and descriptor 2 fires.
    // The first descriptors' records, 72 at most, fit the fire queue and the staging buffer. Each trial starts
    // from a core reset and places the write one descriptor slot from the last (see change_trial). Every trial
    // must show flows of both configurations, and the count of old flows is printed for each offset.
    localparam int CHANGE_FLOWS = 36;      // flows per port and trial
    localparam int CHANGE_OFFSETS = 15;    // write positions in the traffic, per direction

    task automatic wait_capture_quiet();
      int quiet = 0;
      int seen = capture_log.size();
      while (quiet < 400) begin
        wait_core(1);
        quiet = capture_log.size() == seen ? quiet + 1 : 0;
        seen = capture_log.size();
      end
    endtask

    task automatic change_trial(bit widen, int offset, output int old_count);
      bit [103:0] key [2][CHANGE_FLOWS];
      longint base = (longint'(4000 + 8 * offset + (widen ? 0 : 4))) * UNIT;
      int descriptors = widen ? 5 : 2;
      int old_flows = 0;
      int new_flows = 0;

      core_reset_assert();
      #(CORE_RESET_MIN * core_period);
      core_reset_release();
      wait_ports_ready();
      used_index.delete();
      model_active = 1'b0;
      capture_log.delete();
      capture_log_on = 1'b1;

      for (int s = 0; s < 4; s++)
        write_stage(0, s, stage_word(8'h00, 8'h00, 2'd0, 14'd0, 16'd1000));
      ring_write(ADDR_PROG_CTRL, widen ? 32'h00 : 32'h30);
      for (int port = 0; port < 2; port++)
        for (int f = 0; f < CHANGE_FLOWS; f++)
          key[port][f] = fresh_key();

      // First descriptors from the (offset % 5 + 1)th par_clk edge after a clk_ring edge, and the enabling write
      // from the (offset / 5 + 1)th clk_ring slot after that. Both clocks are locked to clk_core, so the write
      // lands offset / 5 ring periods later and offset % 5 par_clk periods earlier in the traffic: the fifteen
      // offsets put it at fifteen consecutive descriptor slots.
      @(posedge clk_ring);
      repeat (offset % 5 + 1) @(posedge par_clk);
      for (int f = 0; f < CHANGE_FLOWS; f++)
        for (int port = 0; port < 2; port++)
          send(port, key[port][f], base + port * 128 + f, ACK, 16'd64);
      repeat (offset / 5 + 1) align_ring();
      ring_write(ADDR_PROG_CTRL, widen ? 32'h31 : 32'h01);

      // later descriptors, after the response and once the first records are out, one a port every four
      // par_clk edges, so that their records (0.25 a clk_core cycle) never fill the fire queue
      wait_ports_idle();
      wait_capture_quiet();
      for (int d = 1; d < descriptors; d++)
        for (int f = 0; f < CHANGE_FLOWS; f++)
          for (int port = 0; port < 2; port++) begin
            send(port, key[port][f], base + d * 256 + port * 128 + f, ACK, 16'd64);
            send_idle(port, 3);
          end
      wait_ports_idle();
      wait_capture_quiet();
      capture_log_on = 1'b0;

      // each record must name program 0 and a flow and descriptor of this trial, at most once
      for (int port = 0; port < 2; port++)
        for (int f = 0; f < CHANGE_FLOWS; f++) begin
          bit fired [5] = '{default: 1'b0};
          for (int d = 0; d < descriptors; d++) begin
            bit [63:0] record = fire_record(32'(base + d * 256 + port * 128 + f), 2'd0, key_hash(key[port][f]));
            foreach (capture_log[i])
              if (capture_log[i] == record) begin
                if (fired[d])
                  fail($sformatf("%s: record %s captured twice", widen ? "widen" : "narrow", record_text(record)));
                fired[d] = 1'b1;
                capture_log.delete(i);
                break;
              end
          end
          if (widen) begin
            if (fired[0] || fired[1] || fired[2] || fired[3] == fired[4])
              fail($sformatf("widen, offset %0d: flow %0d of port %0d fired at descriptors %b (1 to 5), expected only 4 (new configuration) or only 5 (old)",
                             offset, f, port, {fired[0], fired[1], fired[2], fired[3], fired[4]}));
            if (fired[3])
              new_flows++;
            else
              old_flows++;
          end else begin
            if (!fired[1])
              fail($sformatf("narrow, offset %0d: flow %0d of port %0d: descriptor 2, accepted after the response, did not fire",
                             offset, f, port));
            if (fired[0])
              new_flows++;
            else
              old_flows++;
          end
        end
      if (capture_log.size() > 0)
        fail($sformatf("%s, offset %0d: %0d records of no descriptor of the trial, for example %s",
                       widen ? "widen" : "narrow", offset, capture_log.size(), record_text(capture_log[0])));
      if (old_flows == 0 || new_flows == 0)
        fail($sformatf("%s, offset %0d: the write landed outside the traffic (%0d flows old, %0d new)",
                       widen ? "widen" : "narrow", offset, old_flows, new_flows));
      old_count = old_flows;
    endtask

    task automatic test_prog_change();
      int old_count;
      string counts;
      watchdog_ns = 400000.0;
      start_run();
      for (int widen = 1; widen >= 0; widen--) begin
        counts = "";
        for (int offset = 0; offset < CHANGE_OFFSETS; offset++) begin
          change_trial(widen[0], offset, old_count);
          counts = {counts, $sformatf(" %0d", old_count)};
        end
        note($sformatf("%s: flows under the old configuration at offsets 0 to %0d:%s", widen ? "widen" : "narrow",
                       CHANGE_OFFSETS - 1, counts));
      end
      core_reset_assert();
      #(CORE_RESET_MIN * core_period);
      core_reset_release();
      wait_ports_ready();
      used_index.delete();
    endtask


    // STAGE MATRIX
    // Every stage of every program meets each length compare in turn, with lengths at the bound and one
    // beside it and flags one bit away from a match, on both pipelines.
    function automatic bit [47:0] matrix_word(int program_number, int stage, int round);
      bit [7:0] mask = 8'($urandom());
      bit [7:0] value = 8'($urandom());
      bit [13:0] bound;
      bit [15:0] window = $urandom_range(0, 3) == 0 ? 16'($urandom_range(2, 12)) : 16'($urandom_range(200, 32767));
      case ($urandom_range(0, 3))
        0: bound = 14'($urandom());
        1: bound = 14'($urandom_range(0, 64));
        default: bound = 14'($urandom_range(40, 1600));
      endcase
      if (stage == 0) begin
        mask = mask | 8'hC0;
        value = {2'(program_number), value[5:0]};
      end
      if ($urandom_range(0, 3) == 0)
        window = window | 16'h8000;
      return stage_word(value, mask, 2'((program_number + stage + round) % 4), bound, window);
    endfunction

    function automatic bit [159:0] matrix_packet(int port, bit [103:0] key, longint stamp, int program_number);
      bit present;
      bit [2:0] stage = shadow.flow_stage(key, present);
      int target = stage == 0 ? program_number : shadow.flow_program(key);
      bit [47:0] word = shadow.stages[target][stage];
      bit [7:0] mask = word[15:8];
      bit [7:0] flags = (word[7:0] & mask) | (8'($urandom()) & ~mask);
      bit [15:0] bound = {2'b00, word[31:18]};
      bit [15:0] length = 16'($urandom());
      int pick = $urandom_range(0, 99);
      bit [159:0] desc;
      case (word[17:16])
        2'd1: length = pick < 30 ? bound : pick < 45 ? bound - 16'd1 : bound + 16'd1;
        2'd2: length = pick < 30 ? bound : pick < 45 ? bound + 16'd1 : bound - 16'd1;
        2'd3: length = pick < 45 ? bound : pick < 55 ? bound + 16'd1 : bound - 16'd1;
        default: length = 16'($urandom());
      endcase
      if (pick >= 55 && pick < 75 && mask != 0) begin
        int bit_index;
        do
          bit_index = $urandom_range(0, 7);
        while (!mask[bit_index]);
        flags[bit_index] = ~flags[bit_index];
      end else if (pick >= 75 && pick < 85) begin
        length = {2'($urandom()), bound[13:0]};
      end else if (pick >= 85) begin
        flags = 8'($urandom());
        length = 16'($urandom());
      end
      desc = make_descriptor(key, 32'(stamp), flags, length);
      void'(shadow.step(desc, port));
      return desc;
    endfunction

    task automatic stage_matrix();
      bit [103:0] flows [2][8];
      longint stamp;
      ring_write(ADDR_SWEEP, 32'd1);
      for (int round = 0; round < 4; round++) begin
        for (int p = 0; p < 4; p++)
          for (int s = 0; s < 8; s++) begin
            bit [47:0] word = matrix_word(p, s, round);
            if (round == 0)
              write_stage(p, s, word);
            else
              ring_write(8'(p * 16 + s * 2), word[31:0]);
          end
        for (int a = 0; a < ADDR_PROG_CTRL; a++)
          ring_check(8'(a));
        for (int p = 0; p < 4; p++)
          enable_program(p, 7);
        shadow.reset();
        shadow.copy_config(model);
        for (int port = 0; port < 2; port++)
          for (int i = 0; i < 8; i++)
            flows[port][i] = fresh_key();
        // One stamp clock for all flows keeps every stored time at or behind the current time, so that the
        // sweep, which runs at every free slot here, changes nothing.
        stamp = 64'(1000 + round * 1000) * UNIT;
        for (int n = 0; n < 700; n++)
          for (int port = 0; port < 2; port++) begin
            int i = $urandom_range(0, 7);
            stamp += $urandom_range(0, UNIT / 2);
            offer(port, matrix_packet(port, flows[port][i], stamp, i % 4));
          end
        settle();
        wait_records();
        for (int p = 0; p < 4; p++)
          ring_write(ADDR_PROG_CTRL + 8'(p), 32'h0);
        wait_drained();
      end
      check_counters("stages");
    endtask



    // DISORDER
    task automatic test_disorder();
      bit [103:0] first;
      bit [103:0] second;
      bit [103:0] third;
      bit [103:0] flow;
      longint base;

      watchdog_ns = 260000.0;
      start_run();
      u_ring.background_percent = 10;
      write_stage(0, 0, stage_word(SYN, SYN | ACK, 2'd0, 14'd0, 16'd0));
      write_stage(0, 1, stage_word(ACK, 8'hFF, 2'd0, 14'd0, 16'd20));
      write_stage(0, 2, stage_word(RST, RST, 2'd0, 14'd0, 16'd20));
      ring_write(ADDR_AGING, 32'd10);
      enable_program(0, 2);

      // a new flow stamped d units before a live flow of its set, on the other port
      for (int d = 1; d <= 5; d++) begin
        base = 100 * d;
        second = fresh_key();
        first = key_at(key_index(second), second);
        do
          third = key_at(key_index(second), second);
        while (key_hash(third)[31:11] == key_hash(first)[31:11]);
        send_settle(0, second, (base - 30) * UNIT, ACK, 16'd64);
        send_settle(1, first, (base + 2) * UNIT, SYN, 16'd64);
        send_settle(0, third, (base + 2 - d) * UNIT + 5, ACK, 16'd64);
        expect_outcome("new flow across a unit boundary", 0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
        send_settle(1, first, (base + 3) * UNIT, ACK, 16'd64);
        send_settle(1, first, (base + 4) * UNIT, RST, 16'd64);
        expect_outcome("live flow after disorder", 1, 1'b1, 1'b0, 1'b0, 1'b0, d <= 4);
      end

      // the same case with the two descriptors at one par_clk edge, built so that both bank orders agree
      second = fresh_key();
      first = key_at(key_index(second), second);
      do
        third = key_at(key_index(second), second);
      while (key_hash(third)[31:11] == key_hash(first)[31:11]);
      send_settle(0, second, 970 * UNIT, ACK, 16'd64);
      send_settle(1, first, 1002 * UNIT, SYN, 16'd64);
      send(1, first, 1002 * UNIT + 9, ACK, 16'd64);
      send(0, third, 1001 * UNIT, ACK, 16'd64);
      settle();
      send_settle(1, first, 1003 * UNIT, RST, 16'd64);
      expect_outcome("live flow after close disorder", 1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);

      // program stages on both ports out of order by up to R units
      flow = fresh_key();
      send_settle(0, flow, 2500 * UNIT, SYN, 16'd64);
      send_settle(1, flow, 2497 * UNIT, ACK, 16'd64);
      send_settle(0, flow, 2496 * UNIT, RST, 16'd64);
      expect_outcome("stages 4 units out of order", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
      flow = fresh_key();
      send_settle(0, flow, 2600 * UNIT, SYN, 16'd64);
      send_settle(1, flow, 2595 * UNIT, ACK, 16'd64);
      send_settle(0, flow, 2601 * UNIT, RST, 16'd64);
      expect_outcome("stage 5 units out of order", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      flow = fresh_key();
      send_settle(0, flow, 2700 * UNIT, SYN, 16'd64);
      send_settle(1, flow, 2697 * UNIT, ACK, 16'd64);
      send_settle(0, flow, 2720 * UNIT, RST, 16'd64);
      expect_outcome("stage time kept", 0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);

      // a last-seen time never moves back
      first = fresh_key();
      second = key_at(key_index(first), first);
      do
        third = key_at(key_index(first), first);
      while (key_hash(third)[31:11] == key_hash(second)[31:11]);
      send_settle(0, first, 2800 * UNIT, ACK, 16'd64);
      send_settle(1, first, 2797 * UNIT, ACK, 16'd64);
      send_settle(0, second, 2805 * UNIT, ACK, 16'd64);
      send_settle(1, third, 2810 * UNIT, ACK, 16'd64);
      expect_outcome("last seen kept", 1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
      wait_records();
      check_counters("disorder");

      behind_trials();
      check_counters("follower behind its producer");
      first_visit();
      check_counters("first sweep visit");
    endtask

    // FOLLOWER FAR FROM ITS PRODUCER IN TIME
    // The producer starts program 1 on a new flow and the follower, one cycle behind it in the same set on
    // each pair of pipelines, brings the RST of stage 1. Its stamp lies from 21 units ahead to 4 units behind,
    // or 2^k + 1 to 2^k + 4 units behind for k from 2 to 15, where the age is large and the flow has expired.
    // Two descriptors of the bank at an earlier edge are written back in the cycle in which the producer asks
    // for the bank, so the producer waits one cycle and the follower, one par_clk edge later, comes right
    // behind it on either pipeline.
    task automatic behind_trials();
      int offsets [$];
      int trial = 0;
      int fires_before = model.fires_total;
      int fires_wanted = 0;
      write_stage(1, 0, stage_word(URG, URG, 2'd0, 14'd0, 16'd0));
      write_stage(1, 1, stage_word(RST, RST, 2'd0, 14'd0, 16'd20));
      enable_program(1, 1);
      for (int d = -21; d <= 4; d++)
        if (d < -19 || d > -5)
          offsets.push_back(d);
      for (int k = 2; k <= 15; k++)
        for (int j = 1; j <= 4; j++)
          offsets.push_back((1 << k) + j);
      for (int pair = 0; pair < 4; pair++)
        foreach (offsets[i]) begin
          int p = pair % 2;
          int f = pair / 2 ? 1 - p : p;
          int bank = $urandom_range(0, 7);
          bit [103:0] flow = key_in_bank(bank);
          int set = key_index(flow) % 256;
          int blocker_set [2];
          longint base = 64'(40000 + trial * 40);
          blocker_set[0] = (set + $urandom_range(1, 127)) % 256;
          blocker_set[1] = (set + $urandom_range(128, 255)) % 256;
          for (int b = 0; b < 2; b++)
            send(b == 0 ? p : 1 - p, key_at(bank * 256 + blocker_set[b]), base * UNIT, 8'h00, 16'd64);
          send_idle(p, 2);
          send_idle(1 - p, f == p ? 2 : 3);
          send(p, flow, base * UNIT + $urandom_range(0, UNIT - 1), URG, 16'd64);
          send(f, flow, (base - offsets[i]) * UNIT + $urandom_range(0, UNIT - 1), RST, 16'd64);
          if (offsets[i] >= -20 && offsets[i] <= 4)
            fires_wanted++;
          trial++;
          settle(24);
        end
      wait_records();
      if (model.fires_total - fires_before != fires_wanted)
        fail($sformatf("bench scenario follower behind its producer: model gives %0d fires, %0d intended",
                       model.fires_total - fires_before, fires_wanted));
    endtask

    // FIRST SWEEP VISIT WITH AN INTERVAL ABOVE 2^17
    // After a core reset SWEEP_INTERVAL is set to 131,073 and the probes come 1,000 cycles after one interval
    // has passed, so one set has been visited. Every set holds a flow at stage 1 of program 0 whose times lie
    // 40,000 units behind the current time, and the visit returns that flow to idle and marks it stale. A probe
    // of each flow 65,538 units after its start finds the others still waiting, but starts the one-stage
    // program 1 on the visited flow, which fires. The visit order is free, so only the number of fires counts.
    task automatic first_visit();
      localparam int INTERVAL = 131073;
      localparam longint START = 1000;
      bit [103:0] flow [SETS];
      real interval_set_at;
      watchdog_ns = 260000.0;
      settle();
      u_ring.wait_idle();
      core_reset_assert();
      #(CORE_RESET_MIN * core_period);
      core_reset_release();
      wait_ports_ready();
      ring_write(ADDR_SWEEP, INTERVAL);
      interval_set_at = $realtime;
      write_stage(0, 0, stage_word(SYN, SYN, 2'd0, 14'd0, 16'd0));
      write_stage(0, 1, stage_word(RST, RST, 2'd0, 14'd0, 16'd32767));
      write_stage(1, 0, stage_word(URG, URG, 2'd0, 14'd0, 16'd0));
      enable_program(0, 1);
      enable_program(1, 0);
      for (int i = 0; i < SETS; i++) begin
        flow[i] = key_at(i);
        send(i % 2, flow[i], START * UNIT + i, SYN, 16'd64);
      end
      settle();
      send_settle(0, key_at(0, flow[0]), (START + 40000) * UNIT, 8'h00, 16'd64);

      while ($realtime < interval_set_at + (INTERVAL + 1000) * core_period)
        wait_core(1000);
      visit_found.delete();
      for (int i = 0; i < SETS; i++) begin
        longint stamp = (START + 65538) * UNIT + i;
        visit_bag.add(fire_record(32'(stamp), 2'd1, key_hash(flow[i])));
        send(i % 2, flow[i], stamp, URG, 16'd64);
      end
      settle(400);
      wait_records();
      if (visit_found.size() < 1 || visit_found.size() > 2)
        fail($sformatf("%0d sets visited by the sweep in %0d cycles with SWEEP_INTERVAL %0d", visit_found.size(),
                       $rtoi(($realtime - core_release_at) / core_period), INTERVAL));
      note($sformatf("%0d set visited in the first sweep interval", visit_found.size()));
      foreach (visit_found[i])
        model.visited_fire(visit_found[i]);
      visit_bag = new();
    endtask

    // FIRES
    task automatic test_fires();
      bit [31:0] data;
      bit [31:0] dropped;
      longint fired;
      longint captured_before;
      real rate;

      watchdog_ns = 120000.0;
      start_run();
      u_ring.background_percent = 10;
      write_stage(1, 0, stage_word(URG, URG, 2'd0, 14'd0, 16'd0));
      enable_program(1, 0);

      // bursts from both pipelines with the queue empty lose nothing
      for (int burst = 0; burst < 3; burst++) begin
        for (int i = 0; i < 30; i++) begin
          send(0, fresh_key(), 64'(100 + burst) * UNIT + i, URG, 16'd64);
          send(1, fresh_key(), 64'(100 + burst) * UNIT + i, URG | ACK, 16'd64);
        end
        settle();
        wait_records();
      end
      ring_read(ADDR_COUNTER + 8'(2 * COUNT_DROPPED), dropped);
      if (dropped != 0)
        fail($sformatf("%0d fires dropped from bursts into an empty queue", dropped));

      // capture stalled: 64 records fit, the next ones are dropped and counted
      cap_ready_percent = 0;
      wait_core(40);
      captured_before = captured;
      fired = model.fires_total;
      for (int i = 0; i < 32; i++) begin
        send(0, fresh_key(), 200 * UNIT + i, URG, 16'd64);
        send(1, fresh_key(), 200 * UNIT + i, URG, 16'd64);
      end
      settle(200);
      ring_read(ADDR_COUNTER + 8'(2 * COUNT_DROPPED), dropped);
      if (dropped != 0)
        fail($sformatf("%0d fires dropped with 64 records waiting", dropped));
      if (!cap_valid_seen)
        fail("no record offered on the capture port while cap_ready is low");
      for (int i = 0; i < 20; i++) begin
        send(0, fresh_key(), 201 * UNIT + i, URG, 16'd64);
        send(1, fresh_key(), 201 * UNIT + i, URG, 16'd64);
      end
      settle(200);
      ring_read(ADDR_COUNTER + 8'(2 * COUNT_DROPPED), dropped);
      if (dropped > 40 || dropped < 37)
        fail($sformatf("%0d fires dropped of 104 with the capture port stalled, expected 37 to 40", dropped));
      ring_read(ADDR_STATUS, data);
      if (!data[1])
        fail("STATUS does not show the fire queue full");
      cap_ready_percent = 100;
      drain(1'b1);
      if (captured - captured_before + dropped != model.fires_total - fired)
        fail($sformatf("%0d records captured and %0d dropped of %0d fired", captured - captured_before, dropped,
                       model.fires_total - fired));
      if (dropped_expected != dropped)
        fail($sformatf("dropped counter %0d, records missing %0d", dropped, dropped_expected));
      note($sformatf("stalled capture: %0d captured, %0d dropped", captured - captured_before, dropped));
      ring_check(ADDR_STATUS);
      check_counters("fires");

      // a one-stage program that matches every packet, both ports at full rate
      write_stage(0, 0, stage_word(8'h00, 8'h00, 2'd0, 14'd0, 16'd0));
      enable_program(0, 0);
      build_pool(3000);
      stamp_base = 64'(300) * UNIT;
      traffic_mix = MIX_WORKLOAD;
      captured_before = captured;
      measure_traffic(1000, 10000, rate);
      drain(1'b1);
      check_counters("frequent fires");
      $display("FIGURE frequent_fires_descriptors_per_kcycle %s", figure_text(rate));
    endtask

    // FIRE STORM
    // One flow a set, an aging limit of 0 and each window a few units after the last, so that every
    // descriptor finds an invalid or aged way and fires.
    function automatic void build_storm_pool(int size);
      bit taken [SETS];
      pool_key = new[size];
      pool_index = new[size];
      foreach (pool_key[i]) begin
        do
          pool_key[i] = random_key();
        while (taken[key_index(pool_key[i])]);
        pool_index[i] = key_index(pool_key[i]);
        taken[pool_index[i]] = 1'b1;
      end
    endfunction

    task automatic test_storm();
      localparam int WINDOWS = 24;
      localparam int WINDOW_EDGES = 500;
      localparam longint LONG_STORM_FIRES = 66000;
      int windows_lost = 0;
      int lost_total = 0;
      longint dropped_before;

      watchdog_ns = 300000.0;
      start_run();
      u_ring.background_percent = 10;
      write_stage(0, 0, stage_word(8'h00, 8'h00, 2'd0, 14'd0, 16'd0));
      enable_program(0, 0);
      ring_write(ADDR_AGING, 32'd0);
      traffic_mix = MIX_WORKLOAD;
      stamp_scale = 1.0;

      for (int w = 0; w < WINDOWS; w++) begin
        if (model.expected.total > 0 || cap_valid_seen)
          fail($sformatf("storm window %0d: fire queue not empty at the start", w));
        build_storm_pool(600);
        stamp_base = 64'(1000 + 10 * w) * UNIT - longint'($realtime);
        dropped_before = dropped_expected;
        storm_edges = 0;
        storm_lost = 0;
        storm_lost_port = '{0, 0};
        storm_idle = 0;

        // traffic from the next par_clk edge on, counted for 1,000 clk_core cycles
        @(posedge par_clk);
        port_random[0] = 1'b1;
        port_random[1] = 1'b1;
        @(posedge par_clk);
        window_accepted = 0;
        window_open = 1'b1;
        storm_open = 1'b1;
        repeat (WINDOW_EDGES) @(posedge par_clk);
        storm_open = 1'b0;
        window_open = 1'b0;

        drain(1'b1);
        check_counters($sformatf("storm window %0d", w), 1'b0);
        if (storm_idle > 0)
          fail($sformatf("bench scenario storm window %0d: ports offered nothing at %0d edges", w, storm_idle));
        lost_total += storm_lost;
        if (storm_lost > 0)
          windows_lost++;
        note($sformatf("window %0d: %0d of %0d par_clk edges lost (par0 %0d, par1 %0d), %0d descriptors, %0d records dropped",
                       w, storm_lost, storm_edges, storm_lost_port[0], storm_lost_port[1], window_accepted,
                       dropped_expected - dropped_before));
      end

      // long storm
      // Program 0's fire counter is taken past 65,536, so that its carry crosses from the second byte into
      // the third before the counters are read.
      build_storm_pool(600);
      stamp_base = 64'(1000 + 10 * WINDOWS) * UNIT - longint'($realtime);
      port_random[0] = 1'b1;
      port_random[1] = 1'b1;
      while (model.counter[COUNT_FIRE] < LONG_STORM_FIRES)
        wait_core(64);
      drain(1'b1);

      check_counters("storm");
      $display("FIGURE storm_windows_with_lost_edges %0d", windows_lost);
      $display("FIGURE storm_lost_edges %0d", lost_total);
      if (windows_lost > 0)
        fail($sformatf("par_ready low at %0d par_clk edges in %0d of %0d storm windows", lost_total, windows_lost,
                       WINDOWS));
      storm_intervals();
    endtask

    // INTERVAL READS IN A FIRE STORM
    // Three flows a set, an aging limit of 0 and a unit of 1,024 ns move every counter. A set is visited about
    // every 400 ns, so its third flow finds both ways young (a collision) or both aged (a replacement). Each
    // program fires on a flag of its own at stage 0 and program 3 on any packet, so every hit and allocation
    // fires, and the fire queue fills even with the capture port running.
    function automatic void build_triple_pool(int sets);
      bit [103:0] found [int][$];
      int taken = 0;
      pool_key = new[3 * sets];
      pool_index = new[3 * sets];
      while (taken < sets) begin
        bit [103:0] key = random_key();
        int index = key_index(key);
        bit fresh = 1'b1;
        if (found.exists(index))
          foreach (found[index][k])
            if (key_hash(found[index][k]) == key_hash(key))
              fresh = 1'b0;
        if (fresh && (!found.exists(index) || found[index].size() < 3)) begin
          found[index].push_back(key);
          if (found[index].size() == 3) begin
            for (int k = 0; k < 3; k++) begin
              pool_key[3 * taken + k] = found[index][k];
              pool_index[3 * taken + k] = index;
            end
            taken++;
          end
        end
      end
    endfunction

    task automatic configure_interval_programs();
      write_stage(0, 0, stage_word(SYN, SYN, 2'd0, 14'd0, 16'd0));
      write_stage(1, 0, stage_word(RST, RST, 2'd0, 14'd0, 16'd0));
      write_stage(2, 0, stage_word(FIN, FIN, 2'd0, 14'd0, 16'd0));
      write_stage(3, 0, stage_word(8'h00, 8'h00, 2'd0, 14'd0, 16'd0));
      for (int p = 0; p < 4; p++)
        enable_program(p, 0);
      ring_write(ADDR_AGING, 32'd0);
    endtask

    // TEN DROPS IN ONE CYCLE
    // The fire queue stands full with the capture port stalled. Each trial lets the capture port take 45 to 56
    // records, then sends fourteen descriptors a port to one bank, which back up in the intake queues, and thirty
    // a port to other banks. Port 0 takes banks 0 to 3 in turn and port 1 banks 4, 6 and 7, so that the two
    // pipelines then issue in almost every cycle, the staging buffer grows while the queue fills, and the first
    // drop of the trial can take all ten staged records at once. A clearing read of the drop counter is placed
    // in 2 ns steps over the cycles in which that drop can fall. Every descriptor fires, because each set holds one
    // flow of the pool and program 3 matches any packet.
    localparam int DROP_BANK = 5;

    task automatic ten_drop_trials();
      bit [103:0] bank_flow [8][$];
      int cycle_banks [2][$] = '{'{0, 1, 2, 3}, '{4, 6, 7}};
      longint stamp = 64'(stamp_base + longint'($realtime * stamp_scale)) + 100 * UNIT;
      ring_write(ADDR_COUNTER_CTRL, 32'h1);
      build_storm_pool(1200);
      foreach (pool_key[i])
        bank_flow[pool_index[i] >> 8].push_back(pool_key[i]);
      cap_ready_percent = 0;
      for (int i = 0; i < 80; i++)
        send(i % 2, bank_flow[i % 4][i / 4], stamp, ACK, 16'd64);
      settle(100);

      for (int room = 45; room <= 56; room++)
        for (int offset = 28; offset <= 36; offset++) begin
          stamp += UNIT;
          @(posedge cap_clk);
          #0.1;
          cap_ready_percent = 100;
          repeat (room) @(posedge cap_clk);
          #0.1;
          cap_ready_percent = 0;
          wait_core(8);
          u_ring.wait_idle();
          after_ring_drive();
          #(2.0 * (offset % 5));
          @(posedge par_clk);
          for (int i = 0; i < 14; i++) begin
            send(0, bank_flow[DROP_BANK][2 * i], stamp, ACK, 16'd64);
            send(1, bank_flow[DROP_BANK][2 * i + 1], stamp, ACK, 16'd64);
          end
          for (int i = 0; i < 30; i++)
            for (int port = 0; port < 2; port++) begin
              int bank = cycle_banks[port][i % cycle_banks[port].size()];
              send(port, bank_flow[bank][i / cycle_banks[port].size() + offset], stamp, ACK, 16'd64);
            end
          repeat (offset / 5) align_ring();
          #0.1;
          interval_read(COUNT_DROPPED);
          settle(60);
        end

      cap_ready_percent = 100;
      drain(1'b1);
      interval_sums("ten drops");
      check_counters("interval sums after the ten-drop trials");
      ring_write(ADDR_COUNTER_CTRL, 32'h0);
    endtask

    task automatic storm_intervals();
      watchdog_ns = $realtime - test_started + 200000.0;
      restart_run();
      interval_start();
      u_ring.background_percent = 10;
      configure_interval_programs();
      ring_write(ADDR_COUNTER_CTRL, 32'h1);
      build_triple_pool(400);
      traffic_mix = MIX_WORKLOAD;
      stamp_scale = 16.0;
      stamp_base = 64'(2000) * UNIT - longint'($realtime * stamp_scale);
      cap_ready_percent = 100;
      port_random[0] = 1'b1;
      port_random[1] = 1'b1;
      wait_core(300);

      // capture running, then stalled
      interval_round();
      cap_ready_percent = 0;
      interval_round();
      interval_round();

      // back to back, in consecutive slots and as soon as the last answer is in
      interval_round(1'b1);
      for (int i = 0; i < COUNTERS; i++) begin
        interval_read(i);
        interval_read(i);
      end

      // clear-on-read off and on again while counting
      ring_write(ADDR_COUNTER_CTRL, 32'h0);
      interval_round();
      interval_round();
      ring_write(ADDR_COUNTER_CTRL, 32'h1);
      interval_round();
      cap_ready_percent = 25;
      interval_round();
      ring_write(ADDR_COUNTER_CTRL, 32'h0);
      interval_round();
      ring_write(ADDR_COUNTER_CTRL, 32'h1);
      interval_round();

      cap_ready_percent = 100;
      drain(1'b1);
      interval_sums("storm");
      check_counters("interval sums");
      check_counters("after the last clearing reads");
      ring_write(ADDR_COUNTER_CTRL, 32'h0);
      check_counters("clear-on-read off");
      note($sformatf("%0d reads answered busy right behind a clearing read", busy_reads));
      ten_drop_trials();
    endtask

    // FAR TIMESTAMPS ACROSS A CORE RESET
    // The stamps run 64 times faster than the simulation, so 1 ms of timestamp takes 15,625 clk_core cycles
    // and a sweep pass at SWEEP_INTERVAL 1 takes about 2,048.
    localparam real FAR_SCALE = 64.0;
    localparam longint MILLISECOND = 1000000;
    localparam longint WRAP = 64'h1_0000_0000;

    function automatic longint stamp_now();
      return stamp_base + longint'($realtime * stamp_scale);
    endfunction

    task automatic configure_far_programs();
      write_stage(0, 0, stage_word(SYN, SYN | ACK | RST, 2'd0, 14'd0, 16'd0));
      write_stage(0, 1, stage_word(RST, RST, 2'd0, 14'd0, 16'd122));
      enable_program(0, 1);
      ring_write(ADDR_SWEEP, 32'd1);
    endtask

    // Background flows keep to sets of their own, so that the directed flows always find a free way
    function automatic void build_far_pool(int size);
      pool_key = new[size];
      pool_index = new[size];
      foreach (pool_key[i]) begin
        pool_key[i] = fresh_key();
        pool_index[i] = key_index(pool_key[i]);
      end
    endfunction

    // Mid-traffic core reset at its minimum length, then the programs again
    task automatic far_reset(bit [103:0] orphan);
      send(0, orphan, stamp_now(), SYN, 16'd64);
      wait_core($urandom_range(200, 400));
      #($urandom_range(0, 999) / 1000.0 * core_period);
      core_reset_assert();
      #(CORE_RESET_MIN * core_period);
      core_reset_release();
      wait_ports_ready();
      configure_far_programs();
      send(1, orphan, stamp_now(), RST, 16'd64);
    endtask

    // SYN on five flows at syn_stamp or later, RST 0.5, 1, 1.5, 2.5 and 3 ms after it
    task automatic far_pairs(string where, longint syn_stamp, output longint first_syn, output longint first_rst);
      longint delay_us [5] = '{500, 1000, 1500, 2500, 3000};
      bit [103:0] flow [5];
      longint start;
      int fires_before = model.fires_total;
      while (stamp_now() < syn_stamp)
        wait_core(16);
      start = stamp_now();
      first_syn = start;
      foreach (flow[i]) begin
        flow[i] = fresh_key();
        send(i % 2, flow[i], start, SYN, 16'd64);
      end
      foreach (flow[i]) begin
        while (stamp_now() < start + delay_us[i] * 1000)
          wait_core(16);
        if (i == 0)
          first_rst = stamp_now();
        send(1 - i % 2, flow[i], stamp_now(), RST, 16'd64);
      end
      wait_core(200);
      wait_records();
      if (model.fires_total - fires_before != 3)
        fail($sformatf("bench scenario %s: model gives %0d fires, 3 intended", where, model.fires_total - fires_before));
      note($sformatf("%s: SYN at %h, RST from %h, 3 fires of 5 pairs", where, 32'(first_syn), 32'(first_rst)));
    endtask

    // A flow at stage 1 left alone while the current time stands 32,771 units after its SYN stays active, and
    // one unit more returns it to idle and marks it stale. An RST one span and five units after each SYN then
    // shows the difference through the wrapped age.
    task automatic sweep_ages();
      bit [103:0] early = fresh_key();
      bit [103:0] late = fresh_key();
      longint start = (stamp_now() / UNIT + 2) * UNIT;
      int fires_before = model.fires_total;
      send(0, early, start, SYN, 16'd64);
      send(1, late, start + UNIT, SYN, 16'd64);
      settle();
      send(0, fresh_key(), start + 32772 * UNIT, ACK, 16'd64);
      wait_core(6500);
      model.sweep_all(32'(start + 32772 * UNIT));
      send(0, early, start + 65541 * UNIT, RST, 16'd64);
      send(1, late, start + 65542 * UNIT, RST, 16'd64);
      settle();
      wait_records();
      if (model.fires_total - fires_before != 1)
        fail($sformatf("bench scenario sweep ages: model gives %0d fires, 1 intended", model.fires_total - fires_before));
    endtask

    // Stamps jump to base, and a core reset comes in mid-traffic before the pairs. Each part has its own
    // background sets, so the sets of the last part, which the sweep may see far from the current time
    // after the jump, are never used again.
    task automatic far_part(string where, longint base, longint syn_stamp, output longint first_syn,
                            output longint first_rst);
      build_far_pool(400);
      stamp_base = base - longint'($realtime * stamp_scale);
      port_random[0] = 1'b1;
      port_random[1] = 1'b1;
      wait_core(200);
      far_reset(fresh_key());
      far_pairs(where, syn_stamp, first_syn, first_rst);
    endtask

    task automatic test_far_stamps();
      longint syn_stamp;
      longint rst_stamp;
      watchdog_ns = 400000.0;
      start_run();
      u_ring.background_percent = 10;
      configure_far_programs();
      traffic_mix = MIX_RESET;
      stamp_scale = FAR_SCALE;

      far_part("from 0xE0000000", 64'hE000_0000, 0, syn_stamp, rst_stamp);

      // A current time that only moved forward would stay near 0 here, 49,152 units ahead of the stamps
      // and past the sweep age. At 0xE0000000 it would be 32,768 units ahead, just short of it.
      far_part("from 0xD0000000", 64'hD000_0000, 0, syn_stamp, rst_stamp);

      far_part("across the 2^32 wrap", WRAP - MILLISECOND, WRAP - 2 * MILLISECOND / 5, syn_stamp, rst_stamp);
      if (syn_stamp >= WRAP || rst_stamp < WRAP)
        fail("bench scenario across the 2^32 wrap: the first RST comes before the wrap");

      port_random[0] = 1'b0;
      port_random[1] = 1'b0;
      drain();
      sweep_ages();
      check_counters("far timestamps");
    endtask

    // SWEEP STARVATION
    // Both ports send every descriptor to one bank at every par_clk edge, so both intake queues stay full and
    // both L2 stages wait on that bank. At SWEEP_INTERVAL 24 a pass takes 2,048 intervals, and a visit that waits
    // longer than the bound is merged with the next one, which puts every later visit of the pass late. Each set holds a flow
    // at stage 1 whose stage time lies 65,000 units behind the stamps of the interval in which its visit falls
    // due. The stamps step by 616 units at VISIT_BOUND cycles after each interval ends, so a visit served by
    // then sees an age inside the sweep's range and makes the flow idle, and a later one sees an age that has
    // wrapped and leaves the flow at stage 1. A probe two units after each stage time then fires only on a flow
    // that its visit reached in time. The steps are placed from the answer to the write of SWEEP_INTERVAL and
    // reach the current time only when a descriptor accepted after them leaves its intake queue, so a visit is
    // seen as late only some tens of cycles past the bound.
    localparam int STARVE_BANK = 5;
    localparam int STARVE_INTERVAL = 24;
    localparam int VISIT_BOUND = 21;       // 16 cycles at L2, then at most 5 of write-backs to the bank
    localparam int STAIR_LEAD = 65000;     // units between a flow's stage time and the stamps of its interval

    // LATENCY BOUND AT THE PORTS
    // The interface (section Parser ports) bounds a descriptor's way to L6 by 203 clk_core cycles after its
    // transfer, under any contention. Under starve traffic both ports hold parN_valid high, so after a port's
    // transfer at edge e its queue is full until that descriptor leaves it, at most 203 cycles later. The ready
    // flop counts the freed entry at the first par_clk edge at least one core cycle later, by e + 205, and the
    // next transfer is at the edge after it: at most 102 par_clk edges in a row without a transfer. Both ports
    // wait on one bank here, so a pipeline that loses its turn at the bank too often breaks this at its port.
    // The check does not judge the share between the ports.
    localparam int STARVE_LOW_BOUND = 102;

    function automatic int visit_index(int visit);
      return (visit % 8) * 256 + visit / 8;
    endfunction

    task automatic test_starve();
      bit [103:0] flow [PASS_VISITS];
      longint stage_unit [PASS_VISITS];
      int visit_of [bit [31:0]];
      bit served [PASS_VISITS];
      int late [$];
      real requested;
      real answered;
      longint blocked;
      int quiet;

      watchdog_ns = 300000.0;
      start_run();
      u_ring.background_percent = 10;
      write_stage(0, 0, stage_word(SYN, SYN, 2'd0, 14'd0, 16'd0));
      write_stage(0, 1, stage_word(RST, RST, 2'd0, 14'd0, 16'd32767));
      write_stage(1, 0, stage_word(URG, URG, 2'd0, 14'd0, 16'd0));
      enable_program(0, 1);
      enable_program(1, 0);
      stair_base = 20000;
      stair_period = STARVE_INTERVAL * core_period;
      stair_from = 1.0e18;

      // one flow a set, in the order of the visits; no visit falls due before the interval is written
      for (int visit = 0; visit < PASS_VISITS; visit++) begin
        flow[visit] = key_at(visit_index(visit));
        stage_unit[visit] = (stair_unit(visit) + 65536 - STAIR_LEAD) % 65536;
        visit_of[key_hash(flow[visit])] = visit;
        send(visit % 2, flow[visit], stage_unit[visit] * UNIT, SYN, 16'd64);
      end
      settle();

      // eight flows a port in sets of the starved bank, beside the flows that wait there
      starve_key[0].delete();
      starve_key[1].delete();
      for (int i = 0; i < 16; i++) begin
        int visit = (16 * i + 3) * 8 + STARVE_BANK;
        starve_key[i / 8].push_back(key_at(visit_index(visit), flow[visit]));
      end
      starve_edges = 0;
      starve_blocked = '{0, 0};
      starve_low_run = '{0, 0};
      starve_low_max = '{0, 0};
      starve_taken = '{0, 0};
      starve_on = 1'b1;
      wait_core(400);

      // The first visit falls due in the cycle after the write lands, which is before its answer arrives
      after_ring_drive();
      requested = $realtime;
      ring_write(ADDR_SWEEP, STARVE_INTERVAL);
      answered = $realtime;
      stair_from = answered + (1 + VISIT_BOUND) * core_period;
      wait_until(stair_from + (PASS_VISITS + 3) * stair_period);
      starve_on = 1'b0;
      wait_ports_idle();
      blocked = starve_blocked[0] + starve_blocked[1];
      note($sformatf("par_ready low at %0d of %0d port edges under starve traffic", blocked, 2 * starve_edges));
      if (blocked * 2 < starve_edges)
        fail("bench scenario starve: the intake queues were not backlogged");
      note($sformatf("transfers under starve traffic: %0d on port 0, %0d on port 1; longest runs of par_clk edges without one: %0d and %0d",
                     starve_taken[0], starve_taken[1], starve_low_max[0], starve_low_max[1]));
      for (int p = 0; p < 2; p++)
        if (starve_low_max[p] > STARVE_LOW_BOUND)
          fail($sformatf("par%0d_ready low at %0d par_clk edges in a row under starve traffic, beyond the %0d that the 203-cycle latency bound allows",
                         p, starve_low_max[p], STARVE_LOW_BOUND));

      // no visit during the probes
      ring_write(ADDR_SWEEP, SWEEP_LIMIT);
      settle(100);
      visit_found.delete();
      for (int visit = 0; visit < PASS_VISITS; visit++) begin
        longint stamp = ((stage_unit[visit] + 2) % 65536) * UNIT;
        visit_bag.add(fire_record(32'(stamp), 2'd1, key_hash(flow[visit])));
        send(visit % 2, flow[visit], stamp, URG, 16'd64);
        send_idle(visit % 2, 4);
      end
      settle(400);
      wait_records();
      quiet = 0;
      while (visit_bag.total > 0 && quiet < 1000) begin
        int found = visit_found.size();
        wait_core(100);
        quiet = visit_found.size() == found ? quiet + 100 : 0;
      end

      foreach (visit_found[i])
        served[visit_of[visit_found[i][31:0]]] = 1'b1;
      foreach (served[visit])
        if (!served[visit])
          late.push_back(visit);
      note($sformatf("%0d of %0d sweep visits served within %0d cycles of falling due (the write of SWEEP_INTERVAL took %0.0f ns)",
                     PASS_VISITS - late.size(), PASS_VISITS, VISIT_BOUND, answered - requested));
      if (late.size() > 0) begin
        fail($sformatf("%0d of %0d sweep visits late under starve traffic, the first visit %0d (bank %0d, set %0d), due %0d cycles after the interval was written",
                       late.size(), PASS_VISITS, late[0], late[0] % 8, late[0] / 8, late[0] * STARVE_INTERVAL));
        return;
      end
      note($sformatf("pass of %0d visits ended within %0d cycles of %0d intervals", PASS_VISITS, VISIT_BOUND,
                     PASS_VISITS));
      foreach (visit_found[i])
        model.visited_fire(visit_found[i]);
      visit_found.delete();
      visit_bag = new();
      check_counters("starve");
    endtask

    // RING
    task automatic test_ring();
      bit [7:0] unmapped [10] = '{8'h49, 8'h4F, 8'h50, 8'h7F, 8'h96, 8'h97, 8'hA0, 8'hC3, 8'hFE, 8'hFF};
      bit [7:0] read_only [6] = '{ADDR_STATUS, ADDR_ID, 8'h80, 8'h81, 8'h8C, 8'h95};
      bit [31:0] control [6] = '{32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h0000_0001, 32'h8000_0000, 32'h7FFF_FFFF, 32'h0};
      int id [4];
      int status;
      bit [31:0] data;
      longint start;
      longint lower_bound;
      longint upper_bound;
      longint previous [3];

      watchdog_ns = 150000.0;
      start_run();
      u_ring.background_percent = 30;

      // reset values
      for (int addr = 0; addr <= ADDR_COUNTER_CTRL; addr++)
        ring_check(8'(addr));
      for (int addr = ADDR_COUNTER; addr < ADDR_COUNTER + 2 * COUNTERS; addr++)
        ring_check(8'(addr));

      // unmapped addresses and read-only registers
      foreach (unmapped[i]) begin
        ring_check(unmapped[i]);
        ring_write(unmapped[i], $urandom());
      end
      foreach (read_only[i])
        ring_write(read_only[i], $urandom());
      ring_check(ADDR_ID);
      ring_check(8'h80);

      // every writable register
      for (int addr = 0; addr < ADDR_PROG_CTRL; addr++)
        ring_write(8'(addr), $urandom());
      for (int p = 0; p < 4; p++)
        ring_write(ADDR_PROG_CTRL + 8'(p), $urandom() & 32'hFFFF_FFFE);
      ring_write(ADDR_AGING, $urandom() | 32'h8000);
      ring_write(ADDR_SWEEP, $urandom());
      ring_write(ADDR_COUNTER_CTRL, $urandom());
      for (int addr = 0; addr <= ADDR_COUNTER_CTRL; addr++)
        ring_check(8'(addr));

      // COUNTER_CTRL keeps bit 0 alone and takes every write
      foreach (control[i]) begin
        ring_write(ADDR_COUNTER_CTRL, control[i]);
        ring_check(ADDR_COUNTER_CTRL);
      end

      // a request while one is pending is answered busy in its own slot
      u_ring.wait_idle();
      after_ring_drive();
      id[0] = u_ring.queue_request(OP_READ, ADDR_ID, 32'd0);
      id[1] = u_ring.queue_request(OP_READ, ADDR_AGING, 32'd0);
      id[2] = u_ring.queue_request(OP_WRITE, ADDR_AGING, 32'h1234);
      u_ring.wait_outcome(id[0], status, data);
      if (status != ST_OK || data != ID_VALUE)
        fail($sformatf("first of three requests: status %0d data %h", status, data));
      for (int i = 1; i < 3; i++) begin
        u_ring.wait_outcome(id[i], status, data);
        if (status != ST_BUSY || !u_ring.outcome_in_slot[id[i]])
          fail($sformatf("request %0d behind a pending one: status %0d", i, status));
      end
      ring_check(ADDR_AGING);

      // program change rules
      ring_write(ADDR_SWEEP, 32'd0);
      ring_write(ADDR_PROG_CTRL + 8'd2, 32'h31);
      ring_write(8'h20, 32'hCAFE_0001);
      ring_check(8'h20);
      ring_write(ADDR_PROG_CTRL + 8'd2, 32'h71);
      ring_check(ADDR_PROG_CTRL + 8'd2);
      ring_write(ADDR_PROG_CTRL + 8'd2, 32'h30);
      start = core_cycle;
      ring_check(ADDR_PROG_CTRL + 8'd2);
      ring_check(ADDR_STATUS);
      ring_write(8'h21, 32'hCAFE_0002);
      ring_write(ADDR_PROG_CTRL + 8'd2, 32'h31);
      ring_write(8'h10, 32'hCAFE_0003);
      ring_check(8'h10);
      do
        ring_read(ADDR_PROG_CTRL + 8'd2, data);
      while (data[8] && core_cycle - start < 40000);
      if (data[8])
        fail("program 2 still draining 40,000 cycles after its disable");
      if (core_cycle - start < PASS_VISITS - 200)
        fail($sformatf("drain ended %0d cycles after the disable, before a whole sweep pass", core_cycle - start));
      note($sformatf("drain took %0d cycles with SWEEP_INTERVAL 0", core_cycle - start));
      model.drain_done(2);
      ring_check(ADDR_PROG_CTRL + 8'd2);
      ring_check(ADDR_STATUS);
      ring_write(8'h20, 32'hCAFE_0004);
      ring_write(ADDR_PROG_CTRL + 8'd2, 32'h31);
      ring_check(8'h20);
      ring_check(ADDR_PROG_CTRL + 8'd2);

      // counters read while counting, low word then high word
      for (int p = 0; p < 4; p++)
        ring_write(ADDR_PROG_CTRL + 8'(p), 32'h0);
      build_pool(500);
      stamp_base = 64'(10) * UNIT;
      port_random[0] = 1'b1;
      port_random[1] = 1'b1;
      previous = '{0, 0, 0};
      for (int k = 0; k < 12; k++) begin
        int i = k % 3;
        lower_bound = i == 2 ? model.counter[COUNT_HIT] : accepted[i];
        ring_read(ADDR_COUNTER + 8'(2 * i), data);
        upper_bound = i == 2 ? model.counter[COUNT_HIT] : accepted[i];
        if (data > upper_bound || data + 60 < lower_bound || data < previous[i])
          fail($sformatf("counter %0d read %0d while counting, between %0d and %0d, after %0d", i, data,
                         lower_bound, upper_bound, previous[i]));
        previous[i] = data;
        ring_read(ADDR_COUNTER + 8'(2 * i + 1), data);
        if (data != 0)
          fail($sformatf("counter %0d high word %h", i, data));
      end
      drain();
      check_counters("ring");

      // clearing reads of still counters take all, and leave zero behind. High words read first clear nothing.
      ring_write(ADDR_COUNTER_CTRL, 32'h1);
      for (int i = 0; i < COUNTERS; i++)
        ring_check(ADDR_COUNTER + 8'(2 * i + 1));
      check_counters("clearing reads");
      check_counters("after clearing reads");
      ring_write(ADDR_COUNTER_CTRL, 32'h0);
      check_counters("reads with clear-on-read off");
      sweep_limit();
      check_counters("sweep interval limit");
    endtask

    // SWEEP_INTERVAL LIMIT
    // Every value is read back, above 262,000 as 262,000. After a core reset the first visit goes to bank 0,
    // set 0 one interval later. Two flows of that set wait at stage 1, early since START and late since
    // START + 25,000 units, and the current time stands 40,000 units after START. Shortly before the visit is
    // due, a probe of the early flow moves the current time to START + 65,538, where the sweep passes over the
    // early flow and makes the late one idle. A probe of the late flow shortly after the visit then fires.
    // On a pace of 0xFFFFF nothing fires, and a visit before the first probe fires the early flow.
    task automatic sweep_limit();
      localparam longint START = 2000;
      localparam int MARGIN = 100;
      bit [31:0] values [5] = '{32'd261999, 32'd262000, 32'd262001, 32'hFFFFF, 32'd0};
      bit [103:0] early;
      bit [103:0] late;
      bit [63:0] early_record;
      bit [63:0] late_record;
      foreach (values[i]) begin
        ring_write(ADDR_SWEEP, values[i]);
        ring_check(ADDR_SWEEP);
      end
      watchdog_ns = $realtime - test_started + 300000.0;
      settle();
      u_ring.wait_idle();
      core_reset_assert();
      #(CORE_RESET_MIN * core_period);
      core_reset_release();
      wait_ports_ready();
      ring_write(ADDR_SWEEP, 32'hFFFFF);
      ring_check(ADDR_SWEEP);
      write_stage(0, 0, stage_word(SYN, SYN, 2'd0, 14'd0, 16'd0));
      write_stage(0, 1, stage_word(RST, RST, 2'd0, 14'd0, 16'd32767));
      write_stage(1, 0, stage_word(URG, URG, 2'd0, 14'd0, 16'd0));
      enable_program(0, 1);
      enable_program(1, 0);
      early = key_at(0);
      late = key_at(0, early);
      send_settle(0, early, START * UNIT, SYN, 16'd64);
      send_settle(0, late, (START + 25000) * UNIT, SYN, 16'd64);
      send_settle(1, key_at(300), (START + 40000) * UNIT, 8'h00, 16'd64);

      early_record = fire_record(32'((START + 65538) * UNIT), 2'd1, key_hash(early));
      late_record = fire_record(32'((START + 90538) * UNIT), 2'd1, key_hash(late));
      visit_found.delete();
      visit_bag.add(early_record);
      visit_bag.add(late_record);
      wait_until(core_release_at + (SWEEP_LIMIT - MARGIN) * core_period);
      send(0, early, (START + 65538) * UNIT, URG, 16'd64);
      wait_until(core_release_at + (SWEEP_LIMIT + MARGIN) * core_period);
      send(0, late, (START + 90538) * UNIT, URG, 16'd64);
      settle(400);
      wait_records();
      if (visit_found.size() != 1 || visit_found[0] != late_record)
        fail($sformatf("%0d records of the first sweep visit at SWEEP_INTERVAL 0xFFFFF, %s", visit_found.size(),
                       visit_found.size() > 0 && visit_found[0] == early_record ?
                       "the visit came before the first probe" : "not the late flow's alone"));
      note($sformatf("first visit after a write of 0xFFFFF came %0d to %0d cycles after the reset", SWEEP_LIMIT - MARGIN,
                     SWEEP_LIMIT + MARGIN));
      model.visited_fire(late_record);
      visit_found.delete();
      visit_bag = new();
    endtask

    // CORE RESET
    task automatic configure_reset_programs();
      write_stage(0, 0, stage_word(PSH | ACK, 8'hFF, 2'd0, 14'd0, 16'd0));
      enable_program(0, 0);
    endtask

    task automatic check_core_counters(string where);
      bit [31:0] data;
      int index [6] = '{COUNT_DESC0, COUNT_DESC1, COUNT_HIT, COUNT_ALLOC, COUNT_COLLISION, COUNT_FIRE};
      foreach (index[i]) begin
        ring_read(ADDR_COUNTER + 8'(2 * index[i]), data);
        if (data != model.counter[index[i]][31:0])
          fail($sformatf("%s: counter %0d reads %0d, expected %0d", where, index[i], data, model.counter[index[i]]));
      end
      ring_read(ADDR_COUNTER + 8'(2 * COUNT_DROPPED), data);
      if (data != dropped_expected)
        fail($sformatf("%s: dropped counter reads %0d, expected %0d", where, data, dropped_expected));
    endtask

    // Our requests, other nodes' flits and empty slots by turns, so that responses find a slot
    function automatic void queue_ring_burst(int slots, ref int ids [$]);
      for (int i = 0; i < slots; i++) begin
        if (i % 3 == 0)
          ids.push_back(u_ring.queue_request(OP_READ, ADDR_ID, 32'd0));
        else if (i % 3 == 1)
          u_ring.queue_background(1);
        else
          u_ring.queue_flit(1'b0, '0);
      end
    endfunction

    task automatic check_ring_burst(ref int ids [$], input bit need_ok);
      int status;
      bit [31:0] data;
      bit ok_seen = 1'b0;
      u_ring.wait_idle();
      foreach (ids[i]) begin
        if (!u_ring.finished(ids[i]))
          fail($sformatf("request %0d of a burst has no outcome", i));
        status = u_ring.outcome[ids[i]];
        data = u_ring.outcome_data[ids[i]];
        if (status == ST_OK) begin
          ok_seen = 1'b1;
          if (data != ID_VALUE)
            fail($sformatf("ID read in a burst gave %h", data));
        end else if (status != ST_NOT_READY && status != ST_BUSY && status != OUTCOME_LOST) begin
          fail($sformatf("ID read in a burst answered status %0d", status));
        end
      end
      if (need_ok && !ok_seen)
        fail("no ID read of the burst was answered");
      ids.delete();
    endtask

    // A core reset from a running block holds the divider once, and both clocks restart on one edge from (0,0).
    // Faults are collected and reported at the end of the run, so that the other checks still run.
    int    holds_checked = 0;
    int    hold_faults = 0;
    string hold_fault_text = "";

    function automatic void hold_fault(string text);
      if (hold_faults == 0)
        hold_fault_text = text;
      hold_faults++;
    endfunction

    function automatic void check_divider_hold(string where);
      int par_count = par_stretches - par_stretches_before;
      int cap_count = cap_stretches - cap_stretches_before;
      holds_checked++;
      if (par_count != 1 || cap_count != 1)
        hold_fault($sformatf("%s: par_clk stretched %0d and cap_clk %0d times, once each expected", where,
                             par_count, cap_count));
      else if (par_stretch_end != cap_stretch_end)
        hold_fault($sformatf("%s: par_clk restarts at %0.3f ns and cap_clk at %0.3f ns after the divider hold",
                             where, par_stretch_end, cap_stretch_end));
    endfunction

    function automatic void report_divider_holds();
      if (hold_faults > 0)
        fail($sformatf("divider hold wrong in %0d of %0d core resets, first %s", hold_faults, holds_checked,
                       hold_fault_text));
      note($sformatf("divider held once in each of %0d core resets", holds_checked));
    endfunction

    task automatic test_core_reset();
      int ids [$];
      int reassert_after [6] = '{1, 3, 6, 9, 40, 200};
      watchdog_ns = 150000.0;
      start_run();
      u_ring.background_percent = 20;
      build_pool(2000);
      traffic_mix = MIX_RESET;
      for (int trial = 0; trial < 8; trial++) begin
        configure_reset_programs();
        stamp_base = 64'(100 + trial * 10) * UNIT;
        cap_ready_percent = trial % 2 ? 25 : 100;
        port_random[0] = 1'b1;
        port_random[1] = 1'b1;
        wait_core(300 + trial * 7);
        @(posedge cap_clk);
        wait_core(trial % 4);
        #((trial < 4 ? 0.25 : 0.75) * core_period);
        queue_ring_burst(100, ids);
        wait_core(20);
        core_reset_assert();
        #(CORE_RESET_MIN * core_period);
        core_reset_release();
        wait_ports_ready();
        check_divider_hold($sformatf("core reset trial %0d", trial));
        cap_ready_percent = 100;
        wait_core(200);
        drain();
        check_ring_burst(ids, 1'b1);
        check_core_counters($sformatf("core reset trial %0d", trial));
      end
      note($sformatf("%0d descriptors accepted around resets were discarded", discarded));

      // rst_core_n asserted again while the previous reset is still being released or the table cleared
      foreach (reassert_after[i]) begin
        configure_reset_programs();
        port_random[0] = 1'b1;
        port_random[1] = 1'b1;
        wait_core(150);
        core_reset_assert();
        #(CORE_RESET_MIN * core_period);
        core_reset_release();
        wait_core(reassert_after[i]);
        #(0.4 * core_period);
        core_reset_assert();
        #(CORE_RESET_MIN * core_period);
        core_reset_release();
        wait_ports_ready();
        wait_core(150);
        drain();
        check_core_counters($sformatf("reset again %0d cycles after a release", reassert_after[i]));
      end
      configure_reset_programs();
      port_random[0] = 1'b1;
      port_random[1] = 1'b1;
      wait_core(500);
      drain();
      check_counters("core reset");
      report_divider_holds();
      core_reset_intervals();
    endtask

    // CORE RESET IN A CLEARING READ
    // The port whose counter is read stands still and the other port runs on. The core reset falls in each
    // clk_core cycle of the ring cycles in which the read is performed and answered. An ok answer carries the
    // whole interval, and afterwards COUNTER_CTRL and the counter hold their reset values, so that reads no
    // longer clear.
    task automatic core_reset_intervals();
      int answered_ok = 0;
      int refused = 0;
      for (int k = 1; k <= 6; k++)
        for (int phase = 0; phase < 10; phase++) begin
          int port = (k + phase) % 2;
          bit [7:0] addr = ADDR_COUNTER + 8'(2 * port);
          longint unsigned held;
          int id;
          int status;
          bit [31:0] data;
          ring_write(ADDR_COUNTER_CTRL, 32'h1);
          port_random[0] = 1'b1;
          port_random[1] = 1'b1;
          wait_core(100);
          quiet_port(port);
          held = model.value(port);
          u_ring.wait_idle();
          after_ring_drive();
          id = u_ring.queue_request(OP_READ, addr, 32'd0);
          repeat (k) align_ring();
          #(1.0 * phase);
          core_reset_pulse();
          u_ring.wait_outcome(id, status, data);
          if (status == ST_OK && data != held[31:0])
            fail($sformatf("clearing read of counter %0d answered ok with %0d around a core reset, the counter held %0d",
                           port, data, held));
          if (status != ST_OK && status != ST_NOT_READY)
            fail($sformatf("clearing read around a core reset answered status %0d", status));
          if (status == ST_OK)
            answered_ok++;
          else
            refused++;
          wait_core(CORE_RESET_MIN + 4);
          wait_ports_ready();
          ring_check(ADDR_COUNTER_CTRL);
          ring_check(addr + 8'd1);
          ring_check(addr);
        end
      drain();
      check_counters("after core resets in clearing reads");
      check_counters("read again after core resets");
      note($sformatf("clearing reads around a core reset: %0d ok with the whole interval, %0d not ready", answered_ok,
                     refused));
    endtask

    // RING RESET
    task automatic test_ring_reset();
      int ids [$];
      int status;
      bit [31:0] data;
      bit [31:0] expected;
      bit taken_after;
      int outcomes [5] = '{0, 0, 0, 0, 0};
      watchdog_ns = 120000.0;
      start_run();
      for (int addr = 0; addr < ADDR_PROG_CTRL; addr++)
        ring_write(8'(addr), {8'(addr), 24'($urandom())});
      configure_reset_programs();
      build_pool(1000);
      traffic_mix = MIX_RESET;
      stamp_base = 64'(100) * UNIT;
      port_random[0] = 1'b1;
      port_random[1] = 1'b1;
      for (int trial = 0; trial < 10; trial++) begin
        int length = trial == 9 ? 7 : RING_RESET_MIN;
        u_ring.wait_idle();
        after_ring_drive();
        // every slot from the first request to past the release carries a flit, ours and other nodes' by turns
        for (int i = 0; i < 2 * (trial + length + 8); i++) begin
          if (i % 2 == 0)
            ids.push_back(u_ring.queue_request(OP_READ, 8'((trial * 7 + i) % 64), 32'd0));
          else
            u_ring.queue_background(1);
        end
        repeat (trial + 1) align_ring();
        ring_reset_assert();
        repeat (length) align_ring();
        ring_reset_release();
        u_ring.wait_idle();
        taken_after = 1'b0;
        foreach (ids[i]) begin
          if (!u_ring.finished(ids[i]))
            fail($sformatf("ring reset trial %0d: request %0d has no outcome", trial, i));
          status = u_ring.outcome[ids[i]];
          outcomes[status > 3 ? 4 : status]++;
          if (status == ST_OK) begin
            void'(model.read(8'((trial * 7 + 2 * i) % 64), expected));
            if (u_ring.outcome_data[ids[i]] != expected)
              fail($sformatf("ring reset trial %0d: read of %h gave %h, expected %h", trial,
                             (trial * 7 + 2 * i) % 64, u_ring.outcome_data[ids[i]], expected));
            taken_after = 1'b1;
          end
        end
        if (!taken_after)
          fail($sformatf("ring reset trial %0d: no request answered after the reset", trial));
        ids.delete();
        ring_check(8'((trial * 5) % 64));
        ring_check(ADDR_ID);
      end
      drain();
      check_counters("ring reset");
      note($sformatf("requests around ring resets: %0d ok, %0d not ready, %0d busy, %0d lost", outcomes[0],
                     outcomes[1], outcomes[2], outcomes[4]));
      ring_reset_intervals();
    endtask

    // RING RESET IN A CLEARING READ
    // The port whose counter is read stands still, so the value is known exactly, while the other port runs on.
    // The ring reset falls in each ring cycle from two before the request to past its answer, at two phases. A
    // read answered ok took the whole interval and one refused in its slot took nothing. One dropped by the
    // node's reset took either, which the next clearing read shows.
    task automatic ring_reset_intervals();
      int outcomes [4] = '{0, 0, 0, 0};
      interval_start();
      ring_write(ADDR_COUNTER_CTRL, 32'h1);
      for (int trial = 0; trial < 40; trial++) begin
        int port = trial % 2;
        int cycle = (trial / 2) % 10 - 2;
        real phase = trial < 20 ? 0.0 : 5.0;
        bit [7:0] addr = ADDR_COUNTER + 8'(2 * port);
        longint unsigned held;
        int id;
        int status;
        bit [31:0] data;
        bit [31:0] again;
        bit [31:0] high;
        port_random[0] = 1'b1;
        port_random[1] = 1'b1;
        wait_core(100 + 3 * trial);
        quiet_port(port);
        held = model.value(port);
        u_ring.wait_idle();
        after_ring_drive();
        if (cycle < 0) begin
          #(phase);
          ring_reset_assert(phase == 0.0);
          repeat (-cycle) align_ring();
          #0.1;
          id = u_ring.queue_request(OP_READ, addr, 32'd0);
        end else begin
          id = u_ring.queue_request(OP_READ, addr, 32'd0);
          repeat (cycle) align_ring();
          #(phase);
          ring_reset_assert(phase == 0.0);
        end
        repeat (RING_RESET_MIN) align_ring();
        ring_reset_release();
        u_ring.wait_idle();
        status = u_ring.outcome[id];
        data = u_ring.outcome_data[id];
        ring_read(addr, again);
        ring_read(addr + 8'd1, high);
        if (high != 0)
          fail($sformatf("ring reset in a clearing read, trial %0d: high word %h", trial, high));
        if (status == ST_OK) begin
          if (data != held[31:0] || again != 0)
            fail($sformatf("ring reset in a clearing read, trial %0d: answered ok with %0d and then %0d, counter held %0d",
                           trial, data, again, held));
          outcomes[0]++;
        end else if (status == ST_NOT_READY) begin
          if (!u_ring.outcome_in_slot[id])
            fail($sformatf("ring reset in a clearing read, trial %0d: taken request answered not ready", trial));
          if (again != held)
            fail($sformatf("ring reset in a clearing read, trial %0d: refused read, then %0d of %0d", trial, again,
                           held));
          outcomes[1]++;
        end else if (status == OUTCOME_LOST) begin
          if (again == 0) begin
            lost_total[port] += held;
            outcomes[2]++;
          end else if (again == held) begin
            outcomes[3]++;
          end else begin
            fail($sformatf("ring reset in a clearing read, trial %0d: dropped read, then %0d of %0d", trial, again,
                           held));
          end
        end else begin
          fail($sformatf("ring reset in a clearing read, trial %0d: answered status %0d", trial, status));
        end
        model.interval_taken(port, held);
        interval_count[port]++;
        ring_check(ADDR_COUNTER_CTRL);
      end
      drain();
      interval_sums("ring reset");
      check_counters("interval sums after ring resets");
      ring_write(ADDR_COUNTER_CTRL, 32'h0);
      note($sformatf("clearing reads around ring resets: %0d ok, %0d not ready, %0d dropped and performed, %0d dropped and not performed",
                     outcomes[0], outcomes[1], outcomes[2], outcomes[3]));
    endtask

    // BOTH RESETS AND A WRITE AROUND A CORE RESET
    task automatic test_resets();
      int ids [$];
      int id;
      int status;
      bit [31:0] data;
      bit [31:0] value;
      bit [7:0] addr;
      bit [7:0] previous_addr;
      real answer_time;
      int write_refused = 0;
      int write_cleared = 0;
      int write_kept = 0;
      watchdog_ns = 150000.0;
      start_run();
      u_ring.background_percent = 20;
      build_pool(1000);
      traffic_mix = MIX_RESET;

      // both resets together in mid-traffic, random lengths and phases
      for (int trial = 0; trial < 3; trial++) begin
        int core_low = $urandom_range(CORE_RESET_MIN, 40);
        int ring_low = $urandom_range(RING_RESET_MIN, 8);
        configure_reset_programs();
        stamp_base = 64'(100 + trial * 10) * UNIT;
        port_random[0] = 1'b1;
        port_random[1] = 1'b1;
        queue_ring_burst(60, ids);
        wait_core($urandom_range(100, 300));
        #($urandom_range(0, 999) / 1000.0 * core_period);
        core_reset_assert();
        ring_reset_assert(1'b0);
        fork
          begin
            #(core_low * core_period);
            core_reset_release();
          end
          begin
            #(ring_low * ring_period);
            ring_reset_release();
          end
        join
        wait_ports_ready();
        check_divider_hold($sformatf("both resets trial %0d", trial));
        wait_core(200);
        drain();
        check_ring_burst(ids, 1'b0);
        check_core_counters($sformatf("both resets trial %0d", trial));
      end
      port_random[0] = 1'b0;
      port_random[1] = 1'b0;
      settle();

      // a write lands in each ring cycle from eight before to thirty-six after the core reset
      previous_addr = 8'h3F;
      for (int k = -8; k <= 36; k++) begin
        addr = 8'(((k + 8) * 7) % 64);
        value = {8'(k + 8), 24'($urandom()) | 24'h1};
        u_ring.wait_idle();
        align_ring();
        if (k < 0) begin
          #0.1;
          id = u_ring.queue_request(OP_WRITE, addr, value);
          repeat (-k) align_ring();
          #((((k + 8) * 37) % 100) / 10.0);
          core_reset_pulse();
        end else begin
          #((((k + 8) * 37) % 100) / 10.0);
          core_reset_pulse();
          repeat (k) align_ring();
          #0.1;
          id = u_ring.queue_request(OP_WRITE, addr, value);
        end
        u_ring.wait_outcome(id, status, data);
        answer_time = $realtime;
        wait_core(CORE_RESET_MIN + 4);
        wait_ports_ready();
        check_divider_hold($sformatf("write at ring cycle %0d", k));
        ring_read(addr, data);
        if (addr[0])
          value = {16'd0, value[15:0]};
        if (status != ST_OK && status != ST_NOT_READY)
          fail($sformatf("write at ring cycle %0d of the reset answered status %0d", k, status));
        if (data != 32'd0 && (data != value || status != ST_OK))
          fail($sformatf("write at ring cycle %0d answered status %0d, register %h reads %h", k, status, addr, data));
        if (status == ST_OK && answer_time > core_release_at + ready_latest() && data != value)
          fail($sformatf("write at ring cycle %0d answered ok after the clear but not performed", k));
        if (data == value)
          void'(model.write(addr, value));
        if (status != ST_OK)
          write_refused++;
        else if (data == value)
          write_kept++;
        else
          write_cleared++;
        ring_check(previous_addr);
        ring_check(ADDR_PROG_CTRL + 8'(k & 3));
        ring_check(ADDR_AGING);
        previous_addr = addr;
      end
      for (int a = 0; a <= ADDR_ID; a++)
        ring_check(8'(a));
      note($sformatf("writes around a core reset: %0d not ready, %0d done and cleared by the reset, %0d done after it",
                     write_refused, write_cleared, write_kept));
      reads_around_reset();
      report_divider_holds();
    endtask

    // READS AROUND A CORE RESET
    // A register holds a written value, and the core reset falls in 1 ns steps over the ring cycles in which
    // the read is performed and answered. The core performs no request from its reset until the clear has
    // ended, so an ok answer carries the value from before the reset, never the reset value.
    int reads_ok = 0;
    int reads_refused = 0;

    task automatic reads_around_reset();
      int id;
      int status;
      bit [31:0] data;
      bit [31:0] value;
      bit [7:0] addr;
      for (int k = 2; k <= 6; k++)
        for (int phase = 0; phase < 10; phase++) begin
          addr = (k + phase) % 2 ? ADDR_AGING : 8'(((k * 10 + phase) * 5) % 64);
          value = addr == ADDR_AGING ? 32'(1 + k * 10 + phase) : {$urandom()} | 32'h1;
          ring_write(addr, value);
          void'(model.read(addr, value));
          u_ring.wait_idle();
          after_ring_drive();
          id = u_ring.queue_request(OP_READ, addr, 32'd0);
          repeat (k) align_ring();
          #(1.0 * phase);
          core_reset_pulse();
          u_ring.wait_outcome(id, status, data);
          if (status == ST_OK && data != value)
            fail($sformatf("read of %h answered ok with %h around a core reset, the register held %h", addr, data,
                           value));
          if (status != ST_OK && status != ST_NOT_READY)
            fail($sformatf("read of %h around a core reset answered status %0d", addr, status));
          if (status == ST_OK)
            reads_ok++;
          else
            reads_refused++;
          wait_core(CORE_RESET_MIN + 4);
          wait_ports_ready();
          check_divider_hold($sformatf("read at ring cycle %0d, phase %0d", k, phase));
          ring_check(addr);
        end
      note($sformatf("reads around a core reset: %0d ok with the held value, %0d not ready", reads_ok, reads_refused));
    endtask

    // CLOCKS
    task automatic test_clocks();
      real phase [12] = '{0.0, 0.05, 0.25, 0.45, 0.5, 0.55, 0.75, 0.95, 0.999, 0.001, 0.3, 0.7};
      int  exit_holds = 0;
      watchdog_ns = 60000.0;
      start_run();
      u_ring.background_percent = 10;
      configure_reset_programs();
      build_pool(500);
      traffic_mix = MIX_RESET;
      stamp_base = 64'(100) * UNIT;
      port_random[0] = 1'b1;
      port_random[1] = 1'b1;
      wait_core(500);
      drain();
      check_core_counters("before test mode");
      u_ring.wait_idle();
      u_ring.checking = 1'b0;
      cap_ready_percent = 0;
      capture_protocol = 1'b0;

      foreach (phase[i]) begin
        int par_count;
        int cap_count;
        @(posedge clk_core);
        #(0.37 * core_period);
        test_mode = 1'b1;
        test_mode_rise = $realtime;
        in_test = 1'b1;
        #(30.0);
        scan_en = 1'b1;
        scan_clock_on = 1'b1;
        repeat (8) begin
          @(posedge scan_clk);
          scan_in = 10'($urandom());
        end
        scan_clock_on = 1'b0;
        @(negedge scan_clk);
        scan_en = 1'b0;
        #(20.0);
        if (par_clk !== 1'b0 || cap_clk !== 1'b0)
          fail("divided clocks not stopped low in test mode");
        @(posedge clk_core);
        #(phase[i] * core_period);
        par_stretches_before = par_stretches;
        cap_stretches_before = cap_stretches;
        test_mode = 1'b0;
        test_mode_fall = $realtime;
        in_test = 1'b0;
        wait_core(16);
        if (par_rise < test_mode_fall || cap_rise < test_mode_fall)
          fail($sformatf("divided clocks do not restart after test mode (phase %0.3f)", phase[i]));
        wait_core(8);

        // at most one reset hold after the exit, seen on both clocks
        par_count = par_stretches - par_stretches_before;
        cap_count = cap_stretches - cap_stretches_before;
        if (par_count > 1 || cap_count > 1 || par_count != cap_count)
          fail($sformatf("after test mode (phase %0.3f) par_clk stretched %0d and cap_clk %0d times, once each at most",
                         phase[i], par_count, cap_count));
        if (par_count == 1 && par_stretch_end != cap_stretch_end)
          fail($sformatf("after test mode (phase %0.3f) par_clk restarts at %0.3f ns and cap_clk at %0.3f ns",
                         phase[i], par_stretch_end, cap_stretch_end));
        exit_holds += par_count;
      end
      note($sformatf("%0d par_clk and %0d cap_clk rising edges checked, divider held after %0d of %0d test-mode exits",
                     par_rises, cap_rises, exit_holds, $size(phase)));

      // both resets, then the design works again
      core_reset_assert();
      ring_reset_assert(1'b0);
      #(100.0);
      align_ring();
      ring_reset_release();
      u_ring.drop_pending();
      align_ring();
      align_ring();
      u_ring.checking = 1'b1;
      #(0.3 * core_period);
      core_reset_release();
      wait_ports_ready();
      capture_protocol = 1'b1;
      cap_ready_percent = 100;
      configure_reset_programs();
      port_random[0] = 1'b1;
      port_random[1] = 1'b1;
      wait_core(1000);
      drain();
      check_counters("after test mode");
    endtask
  endclass

  // MAIN
  // Tests named in one +test, separated by commas, run in turn in one simulation
  initial begin
    bench run;
    string tests;
    string names [$];
    int from = 0;
    run = new();
    tests = "workload";
    void'($value$plusargs("test=%s", tests));
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end
    if (model_self_test() != 0)
      fail("reference model self-test");
    foreach (names[i]) begin
      test_name = names[i];
      test_started = $realtime;
      case (test_name)
        "workload": run.test_workload();
        "pipeline": run.test_pipeline();
        "program": run.test_program();
        "prog_change": run.test_prog_change();
        "disorder": run.test_disorder();
        "fires": run.test_fires();
        "ring": run.test_ring();
        "core_reset": run.test_core_reset();
        "ring_reset": run.test_ring_reset();
        "resets": run.test_resets();
        "clocks": run.test_clocks();
        "storm": run.test_storm();
        "far_stamps": run.test_far_stamps();
        "starve": run.test_starve();
        default: fail({"unknown test ", test_name});
      endcase
    end
    test_name = tests;
    run.finish_run();
  end
endmodule
