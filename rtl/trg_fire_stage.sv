// Ten-entry staging buffer between the lookup pipelines and the fire queue.
module trg_fire_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   l2_issue,
  input  logic [1:0]   fire_valid,
  input  logic [127:0] fire_record,
  output logic         l2_hold,
  output logic         push,
  output logic [63:0]  push_record,
  input  logic         queue_full,
  output logic [3:0]   dropped
);

  localparam int ENTRIES = 10;
  localparam logic [3:0] LAST_INDEX = 4'(ENTRIES - 1);

  logic [3:0] head;
  logic [3:0] tail;
  logic [3:0] count;

  // ARRIVALS
  logic [63:0] first_record;
  logic [1:0]  arrivals;
  logic [3:0]  tail_plus1;
  logic [3:0]  tail_plus2;

  assign first_record = fire_valid[0] ? fire_record[63:0] : fire_record[127:64];
  assign arrivals = 2'(fire_valid[0]) + 2'(fire_valid[1]);
  assign tail_plus1 = (tail == LAST_INDEX) ? 4'd0 : tail + 4'd1;
  assign tail_plus2 = (tail_plus1 == LAST_INDEX) ? 4'd0 : tail_plus1 + 4'd1;

  // ENTRIES
  // Entries of even and odd position form two banks, so the two records of a cycle always go to
  // different banks and only the bank inputs need a record select.
  logic [63:0]              even_record;
  logic [63:0]              odd_record;
  logic [ENTRIES-1:0][63:0] entry;

  assign even_record = tail[0] ? fire_record[127:64] : first_record;
  assign odd_record = tail[0] ? first_record : fire_record[127:64];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic load;

    assign load = (fire_valid != 2'b00 && tail == 4'(i)) || (fire_valid == 2'b11 && tail_plus1 == 4'(i));

    always_ff @(posedge clk) begin
      if (load) begin
        entry[i] <= (i % 2 == 1) ? odd_record : even_record;
      end
    end
  end

  // DRAIN OR DROP
  // While the queue is full every staged record is dropped and counted at once, so the pipelines are
  // held for a single cycle instead of waiting on the capture port.
  logic [3:0] kept;
  logic [3:0] count_next;

  assign push = count != 4'd0 && !queue_full;
  assign push_record = entry[head];
  assign dropped = queue_full ? count : 4'd0;
  assign kept = queue_full ? 4'd0 : count - 4'(push);
  assign count_next = kept + 4'(arrivals);

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (queue_full) begin
        head <= tail;
      end else if (push) begin
        head <= (head == LAST_INDEX) ? 4'd0 : head + 4'd1;
      end
      tail  <= (arrivals == 2'd2) ? tail_plus2 : (arrivals == 2'd1) ? tail_plus1 : tail;
      count <= count_next;
    end
  end

  // DESCRIPTORS IN FLIGHT
  // Two bits a cycle, the descriptors that L2 issued in the last cycle (now in L3) at the bottom and
  // those now in L6 at the top. A descriptor in L7 is already counted by fire_valid.
  logic [7:0] issued;
  logic [3:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
    end else begin
      issued <= {issued[5:0], l2_issue};
    end
  end

  always_comb begin
    in_flight = '0;
    for (int i = 0; i < 8; i++) begin
      in_flight = in_flight + 4'(issued[i]);
    end
  end

  // CREDIT HOLD
  // L2 is held in the next cycle when the records staged after this cycle, the records still to come
  // from L3 to L6 and the two that L2 may issue in this cycle add up to more than ENTRIES + 4. A record
  // issued in the next cycle arrives six cycles later, and each of those cycles drains a staged record
  // (pushed, or all dropped), which covers the two new records and the four above ENTRIES.
  // While the queue is full only this cycle's arrivals stay staged and the sum stays below the limit,
  // so the sum is built from flops alone and queue_full only gates the result.
  localparam logic [4:0] LIMIT = 5'(ENTRIES + 4);

  logic [3:0] staged_after_push;
  logic [4:0] committed;

  assign staged_after_push = (count == 4'd0) ? 4'd0 : count - 4'd1;
  assign committed = 5'(staged_after_push) + 5'(arrivals) + 5'(in_flight);

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_hold <= 1'b0;
    end else begin
      l2_hold <= !queue_full && committed > (l2_hold ? LIMIT : LIMIT - 5'd2);
    end
  end

  // CHECKS
  never_overflows: assert property (@(posedge clk) disable iff (rst) count_next <= 4'(ENTRIES));

endmodule
