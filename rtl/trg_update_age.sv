// Modular age of a stored time unit, with ages just below zero read as zero.
module trg_update_age (
  input  logic [15:0] now,
  input  logic [15:0] stored,
  output logic [15:0] age,
  output logic        zero
);

  logic [15:0] difference;
  logic        behind;      // 65532 to 65535, within R = 4 units below zero

  assign difference = now - stored;
  assign behind = &difference[15:2];
  assign age = behind ? 16'd0 : difference;
  assign zero = behind | (difference == 16'd0);

endmodule
