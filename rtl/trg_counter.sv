// Event counter of 48 bits with a holding register for its high word and a restart for interval reads.
module trg_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  step,
  input  logic        latch_high,
  input  logic        restart,
  output logic [47:0] value,
  output logic [15:0] held_high
);

  // CARRY SELECT
  // Events arrive late from the pipeline grant logic, so they only drive the low adder and the
  // select. The low byte wraps at most once in 25 cycles (ten events a cycle at most), so the
  // incremented upper part is prepared in registers from the byte-wise all-ones flags: both are
  // exact again two cycles after any change of the upper part, long before the next wrap.
  //
  // RESTART
  // A restart (a clearing low-word read) makes the next value equal to this cycle's step. It gates the
  // counter's own operands, never the events: the low adder adds the step to zero, so its carry is 0 and
  // the select takes the upper part, which the restart forces to zero. The step's path through the low
  // adder and the select keeps its depth. A restart is a change of the upper part like a wrap: the low
  // byte then holds at most 10 and cannot wrap for another 25 cycles, while the all-ones flags and the
  // incremented upper part are exact again after two.
  localparam int BYTES = 5;

  logic [8:0]           low_sum;
  logic [BYTES-2:0]     byte_ones;         // bytes of the upper part that are all ones
  logic [BYTES*8-1:0]   upper_next;
  logic [BYTES*8-1:0]   upper_plus_one;

  logic [7:0]           low_operand;
  logic [BYTES*8-1:0]   upper_kept;

  assign low_operand = restart ? 8'd0 : value[7:0];
  assign upper_kept = restart ? '0 : value[47:8];
  assign low_sum = {1'b0, low_operand} + 9'(step);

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
      value <= {low_sum[8] ? upper_plus_one : upper_kept, low_sum[7:0]};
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
