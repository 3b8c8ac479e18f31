[options]
mode prove
depth 4
multiclock off

[engines]
smtbmc z3

[script]
read_slang --top counter_check counter_check.sv event_counter.sv
prep -top counter_check
async2sync

[files]
counter_check.sv
event_counter.sv
