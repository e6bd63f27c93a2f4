[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 10
bad: mode bmc
bad: depth 20
bad: expect fail
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
prove: read_slang --ignore-assertions --top nco_check icg_cell.sv clock_gate.sv timing_loop.sv nco_model.sv nco_check.sv
bad: read_slang --ignore-assertions -G STEP_ERROR=1 --top nco_check icg_cell.sv clock_gate.sv timing_loop.sv nco_model.sv nco_check.sv
read_verilog -formal -DCHECK=nco_check clock_source.v check_top.v
hierarchy -top check_top
select -assert-count 1 nco_check/w:u_timing_loop.filter_out
cutpoint nco_check/w:u_timing_loop.filter_out
prep -top check_top

[files]
formal/clock_source.v
formal/check_top.v
formal/icg_cell.sv
formal/nco_model.sv
formal/nco_check.sv
rtl/clock_gate.sv
rtl/timing_loop.sv
