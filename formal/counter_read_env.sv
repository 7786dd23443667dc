// Proof environment of the register decode: a high-word counter read returns bits 47:32 as of the last low-word read.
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
  end

endmodule
