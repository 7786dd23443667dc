// Reflected CRC-32C of a byte string, byte 0 first and each byte LSB first.
module trg_crc32c #(
  parameter int BYTES = 13
) (
  input  logic [8*BYTES-1:0] data,
  output logic [31:0]        crc
);

  localparam int BITS = 8 * BYTES;
  localparam logic [31:0] POLY = 32'h82F63B78;

  // BIT-SERIAL REFERENCE
  function automatic logic [31:0] serial(input logic [31:0] seed, input logic [BITS-1:0] bits);
    logic [31:0] state;
    logic        feedback;
    state = seed;
    for (int k = 0; k < BITS; k++) begin
      feedback = state[0] ^ bits[k];
      state = state >> 1;
      if (feedback) begin
        state = state ^ POLY;
      end
    end
    return state;
  endfunction

  // XOR TAPS
  // The CRC is affine in the data, so output bit i is the parity of the data bits under its taps
  // (TAPS[i*BITS +: BITS]) plus a constant. One reduction per bit maps to a balanced tree of about seven
  // XOR levels.
  function automatic logic [32*BITS-1:0] build_taps();
    logic [32*BITS-1:0] taps;
    logic [31:0]        column;
    for (int j = 0; j < BITS; j++) begin
      column = serial(32'd0, {{(BITS - 1){1'b0}}, 1'b1} << j);
      for (int i = 0; i < 32; i++) begin
        taps[i*BITS+j] = column[i];
      end
    end
    return taps;
  endfunction

  localparam logic [32*BITS-1:0] TAPS = build_taps();
  localparam logic [31:0] OFFSET = ~serial(32'hFFFFFFFF, '0);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc[i] = ^(data & TAPS[i*BITS +: BITS]) ^ OFFSET[i];
    end
  end

endmodule
