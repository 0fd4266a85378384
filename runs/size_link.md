# Board link port size cut

The router packs into about 86% of the device's LUT cells, where the placer no longer legalises, so each unit was asked to give back LUT cells without losing function. The link port is placed six times. We synthesized it alone with `flow/ooc_link.tcl` after every cut and counted LUT cells as nextpnr packs them: one per LUT4, two per CCU2C and six per TRELLIS_DPR16X4. To see where the cells went we also ran the same synthesis with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`), which gave 2,796 LUT cells at the start, of which the common ingress and egress buffers took 1,124. The buffers are shared with the Ethernet and control ports and were left alone.

## Cuts

Each cut keeps the behaviour at the port's pins and core interface. Two change cycle timing inside the port only, where the documents leave it free.

- The receive framer kept the 32-bit CRC from before a lone pair to check a frame that ends half a word late. It now keeps the one-bit result of the compare from that moment, so the end check is one compare with no 32-bit mux.
- The counter events cross in Gray code counts that the link word side keeps and the core side compares directly. The eight crossings lose their conversions and their source and destination registers, so an event reaches the core two registers sooner.
- The credit status register takes the transmit framer's registered credit difference instead of a second subtraction. The field trails the charged count by one link word cycle.
- The gearbox uses one 8b/10b encoder for both lanes, lane 0 in one cycle and lane 1 in the next. To give it both cycles the framer is asked for each pair one cycle earlier (phases 2 and 4 instead of 3 and 0), so the transmit path is one link word cycle (8 ns) longer. Requests still come two and three cycles apart.
- The clock monitor's silence and good-edge counts run in LFSRs compared with their limits' states, like the link state timers, and the receive clock divider increments in LUTs. This removes all seven carry cells of the monitor.
- The transmit CRC takes each symbol pair a byte at a time from the pair register, in the two cycles after the pair is sent. The second step can fall in the cycle that sends the CRC's upper half, so that half is taken from the CRC's next value. A first version took the first byte from the egress head word in the request cycle. It met the clocks but put the head's decisions in front of the CRC (clk_lw 169.3 MHz on seed 1), and the present form replaced it.
- The decoder's first stage looks up its sub-block flags on the few bits that tell the valid sub-blocks apart (c to i, or d to i with the count of ones in abcd) and adds a valid flag. A sub-block of no symbol takes its own abcde as x, which the legal flag then masks. The exhaustive decoder check of `tb_coding` is unchanged.

## Results

LUT cells of one link port, flattened out-of-context synthesis (`make ooc-link`, Yosys with `abc9.script.flow3`).

| Commit | LUT4 | CCU2C | LUT RAM | Flip-flops | LUT cells |
|---|---|---|---|---|---|
| 8047f8d (start) | 2,228 | 198 | 15 | 2,092 | 2,714 |
| c0d77db, CRC match flag | 2,176 | 198 | 15 | 2,061 | 2,662 |
| 76ceea0, Gray event counts | 2,166 | 198 | 15 | 2,013 | 2,652 |
| dbd9730, credit difference shared | 2,159 | 198 | 15 | 2,013 | 2,645 |
| bc539b6, one encoder | 2,116 | 198 | 15 | 2,014 | 2,602 |
| 59343d7, clock monitor LFSRs | 2,102 | 191 | 15 | 2,014 | 2,574 |
| e000fe3, transmit CRC by bytes | 2,097 | 191 | 15 | 2,014 | 2,569 |
| 29ecde5, decoder flags | 2,065 | 191 | 15 | 2,016 | 2,537 |
| d9b0bf0, CRC bytes from the pair register | 2,067 | 191 | 15 | 2,017 | 2,539 |

The port is 175 LUT cells (6.4%) and 75 flip-flops smaller, about 1,050 LUT cells over the six links. The aim of 200 per link was not reached. Small cuts move ABC's result in other parts of the port by up to about ten cells either way, so the step figures are those of the flattened synthesis and not of the cut alone.

Out-of-context timing, four seeds, aims 333.3 MHz (rx_clk), 166.7 MHz (clk_lw) and 120 MHz (clk_core):

| Commit | Seed | rx_clk (MHz) | clk_lw (MHz) | clk_core (MHz) |
|---|---|---|---|---|
| 8047f8d | 1 to 4 | 362.58, 331.90 (fail), 374.39, 372.86 | 192.05, 187.90, 182.05, 187.79 | 196.27, 186.53, 193.20, 197.39 |
| bc539b6 | 1 to 4 | 344.23, 392.31, 389.26, 372.58 | 184.16, 182.88, 185.74, 189.32 | 204.21, 186.05, 209.78, 193.01 |
| 29ecde5 | 1 to 4 | 376.93, 380.23, 377.07, 373.69 | 169.29, 181.06, 181.65, 172.32 | 168.78, 180.28, 173.49, 174.55 |
| d9b0bf0 | 1 to 4 | 364.96, 377.50, 378.79, 366.97 | 180.57, 183.65, 176.24, 182.98 | 187.51, 178.38, 172.00, 175.16 |

Seed 2 missed the rx_clk aim at the start, so that miss is not from these cuts.

## Checks

`make link-unit` (coding, phy, align, link and four-state benches with their mutants) passed at bc539b6 and at 29ecde5. At d9b0bf0 the link and four-state benches were run alone (`make -C tb/unit/link link four-state`, 21 and 1 passed). The link bench still sees a longest credit gap of 251 symbol times and a deepest receive FIFO fill of 7 of 16. Its bring-up and rejoin times at d9b0bf0 (both ends up 10.9 us, rejoin 2.8 us, rejoin after power 11.0 us, join 2.49 us) are a little above the figures that the protocol document gives from 316a7df. The start of this work was not run for comparison, so how much of that comes from the longer transmit path is not known. The prefixes 76ceea0, dbd9730, 59343d7 and e000fe3 were not benched alone.

At d9b0bf0 `make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` gave 33 passed and tb_police_delays as its listed miss, with no unexpected result, in 58 minutes. The link tests outside the CI set tb_link_deskew, tb_recovery_framing, tb_recovery_credit and tb_unit_counts_link_down passed (`make tb-one`, 4 passed, 0 failed). tb_recovery_power, tb_b1_reset_link_credit_wait, tb_b4_six_boards, the rate tests tb_r1_rate and tb_r3_small_returns, `make model` and the four-state and netlist runs of the whole router were not run.

## Tried and not kept

- Working out a packet's units after the transmit head register instead of carrying them through it saved 14 flip-flops and no LUT cell, and lengthened the credit check's path.
- Keeping fewer decoder flags and deriving the alternate-7 and K.7 flags from x in the second stage saved 3 LUT4 per lane in a standalone synthesis.
- Dropping the mask that zeroes an illegal code's byte saved nothing in a standalone synthesis.
- Other choices for the x of unused sub-blocks (zero, the nearest valid sub-block's, the complement's, random) gave 36 to 40 LUT4 for the x lookup of one lane, against 33 for abcde.
- Two-bit Johnson counts for the event crossings would save about six LUT4 per event, but a burst of frame errors from a noisy lane can bring more than three events in the crossing's latency, so they were not tried.
