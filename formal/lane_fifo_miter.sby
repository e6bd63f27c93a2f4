[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 12
bad: mode bmc
bad: depth 200
bad: expect fail
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
prove: read_slang --ignore-assertions --top lane_fifo_miter icg_cell.sv clock_gate.sv sync_2ff.sv lane_fifo.sv sync_2ff_mutant_19.sv lane_fifo_mutant_19.sv lane_fifo_miter.sv
bad: read_slang --ignore-assertions -G START_RESET=0 --top lane_fifo_miter icg_cell.sv clock_gate.sv sync_2ff.sv lane_fifo.sv sync_2ff_mutant_19.sv lane_fifo_mutant_19.sv lane_fifo_miter.sv
read_verilog -formal -DCHECK=lane_fifo_miter clock_source.v check_top.v
hierarchy -top check_top
prep -top check_top

[files]
formal/clock_source.v
formal/check_top.v
formal/icg_cell.sv
formal/lane_fifo_miter.sv
formal/mutants/sync_2ff_mutant_19.sv
formal/mutants/lane_fifo_mutant_19.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/lane_fifo.sv
