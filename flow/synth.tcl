# Whole-design synthesis for the LFE5U-85F
set top   $::env(TOP)
set files $::env(RTL_FILES)
set out   $::env(OUT)

yosys read_slang --top $top -D SYNTHESIS {*}$files
yosys hierarchy -check -top $top
yosys synth_ecp5 -nowidelut -top $top -json $out
yosys tee -o [file rootname $out].stat.txt stat
