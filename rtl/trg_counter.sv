// Event counter of 48 bits with a holding register for its high word.
module trg_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  step,
  input  logic        latch_high,
  output logic [47:0] value,
  output logic [15:0] held_high
);

  // CARRY SELECT
  // Events arrive late from the pipeline grant logic, so they only drive the low adder and the
  // select. The upper increment is computed from the register alone.
  logic [8:0]  low_sum;
  logic [39:0] upper_step;

  assign low_sum = {1'b0, value[7:0]} + 9'(step);
  assign upper_step = value[47:8] + 40'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      value     <= '0;
      held_high <= '0;
    end else begin
      value <= {low_sum[8] ? upper_step : value[47:8], low_sum[7:0]};
      if (latch_high) begin
        held_high <= value[47:32];
      end
    end
  end

endmodule
