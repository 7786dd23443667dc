// L2 bank grant for the two pipelines and the expiry sweep, write-backs first.
module trg_bank_arbiter (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      request,          // a descriptor waits in L2
  input  logic [1:0][2:0] request_bank,
  input  logic            hold,             // fire staging is filling, no descriptor grant
  input  logic            clearing,
  input  logic            sweep_pending,
  input  logic            sweep_urgent,
  input  logic [2:0]      sweep_bank,
  output logic [1:0]      grant,
  output logic [1:0]      sweep_grant,      // the sweep visit takes the L3 slot of this pipeline
  output logic [1:0]      sweep_lane,       // an L3 load of this pipeline in this cycle takes the visit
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
  logic            sweep_force;     // an urgent visit takes its bank ahead of the pipelines
  logic [1:0]      sweep_claim;     // this pipeline asks for the bank of a forced visit
  logic [1:0]      force_lane;      // a forced visit takes this pipeline's L3 slot

  // WRITE-BACK BANKS
  // Every read granted here is written back by L7 exactly five cycles later. The delay line has no reset,
  // because the table clear that follows every reset grants nothing for 256 cycles and flushes it.
  assign writeback_bank = granted_bank[4];

  always_ff @(posedge clk) begin
    granted_bank <= {granted_bank[3:0], grant_select[1] | grant_select[0] | sweep_select};
  end

  // FORCED SWEEP VISIT
  // A visit that has waited 16 cycles goes in the first cycle in which no write-back takes its bank.
  // With both L2 stages busy it takes the slot of the pipeline that asks for its bank, else pipeline 0's,
  // so one descriptor waits a cycle. Every input here comes from flops, which keeps the L3 source
  // select off the grant path.
  assign slot_free = ~request | {2{hold}};
  assign sweep_force = sweep_pending && sweep_urgent && !clearing && !writeback_bank[sweep_bank];
  assign sweep_claim[0] = sweep_force && request_bank[0] == sweep_bank;
  assign sweep_claim[1] = sweep_force && request_bank[1] == sweep_bank;
  assign force_lane[0] = sweep_force && (slot_free[0] || (!slot_free[1] && !(sweep_claim[1] && !sweep_claim[0])));
  assign force_lane[1] = sweep_force && !force_lane[0];
  assign sweep_lane = slot_free | force_lane;

  // PIPELINE GRANT
  assign wants = request & {2{!hold && !clearing}} & ~sweep_claim & ~force_lane;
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
  // Otherwise a visit needs a free slot, where L2 is empty or held, and a bank that neither a write-back
  // nor a descriptor takes. Pipeline 0's slot is taken first.
  assign sweep_bank_free = !writeback_bank[sweep_bank]
                        && !(grant[0] && request_bank[0] == sweep_bank)
                        && !(grant[1] && request_bank[1] == sweep_bank);
  assign sweep_go = sweep_force || (sweep_pending && !clearing && (slot_free != 2'b00) && sweep_bank_free);
  assign sweep_grant[0] = sweep_go && sweep_lane[0];
  assign sweep_grant[1] = sweep_go && !sweep_lane[0];

  // BANK SELECTS
  for (genvar b = 0; b < 8; b++) begin : g_select
    assign grant_select[0][b] = grant[0] && request_bank[0] == 3'(b);
    assign grant_select[1][b] = grant[1] && request_bank[1] == 3'(b);
    assign sweep_select[b] = sweep_go && sweep_bank == 3'(b);
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !((hold || clearing) && grant != 2'b00));
  assert property (@(posedge clk) disable iff (rst) (grant & sweep_grant) == 2'b00);
  assert property (@(posedge clk) disable iff (rst) (grant & sweep_lane) == 2'b00);

endmodule
