`timescale 1ns / 1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 16;   // minimum rst_core_n low time
  localparam int RING_RESET_CYCLES = 4;    // minimum rst_ring_n low time
  localparam int RING_SETTLE_CYCLES = 3;   // ring output known this long after power-up
  localparam int RUN_CYCLES = 600;         // after rst_core_n rises, well past the table clear

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_out;
  logic         par_clk;
  logic         par0_ready;
  logic         par1_ready;
  logic         cap_clk;
  logic         cap_valid;
  logic [63:0]  cap_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  always #0.5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  trg dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .scan_clk       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .par_clk        (par_clk),
    .par0_valid     (1'b0),
    .par0_ready     (par0_ready),
    .par0_desc      (160'd0),
    .par1_valid     (1'b0),
    .par1_ready     (par1_ready),
    .par1_desc      (160'd0),
    .cap_clk        (cap_clk),
    .cap_valid      (cap_valid),
    .cap_ready      (1'b1),
    .cap_data       (cap_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // DIVIDER START STATE
  // The divider flops have no reset, so that the divided clocks keep running through a core reset, and
  // silicon powers them up at 0 or 1. A gate-level simulation cannot bring them out of X: the divider's
  // reset hold has no known edge to start from while rst_core_n is low from time 0, so it
  // is unknown until the controller's forced reset state has passed through it. The check therefore
  // holds the divider's D pins at the state given by +divider=N (h is bit 0, q bit 1) until both hold
  // flops are known, and the divider runs on its own from there, inside the reset. Every other flop
  // starts unknown.
  int divider_state = 0;

  initial begin
    void'($value$plusargs("divider=%d", divider_state));
    force dut.\u_clocks/u_divider/h_reg .D = divider_state[0];
    force dut.\u_clocks/u_divider/q_reg .D = divider_state[1];
    do
      @(negedge clk_core);
    while ($isunknown({dut.\u_clocks/reset_hold_reg .QN, dut.\u_clocks/u_test_sync/g_stage3.stage3_reg .QN}));
    release dut.\u_clocks/u_divider/h_reg .D;
    release dut.\u_clocks/u_divider/q_reg .D;
    $display("divider released at %0.1f ns", $realtime);
  end

  // RESET SEQUENCE
  // Both resets are low from time 0 for their minimum lengths, with test_mode low throughout, as in a
  // chip's power-up. Every control output must be known when rst_core_n rises.
  logic core_check = 1'b0;
  logic ring_check = 1'b0;
  realtime release_time;

  initial begin
    fork
      begin
        repeat (RING_SETTLE_CYCLES) @(negedge clk_ring);
        ring_check = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        release_time = $realtime;
        core_check = 1'b1;
      end
    join
  end

  // First time at which each divided clock is known, for the log
  realtime par_clk_known = 0;
  realtime cap_clk_known = 0;

  always @(negedge clk_core) begin
    if (par_clk_known == 0 && !$isunknown(par_clk))
      par_clk_known = $realtime;
    if (cap_clk_known == 0 && !$isunknown(cap_clk))
      cap_clk_known = $realtime;
  end

  // CONTROL OUTPUTS
  // Sampled on every falling clk_core edge, midway between the rising edges.
  // ring_out_valid comes last, since it waits for the slower ring clock.
  localparam int OUTPUTS = 6;
  string     names [OUTPUTS] = '{"par0_ready", "par1_ready", "cap_valid", "par_clk", "cap_clk", "ring_out_valid"};
  logic      values [OUTPUTS];
  int        unknown [OUTPUTS];
  realtime   first_unknown [OUTPUTS];
  int        samples;
  realtime   ready_time = 0;

  assign values = '{par0_ready, par1_ready, cap_valid, par_clk, cap_clk, ring_out_valid};

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
    end
    samples = 0;
  end

  always @(negedge clk_core) begin
    if (core_check) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ((i < OUTPUTS - 1 || ring_check) && $isunknown(values[i])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown[i]++;
        end
      end
      if (ready_time == 0 && rst_core_n && par0_ready === 1'b1 && par1_ready === 1'b1) begin
        ready_time = $realtime;
      end
    end
  end

  // RESULT
  // Both parser ports ready again shows that the table clear has ended within the run.
  int failed;

  initial begin
    wait (rst_core_n);
    repeat (RUN_CYCLES) @(negedge clk_core);

    failed = 0;
    if (par_clk_known == 0 || cap_clk_known == 0)
      $display("divided clocks never known");
    else
      $display("par_clk known from %0.1f ns, cap_clk from %0.1f ns, rst_core_n released at %0.1f ns", par_clk_known,
               cap_clk_known, release_time);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("%-15s known, %b at the end", names[i], values[i]);
      end else begin
        $display("%-15s unknown in %0d samples, first at %0.1f ns, FAIL", names[i], unknown[i], first_unknown[i]);
        failed++;
      end
    end
    if (ready_time == 0) begin
      $display("parser ports not ready %0d cycles after reset release, FAIL", RUN_CYCLES);
      failed++;
    end else begin
      $display("parser ports ready %0.0f clk_core cycles after reset release", ready_time - release_time);
    end
    $display("four-state: divider state %0d, %0d samples, %0d failed", divider_state, samples, failed);
    if (failed != 0) begin
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
