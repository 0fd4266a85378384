# Ethernet port out of context

One eth_port (23-block ingress buffer, 5-block egress buffer, MACs, CAM, MDIO and registers) was synthesized alone with `flow/ooc_eth.tcl` (Yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` on seeds 1 to 4 (`make ooc-eth`). The clocks are constrained a third above their running frequencies: clk_eth and the receive clock at 166.7 MHz, clk_core at 120 MHz.

Synthesis gives exactly the 28 block RAMs intended (23 + 5 DP16KD), 2,284 LUT4, 42 LUT RAMs (the CAM, the receive FIFO and the egress output queue), 200 carry cells and 2,634 flip-flops, which is about 3,070 logic cells after packing, against the 3,200 LUTs estimated for the unit.

## First run and what limited it

The first complete port (commit 1b3b880) reached 61 MHz on clk_eth and 93 MHz on clk_core. Three things set the paths:

- Free space in both buffers was recomputed every cycle as the distance between two pointers. With a buffer of 11,776 words that wraps at a count that is not a power of two, that is two conditional additions, a comparison and a subtraction, and the word accepted in the same cycle fed back through all of it.
- The block RAMs run without output registers, so their clock-to-output time is 4.1 to 4.3 ns. The ingress read multiplexer put two LUT levels after it, and the egress put a five-way multiplexer and the LUT RAM queue after it.
- The transmit state machine and the receive frame handler read the egress buffer's head word and the receive FIFO's byte through several levels of comparison.

## Fixes

Free space is now a running count. Words given back by the core's release pointer or by a dropped packet are added one to three cycles late through registered stages, which only understates the space. A word accepted in the current cycle chooses between two sums formed ahead, and the room flag and the writer's free count come from the sums' sign bits. The next packet's three header slots are taken off in the first commit cycle, so the count is exact again when the writer may start.

Every block that is not being read clears its output register with the block RAM's own synchronous reset, so the read data is an OR of the blocks. The ingress buffer ORs groups of four blocks into registers and then the groups into the output register, which keeps its read latency at three core cycles. The egress buffer registers each block's output as it is and ORs those registers into its queue, and its output word is now a register too.

The receive domain marks preamble and delimiter bytes before its FIFO, the frame handler registers its input and its position flags one byte ahead, and the FCS is compared from the CRC register in the cycle after the last byte. The transmit header stage checks the packet length from a register, and the MDIO master flags each MDC edge a cycle early.

## Results

| Tree | Seeds | clk_eth (MHz) | clk_core (MHz) | receive clock (MHz) |
|---|---|---|---|---|
| 1b3b880, first complete port | 1 | 61.0 | 93.3 | 307.5 |
| 1d8105b, running free count, OR-combined blocks | 1 to 4 | 158.2, 174.4, 162.4, 161.2 | 139.9, 139.2, 127.3, 127.3 | not recorded |
| 53eddfb, staged credit and registered inputs | 1 to 4 | 156.1, 161.5, 174.3, 166.4 | 127.6, 132.5, 136.2, 139.1 | 277 to 303 |
| 59d027c, commit published after the RAM writes, transmit states without conditional enum assignments | 1 to 4 | 174.3, 169.3, 172.6, 164.6 | 132.8, 130.1, 133.0, 134.5 | 283 to 301 |

```
seed 1: Info: Max frequency for clock  'clk_eth': 174.34 MHz (PASS at 166.72 MHz)
seed 4: ERROR: Max frequency for clock  'clk_eth': 164.58 MHz (FAIL at 166.72 MHz)
seed 4: Info: Max frequency for clock 'clk_core': 134.46 MHz (PASS at 120.00 MHz)
Info: Max delay posedge clk_eth  -> posedge clk_core: 6.04 ns
```

clk_core meets its 120 MHz aim on every seed, with 8% to 12% to spare. clk_eth is 32% to 39% above its 125 MHz clock and meets the 166.7 MHz aim on seeds 1 to 3. Seed 4 misses it by 0.33 ns, so `make ooc-eth` still fails. The worst remaining clk_eth paths move from seed to seed between the frame handler's write decisions (from its registered ready and room flags into its word and flag enables), the receive FIFO's output logic and the transmit frame stage through the egress output handshake. Each is six to eight LUT levels between registers, with no arithmetic left in it.

## Not met or not checked

- The clk_eth aim of 166.7 MHz is missed on seed 4 (164.6 MHz). The clock itself, 125 MHz, has at least 32% margin on every seed.
- Hold time is not reported by nextpnr-ecp5 out of context and was not checked.
- The crossings between clk_eth, clk_core and the receive clock are not constrained here. The largest routed crossing delay was 6.04 ns (clk_eth to clk_core, seed 1). By construction every multi-bit crossing in the unit holds its data stable from before its request toggle until the acknowledge returns, and the receive FIFO pointers cross in Gray code, so the bound to check in the whole design is one destination period.
- Out of context the pins are not placed, so the RGMII input and output register timing belongs to the whole-design run.
