# Out-of-context synthesis of one board link port
set out $::env(OUT)
set rtl [file normalize [file dirname [info script]]/../rtl]

set files [list $rtl/common/rtr_pkg.sv $rtl/common/buffer_pkg.sv $rtl/link/link_pkg.sv]
foreach f [lsort [glob $rtl/common/*.sv $rtl/link/*.sv]] {
  if {[lsearch $files $f] < 0} { lappend files $f }
}

# The block RAM wrappers place DP16KD cells. Slang takes the cell's ports and
# parameters from our simulation model and keeps the cell as a black box.
set dp16kd [file normalize [file dirname [info script]]/../tb/netlist/DP16KD.sv]
yosys read_slang -v $dp16kd --blackboxed-module DP16KD --top link_port -D SYNTHESIS {*}$files
yosys hierarchy -check -top link_port
yosys script $rtl/../flow/compare_luts.ys
yosys scratchpad -copy abc9.script.flow3 abc9.script
yosys synth_ecp5 -nowidelut -top link_port -json $out
yosys tee -o [file rootname $out].stat.txt stat
