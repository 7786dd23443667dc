// Divide-by-two and divide-by-four clocks from clk_core.
module trg_clock_divider (
  input  logic clk,
  input  logic hold,
  output logic half,
  output logic qtr
);

  logic h;
  logic q;

  // No reset, so the divider keeps running through a core reset. From any state q rises only on an
  // edge where h rises as well.
  // The hold lets q finish a high phase instead of cutting it, and only stretches low phases. Both
  // flops are at zero within two held edges from any state, unknown included.
  always_ff @(posedge clk) begin
    if (hold) begin
      h <= 1'b0;
      q <= q & h;
    end else begin
      h <= ~h;
      q <= q ^ ~h;
    end
  end

  assign half = h;
  assign qtr  = q;

endmodule
