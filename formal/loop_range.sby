[tasks]
prove queue patched
mutant miter patched
cover queue patched
release queue frozen
mutant_release miter frozen

[options]
prove: mode prove
prove: depth 8
mutant: mode prove
mutant: depth 8
cover: mode cover
cover: depth 80
release: mode bmc
release: depth 100
release: expect fail
mutant_release: mode bmc
mutant_release: depth 110
mutant_release: expect fail
multiclock on
timeout 1800

[engines]
smtbmc yices

[script]
prove: read_slang --ignore-assertions -G HELPERS=1 -G RATE_GAIN=512 -G RATE_COST=1087 -G CREDIT_MAX=1599 --top loop_range_check icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv loop_range_source.sv loop_range_helpers.sv loop_range_check.sv
cover: read_slang --ignore-assertions -G FILL_MAX=1 --top loop_range_check icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv loop_range_source.sv loop_range_helpers.sv loop_range_check.sv
release: read_slang --ignore-assertions --top loop_range_check icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv loop_range_source.sv loop_range_helpers.sv loop_range_check.sv
mutant: read_slang --ignore-assertions -G HELPERS=1 -G RATE_GAIN=512 -G RATE_COST=1087 -G CREDIT_MAX=1599 --top loop_range_miter icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv interpolator_mutant_5.sv loop_range_source.sv loop_range_helpers.sv loop_range_miter.sv
mutant_release: read_slang --ignore-assertions --top loop_range_miter icg_cell.sv clock_gate.sv sample_pairing.sv timing_loop.sv interpolator.sv interpolator_mutant_5.sv loop_range_source.sv loop_range_helpers.sv loop_range_miter.sv
queue: read_verilog -formal -DCHECK=loop_range_check clock_source.v loop_range_top.v
miter: read_verilog -formal -DCHECK=loop_range_miter clock_source.v check_top.v
queue: hierarchy -top loop_range_top
miter: hierarchy -top check_top
proc
flatten
miter: select -assert-count 1 w:u_check.u_mutant.queue_lost
miter: select -assert-none w:u_check.u_mutant.ted_valid w:u_check.u_mutant.ted_on_i %u w:u_check.u_mutant.ted_on_q %u w:u_check.u_mutant.ted_mid_i %u w:u_check.u_mutant.ted_mid_q %u %ci* w:u_check.u_mutant.queue_lost %i
miter: cutpoint w:u_check.u_rtl.ted_on_i w:u_check.u_rtl.ted_on_q
miter: connect -unset u_check.u_mutant.ted_on_i
miter: connect -unset u_check.u_mutant.ted_on_q
miter: connect -set u_check.u_mutant.ted_on_i u_check.u_rtl.ted_on_i
miter: connect -set u_check.u_mutant.ted_on_q u_check.u_rtl.ted_on_q
queue: prep -top loop_range_top
miter: prep -top check_top

[files]
formal/clock_source.v
formal/check_top.v
formal/loop_range_top.v
formal/icg_cell.sv
formal/loop_range_source.sv
formal/loop_range_helpers.sv
formal/loop_range_check.sv
formal/loop_range_miter.sv
formal/mutants/interpolator_mutant_5.sv
rtl/clock_gate.sv
rtl/sample_pairing.sv
rtl/interpolator.sv
patched: build/loop_range_src/rtl/timing_loop.sv
frozen: rtl/timing_loop.sv
