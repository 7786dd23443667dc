// Register ring node on clk_ring with the ring half of the core handshake.
module trg_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        core_ready_sync,
  output logic        hs_req,
  output logic        hs_write,
  output logic [7:0]  hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack_sync,
  input  logic [1:0]  hs_status,
  input  logic [31:0] hs_rdata
);

  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  // INCOMING FLIT
  logic [1:0] in_op;
  logic [5:0] in_hop;
  logic [7:0] in_addr;
  logic       in_request;
  logic       in_ours;

  assign in_op = in_data[1:0];
  assign in_hop = in_data[7:2];
  assign in_addr = in_data[15:8];
  assign in_request = in_valid && !in_op[1];
  assign in_ours = in_request && in_hop == 6'd0;

  // REQUEST STATE
  logic        held;           // request taken, no answer from the core yet
  logic        answered;       // response waiting for an empty slot
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic        refuse;
  logic        take;
  logic        abandon;
  logic        complete;
  logic        insert;

  assign refuse = rst_ring || !core_ready_sync;
  assign take = in_ours && !refuse && !held && !answered;
  assign abandon = held && !core_ready_sync;
  assign complete = held && hs_req && hs_ack_sync && core_ready_sync;
  assign insert = !in_valid && answered && !rst_ring;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      held     <= 1'b0;
      answered <= 1'b0;
      hs_req   <= 1'b0;
    end else begin
      held     <= take || (held && !abandon && !complete);
      answered <= abandon || complete || (answered && !insert);

      // The request rises a cycle after the held words, and only once the previous acknowledge has fallen
      hs_req <= held && !abandon && !complete && (hs_req || !hs_ack_sync);
    end
  end

  // HELD WORDS
  always_ff @(posedge clk_ring) begin
    if (take) begin
      hs_write <= in_op[0];
      hs_addr  <= in_addr;
      hs_wdata <= in_data[47:16];
    end
    if (abandon) begin
      answer_status <= STATUS_NOT_READY;
      answer_data   <= '0;
    end else if (complete) begin
      answer_status <= hs_status;
      answer_data   <= hs_rdata;
    end
  end

  // FLIT PATH
  // No reset here: the registers load every cycle so that flits for other nodes keep moving through
  // a ring reset.
  always_ff @(posedge clk_ring) begin
    out_valid <= in_valid;
    out_data  <= in_data;

    if (in_ours) begin
      if (refuse) begin
        out_data <= {32'b0, in_addr, 4'b0, STATUS_NOT_READY, 1'b1, in_op[0]};
      end else if (held || answered) begin
        out_data <= {32'b0, in_addr, 4'b0, STATUS_BUSY, 1'b1, in_op[0]};
      end else begin
        out_valid <= 1'b0;
      end
    end else if (in_request) begin
      out_data[7:2] <= in_hop - 6'd1;
    end else if (insert) begin
      out_valid <= 1'b1;
      out_data  <= {answer_data, hs_addr, 4'b0, answer_status, 1'b1, hs_write};
    end
  end

endmodule
