[tasks]
prove
fill
jitter
cover
bad
clamp
nominal
above

[options]
prove: mode prove
fill: mode prove
jitter: mode prove
cover: mode cover
cover: depth 40
bad: mode prove
bad: expect fail
clamp: mode bmc
clamp: depth 90
clamp: expect fail
nominal: mode bmc
nominal: depth 100
nominal: expect fail
above: mode bmc
above: depth 240
above: expect fail
multiclock on
timeout 1200

[engines]
prove: abc pdr
fill: abc pdr
jitter: abc pdr
cover: smtbmc yices
bad: abc pdr
clamp: smtbmc yices
nominal: smtbmc yices
above: abc bmc3

[script]
prove: read_slang -G STEP_MAX=8912896 --top queue_check clock_stub.sv icg_cell.sv clock_gate.sv sample_pairing.sv interpolator.sv nco_model.sv queue_check.sv
fill: read_slang -G STEP_MAX=8912896 -G FILL_MAX=1 --top queue_check clock_stub.sv icg_cell.sv clock_gate.sv sample_pairing.sv interpolator.sv nco_model.sv queue_check.sv
jitter: read_slang -G STEP_MAX=8912896 -G RUN_MAX=18 --top queue_check clock_stub.sv icg_cell.sv clock_gate.sv sample_pairing.sv interpolator.sv nco_model.sv queue_check.sv
cover: read_slang -G STEP_MAX=8912896 --top queue_check clock_stub.sv icg_cell.sv clock_gate.sv sample_pairing.sv interpolator.sv nco_model.sv queue_check.sv
bad: read_slang -G STEP_MAX=10485759 --top queue_check clock_stub.sv icg_cell.sv clock_gate.sv sample_pairing.sv interpolator.sv nco_model.sv queue_check.sv
clamp: read_slang -G STEP_MAX=10485759 -G STEP_HOLD=1 --top queue_check clock_stub.sv icg_cell.sv clock_gate.sv sample_pairing.sv interpolator.sv nco_model.sv queue_check.sv
nominal: read_slang -G STEP_MAX=10485759 -G STEP_HOLD=1 -G NOMINAL=1 --top queue_check clock_stub.sv icg_cell.sv clock_gate.sv sample_pairing.sv interpolator.sv nco_model.sv queue_check.sv
above: read_slang -G STEP_MAX=9437184 -G STEP_HOLD=1 -G NOMINAL=1 --top queue_check clock_stub.sv icg_cell.sv clock_gate.sv sample_pairing.sv interpolator.sv nco_model.sv queue_check.sv
read_verilog -formal -overwrite clock_source.v
hierarchy -top queue_check
prep -top queue_check

[files]
formal/clock_stub.sv
formal/clock_source.v
formal/icg_cell.sv
formal/nco_model.sv
formal/queue_check.sv
rtl/clock_gate.sv
rtl/sample_pairing.sv
rtl/interpolator.sv
