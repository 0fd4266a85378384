# Size cut of the Ethernet port

The whole router packed to 85.7% of its LUT cells at 8aaa4ef, where the placer no longer legalised, so we went through one Ethernet port for LUT cells that can go without any change that its ports, the specification or its benches can see. A LUT cell is counted as nextpnr packs it: one per LUT4, two per CCU2C and six per LUT RAM (TRELLIS_DPR16X4). Flip-flops are not short, so cuts that trade LUTs for flip-flops were taken.

## Where the cells were

The port was synthesized with the script of `make ooc-eth`, with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`), at 8047f8d. The LUTs of each block were then traced to the registers they feed, with a script kept outside the repository.

| Block | LUT cells at 8047f8d | Largest users |
|---|---|---|
| Ingress buffer (23 blocks) | 877 | block output masks and OR (216 LUT4 into the group registers, 36 into the read word), free count (97 CCU2C) |
| Egress buffer (5 blocks) | 540 | output queue (9 LUT RAMs) and output word (36 LUT4), free count and pointers |
| Policer | 458 | 75 CCU2C of exact arithmetic, write data, token bit pick |
| Transmitter | 379 | address shift register (105), payload word (35), FCS byte pick (24) |
| CAM | 320 | table (30 LUT RAMs) and bank multiplexer (60), slice compares (36) |
| Receiver | 263 | final word alignment (62), CRC (52), byte count and position flags |
| Port registers | 167 | settings read word and read multiplexer |
| MDIO master | 74 | frame register (34) |
| Other (crossings, receive FIFO, skid register, lookup) | 258 | |

## Cuts

| Commit | Block | Change | LUT4 after (port) |
|---|---|---|---|
| 7af7e24 | Transmitter | The FCS leaves from the low byte of the CRC register, which shifts right by a byte after each FCS byte. A CRC step on a zero byte with a cleared low byte is that shift, so the step's input is masked outside the frame bytes and the four-way pick is gone. | 2,495 |
| 7568627 | Transmitter | The 14 address bytes are picked from their copy by a one-hot select, in place of a shift register that loads in every idle cycle. The copy loads only while idle and needs no LUT. The select's last bit is the address-end flag that steers the pop. | 2,457 |
| 9407d51 | Ingress buffer | With more than four sources (banks and single blocks) the masked block outputs are ORed in pairs, one LUT per bit each, and the four pair registers in one LUT into the read word. Groups of four took three LUTs per bit each. Only the 23-block buffer of the Ethernet ports has more than four sources. | 2,386 |
| 0878b38 | Transmitter | The payload word is held as loaded and a four-bit one-hot select walks its bytes from the top, in place of a word that shifts by a byte. | 2,375 |
| d98e84b | Egress buffer | The output word has no reset, because it is read only with its valid flag, and the abort word is loaded through the flip-flops' synchronous set and reset. The select in front of every bit is gone. The cut applies to every egress buffer. | 2,346 |

Every byte leaves the transmitter in the same cycle as before, and every buffer word in the same cycle, so no cycle timing at the port changed. The ingress change keeps the two register levels after the block RAMs, so the read latency stays at four core cycles. A link port, whose ingress buffer has three sources, synthesizes to the same netlist at 9407d51 as before, apart from source line attributes. With d98e84b it has 2,202 LUT4 in place of 2,228.

## Results

`make ooc-eth` synthesis and nextpnr's packing (seed 1):

| Tree | LUT4 | CCU2C | LUT RAM | Flip-flops | DP16KD | LUT cells (Total LUT4s) | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| 8047f8d, before | 2,508 | 240 | 48 | 3,080 | 29 | 3,276 | 3,404 |
| 7568627 | 2,457 | 240 | 48 | 3,091 | 29 | 3,225 | 3,353 |
| 0878b38 | 2,375 | 240 | 48 | 3,167 | 29 | 3,143 | 3,271 |
| d98e84b, after | 2,346 | 240 | 48 | 3,167 | 29 | 3,114 | 3,242 |

That is 162 LUT cells fewer per port, 648 for the four ports, and 87 flip-flops more per port. The link ports gain 26 LUT4 each from the egress cut as well, and the control and spacecraft-computer ports were not measured.

With the hierarchy kept, the blocks changed as follows (LUT cells): transmitter 379 to 320, ingress buffer 877 to 806, egress buffer 540 to 506, everything else unchanged.

`make ooc-eth`, four seeds each (MHz, aims 166.7 for clk_eth and the receive clock, 120 for clk_core):

| Tree | clk_eth seeds 1 to 4 | clk_core | receive clock |
|---|---|---|---|
| 8047f8d | 167.20, 174.58, 169.43, 158.93 (fails) | 140.2 to 154.2 | 294 to 317 |
| 7568627 | 171.20, 179.15, 176.40, 178.76 | 147.0 to 158.2 | 283 to 325 |
| 0878b38 | 173.01, 166.78, 181.88, 159.11 (fails) | 142.3 to 158.8 | 291 to 323 |
| d98e84b | 173.58, 176.06, 183.02, 175.41 | 153.1 to 166.1 | 304 to 332 |

```
d98e84b seed 4: Info: Max frequency for clock  'clk_eth': 175.41 MHz (PASS at 166.72 MHz)
d98e84b seed 2: Info: Max frequency for clock 'clk_core': 153.14 MHz (PASS at 120.00 MHz)
8047f8d seed 4: ERROR: Max frequency for clock  'clk_eth': 158.93 MHz (FAIL at 166.72 MHz)
```

The tree before this work already missed clk_eth on seed 4, and 0878b38 misses it on the same seed. On both, and on seeds 1 and 4 of d98e84b, the worst clk_eth path runs from the policer's block RAM output through the operand select and the step adder, which no cut touched. Seeds 2 and 3 of d98e84b end in the transmitter's header stage, from the registered length flag (`too_long`), 1.65 ns of logic and 4.0 ns of routing. None of the worst paths runs through the new selects.

## Checks

- `make -C tb/unit/eth test` passed after each transmitter cut, and a planted fault was caught each time: the FCS byte from bits 15 to 8 (78 errors), the EtherType's low byte left out of the select (78 errors), the payload select skipping a byte (67 errors).
- The ingress buffer bench passed at 9 and 23 blocks, also on the DP16KD cell model (`make -C tb/unit/common cells`). With the last pair left out of the read word it fails at 23 blocks (42,754 errors).
- The egress buffer bench passed in all four cases (cut-through 2 blocks, store-and-forward 5 and 1 blocks, accept-whole 1 block). With the abort word replaced by the queue head it fails in store-and-forward at 5 blocks, and it kept running with errors until it was stopped.
- `make eth-unit` passed in full at 0878b38, with the five buffer mutants and the seven port mutants caught, and `make lint` passed there. At d98e84b the port bench, its four-state run, its lint, `make lint`, the buffer benches on the DP16KD cell model (ingress 9 and 23 blocks, egress store-and-forward 5 blocks and cut-through 2 blocks) and the receive FIFO bench passed. The buffer and port mutants were not run again there.

`make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` on d98e84b gave 33 passed and tb_police_delays failed as its listed miss, with no unexpected result, as on the tree before. The passes include every other CI policing test, tb_eth_counters, tb_r5_reset_eth (whose probes depend on the pace of register accesses) and the link tests. The policing tests outside CI (tb_police_random and the others) were not run.

## Tried and not kept

The receiver can store a middle word through the final word's alignment, since the byte count has wrapped to 0 by then. The receiver alone lost 7 LUT4, but the port synthesized to one LUT4 more, so it was left out. By our count, which was not synthesized, a CAM that compares both banks at once would need a second compare and a four-way register read multiplexer, which cost more than the bank multiplexer they save, and a pick of the transmitter's address bytes from a binary count needs a LUT per two-way choice, more than the one-hot select.

The following were measured or counted but are outside the port's own logic, or rely on behaviour that was not checked:

- Clearing the block RAM output registers of the blocks not read, through their synchronous reset, would let the ingress buffer OR its sources without masks, about 72 LUT4 fewer again per Ethernet port and 36 per link. The buffers stopped relying on that reset when they moved to the output register, and its behaviour in the DP16KD with REGMODE OUTREG was not checked, so it was not tried.
- The ingress free count uses 97 carry cells, and its three sums formed ahead are shared by the link ports, so a change there belongs to both.
- The MDIO frame could be picked from the held command word in the port registers, about 8 LUT4 fewer, at the cost of tying the operation to a register that the control reset clears.

## Not met or not checked

- The aim of 250 LUT cells per port is missed. The port is 162 LUT cells smaller.
- The link, control and spacecraft-computer unit benches (`make link-unit`, `make ctrl-unit`) were not run on d98e84b, whose egress cut reaches those ports. The top-level tests below cover their egress paths.
- `make ooc-link` and `make ooc-ctrl` were not run after the egress cut.
- The whole router was not placed with these cuts, and hold time was not checked.
