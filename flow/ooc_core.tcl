# Out-of-context synthesis of the scheduler or the crossbar (TOP = ooc_scheduler or ooc_crossbar)
set top $::env(TOP)
set out $::env(OUT)
set root [file normalize [file dirname [info script]]/..]

set files [list $root/rtl/common/rtr_pkg.sv $root/rtl/core/core_pkg.sv \
                $root/rtl/core/scheduler.sv $root/rtl/core/crossbar.sv $root/flow/ooc_core.sv]

yosys read_slang --top $top -D SYNTHESIS {*}$files
yosys hierarchy -check -top $top
yosys synth_ecp5 -nowidelut -top $top -json $out
yosys tee -o [file rootname $out].stat.txt stat
