// L5 of one lookup pipeline: newest set value and the flags that L6 selects by its producer's outcome.
module trg_update_flags (
  input  logic          clk,
  input  logic          rst,
  // L5 registers
  input  logic          l5_valid,
  input  logic          l5_sweep,
  input  logic [2:0]    l5_bank,
  input  logic [7:0]    l5_set,
  input  logic [20:0]   l5_tag,
  input  logic [31:0]   l5_hash,
  input  logic [29:0]   l5_stamp,
  input  logic [31:0]   l5_match,
  input  logic [127:0]  l5_data,
  input  logic [1:0]    l5_newest,
  input  logic          l5_unforwarded,
  input  logic [1:0]    l5_producer,
  input  logic          l5_producer_hit,
  input  logic [15:0]   l5_producer_age,
  input  logic          l5_producer_zero,
  input  logic [255:0]  both_l7_data,
  input  logic [7:0]    both_start_pick,         // program that each L6 starts if it starts one, one-hot
  input  logic [19:0]   prior_fields,            // program and stage fields that the L7 registers keep for this L5
  // configuration
  input  logic [1535:0] stage_words,
  input  logic [11:0]   prog_last,
  input  logic [15:0]   aging_limit,
  // L6 registers
  output logic          l6_valid,
  output logic          l6_sweep,
  output logic [2:0]    l6_bank,
  output logic [7:0]    l6_set,
  output logic [20:0]   l6_tag,
  output logic [31:0]   l6_hash,
  output logic [29:0]   l6_stamp,
  output logic [127:0]  l6_data,
  output logic [1:0]    l6_bypass,
  output logic          l6_unbypassed,           // no producer, the set value of L5 stands
  // per program
  output logic [3:0]    l6_start_match,          // stage 0 matches
  output logic [3:0]    l6_last_zero,
  // for a producer that starts its program on a way
  output logic          l6_first_match,          // stage 1 of that program matches
  output logic          l6_first_last,           // stage 1 is its last stage
  output logic          l6_first_expired_new,    // producer's time against the window of stage 1
  // per way, against the set value of L5
  output logic [1:0]    l6_way_hit,
  output logic [1:0]    l6_seen_over,            // last seen past the aging limit
  output logic [1:0]    l6_seen_keep,            // last seen stays (age zero)
  output logic [1:0]    l6_stage_time_keep,
  output logic [1:0]    l6_active,
  output logic [1:0]    l6_expired,
  output logic [1:0]    l6_stage_match,
  output logic [1:0]    l6_stage_last,
  // per way, for a producer that advances the way
  output logic [1:0]    l6_next_expired_new,
  output logic [1:0]    l6_next_expired_kept,
  output logic [1:0]    l6_next_match,
  output logic [1:0]    l6_next_last,
  // per way, for a producer that starts its program on the way and keeps the stage time
  output logic [1:0]    l6_first_expired_kept,
  // way 1 older than way 0: as read, with the producer's time in way 0, in way 1
  output logic [2:0]    l6_older,
  output logic          l6_producer_hit,
  output logic          l6_producer_over,
  output logic          l6_producer_zero
);

  localparam logic [15:0] SWEEP_LIMIT = 16'd32771;    // half the span plus R
  localparam logic [15:0] BEHIND = 16'd65531;         // ages from 65532 up count as zero

  logic [127:0]      value;
  logic [9:0]        fields;
  logic [15:0]       unit;
  logic [15:0]       limit;
  logic [15:0]       producer_age_less;
  logic [31:0][14:0] window;
  logic [3:0][2:0]   last;
  logic [3:0]        producer_pick;
  logic [14:0]       first_window;
  logic [15:0]       first_threshold;
  logic [3:0]        last_zero;
  logic [3:0]        last_one;
  logic [1:0][15:0]  last_seen;
  logic [1:0]        seen_behind;
  logic [1:0]        seen_ahead;
  logic [1:0]        way_hit;
  logic [1:0]        seen_over;
  logic [1:0]        seen_keep;
  logic [1:0]        stage_time_keep;
  logic [1:0]        active;
  logic [1:0]        expired;
  logic [1:0]        stage_match;
  logic [1:0]        stage_last;
  logic [1:0]        next_expired_new;
  logic [1:0]        next_expired_kept;
  logic [1:0]        next_match;
  logic [1:0]        next_last;
  logic [1:0]        first_expired_kept;
  logic              older_stored;
  logic              older_as_read;
  logic              older_producer0;
  logic              older_producer1;

  // NEWEST SET VALUE
  always_comb begin
    if (l5_newest[0]) begin
      value = both_l7_data[127:0];
    end else if (l5_newest[1]) begin
      value = both_l7_data[255:128];
    end else begin
      value = l5_data;
    end
  end

  // The program and stage fields steer the window and match selects, so they come from the copies
  // that the L7 registers keep for this pipeline and not through the select of the whole value.
  assign fields = prior_fields[9:0]
                | prior_fields[19:10]
                | ({10{l5_unforwarded}} & {l5_data[104:100], l5_data[40:36]});

  assign unit = l5_stamp[29:14];

  // THRESHOLDS
  // The sweep has one limit for stage windows and last seen alike.
  assign limit = l5_sweep ? SWEEP_LIMIT : {1'b0, aging_limit[14:0]};
  assign last = prog_last;

  for (genvar i = 0; i < 32; i++) begin : g_window
    assign window[i] = stage_words[i*48+32 +: 15];
  end

  for (genvar q = 0; q < 4; q++) begin : g_program
    assign last_zero[q] = last[q] == 3'd0;
    assign last_one[q] = last[q] == 3'd1;
  end

  // PRODUCER'S START
  // The producer's L6 picks its program from registers early in the cycle, so only stage 1 of
  // that program needs testing here.
  assign producer_pick = l5_producer[1] ? both_start_pick[7:4] : both_start_pick[3:0];

  always_comb begin
    first_window = 15'd0;
    for (int q = 0; q < 4; q++) begin
      first_window = first_window | ({15{producer_pick[q]}} & window[q*8+1]);
    end
  end

  assign first_threshold = l5_sweep ? SWEEP_LIMIT : {1'b0, first_window};

  // PER WAY
  // Every age test on the set value is one trg_update_compare, so no subtractor sits between the
  // forwarding mux and the register.
  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [63:0] way;
    logic [1:0]  way_program;
    logic [2:0]  stage;
    logic [2:0]  stage_after;
    logic [15:0] stage_time;
    logic        stage_time_behind;
    logic        seen_limit;
    logic        stage_time_window;
    logic        stage_time_next;
    logic        stage_time_first;
    logic [15:0] threshold;
    logic [15:0] next_threshold;

    assign way = value[w*64 +: 64];
    assign way_program = fields[w*5+3 +: 2];
    assign stage = fields[w*5 +: 3];
    assign stage_after = stage + 3'd1;
    assign stage_time = way[35:20];
    assign last_seen[w] = way[19:4];

    assign threshold = l5_sweep ? SWEEP_LIMIT : {1'b0, window[{way_program, stage}]};
    assign next_threshold = l5_sweep ? SWEEP_LIMIT : {1'b0, window[{way_program, stage_after}]};

    // last seen
    trg_update_compare u_seen_behind (
      .now       (unit),
      .stored    (last_seen[w]),
      .threshold (BEHIND),
      .above     (seen_behind[w])
    );

    trg_update_compare u_seen_limit (
      .now       (unit),
      .stored    (last_seen[w]),
      .threshold (limit),
      .above     (seen_limit)
    );

    assign seen_ahead[w] = unit >= last_seen[w];
    assign seen_over[w] = seen_limit & ~seen_behind[w];
    assign seen_keep[w] = seen_behind[w] | (unit == last_seen[w]);

    // stage time
    trg_update_compare u_stage_time_behind (
      .now       (unit),
      .stored    (stage_time),
      .threshold (BEHIND),
      .above     (stage_time_behind)
    );

    trg_update_compare u_stage_time_window (
      .now       (unit),
      .stored    (stage_time),
      .threshold (threshold),
      .above     (stage_time_window)
    );

    trg_update_compare u_stage_time_next (
      .now       (unit),
      .stored    (stage_time),
      .threshold (next_threshold),
      .above     (stage_time_next)
    );

    trg_update_compare u_stage_time_first (
      .now       (unit),
      .stored    (stage_time),
      .threshold (first_threshold),
      .above     (stage_time_first)
    );

    assign stage_time_keep[w] = stage_time_behind | (unit == stage_time);

    // current stage
    assign way_hit[w] = way[63] && way[61:41] == l5_tag;
    assign active[w] = stage != 3'd0;
    assign expired[w] = stage_time_window & ~stage_time_behind;
    assign stage_match[w] = l5_match[{way_program, stage}];
    assign stage_last[w] = stage == last[way_program];

    // next stage
    assign next_expired_new[w] = l5_producer_age > next_threshold;
    assign next_expired_kept[w] = stage_time_next & ~stage_time_behind;
    assign next_match[w] = l5_match[{way_program, stage_after}];
    assign next_last[w] = stage_after == last[way_program];
    assign first_expired_kept[w] = stage_time_first & ~stage_time_behind;
  end

  // OLDER WAY
  // Way 1 is older when its age is larger, ages just below zero counting as zero. The producer's
  // age stands for the way that it writes. With the producer in way 1 the test reads "age 0 is not
  // above the producer's age less one", which is wrong only for a producer's age of zero, and then
  // way 1 is not aged and the older way is never consulted.
  assign producer_age_less = l5_producer_age - 16'd1;

  trg_update_compare u_older_producer0 (
    .now       (unit),
    .stored    (last_seen[1]),
    .threshold (l5_producer_age),
    .above     (older_producer0)
  );

  trg_update_compare u_older_producer1 (
    .now       (unit),
    .stored    (last_seen[0]),
    .threshold (producer_age_less),
    .above     (older_producer1)
  );

  // Both ages nonzero: compare the stored times, minding a wrap of either difference.
  assign older_stored = (seen_ahead[0] == seen_ahead[1]) ? last_seen[0] > last_seen[1] : seen_ahead[0];
  assign older_as_read = ~seen_keep[1] & (seen_keep[0] | older_stored);

  // L6 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      l6_valid <= 1'b0;
    end else begin
      l6_valid <= l5_valid;
    end
  end

  always_ff @(posedge clk) begin
    l6_sweep <= l5_sweep;
    l6_bank <= l5_bank;
    l6_set <= l5_set;
    l6_tag <= l5_tag;
    l6_hash <= l5_hash;
    l6_stamp <= l5_stamp;
    l6_data <= value;
    l6_bypass <= l5_producer;
    l6_unbypassed <= ~|l5_producer;
    l6_start_match <= {l5_match[24], l5_match[16], l5_match[8], l5_match[0]};
    l6_last_zero <= last_zero;
    l6_first_match <= |(producer_pick & {l5_match[25], l5_match[17], l5_match[9], l5_match[1]});
    l6_first_last <= |(producer_pick & last_one);
    l6_first_expired_new <= l5_producer_age > first_threshold;
    l6_way_hit <= way_hit;
    l6_seen_over <= seen_over;
    l6_seen_keep <= seen_keep;
    l6_stage_time_keep <= stage_time_keep;
    l6_active <= active;
    l6_expired <= expired;
    l6_stage_match <= stage_match;
    l6_stage_last <= stage_last;
    l6_next_expired_new <= next_expired_new;
    l6_next_expired_kept <= next_expired_kept;
    l6_next_match <= next_match;
    l6_next_last <= next_last;
    l6_first_expired_kept <= first_expired_kept;
    l6_older[0] <= older_as_read;
    l6_older[1] <= older_producer0 & ~seen_behind[1];
    l6_older[2] <= seen_behind[0] | ~older_producer1;
    l6_producer_hit <= l5_producer_hit;
    l6_producer_over <= l5_producer_age > limit;
    l6_producer_zero <= l5_producer_zero;
  end

  // INVARIANTS
  a_fields: assert property (@(posedge clk) disable iff (rst) !l5_valid || fields == {value[104:100], value[40:36]});

endmodule
