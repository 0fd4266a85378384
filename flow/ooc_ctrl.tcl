# Out-of-context synthesis of the control unit
set out $::env(OUT)
set rtl [file normalize [file dirname [info script]]/../rtl]

set files [list $rtl/common/rtr_pkg.sv $rtl/common/buffer_pkg.sv $rtl/ctrl/ctrl_pkg.sv]
foreach f [lsort [glob $rtl/common/*.sv $rtl/ctrl/*.sv]] {
  if {[lsearch $files $f] < 0} { lappend files $f }
}

yosys read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
yosys read_slang --top ctrl_unit -D SYNTHESIS {*}$files
yosys hierarchy -check -top ctrl_unit
yosys synth_ecp5 -nowidelut -top ctrl_unit -json $out
yosys tee -o [file rootname $out].stat.txt stat
