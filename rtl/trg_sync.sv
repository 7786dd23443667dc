// Flop synchronizer without reset, two stages or three.
module trg_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  // THIRD STAGE
  if (STAGES == 3) begin : g_stage3
    logic stage3;

    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end

    assign q = stage3;
  end else begin : g_stage2
    assign q = stage2;
  end

endmodule
