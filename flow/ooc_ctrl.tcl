# Out-of-context synthesis of the control unit
set out $::env(OUT)
set rtl [file normalize [file dirname [info script]]/../rtl]

set files [list $rtl/common/rtr_pkg.sv $rtl/common/buffer_pkg.sv $rtl/ctrl/ctrl_pkg.sv]
foreach f [lsort [glob $rtl/common/*.sv $rtl/ctrl/*.sv]] {
  if {[lsearch $files $f] < 0} { lappend files $f }
}

# The block RAM wrappers place DP16KD cells. Slang takes the cell's ports and
# parameters from our simulation model and keeps the cell as a black box.
set dp16kd [file normalize [file dirname [info script]]/../tb/netlist/DP16KD.sv]
yosys read_slang -v $dp16kd --blackboxed-module DP16KD --top ctrl_unit -D SYNTHESIS {*}$files
yosys hierarchy -check -top ctrl_unit
yosys script $rtl/../flow/compare_luts.ys
yosys scratchpad -copy abc9.script.flow3 abc9.script
yosys synth_ecp5 -nowidelut -top ctrl_unit -json $out
yosys tee -o [file rootname $out].stat.txt stat
