[tasks]
prove patched
tight patched
cover patched
slow patched
cycles14 patched
release frozen

[options]
prove: mode prove
prove: depth 8
tight: mode prove
tight: depth 8
cover: mode cover
cover: depth 80
slow: mode cover
slow: depth 80
cycles14: mode bmc
cycles14: depth 60
cycles14: expect fail
release: mode bmc
release: depth 200
release: expect fail
multiclock on
timeout 1800

[engines]
smtbmc yices

[script]
prove: read_slang --ignore-assertions -G HELPERS=1 -G RATE_GAIN=512 -G RATE_COST=1176 -G CREDIT_MAX=1688 --top fast_check icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv loop_range_source.sv loop_range_helpers.sv fast_helpers.sv fast_check.sv
tight: read_slang --ignore-assertions -G HELPERS=1 -G RATE_GAIN=512 -G RATE_COST=1176 -G CREDIT_MAX=1688 -G UPDATE_MAX=15 --top fast_check icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv loop_range_source.sv loop_range_helpers.sv fast_helpers.sv fast_check.sv
cover: read_slang --ignore-assertions --top fast_check icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv loop_range_source.sv loop_range_helpers.sv fast_helpers.sv fast_check.sv
slow: read_slang --ignore-assertions -G SLOW_GAIN=87 -G SLOW_COST=204 -G COVER_UPDATE=16 --top fast_check icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv loop_range_source.sv loop_range_helpers.sv fast_helpers.sv fast_check.sv
cycles14: read_slang --ignore-assertions -G UPDATE_MAX=14 -G ASSERTS=4 --top fast_check icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv loop_range_source.sv loop_range_helpers.sv fast_helpers.sv fast_check.sv
release: read_slang --ignore-assertions -G RATE_GAIN=87087 -G RATE_COST=200000 -G CREDIT_MAX=287087 -G ASSERTS=1 -G DRIVE=1 --top fast_check icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv loop_range_source.sv loop_range_helpers.sv fast_helpers.sv fast_check.sv
read_verilog -formal clock_source.v fast_top.v
hierarchy -top fast_top
proc
flatten
prep -top fast_top

[files]
formal/clock_source.v
formal/fast_top.v
formal/icg_cell.sv
formal/loop_range_source.sv
formal/loop_range_helpers.sv
formal/fast_helpers.sv
formal/fast_check.sv
rtl/clock_gate.sv
rtl/sample_pairing.sv
rtl/interpolator.sv
patched: build/loop_range_src/rtl/timing_loop.sv
frozen: rtl/timing_loop.sv
