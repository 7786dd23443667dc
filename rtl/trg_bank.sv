// One flow-state bank: the input register and its 256 x 128 single-port SRAM.
module trg_bank (
  input  logic         clk,
  input  logic         load,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  // INPUT REGISTER
  // Only the chip enable follows load. The other fields load every cycle without an enable, because the
  // macro ignores them while ce is low and the crossbar drives zeros to a bank that nobody selects.
  always_ff @(posedge clk) begin
    ram_ce <= load;
    ram_we <= write;
    ram_addr <= addr;
    ram_wdata <= wdata;
  end

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
