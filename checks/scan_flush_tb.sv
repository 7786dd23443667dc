`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 10;

  // PORTS
  logic         scan_clk = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;
  logic         par_clk;
  logic         par0_ready;
  logic         par1_ready;
  logic         cap_clk;
  logic         cap_valid;
  logic [63:0]  cap_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  trg dut (
    .clk_core       (1'b0),
    .clk_ring       (1'b0),
    .scan_clk       (scan_clk),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .par_clk        (par_clk),
    .par0_valid     (1'b0),
    .par0_ready     (par0_ready),
    .par0_desc      (160'd0),
    .par1_valid     (1'b0),
    .par1_ready     (par1_ready),
    .par1_desc      (160'd0),
    .cap_clk        (cap_clk),
    .cap_valid      (cap_valid),
    .cap_ready      (1'b0),
    .cap_data       (cap_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // FLUSH PATTERN
  // 0011 repeated, then its complement. The seam between the two halves is
  // what pins the latency, since a chain that is 4n flops too long or too
  // short would still match a periodic pattern.
  int segment;

  function automatic logic pattern(int n);
    logic bit_value;
    bit_value = (n % 4) >= 2;
    return (n < segment) ? bit_value : !bit_value;
  endfunction

  // SHIFT AND COMPARE
  // scan_in takes bit n while scan_clk is low, and scan_out is sampled just
  // ahead of the rising edge n, when it must show bit n - length.
  int length [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycles;
  int longest;
  int failed;
  string chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan flush: no +chains=FILE given");
    end
    $readmemh(chain_file, length);

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] <= 0) begin
        $fatal(1, "scan flush: no length for chain %0d", k);
      end
      longest = (length[k] > longest) ? length[k] : longest;
      errors[k] = 0;
      first_error[k] = -1;
    end
    segment = (longest + 7) / 4 * 4;
    cycles = longest + 2 * segment;

    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(n);
      end
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= length[k] && scan_out[k] !== pattern(n - length[k])) begin
          if (errors[k] == 0) begin
            first_error[k] = n;
          end
          errors[k]++;
        end
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0) begin
        $display("chain %0d: length %0d, %0d bits compared, pass", k, length[k], cycles - length[k]);
      end else begin
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first at shift %0d, FAIL",
                 k, length[k], errors[k], cycles - length[k], first_error[k]);
        failed++;
      end
    end
    $display("scan flush: %0d chains, %0d shifts, %0d failed", CHAINS, cycles, failed);
    if (failed != 0) begin
      $fatal(1, "scan flush failed");
    end
    $finish;
  end

endmodule

// CLOCK GATE MODEL
// The Liberty reader gives no model for the integrated clock gate, whose
// function is a state table: the enable is latched while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// The flow swaps the wrappers' gates for the x4 SLVT gate, with the same function.
module ICGx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
