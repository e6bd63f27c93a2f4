[tasks]
close
others

[options]
close: mode bmc
close: depth 24
close: expect fail
others: mode bmc
others: depth 40
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
close: read_slang --ignore-assertions --top symbol_buffer_miter icg_cell.sv sram_free.sv clock_gate.sv sram_256x64.sv symbol_buffer.sv symbol_buffer_mutant_102.sv symbol_buffer_miter.sv
others: read_slang --ignore-assertions -G CLOSE_OUTPUTS=0 --top symbol_buffer_miter icg_cell.sv sram_free.sv clock_gate.sv sram_256x64.sv symbol_buffer.sv symbol_buffer_mutant_102.sv symbol_buffer_miter.sv
read_verilog -formal -DCHECK=symbol_buffer_miter clock_source.v check_top.v
hierarchy -top check_top
prep -top check_top
setundef -init -zero

[files]
formal/clock_source.v
formal/check_top.v
formal/icg_cell.sv
formal/sram_free.sv
formal/symbol_buffer_miter.sv
formal/mutants/symbol_buffer_mutant_102.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/symbol_buffer.sv
