# Ethernet port out of context with the policer

The policer adds to each Ethernet port one block RAM of bucket words, two small LUT RAMs (entry buckets, and the enable and full flags), a 33-bit time count and a serial multiplier that refills the bucket over 22 steps of a 35-bit adder while the frame is still arriving. The counter map grew by causes 16 to 19, so every port has four more event crossings. The port was synthesized and placed alone with `make ooc-eth BUILD=build` (Yosys `synth_ecp5 -nowidelut`, nextpnr on seeds 1 to 4, clk_eth and the receive clock at 166.7 MHz, clk_core at 120 MHz), before the work at b73d23f and after it at 3f649b4.

## Size

| Cells | Before (b73d23f) | After (3f649b4) | Growth |
|---|---|---|---|
| LUT4 | 2,190 | 2,581 | 391 (17.9%) |
| CCU2C | 165 | 261 | 96 (58%) |
| LUT RAM (TRELLIS_DPR16X4) | 42 | 48 | 6 (14%) |
| Flip-flops | 2,516 | 2,930 | 414 (16.5%) |
| Block RAMs (DP16KD) | 28 | 29 | 1 (3.6%) |
| Packed logic cells (TRELLIS_COMB) | 2,876 | 3,531 | 655 (22.8%) |

The requirement is growth under a tenth in LUTs and block RAMs. The block RAM meets it, the LUTs do not: the port grows by 17.9% in LUT4 and by 22.8% in packed logic cells. This is a miss.

The policer synthesized alone gives 341 LUT4, 96 CCU2C, 6 LUT RAMs, 377 flip-flops and one DP16KD, so it holds nearly all of the growth. The rest (about 50 LUT4) is the receiver's wait for the verdict, the CAM's hit index, the register decode, the transmitter's two discard pulses and four more event crossings. The carry chains of the policer, by the width of Yosys's adders:

| Adder | Bits | Purpose |
|---|---|---|
| time count N | 33 | clk_eth cycles modulo 2^33 |
| age t - S | 33 | refill age, and the idle scan |
| multiply step | 35 | high + rate bit x age + token bit |
| depth compare | 20 | cap at D x 2^20 |
| length subtract | 20 | verdict and tokens after a commit |
| drop count | 32 | drop counter increment |
| phase and scan index | 5, 5 | sequencing |
| step window | 5, 5 | two compares of the phase |

Most LUT4 go to the multiply operand (rate bit AND age, 32), the rate shift register's load (22), the write data of the block RAM (an OR of sources that are zero outside their write, 36), the tokens multiplexers (2 x 19), the register read path and the sequencer. The two step-window compares could become one flag, and the drop counter could share an adder, but neither brings the port under a tenth. The arithmetic the specification asks for (39-bit tokens, 33-bit times, 21-bit rates and 32-bit drop counters, exact) costs about 230 logic cells in carry chains alone, against a budget of about 290 packed cells for everything.

## Timing

| Seed | clk_eth before (MHz) | clk_eth after (MHz) | clk_core before | clk_core after |
|---|---|---|---|---|
| 1 | 164.55 (fails) | 177.53 | 141.70 | 152.81 |
| 2 | 186.01 | 175.93 | 150.53 | 148.21 |
| 3 | 176.62 | 165.18 (fails) | 149.97 | 151.49 |
| 4 | 183.12 | 163.91 (fails) | 154.42 | 151.01 |

```
3f649b4 seed 3: ERROR: Max frequency for clock  'clk_eth': 165.18 MHz (FAIL at 166.72 MHz)
3f649b4 seed 4: ERROR: Max frequency for clock  'clk_eth': 163.91 MHz (FAIL at 166.72 MHz)
b73d23f seed 1: ERROR: Max frequency for clock  'clk_eth': 164.55 MHz (FAIL at 166.72 MHz)
```

The tree before this work already missed clk_eth on seed 1, on the ingress buffer's write side (its ready into the write pointer, six LUTs and a carry chain, 6.08 ns). After it, seeds 3 and 4 miss by 0.05 and 0.1 ns: seed 3 on the transmitter's frame stage behind `too_long`, seed 4 on the receiver's enable copy into the ingress write side. Both cones are the ones the earlier record names as sitting within one LUT level of the aim, and both changed here (the transmitter's header stage has a second discard pulse, and the receiver's readiness now ignores the buffer's three header cycles after a commit). clk_core and the receive clock meet their aims on every seed.

The policer's own paths set clk_eth on the first placements and were cut in three steps. The token bit that enters the multiply as its carry was picked from the block RAM output through four LUTs in front of the 35-bit chain (7.05 ns, 141.8 MHz), and is now picked a cycle ahead into a register. The write and read addresses of the block RAM came through the landing decision (6.51 ns) and are now registers. The depth compare drove the tokens' multiplexer and the clear of the low product bits directly (6.5 ns) and is now registered first, which adds one cycle to the refill. Last, the entry bucket LUT RAM's address was chosen from the sequencer's state in the same cycle (6.4 ns) and is now chosen a cycle ahead.

## Not done or not checked

The LUT growth is a miss, as above. clk_eth misses on two seeds of four. Hold was not checked, and the whole device was not placed.
