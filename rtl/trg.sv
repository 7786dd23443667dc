// Flow-keyed trigger engine: two parser streams, eight flow-state banks, fire queue and register ring node.
module trg #(
  parameter int INTAKE_DEPTH = 6
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  output logic         par_clk,
  input  logic         par0_valid,
  output logic         par0_ready,
  input  logic [159:0] par0_desc,
  input  logic         par1_valid,
  output logic         par1_ready,
  input  logic [159:0] par1_desc,

  output logic         cap_clk,
  output logic         cap_valid,
  input  logic         cap_ready,
  output logic [63:0]  cap_data,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic half_clk;
  logic qtr_clk;
  logic ring_clk;
  logic div_half;
  logic div_qtr;
  logic rst_core;

  trg_clocks u_clocks (
    .clk_core_in  (clk_core),
    .clk_ring_in  (clk_ring),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_core     (rst_core),
    .clk_core     (core_clk),
    .clk_half     (half_clk),
    .clk_qtr      (qtr_clk),
    .clk_ring     (ring_clk),
    .par_clk      (par_clk),
    .cap_clk      (cap_clk),
    .div_half     (div_half),
    .div_qtr      (div_qtr)
  );

  logic rst_half;
  logic rst_qtr;
  logic port_block;
  logic core_ready;
  logic clearing;

  trg_reset_ctrl u_reset_ctrl (
    .clk_core     (core_clk),
    .rst_core_n   (rst_core_n),
    .clearing     (clearing),
    .div_half     (div_half),
    .div_qtr      (div_qtr),
    .rst_core     (rst_core),
    .rst_half     (rst_half),
    .rst_qtr      (rst_qtr),
    .port_block   (port_block),
    .core_ready   (core_ready)
  );

  logic rst_ring_sync;
  logic rst_ring;

  trg_sync u_sync_ring_reset (
    .clk (ring_clk),
    .d   (rst_ring_n),
    .q   (rst_ring_sync)
  );

  assign rst_ring = ~rst_ring_sync;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // INTAKE
  logic [1:0]   head_valid;
  logic [319:0] head_desc;
  logic [1:0]   head_pop;

  trg_intake #(
    .DEPTH (INTAKE_DEPTH)
  ) u_intake0 (
    .clk_half   (half_clk),
    .rst_half   (rst_half),
    .scan_en    (scan_en),
    .port_block (port_block),
    .in_valid   (par0_valid),
    .in_ready   (par0_ready),
    .in_desc    (par0_desc),
    .clk_core   (core_clk),
    .rst_core   (rst_core),
    .head_valid (head_valid[0]),
    .head_desc  (head_desc[159:0]),
    .head_pop   (head_pop[0])
  );

  trg_intake #(
    .DEPTH (INTAKE_DEPTH)
  ) u_intake1 (
    .clk_half   (half_clk),
    .rst_half   (rst_half),
    .scan_en    (scan_en),
    .port_block (port_block),
    .in_valid   (par1_valid),
    .in_ready   (par1_ready),
    .in_desc    (par1_desc),
    .clk_core   (core_clk),
    .rst_core   (rst_core),
    .head_valid (head_valid[1]),
    .head_desc  (head_desc[319:160]),
    .head_pop   (head_pop[1])
  );

  // PROGRAM STORE
  logic          store_wr;
  logic          store_busy;
  logic [7:0]    req_addr;
  logic [31:0]   req_wdata;
  logic          sweep_wrap;
  logic [1535:0] stage_words;
  logic [3:0]    prog_enable;
  logic [3:0]    step_enable;
  logic [11:0]   prog_last;
  logic [3:0]    prog_draining;
  logic [15:0]   aging_limit;
  logic [19:0]   sweep_interval;

  trg_program_store u_program_store (
    .clk            (core_clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .wr             (store_wr),
    .addr           (req_addr),
    .wdata          (req_wdata),
    .wr_busy        (store_busy),
    .sweep_wrap     (sweep_wrap),
    .stage_words    (stage_words),
    .prog_enable    (prog_enable),
    .step_enable    (step_enable),
    .prog_last      (prog_last),
    .prog_draining  (prog_draining),
    .aging_limit    (aging_limit),
    .sweep_interval (sweep_interval)
  );

  // LOOKUP PIPELINES AND BANKS
  logic         l2_hold;
  logic [1:0]   l2_issue;
  logic [1:0]   fire_valid;
  logic [127:0] fire_record;
  logic [1:0]   ev_hit;
  logic [1:0]   ev_alloc;
  logic [1:0]   ev_aged;
  logic [1:0]   ev_collision;

  trg_lookup u_lookup (
    .clk            (core_clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_desc      (head_desc),
    .head_pop       (head_pop),
    .stage_words    (stage_words),
    .prog_enable    (step_enable),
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

  // FIRE STAGING, QUEUE AND CAPTURE PORT
  logic        push;
  logic [63:0] push_record;
  logic        queue_full;
  logic [3:0]  dropped;

  trg_fire_stage u_fire_stage (
    .clk         (core_clk),
    .rst         (rst_core),
    .l2_issue    (l2_issue),
    .fire_valid  (fire_valid),
    .fire_record (fire_record),
    .l2_hold     (l2_hold),
    .push        (push),
    .push_record (push_record),
    .queue_full  (queue_full),
    .dropped     (dropped)
  );

  trg_fire_queue u_fire_queue (
    .clk_core    (core_clk),
    .rst_core    (rst_core),
    .push        (push),
    .push_record (push_record),
    .full        (queue_full),
    .clk_qtr     (qtr_clk),
    .rst_qtr     (rst_qtr),
    .port_block  (port_block),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .cap_data    (cap_data)
  );

  // REGISTER RING
  logic        core_ready_sync;
  logic        hs_req;
  logic        hs_req_sync;
  logic        hs_write;
  logic [7:0]  hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic        hs_ack_sync;
  logic [1:0]  hs_status;
  logic [31:0] hs_rdata;

  trg_sync u_sync_core_ready (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  trg_sync u_sync_ack (
    .clk (ring_clk),
    .d   (hs_ack),
    .q   (hs_ack_sync)
  );

  trg_sync u_sync_req (
    .clk (core_clk),
    .d   (hs_req),
    .q   (hs_req_sync)
  );

  trg_ring_node u_ring_node (
    .clk_ring        (ring_clk),
    .rst_ring        (rst_ring),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .core_ready_sync (core_ready_sync),
    .hs_req          (hs_req),
    .hs_write        (hs_write),
    .hs_addr         (hs_addr),
    .hs_wdata        (hs_wdata),
    .hs_ack_sync     (hs_ack_sync),
    .hs_status       (hs_status),
    .hs_rdata        (hs_rdata)
  );

  logic        req;
  logic        req_write;
  logic        rsp_valid;
  logic [1:0]  rsp_status;
  logic [31:0] rsp_rdata;

  trg_ring_bridge u_ring_bridge (
    .clk         (core_clk),
    .rst         (rst_core),
    .core_ready  (core_ready),
    .hs_req_sync (hs_req_sync),
    .hs_write    (hs_write),
    .hs_addr     (hs_addr),
    .hs_wdata    (hs_wdata),
    .hs_ack      (hs_ack),
    .hs_status   (hs_status),
    .hs_rdata    (hs_rdata),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_status  (rsp_status),
    .rsp_rdata   (rsp_rdata)
  );

  // REGISTERS AND COUNTERS
  logic [3:0] fire_program;

  assign fire_program = {fire_record[97:96], fire_record[33:32]};

  trg_regs u_regs (
    .clk            (core_clk),
    .rst            (rst_core),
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
    .ev_desc        (head_pop),
    .ev_hit         (ev_hit),
    .ev_alloc       (ev_alloc),
    .ev_aged        (ev_aged),
    .ev_collision   (ev_collision),
    .fire_valid     (fire_valid),
    .fire_program   (fire_program),
    .ev_dropped     (dropped)
  );

endmodule
