`timescale 1ns / 1ps

module divider_demo_tb;

  localparam int CORE_RESET_CYCLES = 20;   // above the 16-cycle minimum low time
  localparam int SHIFT_CYCLES = 2;
  localparam int POINTS = 16;
  localparam int CLOCKS = 4;

  // PORTS
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_fill = 1'b0;
  logic rst_core_n = 1'b0;
  logic par_clk;
  logic cap_clk;
  logic clk_half;
  logic clk_qtr;

  always #0.5 clk_core = ~clk_core;

  trg_clock_cone dut (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_fill  (scan_fill),
    .rst_core_n (rst_core_n),
    .par_clk    (par_clk),
    .cap_clk    (cap_clk),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr)
  );

  // TOLERANCE
  // Each clock's edges must follow a clk_core rising edge at the pin by its insertion delay, between
  // low and high (ps), which the script derives from the SDF. The RTL has no delays.
  string names [CLOCKS] = '{"par_clk", "cap_clk", "clk_half", "clk_qtr"};
  int    high_cycles [CLOCKS] = '{1, 2, 1, 2};
  int    window_low [CLOCKS];
  int    window_high [CLOCKS];
  int    margin = 0;

  // STIMULUS POINTS
  // ps after a clk_core rising edge at the pin: four spread over the cycle, and the setup windows
  // that the script found.
  int points [$];
  string sdf_file = "";

  initial begin
    int value;
    for (int i = 0; i < CLOCKS; i++) begin
      value = 0;
      void'($value$plusargs({names[i], "_low=%d"}, value));
      window_low[i] = value;
      value = 0;
      void'($value$plusargs({names[i], "_high=%d"}, value));
      window_high[i] = value;
    end
    void'($value$plusargs("margin=%d", margin));
    points = '{0, 250, 500, 750};
    for (int i = 0; i < POINTS; i++) begin
      if ($value$plusargs($sformatf("point%0d=%%d", i), value))
        points.push_back(value);
    end
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
  end

  // EDGE MONITOR
  bit      checking = 1'b0;
  int      failures = 0;
  int      edges [CLOCKS];
  int      pauses [CLOCKS];
  real     offset_min [CLOCKS];
  real     offset_max [CLOCKS];
  int      last_rise [CLOCKS];
  int      last_fall [CLOCKS];
  int      cap_rise_index = 0;
  string   trial = "power-up";

  initial begin
    for (int i = 0; i < CLOCKS; i++) begin
      edges[i] = 0;
      pauses[i] = 0;
      offset_min[i] = 1.0e9;
      offset_max[i] = -1.0e9;
      last_rise[i] = -1000;
      last_fall[i] = -1000;
    end
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("divider demo: FAIL at %0.3f ns (%s): %s", $realtime, trial, text);
  endfunction

  // Clock edge index and offset: clk_core rises at k + 0.5 ns
  function automatic void clock_edge(int clock, logic value);
    real at;
    real offset;
    int  index;
    if (!checking)
      return;
    at = $realtime;
    if ($isunknown(value)) begin
      fail($sformatf("%s is unknown", names[clock]));
      return;
    end
    index = $rtoi(at - 0.5 - (window_low[clock] - margin) / 1000.0 + 1.0) - 1;
    offset = (at - 0.5 - index) * 1000.0;
    edges[clock]++;
    if (offset < offset_min[clock])
      offset_min[clock] = offset;
    if (offset > offset_max[clock])
      offset_max[clock] = offset;
    if (offset < window_low[clock] - margin || offset > window_high[clock] + margin) begin
      fail($sformatf("%s %s edge %0.1f ps after the clk_core edge, outside %0d to %0d ps", names[clock],
                     value ? "rising" : "falling", offset, window_low[clock] - margin, window_high[clock] + margin));
      return;
    end
    if (value) begin
      if (last_fall[clock] > last_rise[clock]) begin
        if (index - last_fall[clock] < high_cycles[clock])
          fail($sformatf("%s low for %0d cycles", names[clock], index - last_fall[clock]));
        else if (index - last_fall[clock] > high_cycles[clock])
          pauses[clock]++;
      end
      last_rise[clock] = index;
      if (clock == 1)
        cap_rise_index = index;
    end else begin
      if (last_rise[clock] > last_fall[clock] && index - last_rise[clock] != high_cycles[clock])
        fail($sformatf("%s high for %0d cycles", names[clock], index - last_rise[clock]));
      last_fall[clock] = index;
    end
  endfunction

  // The muxed clocks carry scan_clk in test mode, so they are judged only while test_mode is low
  always @(par_clk) clock_edge(0, par_clk);
  always @(cap_clk) clock_edge(1, cap_clk);
  always @(clk_half) if (test_mode === 1'b0) clock_edge(2, clk_half);
  always @(clk_qtr) if (test_mode === 1'b0) clock_edge(3, clk_qtr);

  always @(posedge test_mode) begin
    last_rise[2] = -1000;
    last_fall[2] = -1000;
    last_rise[3] = -1000;
    last_fall[3] = -1000;
  end

  // A rising edge of clk_qtr is a rising edge of clk_half, at the ports and after the muxes
  always @(posedge clk_core) begin
    int index;
    index = $rtoi($realtime);
    #0.9;
    if (checking) begin
      if (last_rise[1] == index && last_rise[0] != index)
        fail("cap_clk rises without par_clk");
      if (test_mode === 1'b0 && last_rise[3] == index && last_rise[2] != index)
        fail("clk_qtr rises without clk_half");
    end
  end

  // STIMULUS
  // Cycle position within a clk_qtr period, counted from the last cap_clk rising edge. The clk_core
  // rising edge at k + 0.5 ns has index k.
  task automatic wait_position(int position, int point);
    @(posedge clk_core);
    while ((($rtoi($realtime) - cap_rise_index) % 4 + 4) % 4 != position)
      @(posedge clk_core);
    #(point / 1000.0);
  endtask

  task automatic leave_shift(int position, int point);
    trial = $sformatf("test_mode falls at cycle %0d, %0d ps", position, point);
    @(posedge clk_core);
    #0.37 test_mode = 1'b1;
    repeat (6) @(posedge clk_core);
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      scan_fill = $urandom;
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    scan_en = 1'b0;
    #3;
    wait_position(position, point);
    test_mode = 1'b0;
    repeat (16) @(posedge clk_core);
  endtask

  task automatic leave_reset(int position, int point);
    trial = $sformatf("rst_core_n falls and rises at cycle %0d, %0d ps", position, point);
    wait_position(position, point);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    wait_position(position, point);
    rst_core_n = 1'b1;
    repeat (24) @(posedge clk_core);
  endtask

  // TRIALS
  int trials = 0;

  // POWER-UP
  // The divider flops have no reset and start unknown in a four-state simulation of the netlist. Once
  // the core reset has made the reset hold known, a spell of test mode clears them through the test
  // hold, since the test-mode synchronizer becomes known within three edges of test_mode rising.
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    test_mode = 1'b1;
    repeat (8) @(negedge clk_core);
    test_mode = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_core);
    checking = 1'b1;
    foreach (points[p]) begin
      for (int position = 0; position < 4; position++) begin
        leave_shift(position, points[p]);
        leave_reset(position, points[p]);
        trials++;
      end
    end
    checking = 1'b0;

    $display("divider demo: %0d points (%0d ps ... %0d ps), %0d test-mode exits and %0d core resets", points.size(),
             points[0], points[points.size() - 1], trials, trials);
    for (int i = 0; i < CLOCKS; i++)
      $display("divider demo: %-8s %5d edges, offset %6.1f to %6.1f ps (window %0d to %0d ps), %0d low phases stretched",
               names[i], edges[i], offset_min[i], offset_max[i], window_low[i] - margin, window_high[i] + margin,
               pauses[i]);
    for (int i = 0; i < CLOCKS; i++)
      if (edges[i] == 0)
        fail($sformatf("%s never toggled", names[i]));
    if (failures == 0)
      $display("divider demo: PASS");
    else
      $display("divider demo: FAIL, %0d failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    fail("watchdog");
    $display("divider demo: FAIL, watchdog");
    $finish;
  end

endmodule
