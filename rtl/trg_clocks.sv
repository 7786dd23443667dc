// Clock divider, generated-clock buffers and test clock muxes.
module trg_clocks (
  input  logic clk_core_in,
  input  logic clk_ring_in,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_core,
  output logic clk_core,
  output logic clk_half,
  output logic clk_qtr,
  output logic clk_ring,
  output logic par_clk,
  output logic cap_clk,
  output logic div_half,
  output logic div_qtr
);

  // DIVIDER
  // The divider starts three raw clk_core edges after test_mode falls, so the
  // muxes below have settled on the divided clocks while these are still low.
  logic test_hold;
  logic hold;

  trg_sync #(
    .STAGES (3)
  ) u_test_sync (
    .clk (clk_core_in),
    .d   (test_mode),
    .q   (test_hold)
  );

  // RESET HOLD
  // Held for four cycles from the cycle after rst_core rises, once the ports have been seen blocked, so
  // that the divider restarts from zero at a known cycle of every core reset. Every hold lasts the full
  // four cycles, because a hold of one or two cycles would let q rise again after a single low cycle.
  // These flops run on the raw clock and stay off the scan chains like the divider, so that neither
  // shifting nor the scan clock can reach the divider when test mode is entered or left.
  logic       rst_core_last;
  logic       reset_start;
  logic [2:0] hold_line;
  logic       reset_hold;

  assign reset_start = rst_core & ~rst_core_last;

  always_ff @(posedge clk_core_in) begin
    rst_core_last <= rst_core;
    hold_line     <= {hold_line[1:0], reset_start};
    reset_hold    <= reset_start | (|hold_line);
  end

  assign hold = test_hold | reset_hold;

  trg_clock_divider u_divider (
    .clk  (clk_core_in),
    .hold (hold),
    .half (div_half),
    .qtr  (div_qtr)
  );

  // GENERATED CLOCK ROOTS
  logic half_root;
  logic qtr_root;

  trg_clock_buf u_half_buf (
    .a (div_half),
    .y (half_root)
  );

  trg_clock_buf u_qtr_buf (
    .a (div_qtr),
    .y (qtr_root)
  );

  // FORWARDED CLOCKS
  trg_clock_buf u_par_buf (
    .a (half_root),
    .y (par_clk)
  );

  trg_clock_buf u_cap_buf (
    .a (qtr_root),
    .y (cap_clk)
  );

  // TEST MUXES
  trg_clock_mux u_core_mux (
    .clk0 (clk_core_in),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .y    (clk_core)
  );

  trg_clock_mux u_half_mux (
    .clk0 (half_root),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .y    (clk_half)
  );

  trg_clock_mux u_qtr_mux (
    .clk0 (qtr_root),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .y    (clk_qtr)
  );

  trg_clock_mux u_ring_mux (
    .clk0 (clk_ring_in),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .y    (clk_ring)
  );

endmodule
