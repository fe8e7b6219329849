[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang --top sample_buffer_proof sample_buffer_stubs.sv bdm_sram_2p.sv bdm_sample_buffer.sv sample_buffer_props.sv
hierarchy -top sample_buffer_proof
proc
flatten
setundef -undriven -anyseq
prep -top sample_buffer_proof

[files]
sample_buffer_stubs.sv
sample_buffer_props.sv
../../rtl/bdm_sram_2p.sv
../../rtl/bdm_sample_buffer.sv
