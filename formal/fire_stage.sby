[options]
mode prove
depth 20

[engines]
smtbmc yices

[script]
read_slang --top fire_stage_env trg_fire_stage.sv fire_stage_env.sv
prep -top fire_stage_env

[files]
rtl/trg_fire_stage.sv
formal/fire_stage_env.sv
