# Out-of-context synthesis of one Ethernet port
set out $::env(OUT)
set rtl [file normalize [file dirname [info script]]/../rtl]

set files [list $rtl/common/rtr_pkg.sv $rtl/common/buffer_pkg.sv $rtl/eth/eth_pkg.sv]
foreach f [lsort [glob $rtl/common/*.sv $rtl/eth/*.sv]] {
  if {[lsearch $files $f] < 0} { lappend files $f }
}

yosys read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
yosys read_slang --top eth_port -D SYNTHESIS {*}$files
yosys hierarchy -check -top eth_port
yosys synth_ecp5 -nowidelut -top eth_port -json $out
yosys tee -o [file rootname $out].stat.txt stat
