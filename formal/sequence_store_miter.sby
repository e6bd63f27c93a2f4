[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 10
bad: mode bmc
bad: depth 40
bad: expect fail
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
prove: read_slang --ignore-assertions --top sequence_store_miter icg_cell.sv sram_free.sv clock_gate.sv sram_64x256.sv sequence_store.sv sequence_store_mutant_98.sv sequence_store_miter.sv
bad: read_slang --ignore-assertions -G QUALIFIED=0 --top sequence_store_miter icg_cell.sv sram_free.sv clock_gate.sv sram_64x256.sv sequence_store.sv sequence_store_mutant_98.sv sequence_store_miter.sv
read_verilog -formal -DCHECK=sequence_store_miter clock_source.v check_top.v
hierarchy -top check_top
prep -top check_top

[files]
formal/clock_source.v
formal/check_top.v
formal/icg_cell.sv
formal/sram_free.sv
formal/sequence_store_miter.sv
formal/mutants/sequence_store_mutant_98.sv
rtl/clock_gate.sv
rtl/sram_64x256.sv
rtl/sequence_store.sv
