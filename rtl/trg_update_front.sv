// L4 of one lookup pipeline: forwarding choice, producer compare and stage match into the L5 registers.
module trg_update_front (
  input  logic          clk,
  input  logic          rst,
  // L4
  input  logic          l4_valid,
  input  logic          l4_sweep,
  input  logic [2:0]    l4_bank,
  input  logic [7:0]    l4_set,
  input  logic [20:0]   l4_tag,
  input  logic [31:0]   l4_hash,
  input  logic [29:0]   l4_stamp,
  input  logic [7:0]    l4_flags,
  input  logic [15:0]   l4_length,
  input  logic [127:0]  l4_rdata,
  input  logic [1535:0] stage_words,
  // updates not yet in the bank, newest first: L7, one and two cycles older, each {pipe1, pipe0}
  input  logic [5:0]    record_valid,
  input  logic [17:0]   record_bank,
  input  logic [47:0]   record_set,
  input  logic [767:0]  record_data,
  // L6 and L5 of both pipelines, {pipe1, pipe0}
  input  logic [1:0]    both_l6_valid,
  input  logic [5:0]    both_l6_bank,
  input  logic [15:0]   both_l6_set,
  input  logic [1:0]    both_l5_valid,
  input  logic [5:0]    both_l5_bank,
  input  logic [15:0]   both_l5_set,
  input  logic [41:0]   both_l5_tag,
  input  logic [59:0]   both_l5_stamp,
  // L5 registers
  output logic          l5_valid,
  output logic          l5_sweep,
  output logic [2:0]    l5_bank,
  output logic [7:0]    l5_set,
  output logic [20:0]   l5_tag,
  output logic [31:0]   l5_hash,
  output logic [29:0]   l5_stamp,
  output logic [31:0]   l5_match,
  output logic [127:0]  l5_data,
  output logic [1:0]    l5_newest,          // the L7 register of that pipeline holds the newest value at L5
  output logic          l5_unforwarded,     // neither does, the value read or found in the history stands
  output logic [1:0]    l6_reader,          // this L4 takes the update of that pipeline's L6 at its L5
  output logic [1:0]    l5_producer,        // that pipeline's L6 updates the same set while this one is in L5
  output logic          l5_producer_hit,    // producer's tag equals this tag
  output logic [15:0]   l5_producer_age,    // this time against the producer's time
  output logic          l5_producer_zero
);

  logic [5:0]   record_hit;
  logic [5:0]   record_pick;
  logic [127:0] record_value;
  logic [1:0]   l6_same_set;
  logic [1:0]   l5_same_set;
  logic [1:0]   producer_tag_equal;
  logic [31:0]  producer_age;
  logic [1:0]   producer_zero;
  logic [31:0]  match;

  // FORWARDING FROM THE HISTORY
  for (genvar i = 0; i < 6; i++) begin : g_record
    assign record_hit[i] = record_valid[i] && record_bank[i*3 +: 3] == l4_bank && record_set[i*8 +: 8] == l4_set;
  end

  // The two pipelines of one age never hold the same bank, so each age gives at most one record.
  assign record_pick[1:0] = record_hit[1:0];
  assign record_pick[3:2] = record_hit[3:2] & {2{~|record_hit[1:0]}};
  assign record_pick[5:4] = record_hit[5:4] & {2{~|record_hit[3:0]}};

  always_comb begin
    record_value = 128'd0;
    for (int i = 0; i < 6; i++) begin
      record_value = record_value | ({128{record_pick[i]}} & record_data[i*128 +: 128]);
    end
  end

  // UPDATES STILL IN FLIGHT
  for (genvar p = 0; p < 2; p++) begin : g_flight
    assign l6_same_set[p] = both_l6_valid[p] && both_l6_bank[p*3 +: 3] == l4_bank && both_l6_set[p*8 +: 8] == l4_set;
    assign l5_same_set[p] = both_l5_valid[p] && both_l5_bank[p*3 +: 3] == l4_bank && both_l5_set[p*8 +: 8] == l4_set;
  end

  assign l6_reader = l6_same_set;

  // PRODUCER TAG AND TIME
  // Both L5 registers are compared, and the producer is chosen afterwards to keep the bank compare
  // out of the subtractor's path.
  for (genvar p = 0; p < 2; p++) begin : g_producer
    assign producer_tag_equal[p] = both_l5_tag[p*21 +: 21] == l4_tag;

    trg_update_age u_age (
      .now    (l4_stamp[29:14]),
      .stored (both_l5_stamp[p*30+14 +: 16]),
      .age    (producer_age[p*16 +: 16]),
      .zero   (producer_zero[p])
    );
  end

  // STAGE MATCH
  trg_stage_match u_match (
    .flags       (l4_flags),
    .length      (l4_length),
    .stage_words (stage_words),
    .match       (match)
  );

  // L5 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      l5_valid <= 1'b0;
    end else begin
      l5_valid <= l4_valid;
    end
  end

  always_ff @(posedge clk) begin
    l5_sweep <= l4_sweep;
    l5_bank <= l4_bank;
    l5_set <= l4_set;
    l5_tag <= l4_tag;
    l5_hash <= l4_hash;
    l5_stamp <= l4_stamp;
    l5_match <= match;
    l5_data <= |record_hit ? record_value : l4_rdata;
    l5_newest <= l6_same_set;
    l5_unforwarded <= ~|l6_same_set;
    l5_producer <= l5_same_set;
    l5_producer_hit <= l5_same_set[1] ? producer_tag_equal[1] : producer_tag_equal[0];
    l5_producer_age <= l5_same_set[1] ? producer_age[31:16] : producer_age[15:0];
    l5_producer_zero <= l5_same_set[1] ? producer_zero[1] : producer_zero[0];
  end

endmodule
