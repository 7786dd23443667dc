// Descriptor registers L1 to L4 of one lookup pipeline, each stage behind its own clock gate.
module trg_lookup_pipe (
  input  logic         clk,
  input  logic         test_en,
  // L1
  input  logic         l1_load,
  input  logic [159:0] desc,
  output logic [103:0] l1_key,
  input  logic [31:0]  l1_crc,
  // L2
  input  logic         l2_load,
  output logic [31:0]  l2_hash,
  // L3
  input  logic         l3_load,
  input  logic         l3_sweep,      // a load in this cycle is a sweep visit
  input  logic [2:0]   sweep_bank,
  input  logic [7:0]   sweep_set,
  input  logic [29:0]  sweep_time,
  // L4
  input  logic         l4_load,
  output logic         l4_sweep,
  output logic [31:0]  l4_hash,
  output logic [29:0]  l4_time,
  output logic [7:0]   l4_flags,
  output logic [15:0]  l4_length,
  output logic [7:0]   l4_select      // one-hot bank for the read crossbar, zero when empty
);

  logic        l1_clk;
  logic        l2_clk;
  logic        l3_clk;
  logic        l4_clk;
  logic        l3_index_clk;
  logic        l4_index_clk;
  logic [29:0] l1_time;
  logic [7:0]  l1_flags;
  logic [15:0] l1_length;
  logic [29:0] l2_time;
  logic [7:0]  l2_flags;
  logic [15:0] l2_length;
  logic        l3_visit;
  logic [31:0] l3_hash;
  logic [29:0] l3_time;
  logic [7:0]  l3_flags;
  logic [15:0] l3_length;

  // L1
  trg_clock_gate u_l1_gate (
    .clk     (clk),
    .en      (l1_load),
    .test_en (test_en),
    .gclk    (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_key <= desc[103:0];
    l1_flags <= desc[111:104];
    l1_length <= desc[127:112];
    l1_time <= desc[157:128];
  end

  // L2
  trg_clock_gate u_l2_gate (
    .clk     (clk),
    .en      (l2_load),
    .test_en (test_en),
    .gclk    (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_hash <= l1_crc;
    l2_time <= l1_time;
    l2_flags <= l1_flags;
    l2_length <= l1_length;
  end

  // L3
  // A sweep visit carries its pair in the bank and set bits of the hash, and the current time. Tag, flags
  // and length are zero, so a visit never depends on a descriptor held in L2 of the same pipeline.
  trg_clock_gate u_l3_gate (
    .clk     (clk),
    .en      (l3_load),
    .test_en (test_en),
    .gclk    (l3_clk)
  );

  // The bank and set bits sit by the update stage's forwarding compare, far from the rest of their
  // stage, so they take a gate of their own that is placed beside them and keeps their clock branch short.
  trg_clock_gate u_l3_index_gate (
    .clk     (clk),
    .en      (l3_load),
    .test_en (test_en),
    .gclk    (l3_index_clk)
  );

  always_ff @(posedge l3_index_clk) begin
    l3_hash[10:0] <= l3_sweep ? {sweep_set, sweep_bank} : l2_hash[10:0];
  end

  always_ff @(posedge l3_clk) begin
    l3_visit <= l3_sweep;
    l3_hash[31:11] <= l3_sweep ? 21'd0 : l2_hash[31:11];
    l3_time <= l3_sweep ? sweep_time : l2_time;
    l3_flags <= l3_sweep ? 8'd0 : l2_flags;
    l3_length <= l3_sweep ? 16'd0 : l2_length;
  end

  // L4
  trg_clock_gate u_l4_gate (
    .clk     (clk),
    .en      (l4_load),
    .test_en (test_en),
    .gclk    (l4_clk)
  );

  trg_clock_gate u_l4_index_gate (
    .clk     (clk),
    .en      (l4_load),
    .test_en (test_en),
    .gclk    (l4_index_clk)
  );

  always_ff @(posedge l4_index_clk) begin
    l4_hash[10:0] <= l3_hash[10:0];
  end

  always_ff @(posedge l4_clk) begin
    l4_sweep <= l3_visit;
    l4_hash[31:11] <= l3_hash[31:11];
    l4_time <= l3_time;
    l4_flags <= l3_flags;
    l4_length <= l3_length;
  end

  // The bank select is cleared while L4 is empty, so that the read crossbar stays quiet between reads.
  always_ff @(posedge clk) begin
    l4_select <= {8{l4_load}} & (8'd1 << l3_hash[2:0]);
  end

endmodule
