// Lookup pipelines of both parser ports with the eight flow-state banks, the sweep, the clear and the current time.
module trg_lookup (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  // intake heads
  input  logic [1:0]    head_valid,
  input  logic [319:0]  head_desc,
  output logic [1:0]    head_pop,
  // configuration
  input  logic [1535:0] stage_words,
  input  logic [3:0]    prog_enable,
  input  logic [11:0]   prog_last,
  input  logic [15:0]   aging_limit,
  input  logic [19:0]   sweep_interval,
  output logic          sweep_wrap,
  // fire staging and events
  input  logic          l2_hold,
  output logic [1:0]    l2_issue,       // descriptors granted at L2 this cycle
  output logic [1:0]    fire_valid,
  output logic [127:0]  fire_record,
  output logic [1:0]    ev_hit,
  output logic [1:0]    ev_alloc,
  output logic [1:0]    ev_aged,
  output logic [1:0]    ev_collision,
  output logic          clearing
);

  // PIPELINE CONTROL
  logic [1:0]        l1_valid;
  logic [1:0]        l2_valid;
  logic [1:0]        l3_valid;
  logic [1:0]        l4_valid;
  logic [1:0]        l1_free;         // L1 empty or moving to L2 this cycle
  logic [1:0]        l2_load;
  logic [1:0]        l3_load;
  logic [1:0]        l3_sweep;
  logic [1:0]        grant;
  logic [1:0]        sweep_grant;
  logic [1:0][7:0]   grant_select;
  logic [7:0]        sweep_select;

  // PIPELINE FIELDS
  logic [1:0][31:0]  l2_hash;
  logic [1:0][2:0]   l2_bank;
  logic [1:0][7:0]   l2_set;
  logic [1:0]        l4_sweep;
  logic [1:0][31:0]  l4_hash;
  logic [1:0][2:0]   l4_bank;
  logic [1:0][7:0]   l4_set;
  logic [1:0][20:0]  l4_tag;
  logic [1:0][29:0]  l4_time;
  logic [1:0][7:0]   l4_flags;
  logic [1:0][15:0]  l4_length;
  logic [1:0][7:0]   l4_select;
  logic [1:0][127:0] l4_rdata;

  // WRITE-BACK
  logic [1:0]        l7_valid;
  logic [1:0][2:0]   l7_bank;
  logic [1:0][7:0]   l7_set;
  logic [1:0][127:0] l7_data;
  logic [1:0][7:0]   writeback_select;

  // SWEEP, CLEAR AND TIME
  logic              sweep_pending;
  logic              sweep_urgent;
  logic [2:0]        sweep_bank;
  logic [7:0]        sweep_set;
  logic [7:0]        clear_set;
  logic [31:0]       current_time;
  logic [7:0][127:0] bank_rdata;

  // CURRENT TIME
  // Pipeline 1's stamp wins when both pipelines load L1 in one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      current_time <= '0;
    end else if (head_pop[1]) begin
      current_time <= head_desc[319:288];
    end else if (head_pop[0]) begin
      current_time <= head_desc[159:128];
    end else begin
      current_time <= current_time + 32'd1;
    end
  end

  // TABLE CLEAR
  // Clearing stays high through the cycle that loads the write of set 255 into every bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clearing <= clear_set != 8'hFF;
      clear_set <= clear_set + 8'd1;
    end
  end

  // L1 AND L2 ADVANCE
  assign l1_free = ~l1_valid | ~l2_valid | grant;
  assign head_pop = head_valid & l1_free;
  assign l2_load = l1_valid & (~l2_valid | grant);
  assign l3_load = grant | sweep_grant;
  assign l2_issue = grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= '0;
      l2_valid <= '0;
      l3_valid <= '0;
      l4_valid <= '0;
    end else begin
      l1_valid <= head_pop | (l1_valid & ~l1_free);
      l2_valid <= l2_load | (l2_valid & ~grant);
      l3_valid <= l3_load;
      l4_valid <= l3_valid;
    end
  end

  // PIPELINE REGISTERS AND HASH
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    logic [103:0] key;
    logic [31:0]  crc;

    trg_lookup_pipe u_pipe (
      .clk        (clk),
      .test_en    (scan_en),
      .l1_load    (head_pop[p]),
      .desc       (head_desc[160*p +: 160]),
      .l1_key     (key),
      .l1_crc     (crc),
      .l2_load    (l2_load[p]),
      .l2_hash    (l2_hash[p]),
      .l3_load    (l3_load[p]),
      .l3_sweep   (l3_sweep[p]),
      .sweep_bank (sweep_bank),
      .sweep_set  (sweep_set),
      .sweep_time (current_time[29:0]),
      .l4_load    (l3_valid[p]),
      .l4_sweep   (l4_sweep[p]),
      .l4_hash    (l4_hash[p]),
      .l4_time    (l4_time[p]),
      .l4_flags   (l4_flags[p]),
      .l4_length  (l4_length[p]),
      .l4_select  (l4_select[p])
    );

    trg_crc32c u_crc (
      .data (key),
      .crc  (crc)
    );

    assign l2_bank[p] = l2_hash[p][2:0];
    assign l2_set[p] = l2_hash[p][10:3];
    assign l4_bank[p] = l4_hash[p][2:0];
    assign l4_set[p] = l4_hash[p][10:3];
    assign l4_tag[p] = l4_hash[p][31:11];
  end

  // L2 GRANT
  trg_bank_arbiter u_arbiter (
    .clk           (clk),
    .rst           (rst),
    .request       (l2_valid),
    .request_bank  (l2_bank),
    .hold          (l2_hold),
    .clearing      (clearing),
    .sweep_pending (sweep_pending),
    .sweep_urgent  (sweep_urgent),
    .sweep_bank    (sweep_bank),
    .grant         (grant),
    .sweep_grant   (sweep_grant),
    .sweep_lane    (l3_sweep),
    .grant_select  (grant_select),
    .sweep_select  (sweep_select)
  );

  trg_sweep u_sweep (
    .clk      (clk),
    .rst      (rst),
    .interval (sweep_interval),
    .issue    (sweep_grant != 2'b00),
    .pending  (sweep_pending),
    .urgent   (sweep_urgent),
    .bank     (sweep_bank),
    .set      (sweep_set),
    .wrap     (sweep_wrap)
  );

  // L3 AND L8 BANK ACCESS
  // Each bank input register takes at most one of: a write-back from L7 of either pipeline, a read
  // granted at L2 to either pipeline or the sweep, or the clear write. The crossbar is an AND-OR of
  // one-hot selects, so an unselected bank sees zeros.
  for (genvar p = 0; p < 2; p++) begin : g_writeback
    for (genvar b = 0; b < 8; b++) begin : g_select
      assign writeback_select[p][b] = l7_valid[p] && l7_bank[p] == 3'(b);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         load;
    logic         write;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign write = writeback_select[0][b] || writeback_select[1][b] || clearing;
    assign load = write || grant_select[0][b] || grant_select[1][b] || sweep_select[b];
    assign addr = ({8{writeback_select[0][b]}} & l7_set[0])
                | ({8{writeback_select[1][b]}} & l7_set[1])
                | ({8{grant_select[0][b]}} & l2_set[0])
                | ({8{grant_select[1][b]}} & l2_set[1])
                | ({8{sweep_select[b]}} & sweep_set)
                | ({8{clearing}} & clear_set);
    assign wdata = ({128{writeback_select[0][b]}} & l7_data[0])
                 | ({128{writeback_select[1][b]}} & l7_data[1]);

    trg_bank u_bank (
      .clk   (clk),
      .load  (load),
      .write (write),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[b])
    );

    assert property (@(posedge clk) disable iff (rst)
      $countones({writeback_select[1][b], writeback_select[0][b], grant_select[1][b], grant_select[0][b],
                  sweep_select[b], clearing}) <= 1);
  end

  // L4 READ CROSSBAR
  for (genvar p = 0; p < 2; p++) begin : g_read
    logic [127:0] selected;

    always_comb begin
      selected = '0;
      for (int b = 0; b < 8; b++) begin
        selected = selected | ({128{l4_select[p][b]}} & bank_rdata[b]);
      end
    end

    assign l4_rdata[p] = selected;
  end

  // L5 TO L7
  trg_update u_update (
    .clk          (clk),
    .rst          (rst),
    .l4_valid     (l4_valid),
    .l4_sweep     (l4_sweep),
    .l4_bank      (l4_bank),
    .l4_set       (l4_set),
    .l4_tag       (l4_tag),
    .l4_hash      (l4_hash),
    .l4_time      (l4_time),
    .l4_flags     (l4_flags),
    .l4_length    (l4_length),
    .l4_rdata     (l4_rdata),
    .stage_words  (stage_words),
    .prog_enable  (prog_enable),
    .prog_last    (prog_last),
    .aging_limit  (aging_limit),
    .l7_valid     (l7_valid),
    .l7_bank      (l7_bank),
    .l7_set       (l7_set),
    .l7_data      (l7_data),
    .l7_fire      (fire_valid),
    .l7_record    (fire_record),
    .l7_hit       (ev_hit),
    .l7_alloc     (ev_alloc),
    .l7_aged      (ev_aged),
    .l7_collision (ev_collision)
  );

  // CHECKS
  // Every read granted at L2 is written back from L7 five cycles later, into the same bank.
  assert property (@(posedge clk) disable iff (rst)
    (writeback_select[1] | writeback_select[0]) == $past(grant_select[1] | grant_select[0] | sweep_select, 5));

  // Without a stall, a descriptor popped in cycle t is in L7 at t+7, so its SRAM write (L8) is in cycle
  // t+8, the ninth cycle counted from the pop.
  for (genvar p = 0; p < 2; p++) begin : g_latency
    assert property (@(posedge clk) disable iff (rst)
      !($past(head_pop[p], 7) && $past(l2_load[p], 6) && $past(grant[p], 5))
      || (l7_valid[p] && l7_bank[p] == $past(l2_bank[p], 5) && l7_set[p] == $past(l2_set[p], 5)));

    // The staging buffer's credit count takes every fire to leave L7 five cycles after its L2 grant.
    assert property (@(posedge clk) disable iff (rst) !fire_valid[p] || $past(grant[p], 5));
  end

endmodule
