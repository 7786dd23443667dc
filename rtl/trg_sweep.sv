// Expiry sweep pointer over the 2,048 bank and set pairs, one visit per sweep interval.
module trg_sweep (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] interval,     // cycles between visits, 0 counts as 1
  input  logic        issue,        // the pending visit is granted at L2
  output logic        pending,
  output logic        urgent,       // the pending visit has waited 16 cycles
  output logic [2:0]  bank,
  output logic [7:0]  set,
  output logic        wrap          // cycle after the issue of the last pair of a pass
);

  logic [19:0] cycle_count;
  logic [20:0] cycle_next;
  logic        interval_done;
  logic [10:0] pointer;
  logic [4:0]  wait_count;

  // INTERVAL COUNTER
  // The counter runs on while a visit waits, so a late issue does not stretch the pass. A visit still
  // pending when the next interval ends is merged with it.
  assign cycle_next = {1'b0, cycle_count} + 21'd1;
  assign interval_done = cycle_next >= {1'b0, interval};

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      pending <= 1'b0;
    end else begin
      cycle_count <= interval_done ? '0 : cycle_next[19:0];
      pending <= interval_done || (pending && !issue);
    end
  end

  // WAIT COUNT
  // A merged visit keeps the wait of the one it joins.
  always_ff @(posedge clk) begin
    if (rst || !pending || issue) begin
      wait_count <= '0;
    end else if (!urgent) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign urgent = wait_count[4];

  // POINTER
  // Bank is the low part of the pointer, so consecutive visits go to different banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      wrap <= 1'b0;
    end else begin
      pointer <= pointer + {10'd0, issue};
      wrap <= issue && (pointer == 11'h7FF);
    end
  end

  assign bank = pointer[2:0];
  assign set = pointer[10:3];

endmodule
