[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top descriptor_lead tsmon_pkg.sv sync_align.sv pid_filter.sv ticks_300.sv ts_parser.sv descriptor_lead.sv
prep -top descriptor_lead

[files]
../../../rtl/tsmon_pkg.sv
../../../rtl/sync_align.sv
../../../rtl/pid_filter.sv
../../../rtl/ticks_300.sv
../../../rtl/ts_parser.sv
descriptor_lead.sv
