[options]
mode prove
depth 24
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal clock_toggle.v
read_verilog -formal ICGx1_ASAP7_75t_R.v
read_verilog -lib fakeram_256x128.v
read_slang --top update_history_env trg_update_age.sv trg_update_compare.sv trg_update_flags.sv trg_update_front.sv trg_update_history.sv trg_update_step.sv trg_update.sv trg_stage_match.sv trg_crc32c.sv trg_clock_gate.sv trg_lookup_pipe.sv trg_bank.sv trg_bank_arbiter.sv trg_sweep.sv trg_lookup.sv update_history_env.sv
hierarchy -top update_history_env
chformal -remove t:$check a:src=trg_* %i
cutpoint -blackbox
prep -top update_history_env

[files]
rtl/trg_update_age.sv
rtl/trg_update_compare.sv
rtl/trg_update_flags.sv
rtl/trg_update_front.sv
rtl/trg_update_history.sv
rtl/trg_update_step.sv
rtl/trg_update.sv
rtl/trg_stage_match.sv
rtl/trg_crc32c.sv
rtl/trg_clock_gate.sv
rtl/trg_lookup_pipe.sv
rtl/trg_bank.sv
rtl/trg_bank_arbiter.sv
rtl/trg_sweep.sv
rtl/trg_lookup.sv
formal/update_history_env.sv

[file clock_toggle.v]
module clock_toggle (input clk);
  reg last_clk;
  always @($global_clock) begin
    assume (clk == !last_clk);
    last_clk <= clk;
  end
endmodule

[file ICGx1_ASAP7_75t_R.v]
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

[file fakeram_256x128.v]
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;
endmodule
