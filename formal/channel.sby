[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 24
cover: mode cover
cover: depth 40

[engines]
smtbmc yices

[script]
read_verilog -formal stubs.v
read_verilog -formal hc_channel.v
hierarchy -top hc_channel
flatten
prep -top hc_channel

[files]
stubs.v
hc_channel.v
channel_props.vh
