# Ethernet port out of context with the policer

The policer adds to each Ethernet port one block RAM of bucket words, two small LUT RAMs (entry buckets and full flags), a 33-bit time count and a serial multiplier that refills the bucket over 22 steps of a 35-bit adder while the frame is still arriving. The counter map grew by causes 16 to 19, so every port has four more event crossings. The port was synthesized and placed alone with `make ooc-eth BUILD=build` (Yosys `synth_ecp5 -nowidelut`, nextpnr on seeds 1 to 4, clk_eth and the receive clock at 166.7 MHz, clk_core at 120 MHz): before the policer at b73d23f, with it at 3f649b4, and in its final form at 5594ce4.

## Sequencer

At 3f649b4 the sequencer held every register access and scan step from byte 45 of a frame to its write-back. An access now has its own bucket register beside the decision's and lands as soon as the block RAM ports it needs are free. The decision keeps the read port from its refill through the last multiply step, while the tokens word sits on the block RAM output, and for one read of the drop counter at the write-back. It keeps the write port through the write-back. Only a control or depth write to the bucket being decided waits for the span to end. An access that needs a port the decision holds waits for it, at most 24 cycles after a refill or at the end of a frame, and no access lands in the cycle after one with refill_soon. The enable bit moved into the control word of the block RAM, where register reads find it, and the full flags keep a LUT RAM of their own.

The unit bench lands a depth and a control write to another bucket, an entry bucket write, a depth read and a drop counter clear during the span of a 1,500-byte frame and checks that the span is still open and nothing was decided when they complete. A depth write to the frame's own bucket must complete only after the decision, and a landing on the bucket being decided fails the bench. The bench takes a frame's bucket from the entry buckets at the refill instant. With the hold removed the bench fails (a write landed on bucket 5 during its decision, and the decisions then differ), and with every access held through the span it fails on the waiting accesses. The first is now the sixth mutant of `make -C tb/unit/eth mutants`.

## Timing

The worst clk_eth paths of each placement were read from the seed logs, and their cells traced to the RTL through the netlist's source attributes.

| Tree | Worst clk_eth path | Delay | Fix |
|---|---|---|---|
| 3f649b4, seed 3 | transmit frame stage, one of its registers through 7 LUTs into the enable of another | 6.05 ns | the frame stage takes the end of the address bytes and the last byte of a word from flags it already registers (`address_last`, `word_one`) in place of two compares |
| 3f649b4, seed 4 | receiver's enable copy and the ingress buffer's ready into the buffer's write side, 7 LUTs | 6.10 ns | the ready flag below |
| sequencer change before 3b23848, seeds 1 and 4 | landing decision into the clear of the landing word (LSR of 32 flip-flops) | 6.03, 6.33 ns | clear from the write port's busy flags alone (in 3b23848) |
| same, seed 3 | MDIO edge decode into the 48 shift enables | 6.48 ns | shifts a cycle after the edge, from flags registered at it |
| 3b23848, seeds 1 and 2 | transmit frame stage, as at 3f649b4 | 6.41, 6.28 ns | as above |
| 3b23848, seed 3 | settings offset decode into the register read word | 6.12 ns | offset decoded into a register, word picked a cycle later |
| policer cuts and a first register read fix, seed 1 | drop count increment (32-bit carry chain) into the block RAM data input | 6.31 ns | increment into a register from the block RAM output |
| c354872 with the fixes above, seed 1 | ingress buffer's phase through the ready and the take decision into the write pointer, 7 LUTs | 6.05 ns | ready flag registered from the phase's next state (7f38d63) |
| 7f38d63 without its policer change, seed 2 (passes) | last-step compare of the phase into the multiply operand and the 35-bit carry chain | 5.92 ns | last step flagged a cycle ahead |

A settings register read is answered two cycles later than before. Every change keeps the function, and the unit benches of the port and of the buffers pass on it. At 65924ce the ingress buffer held the write pointer's successor in a register (187 to 197 MHz on the four seeds), which cost 36 LUT4 in every ingress buffer, link ports included, so 7f38d63 uses the ready flag instead. Seed 4 of the final tree meets clk_eth by 0.06 ns, on the transmit frame stage's word enables behind the input stage (five LUTs, 5.93 ns), so that cone is still the first to fail when the port changes.

