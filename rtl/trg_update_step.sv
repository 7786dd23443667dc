// L6 of one lookup pipeline: producer bypass, flow and trigger step, and the L7 write-back registers.
module trg_update_step (
  input  logic          clk,
  input  logic          rst,
  input  logic [3:0]    prog_enable,
  // L6 registers
  input  logic          l6_valid,
  input  logic          l6_sweep,
  input  logic [2:0]    l6_bank,
  input  logic [7:0]    l6_set,
  input  logic [20:0]   l6_tag,
  input  logic [31:0]   l6_hash,
  input  logic [29:0]   l6_stamp,
  input  logic [127:0]  l6_data,
  input  logic [1:0]    l6_bypass,
  input  logic          l6_unbypassed,
  input  logic [3:0]    l6_start_match,
  input  logic [3:0]    l6_last_zero,
  input  logic          l6_first_match,
  input  logic          l6_first_last,
  input  logic          l6_first_expired_new,
  input  logic [1:0]    l6_way_hit,
  input  logic [1:0]    l6_seen_over,
  input  logic [1:0]    l6_seen_keep,
  input  logic [1:0]    l6_stage_time_keep,
  input  logic [1:0]    l6_active,
  input  logic [1:0]    l6_expired,
  input  logic [1:0]    l6_stage_match,
  input  logic [1:0]    l6_stage_last,
  input  logic [1:0]    l6_next_expired_new,
  input  logic [1:0]    l6_next_expired_kept,
  input  logic [1:0]    l6_next_match,
  input  logic [1:0]    l6_next_last,
  input  logic [1:0]    l6_first_expired_kept,
  input  logic [2:0]    l6_older,
  input  logic          l6_producer_hit,
  input  logic          l6_producer_over,
  input  logic          l6_producer_zero,
  // L7 registers of both pipelines, {pipe1, pipe0}, and the outcome that each has kept for this one
  input  logic [255:0]  both_l7_data,
  input  logic [31:0]   prior_effect,
  input  logic [19:0]   prior_fields,
  // this update's followers: the L5 and the L4 of each pipeline that hold the same set
  input  logic [1:0]    follower,
  input  logic [1:0]    reader,
  output logic [3:0]    l6_start_pick,  // program that this L6 starts if it starts one, for its follower's L5
  // L7 registers
  output logic          l7_valid,
  output logic [2:0]    l7_bank,
  output logic [7:0]    l7_set,
  output logic [127:0]  l7_data,
  output logic          l7_fire,
  output logic [63:0]   l7_record,
  output logic          l7_hit,
  output logic          l7_alloc,
  output logic          l7_aged,
  output logic          l7_collision,
  output logic [31:0]   l7_effect,      // outcome code for the follower of each pipeline, {pipe1, pipe0}
  output logic [19:0]   l7_fields,      // program and stage of both ways for the follower of each pipeline
  output logic [19:0]   l7_read_fields  // the same for the reader of each pipeline, which takes this value at L5
);

  logic [15:0]  prior;
  logic [1:0]   prior_took;             // way written by a hit or an allocation
  logic         prior_seen_new;         // last seen set to the producer's time
  logic         prior_stage_time_new;   // stage time set to the producer's time
  logic         prior_active;
  logic         prior_same;             // program, stage and stage time unchanged
  logic         prior_next;             // advanced to the next stage
  logic         prior_next_new;
  logic         prior_next_kept;
  logic         prior_first;            // started its program at stage 1
  logic         prior_first_new;
  logic         prior_first_kept;
  logic [1:0]   prior_stale;            // sweep marked the way stale
  logic [1:0]   prior_clear;            // sweep returned the way to idle
  logic [127:0] value;
  logic [9:0]   fields;                 // program and stage of both ways, {way1, way0}
  logic [15:0]  unit;

  logic [1:0]   hit;
  logic [1:0]   invalid;
  logic [1:0]   stale;
  logic [1:0]   over;
  logic [1:0]   aged;
  logic [1:0]   seen_keep;
  logic [1:0]   stage_time_keep;
  logic [1:0]   active;
  logic [1:0]   expired;
  logic [1:0]   match;
  logic [1:0]   last;
  logic [1:0]   enabled;
  logic         older;

  logic         hit_any;
  logic [1:0]   spare;
  logic [1:0]   took;
  logic [3:0]   start_hit;
  logic [3:0]   start_pick;
  logic         start_any;
  logic         start_fire;
  logic         start_run;
  logic [1:0]   start_program;

  logic [1:0]   proceed;
  logic [1:0]   advance;
  logic [1:0]   advance_on;             // advance to a stage other than 0
  logic [1:0]   finish;
  logic [1:0]   hold;
  logic [1:0]   begin_run;
  logic [1:0]   stage_time_set;
  logic [1:0]   seen_set;
  logic [1:0]   sweep_stale;
  logic [1:0]   sweep_clear;
  logic [3:0]   way_program;
  logic [127:0] next_value;

  logic         finish_taken;
  logic         retry_taken;
  logic         run_taken;
  logic         run_new;
  logic         outcome_seen_new;
  logic         outcome_stage_time_new;
  logic         outcome_active;
  logic         outcome_same;
  logic         outcome_next;
  logic         outcome_next_new;
  logic         outcome_next_kept;
  logic         outcome_first;
  logic         outcome_first_new;
  logic         outcome_first_kept;
  logic [1:0]   outcome_stale;
  logic [1:0]   outcome_clear;
  logic         fire;
  logic [1:0]   fire_program;
  logic [15:0]  effect;
  logic [9:0]   next_fields;

  // PRODUCER OUTCOME
  // The producer gates its outcome and fields with this pipeline's match, so no select sits in the
  // L6 loop here. Only the bulk of the set value goes through a select.
  assign prior = prior_effect[15:0] | prior_effect[31:16];

  assign {prior_clear, prior_stale, prior_first_kept, prior_first_new, prior_first, prior_next_kept,
          prior_next_new, prior_next, prior_same, prior_active, prior_stage_time_new, prior_seen_new,
          prior_took} = prior;

  assign fields = prior_fields[9:0]
                | prior_fields[19:10]
                | ({10{l6_unbypassed}} & {l6_data[104:100], l6_data[40:36]});

  always_comb begin
    if (l6_bypass[0]) begin
      value = both_l7_data[127:0];
    end else if (l6_bypass[1]) begin
      value = both_l7_data[255:128];
    end else begin
      value = l6_data;
    end
  end

  assign unit = l6_stamp[29:14];

  // FLAGS AGAINST THE NEW SET VALUE
  // A way that the producer did not write is the one that L5 read, so its L5 flags stand.
  for (genvar w = 0; w < 2; w++) begin : g_flags
    logic seen_moved;
    logic stage_time_moved;
    logic first_expired;

    assign seen_moved = prior_took[w] & prior_seen_new;
    assign stage_time_moved = prior_took[w] & prior_stage_time_new;
    assign first_expired = (prior_first_new & l6_first_expired_new)
                         | (prior_first_kept & l6_first_expired_kept[w]);

    assign hit[w] = prior_took[w] ? l6_producer_hit : l6_way_hit[w];
    assign invalid[w] = ~prior_took[w] & ~l6_data[w*64+63];
    assign stale[w] = ~prior_took[w] & (l6_data[w*64+62] | prior_stale[w]);
    assign over[w] = seen_moved ? l6_producer_over : l6_seen_over[w];
    assign aged[w] = stale[w] | over[w];
    assign seen_keep[w] = seen_moved ? l6_producer_zero : l6_seen_keep[w];
    assign stage_time_keep[w] = stage_time_moved ? l6_producer_zero : l6_stage_time_keep[w];
    assign active[w] = prior_took[w] ? prior_active : l6_active[w] & ~prior_clear[w];

    assign expired[w] = prior_took[w] ? (prior_same & l6_expired[w])
                                      | (prior_next_new & l6_next_expired_new[w])
                                      | (prior_next_kept & l6_next_expired_kept[w])
                                      | first_expired
                                      : l6_expired[w];

    assign match[w] = prior_took[w] ? (prior_same & l6_stage_match[w])
                                    | (prior_next & l6_next_match[w])
                                    | (prior_first & l6_first_match)
                                    : l6_stage_match[w];

    assign last[w] = prior_took[w] ? (prior_same & l6_stage_last[w])
                                   | (prior_next & l6_next_last[w])
                                   | (prior_first & l6_first_last)
                                   : l6_stage_last[w];

    assign way_program[w*2 +: 2] = fields[w*5+3 +: 2];
    assign enabled[w] = prog_enable[way_program[w*2 +: 2]];
  end

  always_comb begin
    if (prior_took[0] & prior_seen_new) begin
      older = l6_older[1];
    end else if (prior_took[1] & prior_seen_new) begin
      older = l6_older[2];
    end else begin
      older = l6_older[0];
    end
  end

  // WAY CHOICE
  assign hit_any = |hit;
  assign spare[0] = invalid[0] | (~invalid[1] & aged[0] & ~(aged[1] & older));
  assign spare[1] = ~invalid[0] & (invalid[1] | (aged[1] & (~aged[0] | older)));
  assign took[0] = ~l6_sweep & (hit[0] | (~hit[1] & spare[0]));
  assign took[1] = ~l6_sweep & ~hit[0] & (hit[1] | spare[1]);

  // PROGRAM START
  assign start_hit = l6_start_match & prog_enable;
  assign start_pick[0] = start_hit[0];
  assign start_pick[1] = start_hit[1] & ~start_hit[0];
  assign start_pick[2] = start_hit[2] & ~|start_hit[1:0];
  assign start_pick[3] = start_hit[3] & ~|start_hit[2:0];
  assign start_any = |start_hit;
  assign start_fire = |(start_pick & l6_last_zero);
  assign start_run = start_any & ~start_fire;
  assign start_program = {start_pick[3] | start_pick[2], start_pick[3] | start_pick[1]};
  assign l6_start_pick = start_pick;

  // FLOW STEP PER WAY
  for (genvar w = 0; w < 2; w++) begin : g_step
    logic [63:0] way;
    logic [2:0]  stage;
    logic [2:0]  stage_after;
    logic [2:0]  new_stage;
    logic [1:0]  new_program;
    logic [15:0] new_stage_time;
    logic [15:0] new_seen;
    logic [63:0] written;
    logic [63:0] swept;

    assign way = value[w*64 +: 64];
    assign stage = fields[w*5 +: 3];
    assign stage_after = stage + 3'd1;

    assign proceed[w] = hit[w] & ~stale[w] & active[w] & enabled[w] & ~expired[w];
    assign advance[w] = proceed[w] & match[w] & ~last[w];
    assign advance_on[w] = advance[w] & (stage != 3'd7);
    assign finish[w] = proceed[w] & match[w] & last[w];
    assign hold[w] = proceed[w] & ~match[w];
    assign begin_run[w] = ~proceed[w] & start_run;

    always_comb begin
      if (advance[w]) begin
        new_stage = stage_after;
      end else if (hold[w]) begin
        new_stage = stage;
      end else if (begin_run[w]) begin
        new_stage = 3'd1;
      end else begin
        new_stage = 3'd0;
      end
    end

    always_comb begin
      if (begin_run[w]) begin
        new_program = start_program;
      end else if (hit_any) begin
        new_program = way_program[w*2 +: 2];
      end else begin
        new_program = 2'd0;
      end
    end

    // An allocation takes the new time outright. On a hit a stored time never moves backwards.
    assign stage_time_set[w] = ~hit_any | ((advance[w] | begin_run[w]) & ~stage_time_keep[w]);
    assign seen_set[w] = ~hit_any | ~seen_keep[w];
    assign new_stage_time = stage_time_set[w] ? unit : way[35:20];
    assign new_seen = seen_set[w] ? unit : way[19:4];
    assign written = {1'b1, 1'b0, l6_tag, new_program, new_stage, new_stage_time, new_seen, 4'd0};

    // sweep visit
    assign sweep_stale[w] = ~invalid[w] & over[w];
    assign sweep_clear[w] = ~invalid[w] & active[w] & (~enabled[w] | expired[w]);
    assign swept = {way[63], way[62] | sweep_stale[w], way[61:41], way_program[w*2 +: 2], sweep_clear[w] ? 3'd0 : stage,
                    way[35:0]};

    always_comb begin
      if (l6_sweep) begin
        next_value[w*64 +: 64] = swept;
      end else if (took[w]) begin
        next_value[w*64 +: 64] = written;
      end else begin
        next_value[w*64 +: 64] = way;
      end
    end
  end

  // FIRE
  assign finish_taken = |(took & finish);
  assign retry_taken = |(took & ~proceed);
  assign fire = finish_taken | (retry_taken & start_fire);
  assign fire_program = finish_taken ? (took[1] ? way_program[3:2] : way_program[1:0]) : start_program;

  // OUTCOME FOR THE FOLLOWER
  assign run_taken = |(took & begin_run);
  assign run_new = |(took & begin_run & stage_time_set);

  assign outcome_seen_new = |(took & seen_set);
  assign outcome_stage_time_new = |(took & stage_time_set);
  assign outcome_same = |(took & hold);
  assign outcome_next = |(took & advance_on);
  assign outcome_next_new = |(took & advance_on & stage_time_set);
  assign outcome_next_kept = |(took & advance_on & ~stage_time_set);
  assign outcome_active = outcome_same | outcome_next | run_taken;
  assign outcome_first = run_taken;
  assign outcome_first_new = run_new;
  assign outcome_first_kept = run_taken & ~run_new;
  assign outcome_stale = {2{l6_sweep}} & sweep_stale;
  assign outcome_clear = {2{l6_sweep}} & sweep_clear;

  assign effect = {outcome_clear, outcome_stale, outcome_first_kept, outcome_first_new, outcome_first,
                   outcome_next_kept, outcome_next_new, outcome_next, outcome_same, outcome_active,
                   outcome_stage_time_new, outcome_seen_new, took};

  assign next_fields = {next_value[104:100], next_value[40:36]};

  // L7 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      l7_valid <= 1'b0;
      l7_fire <= 1'b0;
      l7_hit <= 1'b0;
      l7_alloc <= 1'b0;
      l7_aged <= 1'b0;
      l7_collision <= 1'b0;
    end else begin
      l7_valid <= l6_valid;
      l7_fire <= l6_valid & fire;
      l7_hit <= l6_valid & ~l6_sweep & hit_any;
      l7_alloc <= l6_valid & ~l6_sweep & ~hit_any & |spare;
      l7_aged <= l6_valid & ~l6_sweep & ~hit_any & ~|invalid & |aged;
      l7_collision <= l6_valid & ~l6_sweep & ~hit_any & ~|spare;
    end
  end

  always_ff @(posedge clk) begin
    l7_bank <= l6_bank;
    l7_set <= l6_set;
    l7_data <= next_value;
    l7_record <= {l6_stamp, fire_program, l6_hash};
    l7_effect <= {{16{follower[1]}} & effect, {16{follower[0]}} & effect};
    l7_fields <= {{10{follower[1]}} & next_fields, {10{follower[0]}} & next_fields};
    l7_read_fields <= {{10{reader[1]}} & next_fields, {10{reader[0]}} & next_fields};
  end

  // INVARIANTS
  a_one_producer: assert property (@(posedge clk) disable iff (rst) !l6_valid || l6_bypass != 2'b11);
  a_unbypassed: assert property (@(posedge clk) disable iff (rst) !l6_valid || l6_unbypassed == (l6_bypass == 2'b00));
  a_fields: assert property (@(posedge clk) disable iff (rst) !l6_valid || fields == {value[104:100], value[40:36]});

  for (genvar w = 0; w < 2; w++) begin : g_check
    a_way_as_read: assert property (@(posedge clk) disable iff (rst)
      !(l6_valid && |l6_bypass && !prior_took[w] && !prior_stale[w] && !prior_clear[w])
      || value[w*64 +: 64] == l6_data[w*64 +: 64]);
  end

endmodule
