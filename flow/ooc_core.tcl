# Out-of-context synthesis of the scheduler, the crossbar or an Ethernet source engine
# (TOP = ooc_scheduler, ooc_crossbar or source_engine)
set top $::env(TOP)
set out $::env(OUT)
set root [file normalize [file dirname [info script]]/..]

set files [list $root/rtl/common/rtr_pkg.sv $root/rtl/core/core_pkg.sv \
                $root/rtl/core/scheduler.sv $root/rtl/core/mux4_slice.sv $root/rtl/core/crossbar.sv \
                $root/rtl/common/bram_1024x18.sv \
                $root/rtl/core/source_engine.sv $root/flow/ooc_core.sv]

# the engine is synthesized for area only, as port 0 with its 23-block buffer
set params {}
if {$top eq "source_engine"} { set params {-G PORT=0 -G WORDS=11776} }

# the cells that our RTL places take their declarations from the simulation models
set cells [list -v $root/tb/netlist/DP16KD.sv --blackboxed-module DP16KD \
                -v $root/rtl/sim/LUT4.sv --blackboxed-module LUT4 -v $root/rtl/sim/PFUMX.sv --blackboxed-module PFUMX]
yosys read_slang {*}$cells --top $top -D SYNTHESIS {*}$params {*}$files
yosys hierarchy -check -top $top
yosys script $root/flow/compare_luts.ys
yosys scratchpad -copy abc9.script.flow3 abc9.script
yosys synth_ecp5 -nowidelut -top $top -json $out
yosys tee -o [file rootname $out].stat.txt stat
