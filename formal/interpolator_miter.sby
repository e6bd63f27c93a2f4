[tasks]
prove
clamp

[options]
prove: mode prove
prove: depth 10
clamp: mode bmc
clamp: depth 120
clamp: expect fail
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
prove: read_slang --ignore-assertions --top interpolator_miter icg_cell.sv clock_gate.sv sample_pairing.sv nco_model.sv interpolator.sv interpolator_mutant_5.sv interpolator_miter.sv
clamp: read_slang --ignore-assertions -G NO_LOSS=0 --top interpolator_miter icg_cell.sv clock_gate.sv sample_pairing.sv nco_model.sv interpolator.sv interpolator_mutant_5.sv interpolator_miter.sv
read_verilog -formal -DCHECK=interpolator_miter clock_source.v check_top.v
hierarchy -top check_top
proc
flatten
select -assert-count 1 w:u_check.u_mutant.queue_lost
select -assert-count 5 w:u_check.u_mutant.ted_valid w:u_check.u_mutant.ted_on_i w:u_check.u_mutant.ted_on_q w:u_check.u_mutant.ted_mid_i w:u_check.u_mutant.ted_mid_q
select -assert-none w:u_check.u_mutant.ted_valid w:u_check.u_mutant.ted_on_i %u w:u_check.u_mutant.ted_on_q %u w:u_check.u_mutant.ted_mid_i %u w:u_check.u_mutant.ted_mid_q %u %ci* w:u_check.u_mutant.queue_lost %i
connect -unset u_check.u_mutant.ted_valid
connect -unset u_check.u_mutant.ted_mid_i
connect -unset u_check.u_mutant.ted_mid_q
connect -unset u_check.u_mutant.ted_on_i
connect -unset u_check.u_mutant.ted_on_q
connect -set u_check.u_mutant.ted_valid u_check.u_rtl.ted_valid
connect -set u_check.u_mutant.ted_mid_i u_check.u_rtl.ted_mid_i
connect -set u_check.u_mutant.ted_mid_q u_check.u_rtl.ted_mid_q
prove: connect -set u_check.u_mutant.ted_on_i u_check.u_rtl.ted_on_i
prove: connect -set u_check.u_mutant.ted_on_q u_check.u_rtl.ted_on_q
clamp: connect -unset u_check.u_rtl.ted_on_i
clamp: connect -unset u_check.u_rtl.ted_on_q
clamp: connect -set u_check.u_rtl.ted_on_i 10'd0
clamp: connect -set u_check.u_rtl.ted_on_q 10'd0
clamp: connect -set u_check.u_mutant.ted_on_i 10'd0
clamp: connect -set u_check.u_mutant.ted_on_q 10'd0
prep -top check_top

[files]
formal/clock_source.v
formal/check_top.v
formal/icg_cell.sv
formal/nco_model.sv
formal/interpolator_miter.sv
formal/mutants/interpolator_mutant_5.sv
rtl/clock_gate.sv
rtl/sample_pairing.sv
rtl/interpolator.sv
