// Proof environment of the fire staging buffer with the lookup pipelines from L2 to L7.
module fire_stage_env (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   l2_issue,
  input  logic [1:0]   fire_free,       // whether the descriptor now in L7 fires
  input  logic [127:0] fire_record,
  input  logic         queue_full
);

  logic        l2_hold;
  logic        push;
  logic [63:0] push_record;
  logic [3:0]  dropped;

  // L3 TO L7
  // Valid bits of the descriptors granted at L2, one stage a cycle without stalls, reset with the
  // pipelines. Sweep visits never fire and are left out.
  logic [4:0][1:0] stage;
  logic [1:0]      fire_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], l2_issue};
    end
  end

  assign fire_valid = stage[4] & fire_free;

  // START AND GRANTS
  // The proof starts in reset. Reset may come again at any later cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    assume (!(l2_hold && l2_issue != 2'b00));
  end

  trg_fire_stage dut (
    .clk         (clk),
    .rst         (rst),
    .l2_issue    (l2_issue),
    .fire_valid  (fire_valid),
    .fire_record (fire_record),
    .l2_hold     (l2_hold),
    .push        (push),
    .push_record (push_record),
    .queue_full  (queue_full),
    .dropped     (dropped)
  );

endmodule
