# Out-of-context synthesis of the ingress buffer in its harness (DEPTH = blocks)
set out $::env(OUT)
set root [file normalize [file dirname [info script]]/..]

set files {}
foreach f {buffer_pkg cdc_sync cdc_word bram_512x36 bram_2048x9 reset_bridge_side reset_bridge ingress_buffer} {
  lappend files $root/rtl/common/$f.sv
}
lappend files $root/flow/ooc_core_ib.sv

# The block RAM wrappers place DP16KD cells. Slang takes the cell's ports and
# parameters from our simulation model and keeps the cell as a black box.
set dp16kd [file normalize [file dirname [info script]]/../tb/netlist/DP16KD.sv]
yosys read_slang -v $dp16kd --blackboxed-module DP16KD --top ooc_ingress_buffer -G DEPTH_BLOCKS=$::env(DEPTH) -D SYNTHESIS {*}$files
yosys hierarchy -check -top ooc_ingress_buffer
yosys script $root/flow/compare_luts.ys
yosys scratchpad -copy abc9.script.flow3 abc9.script
yosys synth_ecp5 -nowidelut -top ooc_ingress_buffer -json $out
yosys tee -o [file rootname $out].stat.txt stat
