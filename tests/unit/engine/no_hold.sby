[options]
mode prove
depth 12

[engines]
smtbmc z3

[script]
read_slang --top no_hold tsmon_pkg.sv context_engine.sv rate_multiply.sv program_table.sv sram_256x128.sv sram_256x64.sv sram_32x46.sv fakeram_256x128.v fakeram_256x64.v fakeram_32x46.v no_hold.sv
prep -top no_hold

[files]
../../../rtl/tsmon_pkg.sv
../../../rtl/context_engine.sv
../../../rtl/rate_multiply.sv
../../../rtl/program_table.sv
../../../rtl/sram_256x128.sv
../../../rtl/sram_256x64.sv
../../../rtl/sram_32x46.sv
../../../macros/fakeram_256x128.v
../../../macros/fakeram_256x64.v
../../../macros/fakeram_32x46.v
no_hold.sv
