// Write-back records of both pipelines from the two cycles before the L7 registers.
module trg_update_history (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   l7_valid,
  input  logic [5:0]   l7_bank,
  input  logic [15:0]  l7_set,
  input  logic [255:0] l7_data,
  output logic [3:0]   record_valid,   // {two cycles old, one cycle old}, each {pipe1, pipe0}
  output logic [11:0]  record_bank,
  output logic [31:0]  record_set,
  output logic [511:0] record_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 4'd0;
    end else begin
      record_valid <= {record_valid[1:0], l7_valid};
    end
  end

  always_ff @(posedge clk) begin
    record_bank <= {record_bank[5:0], l7_bank};
    record_set <= {record_set[15:0], l7_set};
    record_data <= {record_data[255:0], l7_data};
  end

endmodule
