// Proof environment of the register decode: counter reads, restarts and COUNTER_CTRL.
module counter_read_env (
  input  logic          clk,
  input  logic          rst,
  input  logic          req,
  input  logic          req_write,
  input  logic [7:0]    req_addr,
  input  logic [31:0]   req_wdata,
  input  logic          store_busy,
  input  logic [1535:0] stage_words,
  input  logic [3:0]    prog_enable,
  input  logic [11:0]   prog_last,
  input  logic [3:0]    prog_draining,
  input  logic [15:0]   aging_limit,
  input  logic [19:0]   sweep_interval,
  input  logic          clearing,
  input  logic          queue_full,
  input  logic [1:0]    ev_desc,
  input  logic [1:0]    ev_hit,
  input  logic [1:0]    ev_alloc,
  input  logic [1:0]    ev_aged,
  input  logic [1:0]    ev_collision,
  input  logic [1:0]    fire_valid,
  input  logic [3:0]    fire_program,
  input  logic [3:0]    ev_dropped
);

  localparam int COUNTERS = 11;
  localparam logic [1:0] STATUS_OK = 2'd0;

  // REGISTER DECODE
  // Every register and counter starts unknown, and reset, requests and events are free in every cycle.
  logic        rsp_valid;
  logic [1:0]  rsp_status;
  logic [31:0] rsp_rdata;
  logic        store_wr;

  trg_regs dut (
    .clk            (clk),
    .rst            (rst),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_status     (rsp_status),
    .rsp_rdata      (rsp_rdata),
    .store_wr       (store_wr),
    .store_busy     (store_busy),
    .stage_words    (stage_words),
    .prog_enable    (prog_enable),
    .prog_last      (prog_last),
    .prog_draining  (prog_draining),
    .aging_limit    (aging_limit),
    .sweep_interval (sweep_interval),
    .clearing       (clearing),
    .queue_full     (queue_full),
    .ev_desc        (ev_desc),
    .ev_hit         (ev_hit),
    .ev_alloc       (ev_alloc),
    .ev_aged        (ev_aged),
    .ev_collision   (ev_collision),
    .fire_valid     (fire_valid),
    .fire_program   (fire_program),
    .ev_dropped     (ev_dropped)
  );

  // COUNTER_CTRL
  // Bit 0 follows the last write at 0x48 and clears with reset. A read or write at 0x48 answers ok, a read
  // with the bit in data[0].
  logic control_checked = 1'b0;
  logic control_expected;
  logic control_answer = 1'b0;
  logic control_write;
  logic control_read;
  logic control_select;

  assign control_select = req && req_addr == 8'h48;

  always_ff @(posedge clk) begin
    control_checked <= 1'b1;
    if (rst) begin
      control_expected <= 1'b0;
    end else if (control_select && req_write) begin
      control_expected <= req_wdata[0];
    end else begin
      control_expected <= dut.clear_on_read;
    end
    control_answer <= control_select && !rst;
    control_write <= req_write;
    control_read <= dut.clear_on_read;
  end

  always_comb begin
    if (control_checked) begin
      assert (dut.clear_on_read == control_expected);
    end
    if (control_answer) begin
      assert (rsp_valid && rsp_status == STATUS_OK && rsp_rdata == (control_write ? 32'b0 : {31'b0, control_read}));
    end
  end

  // COUNTER READS
  // A low-word read of COUNTER[i] at 0x80 + 2i records bits 47:32 of the counter in that cycle. A reset
  // records 0, because it clears the counter and its holding register together. The next high-word read
  // at 0x81 + 2i must be answered ok with the recorded bits in data[15:0] and zeros above.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_check
    logic        recorded = 1'b0;
    logic [15:0] high_word;
    logic        high_answer = 1'b0;           // response of a high-word read due
    logic        low_read;
    logic        high_read;

    assign low_read = req && !req_write && req_addr == 8'h80 + 8'(2 * i);
    assign high_read = req && !req_write && req_addr == 8'h81 + 8'(2 * i);

    always_ff @(posedge clk) begin
      if (rst) begin
        recorded <= 1'b1;
        high_word <= '0;
      end else if (low_read) begin
        recorded <= 1'b1;
        high_word <= dut.g_counter[i].u_counter.value[47:32];
      end
      high_answer <= recorded && high_read && !rst;
    end

    always_comb begin
      if (high_answer) begin
        assert (rsp_valid && rsp_status == STATUS_OK && rsp_rdata == {16'b0, high_word});
      end
    end

    // The holding register keeps the recorded bits while no read is answered. This invariant makes the
    // proof inductive across any number of idle cycles between the two reads.
    always_comb begin
      if (recorded) begin
        assert (dut.g_counter[i].u_counter.held_high == high_word);
      end
    end

    // RESTART
    // A clearing read leaves the step of its own cycle in the counter and the bits 47:32 from before the
    // read in the holding register. Steps are taken at the counter's own input, after the event register,
    // so every value from 0 to 15 is allowed and the largest real step of 10 is covered.
    logic [47:0] value;
    logic [3:0]  step;
    logic        restart;

    assign value = dut.g_counter[i].u_counter.value;
    assign step = dut.step_registered[i];
    assign restart = low_read && dut.clear_on_read;

    logic        cleared = 1'b0;             // restart in the last cycle
    logic [3:0]  cleared_step;
    logic [15:0] cleared_high;

    always_ff @(posedge clk) begin
      cleared <= restart && !rst;
      cleared_step <= step;
      cleared_high <= value[47:32];
    end

    always_comb begin
      if (cleared) begin
        assert (value == 48'(cleared_step));
        assert (dut.g_counter[i].u_counter.held_high == cleared_high);
      end
    end

    // NO RESTART WITH CLEAR-ON-READ CLEAR
    // From any state the low byte adds the step, and the upper part holds unless the low byte carries.
    logic        kept = 1'b0;
    logic [8:0]  kept_low_sum;
    logic [39:0] kept_upper;

    always_ff @(posedge clk) begin
      kept <= !rst && !dut.clear_on_read;
      kept_low_sum <= {1'b0, value[7:0]} + 9'(step);
      kept_upper <= value[47:8];
    end

    always_comb begin
      if (kept) begin
        assert (value[7:0] == kept_low_sum[7:0]);
        assert (kept_low_sum[8] || value[47:8] == kept_upper);
      end
    end

    // REFERENCE COUNT
    // From a reset or a restart on, the counter equals a plain 48-bit sum of its steps. The two bounds
    // below make this 1-inductive: a wrap or a restart leaves at most 15 in the low byte, so no carry
    // can use the prepared increment before it is exact again.
    logic        counting = 1'b0;
    logic [47:0] reference;

    always_ff @(posedge clk) begin
      if (rst) begin
        counting <= 1'b1;
        reference <= '0;
      end else if (restart) begin
        counting <= 1'b1;
        reference <= 48'(step);
      end else begin
        reference <= reference + 48'(step);
      end
    end

    logic [3:0]  byte_ones_exact;
    logic [39:0] upper_plus_one_exact;

    for (genvar k = 0; k < 4; k++) begin : g_ones
      assign byte_ones_exact[k] = &value[8 + 8 * k +: 8];
    end

    assign upper_plus_one_exact = value[47:8] + 40'd1;

    always_comb begin
      if (counting) begin
        assert (value == reference);

        // all-ones flags lag the upper part only while the low byte is at most 15
        assert (dut.g_counter[i].u_counter.byte_ones == byte_ones_exact || value[7:0] <= 8'd15);

        // prepared upper increment is stale only while the low byte is at most 30
        assert (dut.g_counter[i].u_counter.upper_plus_one == upper_plus_one_exact || value[7:0] <= 8'd30);
      end
    end
  end

  // REACHABILITY
  // Restarts on the drops counter, the only one whose step reaches 10 within a short trace. The counter
  // must first be counting from a reset or a restart, so a free start state cannot satisfy them, and the
  // restart is taken at the counter's own port.
  logic [1:0] drop_wraps = '0;                 // low-byte wraps of the last two cycles
  logic       drop_wrap;
  logic       drop_restart;

  assign drop_restart = dut.g_counter[COUNTERS-1].u_counter.restart;

  assign drop_wrap = g_check[COUNTERS-1].counting && !rst && !g_check[COUNTERS-1].restart
                  && 9'(g_check[COUNTERS-1].value[7:0]) + 9'(g_check[COUNTERS-1].step) > 9'd255;

  always_ff @(posedge clk) begin
    drop_wraps <= {drop_wraps[0], drop_wrap};
  end

  always_comb begin
    if (g_check[COUNTERS-1].counting && drop_restart && !rst) begin
      cover (g_check[COUNTERS-1].value[7:0] == 8'hFF && g_check[COUNTERS-1].step != 4'd0);
      cover (g_check[COUNTERS-1].step == 4'd10 && g_check[COUNTERS-1].value[7:0] > 8'd245);
      cover (drop_wraps[0]);
      cover (drop_wraps[1]);
      cover (g_check[COUNTERS-1].cleared);
    end
  end

endmodule
