# Size cut of the control unit

The whole router was too full for nextpnr's static placer to legalise, so the control unit was searched for LUT cells
that no port, register or bench can see. We count LUT cells as nextpnr packs them from the synthesis: one per LUT4, two
per CCU2C and six per TRELLIS_DPR16X4. nextpnr also adds a feed-in CCU2C in front of every carry chain whose carry in
is connected (a constant included) and a feed-out CCU2C behind a chain whose last carry leaves for logic. Those cells
take slice positions but appear in neither the synthesis count nor the "Total LUT4s" line, so the TRELLIS_COMB line
of the packer is given as well.

## Transmit CRC of the spacecraft-computer ports

A packet cut by an abort is closed with the inverted CRC. The CRC register used to take the inverse itself, on an
abort with no byte left and folded into the last pad byte, so each bit had four sources. It now only loads 0xFFFF or
steps, and the CRC bytes go out XORed with `tx_cut`, which is set exactly on the cut path. The bytes at the pin are
unchanged. The unit benches' planted fault for this case (a cut packet closed with its true CRC) now drops the XOR
and is still caught.

## Reply routing IDs and the receive gap

The reply routing IDs in the global registers had two LUT RAM read ports, one for register reads and one for the
control port's reply. The control port takes `reply_rid` only in S_COPY_START, a state with no register strobe, so
one port with an address select serves both and three TRELLIS_DPR16X4 go. The receive gap count of a
spacecraft-computer port now stops at 1,025 bit times instead of 2,047, so the limit check and the stop are the same
two bits.

## Results

Synthesis of `make ooc-ctrl` (Yosys 0.69, `synth_ecp5 -nowidelut`, flattened) and nextpnr's packing:

| Tree | LUT4 | CCU2C | LUT RAM | Flip-flops | DP16KD | LUT cells | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| 8047f8d (before) | 7,430 | 420 | 57 | 7,954 | 12 | 8,612 | 8,910 |
| 31997f9 (transmit CRC) | 7,364 | 420 | 57 | 7,954 | 12 | 8,546 | not packed |
| 06f42ab (reply port, gap) | 7,337 | 420 | 54 | 7,953 | 12 | 8,501 | 8,799 |

Per block, from a synthesis that keeps the hierarchy (LUT cells, the ports with their buffers and UARTs):

| Block | 8047f8d | 06f42ab | Change |
|---|---|---|---|
| Spacecraft-computer port (each) | 1,717 | 1,649 | -68 |
| Global registers | 370 | 328 | -42 |
| Control port | 1,703 | 1,700 | -3 |
| Counters, tables, mission time, bridges | 3,479 | 3,479 | 0 |
| Sum | 8,986 | 8,805 | -181 |

The flattened unit loses 111 LUT cells, less than the sum of the blocks, because ABC maps the flattened unit
differently and its result moves by a few tens of cells between nearly equal inputs.

Out of context (`make ooc-ctrl`, four seeds), aims clk_ctrl 66.7 MHz, clk_core 120 MHz and 166.7 MHz for the other
three:

| Tree | Seeds | clk_ctrl (MHz) | clk_core (MHz) | clk_eth, clk_lw_l, clk_lw_r (MHz) |
|---|---|---|---|---|
| 8047f8d (before) | 1 to 4 | 117.6, 119.0, 122.8, 120.9 | 141.4, 142.3, 151.9, 146.1 | 253.7 to 349.4 |
| 06f42ab (after) | 1 to 4 | 107.9, 117.0, 119.7, 120.8 | 132.9, 137.8, 143.1, 152.4 | 261.1 to 363.0 |

Every clock meets its aim on every seed, before and after. Both runs shared the machine with other long jobs, which
changes run time but not the results of a seed.

## Counter snapshot on carry chains, not kept

A counter visit takes the visited pending count (eight LFSR bits and the event of the visit cycle) through an AND-OR
with the one-hot visit ring, 224 words of nine bits, about 1,430 LUT4. We laid that OR along carry chains instead
(a module `select_or`): each half of a CCU2C takes two words and their selects on A to D, its LUT4 propagates the
carry unless one of its words is selected and set, and its LUT2 (INIT[3:0] held at one) then generates the carry
(INIT 0x135F on both halves). One chain of 56 cells per bit covers all 224 words, so four words cost two LUT cells
plus nextpnr's feed-in and feed-out per chain. Shorter chains lose the gain to those two cells. The cell was placed
under `SYNTHESIS` only, with its ports for read_slang in a declaration file, and a unit bench ran the synthesis branch
on the Yosys CCU2C model (exhaustive on an 8-word chain, the 224 x 9 pick with none, each, several and all words
selected, 68,210 checks) and failed with 22,951 wrong checks on a planted INIT of 0x135D.

| Tree | LUT cells (flattened) | TRELLIS_COMB | event_counters alone |
|---|---|---|---|
| 8047f8d | 8,612 | 8,910 | 2,306 |
| with the chains (trial, not kept) | 8,169 | 8,503 | 1,786 |

event_counters alone placed and routed out of context on seed 1 at 158.5 MHz against 120 MHz. In the whole unit,
though, routing did not converge: after 46,000 router iterations (787 s) seed 1 still had 27,805 overused wires,
against 4,653 after 17.6 s at the same iteration on 8047f8d, and the count fell by about 250 per 1,000 iterations.
The pre-route estimate met every clock (clk_core 129.9 MHz). Every slice of the chains uses all eight LUT inputs on
nets from 224 places, and the rigid rows of 112 cells leave the placer no room to spread them. Because routing the
whole design already takes hours, the change was dropped. The ctrl-unit benches (including the new one), the
sc-port benches and the top-level tests tb_eth_counters and tb_housekeeping passed on that tree.

## Other cuts tried and not kept

- The LFSR-to-binary table of the counters (about 330 LUT4) would fit a block RAM as a ROM read from the registered
  pick. That adds a 195th block RAM and a site in the floorplan's block RAM plan, so it was left for a decision on the
  block budget.
- Dropping the control port's zeroing of read data on a bus error (every source is already zero then) gained one LUT
  cell in the flattened unit, within ABC's spread, and was not kept.
- Sharing one clamp and decrement of the baud divider between the two ports in the global registers would save about
  34 LUT cells, but changes the ports of `sc_port` and its bench, and was not done.
- Clearing the counter RAM word through the synchronous resets of the last pipeline stage instead of a 32-bit
  multiplexer would save about 32 LUT4, but a core reset landing between the last two stages would then complete a
  clear that it cancels today, so it was not done.

## Not checked

- The whole design was not synthesized or placed with these changes.
- Hold time is not reported out of context.
