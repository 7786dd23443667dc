// Clock and reset units of trg, wired as in the top level, for the divider demonstration.
module trg_clock_cone (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_fill,
  input  logic rst_core_n,
  output logic par_clk,
  output logic cap_clk,
  output logic clk_half,
  output logic clk_qtr
);

  logic core_clk;
  logic div_half;
  logic div_qtr;
  logic rst_core;

  trg_clocks u_clocks (
    .clk_core_in (clk_core),
    .clk_ring_in (1'b0),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .rst_core    (rst_core),
    .clk_core    (core_clk),
    .clk_half    (clk_half),
    .clk_qtr     (clk_qtr),
    .clk_ring    (),
    .par_clk     (par_clk),
    .cap_clk     (cap_clk),
    .div_half    (div_half),
    .div_qtr     (div_qtr)
  );

  // The table clear is not modelled, so the sequencer leaves CLEAR at once. The divider
  // hold starts when rst_core rises and does not depend on it.
  trg_reset_ctrl u_reset_ctrl (
    .clk_core   (core_clk),
    .rst_core_n (rst_core_n),
    .clearing   (1'b0),
    .div_half   (div_half),
    .div_qtr    (div_qtr),
    .rst_core   (rst_core),
    .rst_half   (),
    .rst_qtr    (),
    .port_block (),
    .core_ready ()
  );

endmodule
