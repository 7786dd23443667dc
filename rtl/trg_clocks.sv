// Clock divider, generated-clock buffers and test clock muxes.
module trg_clocks (
  input  logic clk_core_in,
  input  logic clk_ring_in,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic divider_hold,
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
  // The reset controller holds it as well for a few cycles of each core reset.
  logic test_hold;
  logic hold;

  trg_sync #(
    .STAGES (3)
  ) u_test_sync (
    .clk (clk_core_in),
    .d   (test_mode),
    .q   (test_hold)
  );

  assign hold = test_hold | divider_hold;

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
