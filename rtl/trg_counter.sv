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
  // select. The low byte wraps at most once in 25 cycles (ten events a cycle at most), so the
  // incremented upper part is prepared in registers from the byte-wise all-ones flags: both are
  // exact again two cycles after any change of the upper part, long before the next wrap.
  localparam int BYTES = 5;

  logic [8:0]           low_sum;
  logic [BYTES-2:0]     byte_ones;         // bytes of the upper part that are all ones
  logic [BYTES*8-1:0]   upper_next;
  logic [BYTES*8-1:0]   upper_plus_one;

  assign low_sum = {1'b0, value[7:0]} + 9'(step);

  for (genvar k = 0; k < BYTES; k++) begin : g_byte
    logic       carry_in;
    logic [7:0] upper_byte;

    if (k == 0) begin : g_first
      assign carry_in = 1'b1;
    end else begin : g_next
      assign carry_in = &byte_ones[k-1:0];
    end

    assign upper_byte = value[8 + 8 * k +: 8];
    assign upper_next[8 * k +: 8] = carry_in ? upper_byte + 8'd1 : upper_byte;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value          <= '0;
      held_high      <= '0;
      byte_ones      <= '0;
      upper_plus_one <= 40'd1;
    end else begin
      value <= {low_sum[8] ? upper_plus_one : value[47:8], low_sum[7:0]};
      for (int k = 0; k < BYTES - 1; k++) begin
        byte_ones[k] <= &value[8 + 8 * k +: 8];
      end
      upper_plus_one <= upper_next;
      if (latch_high) begin
        held_high <= value[47:32];
      end
    end
  end

endmodule
