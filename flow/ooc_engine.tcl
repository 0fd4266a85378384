# Out-of-context synthesis of the Ethernet source engine, in its harness (TOP = ooc_source_engine) or alone (TOP = source_engine)
set top $::env(TOP)
set out $::env(OUT)
set root [file normalize [file dirname [info script]]/..]

set files [list $root/rtl/common/rtr_pkg.sv $root/rtl/core/core_pkg.sv $root/rtl/common/bram_1024x18.sv \
                $root/rtl/core/source_engine.sv $root/flow/ooc_engine.sv]

# the mask RAM's DP16KD is declared by our simulation model and kept as a black box
set dp16kd $root/tb/netlist/DP16KD.sv
yosys read_slang -v $dp16kd --blackboxed-module DP16KD --top $top -G PORT=$::env(PORT) -G WORDS=$::env(WORDS) -D SYNTHESIS {*}$files
yosys hierarchy -check -top $top
yosys script $root/flow/compare_luts.ys
yosys scratchpad -copy abc9.script.flow3 abc9.script
yosys synth_ecp5 -nowidelut -top $top -json $out
yosys tee -o [file rootname $out].stat.txt stat
