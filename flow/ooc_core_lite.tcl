# Out-of-context synthesis of the in-order source engine, in its harness (TOP = ooc_source_engine_lite) or alone (TOP = source_engine_lite)
set top $::env(TOP)
set out $::env(OUT)
set root [file normalize [file dirname [info script]]/..]

set files [list $root/rtl/common/rtr_pkg.sv $root/rtl/core/core_pkg.sv \
                $root/rtl/core/source_engine_lite.sv $root/flow/ooc_core_lite.sv]

yosys read_slang --top $top -G PORT=$::env(PORT) -G WORDS=$::env(WORDS) -D SYNTHESIS {*}$files
yosys hierarchy -check -top $top
yosys script $root/flow/compare_luts.ys
yosys scratchpad -copy abc9.script.flow3 abc9.script
yosys synth_ecp5 -nowidelut -top $top -json $out
yosys tee -o [file rootname $out].stat.txt stat
