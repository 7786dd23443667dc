// Proof environment of the lookup unit: the oldest record of the update history never matches a valid L4.
module update_history_env (
  input  logic          clk,
  input  logic          rst_free,
  input  logic [1:0]    head_valid_free,
  input  logic [319:0]  head_desc_free,
  input  logic [1535:0] stage_words_free,
  input  logic [3:0]    prog_enable_free,
  input  logic [11:0]   prog_last_free,
  input  logic [15:0]   aging_limit_free,
  input  logic [19:0]   sweep_interval_free,
  input  logic          l2_hold_free
);

  // NEIGHBOUR OUTPUTS
  // The reset sequencer, intake queues, program store and fire staging drive these from flops on clk_core
  // or on the divided clocks, so they change only at a clk_core rising edge. Any value is allowed in any
  // cycle, which covers every sequence those units can produce, including an intake head that changes
  // without a pop. scan_en is low in functional mode.
  logic          rst;
  logic [1:0]    head_valid;
  logic [319:0]  head_desc;
  logic [1535:0] stage_words;
  logic [3:0]    prog_enable;
  logic [11:0]   prog_last;
  logic [15:0]   aging_limit;
  logic [19:0]   sweep_interval;
  logic          l2_hold;

  always_ff @(posedge clk) begin
    rst <= rst_free;
    head_valid <= head_valid_free;
    head_desc <= head_desc_free;
    stage_words <= stage_words_free;
    prog_enable <= prog_enable_free;
    prog_last <= prog_last_free;
    aging_limit <= aging_limit_free;
    sweep_interval <= sweep_interval_free;
    l2_hold <= l2_hold_free;
  end

  // LOOKUP UNIT
  logic [1:0]   head_pop;
  logic         sweep_wrap;
  logic [1:0]   l2_issue;
  logic [1:0]   fire_valid;
  logic [127:0] fire_record;
  logic [1:0]   ev_hit;
  logic [1:0]   ev_alloc;
  logic [1:0]   ev_aged;
  logic [1:0]   ev_collision;
  logic         clearing;

  trg_lookup dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .head_valid     (head_valid),
    .head_desc      (head_desc),
    .head_pop       (head_pop),
    .stage_words    (stage_words),
    .prog_enable    (prog_enable),
    .prog_last      (prog_last),
    .aging_limit    (aging_limit),
    .sweep_interval (sweep_interval),
    .sweep_wrap     (sweep_wrap),
    .l2_hold        (l2_hold),
    .l2_issue       (l2_issue),
    .fire_valid     (fire_valid),
    .fire_record    (fire_record),
    .ev_hit         (ev_hit),
    .ev_alloc       (ev_alloc),
    .ev_aged        (ev_aged),
    .ev_collision   (ev_collision),
    .clearing       (clearing)
  );

  // START
  // Each solver step is one clk_core phase, because the clock gates' latches need both phases. Registers
  // power up unknown. The reset is requested in the first cycle and reaches the lookup unit through its
  // input flop in the second, and the check starts once it has acted. Reset may come again in any later
  // cycle and for any length.
  clock_toggle u_toggle (
    .clk (clk)
  );

  logic started = 1'b0;
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    checked <= started;
  end

  always_comb begin
    if (!started) begin
      assume (rst_free);
    end
  end

  // OLDEST RECORD
  // Records 5:4 of each pipeline's forwarding compare are the write-backs of two cycles ago, {pipe1, pipe0}.
  // They must never hit while L4 holds a descriptor or a sweep visit.
  for (genvar p = 0; p < 2; p++) begin : g_check
    logic [1:0] oldest_hit;

    assign oldest_hit = p == 0 ? dut.u_update.g_pipe[0].u_front.record_hit[5:4]
                               : dut.u_update.g_pipe[1].u_front.record_hit[5:4];

    always_comb begin
      if (checked) begin
        assert (!(dut.l4_valid[p] && oldest_hit != 2'b00));
      end
    end
  end

endmodule
