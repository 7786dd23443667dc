// Clock tree buffer.
module trg_clock_buf (
  input  logic a,
  output logic y
);

  BUFx4_ASAP7_75t_SL u_cell (
    .A (a),
    .Y (y)
  );

endmodule
