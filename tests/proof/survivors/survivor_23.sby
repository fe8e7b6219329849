# Survivor 23 proof

[options]
mode prove
depth 3

[engines]
smtbmc z3

[script]
read_json netlists.json
read_verilog -sv -formal miter.sv
prep -flatten -top survivor_miter

[files]
netlists.json
miter.sv
props.sv
