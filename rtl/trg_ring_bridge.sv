// Core half of the ring handshake, issuing one register access per request.
module trg_ring_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  input  logic        hs_req_sync,
  input  logic        hs_write,
  input  logic [7:0]  hs_addr,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic [1:0]  hs_status,
  output logic [31:0] hs_rdata,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata
);

  // HANDSHAKE STATE
  logic issued;    // access sent to the registers, response not yet held
  logic answer;    // response held, acknowledge rises at the next edge
  logic start;

  // A request seen while the core is not ready is ignored, because the ring half answers it itself
  assign start = hs_req_sync && core_ready && !issued && !answer && !hs_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
      answer <= 1'b0;
      hs_ack <= 1'b0;
      req    <= 1'b0;
    end else begin
      req    <= start;
      issued <= start || (issued && !rsp_valid);
      answer <= issued && rsp_valid;
      hs_ack <= answer || (hs_ack && hs_req_sync);
    end
  end

  // HELD WORDS
  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= hs_write;
      req_addr  <= hs_addr;
      req_wdata <= hs_wdata;
    end
    if (issued && rsp_valid) begin
      hs_status <= rsp_status;
      hs_rdata  <= rsp_rdata;
    end
  end

endmodule
