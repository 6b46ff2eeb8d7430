# tsmon scan shift mode

set_units -time ps -capacitance fF

# scan clock, 100 MHz, the only clock in shift
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select scan_clk at every clock mux and pass the raw resets through the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every raw reset deasserted while it shifts. test_mode passes them straight to the
# reset synchronizers' flops, so a toggling reset would be timed as a removal against scan_clk.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n* ring_rst_n}]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram_32x46 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram_32x46 */fakeregfile_64x64 */fakeregfile_128x64}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# tester inputs, the functional clock pins included, since they are static in shift
# The tester holds scan_en at 1 while it shifts, yet scan_en is a timed tester input here and not
# held by case analysis. The kit's ICG Liberty passes no clock edge through a clock gate whose SE is
# held at 1, which would leave every register behind a clock gate without a clock in shift.
set tester_inputs [get_ports {core_clk core_rst_n rx_clk* rx_rst_n* rx_data* evt_tready cap_tready ring_clk ring_rst_n ring_in_data* ring_in_valid scan_in* scan_en}]
set_input_delay {*}$tester -max 3000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs

# tester outputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# scan flops
# Cut the D input of every scan flop. While scan_en is 1 a scan flop loads SI, and the SDFH Liberty's
# D checks carry no SE condition, so shift would time the unselected input. The scan shift simulation
# drives the functional logic at random while every chain flushes unchanged. Spare flops, whose D,
# SE and SI are tied low, are left out.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* && full_name !~ spare_*"] -filter "lib_pin_name == D"]

# SRAM macros
# Cut every SRAM macro input but its clocks. No SRAM output reaches a scan input or scan_out, so what
# the macros load in shift is never shifted out. The scan shift simulation replaces the macros' read
# data and contents in every cycle while every chain flushes unchanged.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input && is_clock == 0"]
