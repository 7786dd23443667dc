// Core reset sequencer for the core, half and quarter rate domains.
module trg_reset_ctrl (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clearing,
  input  logic div_half,
  input  logic div_qtr,
  output logic rst_core,
  output logic rst_half,
  output logic rst_qtr,
  output logic port_block,
  output logic core_ready
);

  // RESET REQUEST
  logic rst_core_n_sync;
  logic reset_request;

  trg_sync u_rst_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (rst_core_n_sync)
  );

  assign reset_request = ~rst_core_n_sync;

  // REQUEST HISTORY
  // The last four samples of the request. A request held for four cycles forces RESET whatever the
  // state, so a controller that powers up unknown still reaches known outputs in a four-state
  // simulation, and port_block follows the first sample at once. The forced count is the saturated
  // one, because a request that long already covers the eight cycles that RESET must last.
  logic [3:0] request_history;
  logic       request_held;

  always_ff @(posedge clk_core) begin
    request_history <= {request_history[2:0], reset_request};
  end

  assign request_held = &request_history;

  // Divider at h=1, q=0: after this edge it is at 0/0 and the next edge
  // is a common rising edge of clk_half and clk_qtr.
  logic common_edge_next;

  assign common_edge_next = div_half & ~div_qtr;

  // SEQUENCER
  // Outputs are state bits: {port_block, rst_core, divided reset, blocking}.
  // Unused codes go to BLOCK, so a corrupt power-up state ends in a full
  // reset sequence.
  typedef enum logic [3:0] {
    RUN     = 4'b0000,
    BLOCK   = 4'b1001,
    RESET   = 4'b1110,
    RELEASE = 4'b1010,
    CLEAR   = 4'b1000
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [2:0] count;                    // cycles in state, saturates at 7
  logic [2:0] count_next;

  always_comb begin
    state_next = state;
    count_next = (count == 3'd7) ? count : count + 3'd1;

    case (state)
      RUN: begin
        if (reset_request) begin
          state_next = BLOCK;
          count_next = 3'd0;
        end
      end

      BLOCK: begin
        if (count >= 3'd3) begin
          state_next = RESET;
          count_next = 3'd0;
        end
      end

      // At least eight cycles, so clk_qtr has two edges inside the reset
      RESET: begin
        if (count == 3'd7 && !reset_request && common_edge_next) begin
          state_next = RELEASE;
          count_next = 3'd0;
        end
      end

      RELEASE: begin
        if (reset_request) begin
          state_next = RESET;
          count_next = 3'd0;
        end else if (count == 3'd7 && common_edge_next) begin
          state_next = CLEAR;
        end
      end

      // Entered eight cycles after rst_core fell, by which time the table
      // clear has raised clearing.
      CLEAR: begin
        if (reset_request) begin
          state_next = BLOCK;
          count_next = 3'd0;
        end else if (!clearing) begin
          state_next = RUN;
        end
      end

      default: begin
        state_next = BLOCK;
        count_next = 3'd0;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (request_held) begin
      state <= RESET;
      count <= 3'd7;
    end else begin
      state <= state_next;
      count <= count_next;
    end
  end

  assign port_block = state[3] | request_history[0];
  assign rst_core   = state[2];
  assign rst_half   = state[1];
  assign rst_qtr    = state[1];

  // CORE READY
  always_ff @(posedge clk_core) begin
    core_ready <= !rst_core && !clearing && !port_block;
  end

endmodule