| Seed | clk_eth 3f649b4 (MHz) | clk_eth 5594ce4 | clk_core 5594ce4 | receive clock 5594ce4 |
|---|---|---|---|---|
| 1 | 177.53 | 197.20 | 150.65 | 278.09 |
| 2 | 175.93 | 187.86 | 143.78 | 253.23 |
| 3 | 165.18 (fails) | 194.29 | 157.83 | 255.17 |
| 4 | 163.91 (fails) | 168.55 | 152.32 | 247.10 |

```
5594ce4 seed 1: Info: Max frequency for clock  'clk_eth': 197.20 MHz (PASS at 166.72 MHz)
5594ce4 seed 4: Info: Max frequency for clock  'clk_eth': 168.55 MHz (PASS at 166.72 MHz)
5594ce4 seed 2: Info: Max frequency for clock 'clk_core': 143.78 MHz (PASS at 120.00 MHz)
```

## Size

| Cells | b73d23f | 3f649b4 | 5594ce4 | Growth over b73d23f |
|---|---|---|---|---|
| LUT4 | 2,190 | 2,581 | 2,524 | 334 (15.3%) |
| CCU2C | 165 | 261 | 259 | 94 (57%) |
| LUT RAM (TRELLIS_DPR16X4) | 42 | 48 | 48 | 6 (14%) |
| Flip-flops | 2,516 | 2,930 | 3,045 | 529 (21%) |
| Block RAMs (DP16KD) | 28 | 29 | 29 | 1 (3.6%) |
| Packed logic cells (TRELLIS_COMB) | 2,876 | 3,531 | 3,466 | 590 (20.5%) |

The policer synthesized alone went from 341 LUT4 at 3f649b4 to 273 (94 CCU2C, 6 LUT RAMs, 434 flip-flops, one DP16KD). Each step was measured on the policer alone, in this order:

| Change | LUT4 after | Step |
|---|---|---|
| sequencer change (own bucket register, address multiplexers, a second flag LUT RAM) | 355 | +14 |
| drop counter word with a synchronous clear in place of an asynchronous reset and a rest at all ones | 322 | -33 |
| length cleared at a decision that commits nothing, so the tokens word needs no multiplexer, and the step window from one flag | 295 | -27 |
| enable bit in the block RAM's control word, one LUT RAM and its read path less | 286 | -9 |
| phases 1 to 5 as flags | 282 | -4 |
| drop count incremented into its register (timing) | 283 | +1 |
| last step flagged a cycle ahead (timing) | 273 | -10 |

The ingress buffer's ready flag adds 5 LUT4 to the port. The register read pipeline and the MDIO flags were not measured apart.

The requirement is growth under a tenth. The block RAMs meet it, and the LUTs do not: the port still grows by 15.3% in LUT4 and 20.5% in packed cells, against a budget of 219 LUT4 and 288 packed cells. This is a miss. About 270 LUT4 are the policer and about 60 the receiver's wait for the verdict, the CAM's hit index, the register decode, the transmitter's two discard pulses and four more event crossings. By our count of the RTL, most of the policer's LUT4 go to the multiply operand (the rate bit AND the age, 32), the write data of the block RAM (an OR of four words that are zero outside their writes, 36), the rate shift register's load (22), the tokens' cap (19), the pick of the token bit that enters each step as a carry, and the sequencer with its five-bit address multiplexers. Its carry chains (the 33-bit time count and age, the 35-bit step adder, the 32-bit drop increment and two 20-bit subtractions) give the arithmetic that the specification asks for exactly.

## Size cuts after 5594ce4

Three cuts keep every decision, counter and register of the port and take it from 2,524 to 2,499 LUT4 and from 3,466 to 3,395 packed cells. The drop counter is now incremented by the step adder, which is idle at the write-back. The adder's high input is cleared at the tokens cycle, after its last use, the drop word on the block RAM output enters as the operand and the increment as the carry. To share one operand select between this and the last multiply step, the tokens word was reordered so that T[38:21] sits in bits 17 to 0 and T[20:3] in bits 35 to 18. The phase count uses `count_up` in place of a carry chain. The register decode sets the settings word only for a settings read, so it is zero outside that read like the policer's word, and the two meet in an OR in place of a priority multiplexer.

Each step was synthesized with `make ooc-eth-synth` and packed with `nextpnr-ecp5 --pack-only` on the port's clock file, and passed `make lint`, `make eth-unit` (every mutant caught) and `make refmodel-test` (77 passed). The policer alone is synthesized with the same Yosys script and `eth_policer` as its top.

