// Parser intake queue, written on clk_half and read on clk_core.
module trg_intake #(
  parameter int DEPTH = 8
) (
  input  logic         clk_half,
  input  logic         rst_half,
  input  logic         scan_en,
  input  logic         port_block,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_desc,
  input  logic         clk_core,
  input  logic         rst_core,
  output logic         head_valid,
  output logic [159:0] head_desc,
  input  logic         head_pop
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [INDEX_WIDTH-1:0] write_index;
  logic                   write_phase;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   read_phase;

  // WRITE POINTER (clk_half)
  logic                   accept;
  logic                   write_wrap;
  logic [INDEX_WIDTH-1:0] write_index_step;
  logic                   write_phase_step;
  logic                   full_hold;
  logic                   full_step;

  assign accept = in_valid && in_ready;
  assign write_wrap = write_index == LAST_INDEX;
  assign write_index_step = write_wrap ? '0 : write_index + 1'b1;
  assign write_phase_step = write_phase ^ write_wrap;

  // The read pointer is sampled here as it stood one core cycle before this edge, so a pop in that
  // cycle frees its entry only at the next half edge. An entry is never reported free too early.
  assign full_hold = (write_index == read_index) && (write_phase != read_phase);
  assign full_step = (write_index_step == read_index) && (write_phase_step != read_phase);

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      write_index <= '0;
      write_phase <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (accept) begin
        write_index <= write_index_step;
        write_phase <= write_phase_step;
      end
      in_ready <= !port_block && !(accept ? full_step : full_hold);
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][159:0] entry_desc;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         write_entry;
    logic         entry_clk;
    logic [159:0] desc_reg;

    assign write_entry = accept && (write_index == INDEX_WIDTH'(i));

    trg_clock_gate u_gate (
      .clk     (clk_half),
      .en      (write_entry),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      desc_reg <= in_desc;
    end

    assign entry_desc[i] = desc_reg;
  end

  // READ POINTER (clk_core)
  logic read_wrap;

  assign read_wrap = read_index == LAST_INDEX;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_index <= '0;
      read_phase <= 1'b0;
    end else if (head_pop) begin
      read_index <= read_wrap ? '0 : read_index + 1'b1;
      read_phase <= read_phase ^ read_wrap;
    end
  end

  // The write pointer leaves reset up to one core cycle after the read pointer, so the head is
  // masked while the core domain is in reset.
  assign head_valid = !rst_core && !((write_index == read_index) && (write_phase == read_phase));
  // At a depth that is not a power of two the index values above the last entry never occur; they
  // read entry 0, so that the head is defined in every state of the index register.
  assign head_desc = read_index > LAST_INDEX ? entry_desc[0] : entry_desc[read_index];

  pop_needs_head: assert property (@(posedge clk_core) disable iff (rst_core) !head_pop || head_valid);

endmodule
