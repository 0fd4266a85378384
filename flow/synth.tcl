# Whole-design synthesis for the LFE5U-85F
set top   $::env(TOP)
set files $::env(RTL_FILES)
set out   $::env(OUT)

# the ECP5 cell library first, so read_slang sees the primitives as cells
yosys read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
yosys read_slang --top $top -D SYNTHESIS {*}$files
yosys hierarchy -check -top $top
yosys synth_ecp5 -nowidelut -top $top -json $out
yosys tee -o [file rootname $out].stat.txt stat
