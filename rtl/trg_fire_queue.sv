// Fire queue of 64 records, written on clk_core and read on clk_qtr.
module trg_fire_queue (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        push,
  input  logic [63:0] push_record,
  output logic        full,
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        port_block,
  output logic        cap_valid,
  input  logic        cap_ready,
  output logic [63:0] cap_data
);

  logic [6:0] write_pointer;   // clk_core
  logic [6:0] read_pointer;    // clk_qtr, counts records moved to the RAM output

  // Both pointers cross without synchronizers, because clk_qtr is divided from clk_core with aligned
  // rising edges and every path between them is timed.
  assign full = (write_pointer[6] != read_pointer[6]) && (write_pointer[5:0] == read_pointer[5:0]);

  // WRITE SIDE
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // RECORD RAM
  logic        read;
  logic [63:0] ram_data;

  fakeregfile_64x64 u_ram (
    .wclk      (clk_core),
    .wen_in    (push),
    .waddr_in  (write_pointer[5:0]),
    .wdata_in  (push_record),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk_qtr),
    .ren_in    (read),
    .raddr_in  (read_pointer[5:0]),
    .rdata_out (ram_data)
  );

  // PREFETCH
  // The RAM output holds the next record, so the port can take one record every clk_qtr cycle
  logic ram_valid;
  logic take;

  assign read = (write_pointer != read_pointer) && (!ram_valid || take);

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      read_pointer <= '0;
      ram_valid    <= 1'b0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      ram_valid <= read || (ram_valid && !take);
    end
  end

  // CAPTURE PORT
  trg_capture u_capture (
    .clk        (clk_qtr),
    .rst        (rst_qtr),
    .port_block (port_block),
    .ram_valid  (ram_valid),
    .ram_data   (ram_data),
    .take       (take),
    .cap_valid  (cap_valid),
    .cap_ready  (cap_ready),
    .cap_data   (cap_data)
  );

  push_fits: assert property (@(posedge clk_core) disable iff (rst_core) !(push && full));

endmodule
