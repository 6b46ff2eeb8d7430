# tsmon synthesis

source flow/settings.tcl
yosys -import

# Read the clock wrappers as fixed kit cells in place of their RTL.
set rtl_files [lsearch -all -inline -not -regexp $::env(RTL_FILES) {(^|/)clock_(gate|mux)\.sv$}]
lappend rtl_files flow/clock_cells.v
set netlist $build_dir/synth.v
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/lib

# unpack the slow-corner Liberty for ABC
set libs {}
foreach lib [corner_libs $synth_corner $synth_vts] {
  set plain $build_dir/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    set plain $lib
  }
  lappend libs $plain
}
set cell_libs [lrange $libs 0 end-[llength $macro_masters]]
set seq_lib [lsearch -inline $libs *SEQ_[lindex $synth_vts 0]VT_*]

# read cells, macros and RTL
foreach lib $libs {
  read_liberty -lib $lib
}
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# generic synthesis without ABC, so that the adders stay plain gates
synth -top $design -noabc -run begin:fine

# Map carries to a parallel-prefix tree: ABC keeps a ripple chain as it finds it, and a 32-bit
# ripple add takes about 760 ps at the slow corner.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design -noabc -run fine:check
chformal -remove

# Name each flip-flop after the register of its own module before flattening, so that a register
# is not named after the port that carries it in another module.
splitnets
yosys rename -wire t:*DFF*
flatten
opt -purge

# map flip-flops and logic
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc.script {*}$liberty_args {*}$dont_use -constr $build_dir/abc.constr -D 888.8

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# report and write
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty [lsearch -inline $libs *SEQ_RVT_*]
write_verilog -noattr -noexpr -nohex -nodec $netlist
