// Two-input clock mux, sel high picks clk1.
module trg_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic y
);

  logic sel_n;

  INVx2_ASAP7_75t_SL u_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (y)
  );

endmodule
