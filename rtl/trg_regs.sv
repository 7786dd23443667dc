// Register decode, read mux, counter control and event counters of the ring address space.
module trg_regs (
  input  logic          clk,
  input  logic          rst,
  input  logic          req,
  input  logic          req_write,
  input  logic [7:0]    req_addr,
  input  logic [31:0]   req_wdata,
  output logic          rsp_valid,
  output logic [1:0]    rsp_status,
  output logic [31:0]   rsp_rdata,
  output logic          store_wr,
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
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h5452_4732;     // "TRG2": the block with COUNTER_CTRL

  // DECODE
  logic       store_select;
  logic       stage_select;
  logic       status_select;
  logic       id_select;
  logic       counter_select;
  logic       counter_ctrl_select;
  logic [3:0] counter_index;

  assign store_select = req_addr <= 8'h45;
  assign stage_select = req_addr[7:6] == 2'b00;
  assign status_select = req_addr == 8'h46;
  assign id_select = req_addr == 8'h47;
  assign counter_select = req_addr >= 8'h80 && req_addr <= 8'h95;
  assign counter_ctrl_select = req_addr == 8'h48;
  assign counter_index = req_addr[4:1];

  assign store_wr = req && req_write && store_select;

  // COUNTER_CTRL
  // Bit 0 is clear-on-read: a low-word counter read (always answered ok) restarts that counter in the cycle
  // of the read. The other bits read 0 and are ignored on write.
  logic clear_on_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_on_read <= 1'b0;
    end else if (req && req_write && counter_ctrl_select) begin
      clear_on_read <= req_wdata[0];
    end
  end

  // COUNTER STEPS
  logic [COUNTERS-1:0][3:0] step;

  assign step[0] = 4'(ev_desc[0]);
  assign step[1] = 4'(ev_desc[1]);
  assign step[2] = 4'(ev_hit[0]) + 4'(ev_hit[1]);
  assign step[3] = 4'(ev_alloc[0]) + 4'(ev_alloc[1]);
  assign step[4] = 4'(ev_aged[0]) + 4'(ev_aged[1]);
  assign step[5] = 4'(ev_collision[0]) + 4'(ev_collision[1]);

  for (genvar p = 0; p < 4; p++) begin : g_fire_step
    assign step[6+p] = 4'(fire_valid[0] && fire_program[1:0] == 2'(p))
                     + 4'(fire_valid[1] && fire_program[3:2] == 2'(p));
  end

  assign step[10] = ev_dropped;

  // The events come late from the grant and fire logic, so they are registered before they count; a
  // counter then moves one cycle after its event.
  logic [COUNTERS-1:0][3:0] step_registered;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_registered <= '0;
    end else begin
      step_registered <= step;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][47:0] counter_value;
  logic [COUNTERS-1:0][15:0] counter_high;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic low_read;

    assign low_read = req && !req_write && counter_select && counter_index == 4'(i) && !req_addr[0];

    trg_counter u_counter (
      .clk        (clk),
      .rst        (rst),
      .step       (step_registered[i]),
      .latch_high (low_read),
      .restart    (low_read && clear_on_read),
      .value      (counter_value[i]),
      .held_high  (counter_high[i])
    );
  end

  // READ MUX
  logic [47:0] stage_word;
  logic [1:0]  control_program;
  logic [31:0] read_data;
  logic        read_mapped;

  assign stage_word = stage_words[req_addr[5:1]*48 +: 48];
  assign control_program = req_addr[1:0];

  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;

    if (stage_select) begin
      read_data = req_addr[0] ? {16'b0, stage_word[47:32]} : stage_word[31:0];
    end else if (counter_select) begin
      read_data = req_addr[0] ? {16'b0, counter_high[counter_index]} : counter_value[counter_index][31:0];
    end else begin
      case (req_addr)
        8'h40, 8'h41, 8'h42, 8'h43: begin
          read_data[0]   = prog_enable[control_program];
          read_data[6:4] = prog_last[control_program*3 +: 3];
          read_data[8]   = prog_draining[control_program];
        end
        8'h44: read_data[15:0] = aging_limit;
        8'h45: read_data[19:0] = sweep_interval;
        8'h46: read_data[5:0] = {prog_draining, queue_full, clearing};
        8'h47: read_data = ID_VALUE;
        8'h48: read_data[0] = clear_on_read;
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // RESPONSE
  logic [1:0] status;

  always_comb begin
    if (req_write) begin
      if (store_select) begin
        status = store_busy ? STATUS_BUSY : STATUS_OK;
      end else if (counter_ctrl_select) begin
        status = STATUS_OK;
      end else begin
        status = STATUS_ERROR;
      end
    end else begin
      status = read_mapped ? STATUS_OK : STATUS_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= req;
    end
  end

  // Write responses and errors carry zero data
  always_ff @(posedge clk) begin
    rsp_status <= status;
    rsp_rdata  <= req_write ? '0 : read_data;
  end

endmodule