| Cells | b73d23f | 5594ce4 | eb80cfe, drop count by the step adder | 82434bb, phase count | 4164635, settings word | Growth over b73d23f |
|---|---|---|---|---|---|---|
| LUT4 | 2,190 | 2,524 | 2,530 | 2,519 | 2,499 | 309 (14.1%) |
| CCU2C | 165 | 259 | 243 | 240 | 240 | 75 (45%) |
| LUT RAM (TRELLIS_DPR16X4) | 42 | 48 | 48 | 48 | 48 | 6 (14%) |
| Flip-flops | 2,516 | 3,045 | 3,046 | 3,046 | 3,046 | 530 (21%) |
| Block RAMs (DP16KD) | 28 | 29 | 29 | 29 | 29 | 1 (3.6%) |
| Packed logic cells (TRELLIS_COMB) | 2,876 | 3,466 | 3,436 | 3,415 | 3,395 | 519 (18.0%) |
| Policer alone, LUT4 and CCU2C | | 273, 94 | 279, 78 | 283, 75 | 283, 75 | |

A carry chain costs more than its CCU2C. The packer adds a CCU2C at each end of a chain that starts from a constant carry or whose carry out is used, so the 32-bit increment took 16 CCU2C and 4 more packed cells with it. Note that the abc step moves the LUT4 count by about ten on a change of one line. The phase count written as a loop of XORs gave 2,531 LUT4 and 3,427 packed cells, and with `count_up` 2,519 and 3,415.

The other ideas were measured on a copy of the tree and left out:

| Idea | Measured on | LUT4 | CCU2C | Packed cells | Result |
|---|---|---|---|---|---|
| age subtraction in the step adder, high loaded with the refill time and the operand with the inverted time stamp | 82434bb (2,519, 240, 3,415) | 2,612 | 223 | 3,470 | the 33-bit multiplexer on high and the wider operand select cost more than the 17 CCU2C saved |
| one write word register with a multiplexer in place of the OR of four | 82434bb | 2,583 | 240 | 3,479 | 90 flip-flops fewer, 64 LUT4 more |
| tokens count kept in the depth register | 82434bb | 2,544 | 240 | 3,440 | 19 flip-flops fewer, 25 LUT4 more |
| scan index with `count_up` | 82434bb | 2,536 | 237 | 3,422 | worse |
| receiver's event word written per cause (the held verdict is one-hot) | 4164635 (2,499, 240, 3,395) | 2,503 | 240 | 3,399 | no gain |
| the product by inference, four MULT18X18D (sizing only, not a working policer) | 82434bb | 2,484 | 303 | 3,522 | the partial products are summed in carry chains |

To size the parts that stay, three were removed from a copy at 4164635 (not working policers). Without the pick of the token bit the port has 28 LUT4 fewer, and without three of the four write words 29 fewer. Without the AND of the rate bit and the age it has none fewer, because the AND shares a LUT with the word select of the operand. The packed netlist at 4164635 puts about 150 CCU2C halves, 36 LUT RAM cells and 300 LUT cells in the policer, so its carry chains and LUT RAMs alone come to about 190 of the 288 cells that the limit allows the whole growth.

The drop count path is now the worst clk_eth path on three seeds, from the block RAM output through the operand select and the step adder into the drop word. All four seeds meet clk_eth with `make ooc-eth BUILD=build` at 4164635.

| Seed | clk_eth 5594ce4 (MHz) | clk_eth 4164635 | clk_core 4164635 | receive clock 4164635 | worst clk_eth path at 4164635 |
|---|---|---|---|---|---|
| 1 | 197.20 | 174.98 | 151.38 | 279.88 | block RAM output bit 4 into the drop word, 5.72 ns |
| 2 | 187.86 | 174.76 | 154.97 | 305.44 | block RAM output bit 6 into the drop word, 5.72 ns |
| 3 | 194.29 | 182.32 | 159.87 | 298.86 | block RAM output bit 14 through the token bit pick into the carry register, 5.49 ns |
| 4 | 168.55 | 180.96 | 158.40 | 288.10 | block RAM output bit 2 into the drop word, 5.53 ns |

```
seed 1: Info: Max frequency for clock  'clk_eth': 174.98 MHz (PASS at 166.72 MHz)
seed 2: Info: Max frequency for clock  'clk_eth': 174.76 MHz (PASS at 166.72 MHz)
seed 4: Info: Max frequency for clock  'clk_eth': 180.96 MHz (PASS at 166.72 MHz)
```

