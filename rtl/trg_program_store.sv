// Trigger program store with the sweep and aging settings.
module trg_program_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          wr,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  output logic          wr_busy,
  input  logic          sweep_wrap,
  output logic [1535:0] stage_words,
  output logic [3:0]    prog_enable,
  output logic [3:0]    step_enable,
  output logic [11:0]   prog_last,
  output logic [3:0]    prog_draining,
  output logic [15:0]   aging_limit,
  output logic [19:0]   sweep_interval
);

  localparam logic [14:0] AGING_RESET = 15'h7FFF;
  localparam logic [19:0] INTERVAL_RESET = 20'd122070;
  localparam logic [19:0] INTERVAL_MAX = 20'd262000;     // longest interval for a pass within the sweep age

  // DECODE
  logic       stage_select;
  logic       control_select;
  logic       aging_select;
  logic       interval_select;
  logic [1:0] target_program;
  logic       program_locked;
  logic       accept;

  assign stage_select = addr[7:6] == 2'b00;
  assign control_select = addr[7:2] == 6'b010000;
  assign aging_select = addr == 8'h44;
  assign interval_select = addr == 8'h45;
  assign target_program = stage_select ? addr[5:4] : addr[1:0];
  assign program_locked = prog_enable[target_program] || prog_draining[target_program];

  // Refused: stage writes and enabling writes of a program that is enabled or draining
  assign wr_busy = program_locked && (stage_select || (control_select && wdata[0]));
  assign accept = wr && !wr_busy;

  // STAGE WORDS
  // One clock gate per ring word of a stage, so a write loads a whole register and needs no hold mux.
  // The gates open during reset to load the zero reset value.
  logic [31:0] low_next;
  logic [15:0] high_next;

  assign low_next = rst ? '0 : wdata;
  assign high_next = rst ? '0 : wdata[15:0];

  for (genvar k = 0; k < 32; k++) begin : g_stage
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low_reg;
    logic [15:0] high_reg;

    trg_clock_gate u_low_gate (
      .clk     (clk),
      .en      (rst || (accept && stage_select && addr[5:0] == 6'(2 * k))),
      .test_en (scan_en),
      .gclk    (low_clk)
    );

    trg_clock_gate u_high_gate (
      .clk     (clk),
      .en      (rst || (accept && stage_select && addr[5:0] == 6'(2 * k + 1))),
      .test_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_reg <= low_next;
    end

    always_ff @(posedge high_clk) begin
      high_reg <= high_next;
    end

    assign stage_words[k*48 +: 48] = {high_reg, low_reg};
  end

  // PASS WRAP DELAY
  // The wrap comes in the cycle after the L2 grant of the last set of a pass. It is delayed two more
  // cycles so that draining clears only once that visit has left L6, because a program enabled again
  // earlier would keep the flows that this visit must return to idle.
  logic [1:0] wrap_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      wrap_delay <= '0;
    end else begin
      wrap_delay <= {wrap_delay[0], sweep_wrap};
    end
  end

  // PROGRAM CONTROL
  // prog_enable is the register that reads back and locks the program. The lookup reads step_enable at
  // L6 and the last stage index at L5, so an enabling write, which may also change the last stage index,
  // reaches L6 one cycle after the index reaches L5: a descriptor whose L5 is the cycle of the write sees
  // the old index and the old enable, and the next one both new values. A disabling write reaches L6 at
  // once; with the program disabled its last stage index is not used.
  logic [3:0][1:0] wraps_left;   // pass wraps still to see before draining clears

  for (genvar p = 0; p < 4; p++) begin : g_program
    logic control_write;
    logic disable_write;

    assign control_write = accept && control_select && addr[1:0] == 2'(p);
    assign disable_write = control_write && !wdata[0] && prog_enable[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        prog_enable[p]         <= 1'b0;
        step_enable[p]         <= 1'b0;
        prog_last[p*3 +: 3]    <= '0;
        wraps_left[p]          <= '0;
      end else begin
        if (control_write) begin
          prog_enable[p]      <= wdata[0];
          prog_last[p*3 +: 3] <= wdata[6:4];
        end
        step_enable[p] <= (control_write && !wdata[0]) ? 1'b0 : prog_enable[p];

        // A wrap in the cycle of the disable belongs to a pass that started before it
        if (disable_write) begin
          wraps_left[p] <= 2'd2;
        end else if (wrap_delay[1] && wraps_left[p] != 2'd0) begin
          wraps_left[p] <= wraps_left[p] - 1'b1;
        end
      end
    end

    assign prog_draining[p] = wraps_left[p] != 2'd0;
  end

  // AGING AND SWEEP SETTINGS
  logic [14:0] aging_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      aging_reg      <= AGING_RESET;
      sweep_interval <= INTERVAL_RESET;
    end else begin
      if (accept && aging_select) begin
        aging_reg <= wdata[14:0];
      end
      if (accept && interval_select) begin
        sweep_interval <= wdata[19:0] > INTERVAL_MAX ? INTERVAL_MAX : wdata[19:0];
      end
    end
  end

  assign aging_limit = {1'b0, aging_reg};

endmodule
