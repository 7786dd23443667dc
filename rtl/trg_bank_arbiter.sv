// L2 bank grant for the two pipelines and the expiry sweep, write-backs first.
module trg_bank_arbiter (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      request,          // a descriptor waits in L2
  input  logic [1:0][2:0] request_bank,
  input  logic            hold,             // fire staging is filling, no descriptor grant
  input  logic            clearing,
  input  logic            sweep_pending,
  input  logic [2:0]      sweep_bank,
  output logic [1:0]      grant,
  output logic [1:0]      sweep_grant,      // the sweep visit takes the L3 slot of this pipeline
  output logic [1:0][7:0] grant_select,     // bank read by each pipeline's descriptor
  output logic [7:0]      sweep_select
);

  logic [4:0][7:0] granted_bank;    // banks read 1 to 5 cycles ago
  logic [7:0]      writeback_bank;  // banks whose input register takes a write-back this cycle
  logic            priority_pipe;   // round-robin winner of the next conflict
  logic [1:0]      wants;
  logic [1:0]      bank_free;
  logic            same_bank;
  logic            conflict;
  logic [1:0]      slot_free;
  logic            sweep_bank_free;
  logic            sweep_go;

  // WRITE-BACK BANKS
  // Every read granted here is written back by L7 exactly five cycles later. The delay line has no reset,
  // because the table clear that follows every reset grants nothing for 256 cycles and flushes it.
  assign writeback_bank = granted_bank[4];

  always_ff @(posedge clk) begin
    granted_bank <= {granted_bank[3:0], grant_select[1] | grant_select[0] | sweep_select};
  end

  // PIPELINE GRANT
  assign wants = request & {2{!hold && !clearing}};
  assign same_bank = request_bank[1] == request_bank[0];
  assign conflict = wants[1] && wants[0] && same_bank;

  assign bank_free[0] = !writeback_bank[request_bank[0]];
  assign bank_free[1] = !writeback_bank[request_bank[1]];

  assign grant[0] = wants[0] && bank_free[0] && !(conflict && priority_pipe);
  assign grant[1] = wants[1] && bank_free[1] && !(conflict && !priority_pipe);

  // The pointer moves only when the two pipelines want one free bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_pipe <= 1'b0;
    end else if (conflict && bank_free[0]) begin
      priority_pipe <= !priority_pipe;
    end
  end

  // SWEEP GRANT
  // A pipeline slot is free when its L2 is empty or held. Pipeline 0's slot is taken first.
  assign slot_free = ~request | {2{hold}};
  assign sweep_bank_free = !writeback_bank[sweep_bank]
                        && !(grant[0] && request_bank[0] == sweep_bank)
                        && !(grant[1] && request_bank[1] == sweep_bank);
  assign sweep_go = sweep_pending && !clearing && (slot_free != 2'b00) && sweep_bank_free;
  assign sweep_grant[0] = sweep_go && slot_free[0];
  assign sweep_grant[1] = sweep_go && !slot_free[0];

  // BANK SELECTS
  for (genvar b = 0; b < 8; b++) begin : g_select
    assign grant_select[0][b] = grant[0] && request_bank[0] == 3'(b);
    assign grant_select[1][b] = grant[1] && request_bank[1] == 3'(b);
    assign sweep_select[b] = sweep_go && sweep_bank == 3'(b);
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !((hold || clearing) && grant != 2'b00));
  assert property (@(posedge clk) disable iff (rst) (grant & sweep_grant) == 2'b00);

endmodule
