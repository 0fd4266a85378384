# Units out of context with the constant-comparison step (eeef030)

The out-of-context synthesis scripts of the link port, the Ethernet port and the control unit read
`flow/compare_luts.ys` through a `root` variable that they never set, so `make ooc-link`, `make ooc-eth` and
`make ooc-ctrl` stopped in Yosys with `can't read "root": no such variable` from the commit that added the step to
every flow until eeef030, which reads the script beside the RTL folder. The figures that the size cuts had recorded
were therefore all from flow3 without the step. These runs, on the RTL of release 2.0 with the mends of the counts
at a down or reset, are the first with it. Four seeds each, side by side with each other:

| Unit | Synthesis | Clock: Fmax on seeds 1 to 4 (aim) |
|---|---|---|
| Link port | 2,036 LUT4, 186 CCU2C, 15 LUT RAMs, 2,021 flip-flops | clk_lw 183.55, 182.05, 189.04, 183.49 (166.7); rx_clk 369.55, 356.13, 374.95, 380.23 (333.3); clk_core 199.56, 193.84, 185.19, 181.95 (120) |
| Ethernet port | 2,343 LUT4, 232 CCU2C, 48 LUT RAMs, 3,168 flip-flops | clk_eth 178.57, 175.44, 171.64, 179.53 (166.7); clk_core 143.97, 150.83, 156.94, 151.72 (120) |
| Control unit | 7,229 LUT4, 420 CCU2C, 54 LUT RAMs, 7,952 flip-flops | clk_ctrl 114.55, 104.89, 120.11, 112.45 (66.7); clk_core 140.00, 136.17, 145.62, 147.28 (120) |
| Scheduler | 5,071 LUT4, 279 CCU2C | 137.42, 125.36, 133.23, 136.05 (120) |
| Crossbar | 4,834 LUT4 | 235.40, 234.91, 225.43, 233.21 (120) |
| Ethernet source engine | 2,600 LUT4, 89 CCU2C, 59 LUT RAMs | 125.06, 123.23, 127.76, 131.94 (120) |

Every unit meets its aim on every seed. Against the size-cut branches, the scheduler (133.48 to 140.37 MHz there)
and the Ethernet engine (129.20 to 133.17) lost some margin, and the Ethernet port's worst clk_eth path is now the
policer's length register into the bucket subtraction on seed 1 and its block RAM output into the step adder on
seeds 3 and 4. The in-order engines (`make ooc-core-lite`) and the ingress buffers (`make ooc-core-ib`) were not run
again.
