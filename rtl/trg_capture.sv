// Capture port output registers on clk_qtr.
module trg_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_block,
  input  logic        ram_valid,
  input  logic [63:0] ram_data,
  output logic        take,
  output logic        cap_valid,
  input  logic        cap_ready,
  output logic [63:0] cap_data
);

  assign take = ram_valid && !port_block && (!cap_valid || cap_ready);

  // A record still offered when the port blocks is discarded with the queue by the reset that follows
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= !port_block && (take || (cap_valid && !cap_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cap_data <= ram_data;
    end
  end

endmodule
