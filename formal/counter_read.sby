[tasks]
prove : default
cover

[options]
prove: mode prove
prove: depth 1
cover: mode cover
cover: depth 24

[engines]
smtbmc yices

[script]
read_slang --top counter_read_env trg_counter.sv trg_regs.sv counter_read_env.sv
prep -top counter_read_env

[files]
rtl/trg_counter.sv
rtl/trg_regs.sv
formal/counter_read_env.sv
