`timescale 1ns/1ps

module trg_ring_master (
  input  logic        clk_ring,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);
  import trg_model_pkg::*;

  typedef struct {
    bit        valid;
    bit [47:0] data;
    int        id;
    real       drive_time;
  } slot_t;

  // CONTROL FROM THE TESTS
  real drive_delay = 1.0;
  int  background_percent = 0;
  bit  checking = 1'b0;
  bit  failed = 1'b0;
  int  response_limit = 400;

  // Windows around resets: not ready may be answered inside any window, and must be inside a required one
  real window_from [$];
  real window_to [$];
  bit  window_required [$];

  // STATE
  slot_t     send_queue [$];
  slot_t     previous_slot;
  int        next_id = 0;
  int        outstanding_id = -1;
  flit_t     outstanding_flit;
  int        outcome [int];
  bit [31:0] outcome_data [int];
  bit        outcome_in_slot [int];
  longint    ring_cycle = 0;
  longint    flits_forwarded = 0;
  longint    responses_seen = 0;
  longint    not_ready_seen = 0;
  longint    busy_seen = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    previous_slot = '{valid: 1'b0, data: '0, id: -1, drive_time: 0.0};
  end

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR ring: %s (at %0.3f ns)", message, $realtime);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic int open_window(bit required, real from);
    window_from.push_back(from);
    window_to.push_back(1.0e18);
    window_required.push_back(required);
    return window_from.size() - 1;
  endfunction

  function automatic void close_window(int index, real to);
    window_to[index] = to;
  endfunction

  function automatic bit not_ready_allowed(real at);
    foreach (window_from[i])
      if (at >= window_from[i] && at <= window_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit not_ready_required(real at);
    foreach (window_from[i])
      if (window_required[i] && at >= window_from[i] && at <= window_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string flit_text(bit valid, bit [47:0] data);
    flit_t flit = data;
    if (!valid)
      return "empty";
    return $sformatf("{op %0d hop %0d addr %h data %h}", flit.op, flit.hop, flit.addr, flit.data);
  endfunction

  // BACKGROUND TRAFFIC FOR OTHER NODES
  function automatic slot_t background_slot();
    slot_t slot;
    bit [1:0] op = 2'($urandom_range(0, 3));
    bit [5:0] hop = 6'($urandom_range(0, 63));
    slot.id = -1;
    slot.valid = ($urandom_range(0, 99) < background_percent);
    if (op < 2 && hop == 0)
      hop = 6'($urandom_range(1, 63));
    slot.data = make_flit(op, hop, 8'($urandom()), $urandom());
    if (!slot.valid)
      slot.data = {$urandom(), 16'($urandom())};
    return slot;
  endfunction

  // ONE RING CYCLE
  function automatic void check_slot(slot_t slot, bit out_valid, bit [47:0] out_data);
    flit_t sent = slot.data;
    flit_t seen = out_data;
    bit ours = slot.valid && sent.op < 2 && sent.hop == 0;

    if (!slot.valid) begin
      if (!out_valid)
        return;
      if (outstanding_id < 0)
        fail($sformatf("flit %s in an empty slot with no request pending", flit_text(out_valid, out_data)));
      if (seen.op != outstanding_flit.op + 2'd2 || seen.addr != outstanding_flit.addr)
        fail($sformatf("response %s does not answer request %s", flit_text(out_valid, out_data),
                       flit_text(1'b1, outstanding_flit)));
      if (seen.hop > ST_ERROR)
        fail($sformatf("response %s has an undefined status", flit_text(out_valid, out_data)));
      if (seen.hop == ST_NOT_READY && !not_ready_allowed($realtime))
        fail($sformatf("request %s answered not ready outside a reset", flit_text(1'b1, outstanding_flit)));
      if ((seen.hop != ST_OK || outstanding_flit.op == OP_WRITE) && seen.data != 0)
        fail($sformatf("response %s carries data", flit_text(out_valid, out_data)));
      outcome[outstanding_id] = seen.hop;
      outcome_data[outstanding_id] = seen.data;
      outcome_in_slot[outstanding_id] = 1'b0;
      outstanding_id = -1;
      responses_seen++;
      return;
    end

    if (!ours) begin
      flit_t expected = sent;
      if (sent.op < 2)
        expected.hop = sent.hop - 6'd1;
      if (!out_valid || seen != expected)
        fail($sformatf("flit %s for another node left as %s, expected %s", flit_text(1'b1, sent),
                       flit_text(out_valid, out_data), flit_text(1'b1, expected)));
      flits_forwarded++;
      return;
    end

    if (out_valid) begin
      if (seen.op != sent.op + 2'd2 || seen.addr != sent.addr || seen.data != 0 ||
          (seen.hop != ST_NOT_READY && seen.hop != ST_BUSY))
        fail($sformatf("request %s replaced in its slot by %s", flit_text(1'b1, sent),
                       flit_text(out_valid, out_data)));
      if (seen.hop == ST_NOT_READY && !not_ready_allowed(slot.drive_time))
        fail($sformatf("request %s answered not ready outside a reset", flit_text(1'b1, sent)));
      if (seen.hop == ST_BUSY && outstanding_id < 0)
        fail($sformatf("request %s answered busy with no request pending", flit_text(1'b1, sent)));
      if (seen.hop == ST_BUSY && not_ready_required(slot.drive_time))
        fail($sformatf("request %s answered busy inside a reset", flit_text(1'b1, sent)));
      if (seen.hop == ST_NOT_READY)
        not_ready_seen++;
      else
        busy_seen++;
      outcome[slot.id] = seen.hop;
      outcome_data[slot.id] = '0;
      outcome_in_slot[slot.id] = 1'b1;
      return;
    end

    if (not_ready_required(slot.drive_time))
      fail($sformatf("request %s taken inside a reset", flit_text(1'b1, sent)));
    if (outstanding_id >= 0)
      fail($sformatf("request %s taken while request %s is pending", flit_text(1'b1, sent),
                     flit_text(1'b1, outstanding_flit)));
    outstanding_id = slot.id;
    outstanding_flit = sent;
  endfunction

  initial begin
    forever begin
      slot_t slot;
      @(posedge clk_ring);
      #(drive_delay);
      ring_cycle++;
      if (checking)
        check_slot(previous_slot, ring_out_valid, ring_out_data);
      if (send_queue.size() > 0)
        slot = send_queue.pop_front();
      else
        slot = background_slot();
      slot.drive_time = $realtime;
      ring_in_valid = slot.valid;
      ring_in_data = slot.data;
      previous_slot = slot;
    end
  end

  // REQUESTS OF THE TESTS
  function automatic int queue_request(bit [1:0] op, bit [7:0] addr, bit [31:0] data);
    slot_t slot;
    slot.valid = 1'b1;
    slot.data = make_flit(op, 6'd0, addr, data);
    slot.id = next_id++;
    send_queue.push_back(slot);
    return slot.id;
  endfunction

  function automatic void queue_flit(bit valid, bit [47:0] data);
    slot_t slot;
    slot.valid = valid;
    slot.data = data;
    slot.id = -1;
    send_queue.push_back(slot);
  endfunction

  function automatic void queue_background(int slots);
    for (int i = 0; i < slots; i++) begin
      slot_t slot;
      slot.valid = 1'b1;
      slot.id = -1;
      slot.data = make_flit(2'($urandom_range(0, 3)), 6'($urandom_range(1, 63)), 8'($urandom()), $urandom());
      send_queue.push_back(slot);
    end
  endfunction

  // A ring reset loses the response of the pending request
  function automatic void drop_pending();
    if (outstanding_id >= 0) begin
      outcome[outstanding_id] = OUTCOME_LOST;
      outcome_data[outstanding_id] = '0;
      outcome_in_slot[outstanding_id] = 1'b0;
      outstanding_id = -1;
    end
  endfunction

  function automatic bit finished(int id);
    return outcome.exists(id);
  endfunction

  task automatic wait_outcome(int id, output int status, output bit [31:0] data);
    int cycles = 0;
    while (!outcome.exists(id)) begin
      @(posedge clk_ring);
      cycles++;
      if (cycles > response_limit)
        fail($sformatf("no answer to request %0d within %0d ring cycles", id, response_limit));
    end
    status = outcome[id];
    data = outcome_data[id];
  endtask

  task automatic access(bit write, bit [7:0] addr, bit [31:0] data, output int status, output bit [31:0] rdata);
    int id = queue_request(write ? OP_WRITE : OP_READ, addr, data);
    wait_outcome(id, status, rdata);
  endtask

  task automatic wait_idle();
    int cycles = 0;
    int quiet = 0;
    while (quiet < 3) begin
      @(posedge clk_ring);
      cycles++;
      if (send_queue.size() > 0 || outstanding_id >= 0)
        quiet = 0;
      else
        quiet++;
      if (cycles > response_limit + send_queue.size())
        fail("ring does not become idle");
    end
  endtask
endmodule