The port still misses the limit by 90 LUT4 and 231 packed cells. With the specification's arithmetic done in the fabric, the time count, the age, the step adder and the two 20-bit subtractions need 75 CCU2C, and no cut of the control logic can make up the rest. A refill by DSP blocks would have to do the multiply and the addition of T together, in four MULT18X18D (the rate and the age split at bit 18) and the ALU54B adders of their two DSP slices. Yosys does not infer the ALU54B, so the blocks would be instantiated in the RTL and need simulation models of our own. That would replace the step adder, the rate shift register, the pick of the token bit and the operand select, about 80 LUT4 and 120 packed cells, but the drop count would then need its own carry chain again (about 36 packed cells). By our estimate that still leaves the port above the limit in packed cells, and it was not tried.

On the RTL of 4164635 the top-level policing tests give the decision counts of the policing test record. tb_police_random made 10,403 decisions (6,662 passed, 3,741 policed) and tb_police_min_gap 643 (455 passed, 188 policed), and tb_police_babbler, tb_police_random_short, tb_police_wrap_32, tb_police_rate_highest and tb_police_writes pass. tb_police_delays fails as its listed miss (refill instant 68 to 76 ns after byte 47 at the pins). `make tb-ci TB_JOBS=3 TB_TEST_JOBS=3` gave 29 passed and 1 failed, the failure being the listed miss tb_police_delays and no unexpected result. Among them tb_police_counters (76 frames policed per port, every drop counter as in the model) and tb_police_rate_zero pass.

The unit bench passed every step, but none of its policed frames had four bytes of tokens or more, so the high half of the step adder was zero at every drop increment even with its clear taken out. The bench now also checks the drop counter of bucket 5, which drops frames while it holds tokens. With the clear taken out it fails (`bucket 5 drop counter 382, expected 47`), and it passes on the tree. With the tokens word written in the old order it fails as well (`bucket 5: pass 0, expected 1`), and so does an increment without its carry.

## The merged tree with the registered CAM address

The size cuts were merged with the CAM's registered read address (`runs/port_lutram.md`), and `make -j2 ooc-eth` was run on a clean export of 44f698c (the RTL of 30ceab6) beside the ninth release run. The port packs to 3,407 cells (2,511 LUT4, 240 CCU2C, 48 LUT RAMs, 3,052 flip-flops, 29 block RAMs), 14.7% in LUT4 and 18.5% in packed cells over b73d23f.

| Seed | clk_eth (MHz) | clk_core | receive clock |
|---|---|---|---|
| 1 | 174.64 | 150.90 | 298.42 |
| 2 | 168.52 | 157.38 | 261.37 |
| 3 | 152.16 (misses 166.7) | 152.35 | 304.97 |
| 4 | 177.40 | 149.70 | 277.39 |

Seed 3 misses the aim on the path that set seed 3 before the CAM change, from the block RAM output through the pick of the token bit into the carry register, with the block RAM placed 38 rows from the pick:

```
clk-to-q  0.72  0.72 Source policer.ram.ram.DOB16
 routing  2.52  3.24 Net policer.carry_bits[23] (51,46) -> (51,8)
1.62 ns logic, 4.95 ns routing
```

Registering the block RAM word before the pick would take this net out of the path, because the pick runs over 22 steps from a word that stays on the block RAM output. It was not tried, and the full-size plan puts the policer block RAMs on row 70, away from the ports, where the same net is longer.

## Not done or not checked

The time count was not shared by the four ports. The top-level tests may set `time_count` in each policer (it is public in their Verilator configuration), so it stays there, and the count is carry cells only (17 CCU2C, no LUT4), so sharing it would not change the LUT4 figure. At 5594ce4 the drop counter increment was kept out of the step adder, on the view that the adder would need a 33-bit multiplexer on its accumulator. Since eb80cfe the drop word enters on the operand side instead, where the last multiply step already selects a block RAM word, so no multiplexer was added. Hold was not checked, and the whole device was not placed.

For the cuts after 5594ce4, tb_police_wrap_33, tb_police_write_landing and tb_police_resets were started and stopped unfinished to leave the cores to `make tb-ci`, and tb_police_rate_lowest (20 minutes) was not run. `make ci`, the netlist smoke test and the Murphi models were not run. The drop count path now sets clk_eth on three seeds with 0.28 ns to spare, and registering the block RAM output before the increment (32 flip-flops) was not tried. The figures of the port and the policer come from one synthesis each, and the abc step moves them by about ten LUT4 on small changes, so a step of that size is within the noise.
