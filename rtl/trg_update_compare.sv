// Modular time difference against a threshold, in one carry tree instead of a subtractor and a comparator.
module trg_update_compare (
  input  logic [15:0] now,
  input  logic [15:0] stored,
  input  logic [15:0] threshold,
  output logic        above          // (now - stored) mod 2^16 > threshold
);

  logic [15:0] partial;
  logic [15:0] carries;
  logic [17:0] total;
  logic [16:0] forward;
  logic        ahead;                // now >= stored, the difference did not wrap

  // now + ~stored + ~threshold + 1 in carry-save form
  assign partial = now ^ ~stored ^ ~threshold;
  assign carries = (now & ~stored) | (now & ~threshold) | (~stored & ~threshold);
  assign total = {2'b00, partial} + {1'b0, carries, 1'b1};

  // Without a wrap the sum reaches 2^17 when the difference is above the threshold, after a wrap it reaches 2^16.
  assign forward = {1'b0, now} + {1'b0, ~stored} + 17'd1;
  assign ahead = forward[16];
  assign above = ahead ? total[17] : total[16];

endmodule
