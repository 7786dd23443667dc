// L5 and L6 of both lookup pipelines with the update history and the L7 write-back registers.
module trg_update (
  input  logic          clk,            // clk_core
  input  logic          rst,
  // L4 of each pipeline
  input  logic [1:0]    l4_valid,
  input  logic [1:0]    l4_sweep,
  input  logic [5:0]    l4_bank,
  input  logic [15:0]   l4_set,
  input  logic [41:0]   l4_tag,
  input  logic [63:0]   l4_hash,
  input  logic [59:0]   l4_time,
  input  logic [15:0]   l4_flags,
  input  logic [31:0]   l4_length,
  input  logic [255:0]  l4_rdata,
  // configuration
  input  logic [1535:0] stage_words,
  input  logic [3:0]    prog_enable,
  input  logic [11:0]   prog_last,
  input  logic [15:0]   aging_limit,
  // L7
  output logic [1:0]    l7_valid,
  output logic [5:0]    l7_bank,
  output logic [15:0]   l7_set,
  output logic [255:0]  l7_data,
  output logic [1:0]    l7_fire,
  output logic [127:0]  l7_record,
  output logic [1:0]    l7_hit,
  output logic [1:0]    l7_alloc,
  output logic [1:0]    l7_aged,
  output logic [1:0]    l7_collision
);

  // L5 REGISTERS
  logic [1:0]   l5_valid;
  logic [1:0]   l5_sweep;
  logic [5:0]   l5_bank;
  logic [15:0]  l5_set;
  logic [41:0]  l5_tag;
  logic [63:0]  l5_hash;
  logic [59:0]  l5_stamp;
  logic [63:0]  l5_match;
  logic [255:0] l5_data;
  logic [3:0]   l5_newest;
  logic [1:0]   l5_unforwarded;
  logic [3:0]   l5_producer;
  logic [1:0]   l5_producer_hit;
  logic [31:0]  l5_producer_age;
  logic [1:0]   l5_producer_zero;

  // L6 REGISTERS
  logic [1:0]   l6_valid;
  logic [1:0]   l6_sweep;
  logic [5:0]   l6_bank;
  logic [15:0]  l6_set;
  logic [41:0]  l6_tag;
  logic [63:0]  l6_hash;
  logic [59:0]  l6_stamp;
  logic [255:0] l6_data;
  logic [3:0]   l6_bypass;
  logic [1:0]   l6_unbypassed;
  logic [7:0]   l6_start_match;
  logic [7:0]   l6_last_zero;
  logic [1:0]   l6_first_match;
  logic [1:0]   l6_first_last;
  logic [1:0]   l6_first_expired_new;
  logic [7:0]   l6_start_pick;
  logic [3:0]   l6_way_hit;
  logic [3:0]   l6_seen_over;
  logic [3:0]   l6_seen_keep;
  logic [3:0]   l6_stage_time_keep;
  logic [3:0]   l6_active;
  logic [3:0]   l6_expired;
  logic [3:0]   l6_stage_match;
  logic [3:0]   l6_stage_last;
  logic [3:0]   l6_next_expired_new;
  logic [3:0]   l6_next_expired_kept;
  logic [3:0]   l6_next_match;
  logic [3:0]   l6_next_last;
  logic [3:0]   l6_first_expired_kept;
  logic [5:0]   l6_older;
  logic [1:0]   l6_producer_hit;
  logic [1:0]   l6_producer_over;
  logic [1:0]   l6_producer_zero;

  // HISTORY AND PRODUCER COPIES
  logic [3:0]   l6_reader;                // each L4 against both L6 registers
  logic [3:0]   record_valid;
  logic [11:0]  record_bank;
  logic [31:0]  record_set;
  logic [511:0] record_data;
  logic [63:0]  l7_effect;
  logic [39:0]  l7_fields;
  logic [39:0]  l7_read_fields;

  trg_update_history u_history (
    .clk          (clk),
    .rst          (rst),
    .l7_valid     (l7_valid),
    .l7_bank      (l7_bank),
    .l7_set       (l7_set),
    .l7_data      (l7_data),
    .record_valid (record_valid),
    .record_bank  (record_bank),
    .record_set   (record_set),
    .record_data  (record_data)
  );

  // PIPELINES
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    trg_update_front u_front (
      .clk              (clk),
      .rst              (rst),
      .l4_valid         (l4_valid[p]),
      .l4_sweep         (l4_sweep[p]),
      .l4_bank          (l4_bank[p*3 +: 3]),
      .l4_set           (l4_set[p*8 +: 8]),
      .l4_tag           (l4_tag[p*21 +: 21]),
      .l4_hash          (l4_hash[p*32 +: 32]),
      .l4_stamp         (l4_time[p*30 +: 30]),
      .l4_flags         (l4_flags[p*8 +: 8]),
      .l4_length        (l4_length[p*16 +: 16]),
      .l4_rdata         (l4_rdata[p*128 +: 128]),
      .stage_words      (stage_words),
      .record_valid     ({record_valid, l7_valid}),
      .record_bank      ({record_bank, l7_bank}),
      .record_set       ({record_set, l7_set}),
      .record_data      ({record_data, l7_data}),
      .both_l6_valid    (l6_valid),
      .both_l6_bank     (l6_bank),
      .both_l6_set      (l6_set),
      .both_l5_valid    (l5_valid),
      .both_l5_bank     (l5_bank),
      .both_l5_set      (l5_set),
      .both_l5_tag      (l5_tag),
      .both_l5_stamp    (l5_stamp),
      .l5_valid         (l5_valid[p]),
      .l5_sweep         (l5_sweep[p]),
      .l5_bank          (l5_bank[p*3 +: 3]),
      .l5_set           (l5_set[p*8 +: 8]),
      .l5_tag           (l5_tag[p*21 +: 21]),
      .l5_hash          (l5_hash[p*32 +: 32]),
      .l5_stamp         (l5_stamp[p*30 +: 30]),
      .l5_match         (l5_match[p*32 +: 32]),
      .l5_data          (l5_data[p*128 +: 128]),
      .l5_newest        (l5_newest[p*2 +: 2]),
      .l5_unforwarded   (l5_unforwarded[p]),
      .l6_reader        (l6_reader[p*2 +: 2]),
      .l5_producer      (l5_producer[p*2 +: 2]),
      .l5_producer_hit  (l5_producer_hit[p]),
      .l5_producer_age  (l5_producer_age[p*16 +: 16]),
      .l5_producer_zero (l5_producer_zero[p])
    );

    trg_update_flags u_flags (
      .clk                   (clk),
      .rst                   (rst),
      .l5_valid              (l5_valid[p]),
      .l5_sweep              (l5_sweep[p]),
      .l5_bank               (l5_bank[p*3 +: 3]),
      .l5_set                (l5_set[p*8 +: 8]),
      .l5_tag                (l5_tag[p*21 +: 21]),
      .l5_hash               (l5_hash[p*32 +: 32]),
      .l5_stamp              (l5_stamp[p*30 +: 30]),
      .l5_match              (l5_match[p*32 +: 32]),
      .l5_data               (l5_data[p*128 +: 128]),
      .l5_newest             (l5_newest[p*2 +: 2]),
      .l5_unforwarded        (l5_unforwarded[p]),
      .l5_producer           (l5_producer[p*2 +: 2]),
      .l5_producer_hit       (l5_producer_hit[p]),
      .l5_producer_age       (l5_producer_age[p*16 +: 16]),
      .l5_producer_zero      (l5_producer_zero[p]),
      .both_l7_data          (l7_data),
      .both_start_pick       (l6_start_pick),
      .prior_fields          ({l7_read_fields[20+p*10 +: 10], l7_read_fields[p*10 +: 10]}),
      .stage_words           (stage_words),
      .prog_last             (prog_last),
      .aging_limit           (aging_limit),
      .l6_valid              (l6_valid[p]),
      .l6_sweep              (l6_sweep[p]),
      .l6_bank               (l6_bank[p*3 +: 3]),
      .l6_set                (l6_set[p*8 +: 8]),
      .l6_tag                (l6_tag[p*21 +: 21]),
      .l6_hash               (l6_hash[p*32 +: 32]),
      .l6_stamp              (l6_stamp[p*30 +: 30]),
      .l6_data               (l6_data[p*128 +: 128]),
      .l6_bypass             (l6_bypass[p*2 +: 2]),
      .l6_unbypassed         (l6_unbypassed[p]),
      .l6_start_match        (l6_start_match[p*4 +: 4]),
      .l6_last_zero          (l6_last_zero[p*4 +: 4]),
      .l6_first_match        (l6_first_match[p]),
      .l6_first_last         (l6_first_last[p]),
      .l6_first_expired_new  (l6_first_expired_new[p]),
      .l6_way_hit            (l6_way_hit[p*2 +: 2]),
      .l6_seen_over          (l6_seen_over[p*2 +: 2]),
      .l6_seen_keep          (l6_seen_keep[p*2 +: 2]),
      .l6_stage_time_keep    (l6_stage_time_keep[p*2 +: 2]),
      .l6_active             (l6_active[p*2 +: 2]),
      .l6_expired            (l6_expired[p*2 +: 2]),
      .l6_stage_match        (l6_stage_match[p*2 +: 2]),
      .l6_stage_last         (l6_stage_last[p*2 +: 2]),
      .l6_next_expired_new   (l6_next_expired_new[p*2 +: 2]),
      .l6_next_expired_kept  (l6_next_expired_kept[p*2 +: 2]),
      .l6_next_match         (l6_next_match[p*2 +: 2]),
      .l6_next_last          (l6_next_last[p*2 +: 2]),
      .l6_first_expired_kept (l6_first_expired_kept[p*2 +: 2]),
      .l6_older              (l6_older[p*3 +: 3]),
      .l6_producer_hit       (l6_producer_hit[p]),
      .l6_producer_over      (l6_producer_over[p]),
      .l6_producer_zero      (l6_producer_zero[p])
    );

    trg_update_step u_step (
      .clk                   (clk),
      .rst                   (rst),
      .prog_enable           (prog_enable),
      .l6_valid              (l6_valid[p]),
      .l6_sweep              (l6_sweep[p]),
      .l6_bank               (l6_bank[p*3 +: 3]),
      .l6_set                (l6_set[p*8 +: 8]),
      .l6_tag                (l6_tag[p*21 +: 21]),
      .l6_hash               (l6_hash[p*32 +: 32]),
      .l6_stamp              (l6_stamp[p*30 +: 30]),
      .l6_data               (l6_data[p*128 +: 128]),
      .l6_bypass             (l6_bypass[p*2 +: 2]),
      .l6_unbypassed         (l6_unbypassed[p]),
      .l6_start_match        (l6_start_match[p*4 +: 4]),
      .l6_last_zero          (l6_last_zero[p*4 +: 4]),
      .l6_first_match        (l6_first_match[p]),
      .l6_first_last         (l6_first_last[p]),
      .l6_first_expired_new  (l6_first_expired_new[p]),
      .l6_way_hit            (l6_way_hit[p*2 +: 2]),
      .l6_seen_over          (l6_seen_over[p*2 +: 2]),
      .l6_seen_keep          (l6_seen_keep[p*2 +: 2]),
      .l6_stage_time_keep    (l6_stage_time_keep[p*2 +: 2]),
      .l6_active             (l6_active[p*2 +: 2]),
      .l6_expired            (l6_expired[p*2 +: 2]),
      .l6_stage_match        (l6_stage_match[p*2 +: 2]),
      .l6_stage_last         (l6_stage_last[p*2 +: 2]),
      .l6_next_expired_new   (l6_next_expired_new[p*2 +: 2]),
      .l6_next_expired_kept  (l6_next_expired_kept[p*2 +: 2]),
      .l6_next_match         (l6_next_match[p*2 +: 2]),
      .l6_next_last          (l6_next_last[p*2 +: 2]),
      .l6_first_expired_kept (l6_first_expired_kept[p*2 +: 2]),
      .l6_older              (l6_older[p*3 +: 3]),
      .l6_producer_hit       (l6_producer_hit[p]),
      .l6_producer_over      (l6_producer_over[p]),
      .l6_producer_zero      (l6_producer_zero[p]),
      .both_l7_data          (l7_data),
      .prior_effect          ({l7_effect[32+p*16 +: 16], l7_effect[p*16 +: 16]}),
      .prior_fields          ({l7_fields[20+p*10 +: 10], l7_fields[p*10 +: 10]}),
      .follower              ({l5_producer[2+p], l5_producer[p]}),
      .reader                ({l6_reader[2+p], l6_reader[p]}),
      .l6_start_pick         (l6_start_pick[p*4 +: 4]),
      .l7_valid              (l7_valid[p]),
      .l7_bank               (l7_bank[p*3 +: 3]),
      .l7_set                (l7_set[p*8 +: 8]),
      .l7_data               (l7_data[p*128 +: 128]),
      .l7_fire               (l7_fire[p]),
      .l7_record             (l7_record[p*64 +: 64]),
      .l7_hit                (l7_hit[p]),
      .l7_alloc              (l7_alloc[p]),
      .l7_aged               (l7_aged[p]),
      .l7_collision          (l7_collision[p]),
      .l7_effect             (l7_effect[p*32 +: 32]),
      .l7_fields             (l7_fields[p*20 +: 20]),
      .l7_read_fields        (l7_read_fields[p*20 +: 20])
    );
  end

  // INVARIANTS
  // The arbiter grants a bank once, so the two pipelines never share a bank in one stage.
  a_l5_banks: assert property (@(posedge clk) disable iff (rst)
    l5_valid != 2'b11 || l5_bank[2:0] != l5_bank[5:3]);
  a_l6_banks: assert property (@(posedge clk) disable iff (rst)
    l6_valid != 2'b11 || l6_bank[2:0] != l6_bank[5:3]);

endmodule
