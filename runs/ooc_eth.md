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
| c408a35, before the whole-device work | 1 to 4 | 169.3, 155.0, 158.6, 149.8 | 143.1, 139.5, 138.9, 123.4 | 291 to 327 |
| 98f39ab, enable copies, registered block controls and crossbar input, early pops | 1 to 4 | 161.0, 144.2, 167.3, 161.4 | 138.9, 141.2, 135.9, 127.1 | 237 to 267 |

```
seed 1: Info: Max frequency for clock  'clk_eth': 174.34 MHz (PASS at 166.72 MHz)
seed 4: ERROR: Max frequency for clock  'clk_eth': 164.58 MHz (FAIL at 166.72 MHz)
seed 4: Info: Max frequency for clock 'clk_core': 134.46 MHz (PASS at 120.00 MHz)
Info: Max delay posedge clk_eth  -> posedge clk_core: 6.04 ns
```

clk_core meets its 120 MHz aim on every seed, with 8% to 12% to spare. clk_eth is 32% to 39% above its 125 MHz clock and meets the 166.7 MHz aim on seeds 1 to 3. Seed 4 misses it by 0.33 ns, so `make ooc-eth` still fails. The worst remaining clk_eth paths move from seed to seed between the frame handler's write decisions (from its registered ready and room flags into its word and flag enables), the receive FIFO's output logic and the transmit frame stage through the egress output handshake. Each is six to eight LUT levels between registers, with no arithmetic left in it.

## Whole-device paths

After placement of the whole router (seed 1) the Ethernet clock was limited outside the frame handler. The enable bit crossed from the register block to the transmit frame start and the receive frame handler (10.6 ns), the egress read pointer drove each spread block RAM's read enable and output clear through two LUT levels and a long wire (9.6 ns), and the receive handler's byte count enabled the CAM address register (8.7 ns). On the core side the crossbar words went straight into the write decision.

The receiver and the transmitter now take the enable bit through copies of their own, one cycle late, which cannot matter beside a register access. At 98f39ab each egress block RAM had its own registered write controls, and in the store-and-forward and accept-whole modes its own registered read controls too, which adds one read cycle. The crossbar word was registered before any logic, and room raised from SKID + 2 to SKID + 4 words, so two more cycles of delay on the way from the crossbar still lose nothing. The egress reader's ready steered only its output word and the read pointer stepped from a register one word ahead. The transmitter decides its pops from flags registered a cycle ahead. The CAM address register loads every cycle, because the CAM takes it only with its start pulse.

The buffer bench found a reset race once the read side had changed (store-and-forward, one block, seed 1): a start of packet on show was taken in the cycle in which a reset request from the core side arrived, the acknowledge went out on the old busy flag, and the clear then dropped the abort, so the next packet's words followed the first packet's header. The same race is in the earlier buffer by inspection, though seeds 1 to 7 of its bench did not hit it. At 98f39ab the buffer held the acknowledge while a start of packet was on show, and that fix went out of the tree with the other egress changes.

At 98f39ab synthesis gives 2,322 LUT4, 199 carry cells and 2,975 flip-flops. clk_eth meets 166.7 MHz on seed 3 only, as c408a35 did on seed 1. The worst clk_eth paths are now in the ingress buffer's write side (its reset bridge and ready into its write pointer and free count, seven LUT levels, 6.0 to 6.2 ns on seeds 1 and 3) and the wire from an egress block RAM's output to its own output register (6.2 and 6.9 ns on seeds 4 and 2, no logic).

```
seed 3: Info: Max frequency for clock  'clk_eth': 167.31 MHz (PASS at 166.72 MHz)
seed 2: ERROR: Max frequency for clock  'clk_eth': 144.18 MHz (FAIL at 166.72 MHz)
seed 2: clk_eth 6.94 ns, egress.g_block[1].ram.memory.0.0 -> egress.block_held[0], no logic
```

The egress buffer changes were set back to c408a35 at 7b1bbd1, because with the link port changes the top-level reset test of the right link word domain sent two frames with a wrong length or CRC on link 3, although the egress delivered the words written, in order. The 98f39ab figures include them, and the figures of the tree as committed were not measured.

## Ethernet clock after the run 6 placement

After placement of the whole router in run 6 (seed 1) the Ethernet clock reached 65.0 MHz, and its worst paths all crossed the die with logic on them. The egress buffer's block output registers sat beside their blocks, which the placer had spread from X3 to X92 along a RAM row, and the two LUTs of the block OR then drove the LUT RAM queue 60 tiles away (15.0 ns). The register bridge's strobe went through the address decode into the CAM write enables (10.0 to 12.2 ns). The four ports read the same bridge bus, so Yosys merged their identical decode logic, and a CAM write enable of one port could pass through a LUT of another. The settings reset synchronizer sat beside the interrupt pin and reset settings registers placed near the bridge (8.9 ns), and a register access took seven LUTs across the port (10.6 ns). On clk_core the crossbar's output register fed the egress write decision and its free count directly (13.4 ns).

We now register every such input before any logic and keep a far path to one or two LUTs.

| Path | Change | Cycles added |
|---|---|---|
| Crossbar word into every egress buffer | word and valid registered before any logic, and room falls at SKID + 3 free words instead of SKID + 2 | one clk_core cycle on the write side |
| Egress read side, store-and-forward and accept-whole modes | each block has its own registered read enable, output clear and address, the OR of the block output registers is registered before the queue, and the queue holds eight words | two read clock cycles from a committed packet to the port |
| Register bridge into each Ethernet port | strobes, address and data registered in every port (kept apart, so Yosys cannot merge the four copies), then the decoded write strobes registered again, while reads are decoded from the request registers | one clk_eth cycle per access, and a write lands a cycle after its done |
| Settings reset | reaches only the settings registers, because the interrupt synchronizer and the enable copies fill from their inputs while the clock runs | none |
| Datapath flip-flops without reset | receive byte, CRC, addresses, EtherType, delay line and words, the header, the transmit addresses, words and header fields, the CAM entry, address and read data, the MDIO frame and read shift, the looked-up MAC | none |

The write side's extra cycle holds one more word that the free count does not yet show, which the higher room threshold covers. The scheduler's free-space figure for a reserved destination lags by one more cycle, and a packet admitted on it can wait for room but is never lost, since an accept-whole egress still checks the fit itself at the start of the packet. The busy vector is cleared from the crossbar's own end-of-packet word, ahead of the egress, and the input register keeps the words in order. The egress bench's crossbar now sees room so late that exactly SKID words arrive after room falls, and it fails on any overrun. With room left at SKID + 2 it fails in the cut-through, one-block and five-block cases. The read side keeps a full word per cycle, because the queue covers the five cycles from a read request to the output word. Cut-through mode keeps its unregistered read controls and four-word queue, since a registered read there once let bad frames out on a link.

Two races in the egress buffer are closed as well. The acknowledge of a reset request is held while a start of packet is on show, so a start taken in the very cycle of the request is always followed by the abort. The bench now resets the core side while a start of packet is on show and lets the reader take it at every offset around the request. Without the fix seed 1 fails in the one-block and five-block store-and-forward and the accept-whole cases (439 to 1,481 errors), and with it seeds 1 to 5 of every case pass. In cut-through mode a start of packet that arrives while an owed abort takes the write port is lost as before, but it is now counted as a drop for lack of room.

A version that registered the read decode as well (7f78893) took two clk_eth cycles more per register access than 8b77278, and it made tb_r5_reset_eth fail. Its back-to-back CAM probes from link 5 then filled the control port's egress, and the domain reset telecommand from spacecraft computer 0 (seven words) was dropped with six words free, so the reset never came. The write done now goes back from the request stage, a cycle before the write lands, which no access can observe, and every access takes one cycle more than at 8b77278. The test depends on that pace, which is noted below.

Synthesis of the port at eaddca1 gives 2,203 LUT4 (2,293 at 8b77278), 206 carry cells, 28 DP16KD, 42 LUT RAMs and 2,856 flip-flops (2,652). The flip-flops with a set or reset input fell from 1,875 to 1,256, while the clock, reset and enable combinations rose from 134 to 140.

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8b77278, clk_eth (MHz) | 161.3 | 175.0 | 161.8 | 160.4 |
| 7f78893, clk_eth (MHz) | 163.8 | 189.3 | 175.5 | 170.9 |
| eaddca1, clk_eth (MHz) | 164.0 | 174.8 | 177.7 | 175.9 |
| 8b77278, clk_core (MHz) | 141.6 | 136.5 | 144.8 | 133.0 |
| 7f78893, clk_core (MHz) | 136.7 | 144.7 | 130.6 | 133.8 |
| eaddca1, clk_core (MHz) | 140.6 | 149.7 | 129.8 | 125.4 |
| 8b77278, receive clock (MHz) | 312.2 | 315.9 | 333.8 | 292.3 |
| 7f78893, receive clock (MHz) | 308.2 | 293.0 | 286.2 | 262.5 |
| eaddca1, receive clock (MHz) | 266.5 | 320.8 | 252.8 | 259.1 |

```
eaddca1 seed 3: Info: Max frequency for clock  'clk_eth': 177.68 MHz (PASS at 166.72 MHz)
eaddca1 seed 1: ERROR: Max frequency for clock  'clk_eth': 163.99 MHz (FAIL at 166.72 MHz)
eaddca1 seed 1: clk_eth 6.10 ns, egress.g_block[2].ram DOA16 -> egress.block_held[0], no logic (4.10 ns clock to output)
7f78893 seed 1: clk_eth 6.11 ns, tx.step -> egress output word enable, seven LUT levels
7f78893 seed 3: clk_eth 5.70 ns, cam.entry -> cam.search_rid enable, six LUT levels
```

The tree before these changes (8b77278, the run 6 tree) meets 166.7 MHz on seed 2 only. On three seeds its worst path ran from the egress read pointer through the wrap of the next pointer into the comparison with the committed pointer (6.2 ns), which the read pointer now takes from a register that holds the next value. At eaddca1 clk_eth meets 166.7 MHz on seeds 2 to 4, as at 7f78893. Seed 1 misses by 0.1 ns on the wire from an egress block RAM's output to its own output register, which has no logic left to take out. The other seeds end in the egress reader's handshake and the ingress buffer's reset bridge into its ready flag, six LUT levels inside the port, and at 7f78893 the transmitter's pop into the egress output word and the CAM's 48-bit compare were the worst. clk_core is limited on every seed by the ingress buffer's block output through one LUT into its group register. The largest routed crossing delay at eaddca1 is 2.25 ns (clk_eth to the receive clock, seed 3).

## Not met or not checked

- At eaddca1 the clk_eth aim of 166.7 MHz is missed on seed 1 (164.0 MHz), so `make ooc-eth` fails. The block RAM runs without its output register, so its 4.1 ns clock to output leaves 1.9 ns for the wire to the next register.
- tb_r5_reset_eth passes only while its probes leave room for the reset telecommand in the control port's egress. A register access one Ethernet cycle slower was enough to lose that telecommand, so the test can fail on timing changes that have nothing to do with the reset.
- The whole router was not placed again with these changes, so the die-crossing paths that motivated them are fixed by construction but not measured. Out of context every unit sits close together, and these figures say nothing about the distance between a buffer's blocks.
- The acknowledge race is reached by the bench's core resets timed to a start of packet, which fail seed 1 of three of the four cases without the fix. The cut-through case did not hit it on seed 1.
- The link egress (cut-through) got the registered crossbar input and both race fixes, but not the read-side stages, so its block outputs still pass the OR into the queue unregistered.
- The clk_eth aim of 166.7 MHz is met on one seed of four at 98f39ab (144.2 to 167.3 MHz), not on the three that were set. The ingress buffer's write side and the placement of the egress output registers next to their block RAMs are what remain. The clock itself, 125 MHz, has at least 15% margin on every seed.
- The receive clock dropped from about 300 to 237 to 267 MHz at 98f39ab, against its 166.7 MHz aim, and the cause was not looked into.
- Hold time is not reported by nextpnr-ecp5 out of context and was not checked.
- The crossings between clk_eth, clk_core and the receive clock are not constrained here. The largest routed crossing delay was 6.04 ns (clk_eth to clk_core, seed 1). By construction every multi-bit crossing in the unit holds its data stable from before its request toggle until the acknowledge returns, and the receive FIFO pointers cross in Gray code, so the bound to check in the whole design is one destination period.
- Out of context the pins are not placed, so the RGMII input and output register timing belongs to the whole-design run.

## Size cut of the port

The whole router placed at 85.9% of the LUT cells and did not route, so the port's own logic was gone through for cells that change nothing at its ports. Most of them went into carry chains. nextpnr pads every chain with two more carry cells, and a counter that is also loaded or cleared needs a LUT per bit beside its chain, so short counters and compares against constants are now built from gates (`count_up` and `at_most` in the Ethernet package).

| Block | Change |
|---|---|
| Receive frame handler | The byte count starts at -5, so at the last byte it already holds the packet length and the header needs no subtraction. The room flag comes from bit fields. |
| Transmitter | The address bytes are picked by a 12-bit one-hot ring from the looked-up address and from a copy of the station address taken at the frame start, instead of a loaded 96-bit shift register and a copy of the looked-up address. Length and padding compares come from bit fields, and the byte and padding counts from gates. |
| MDIO master | The 32 preamble ones come from the bit count, so the frame register is 32 bits instead of 64. The timer and bit count are gates. |
| CAM, receive clock monitor | The entry index, the divide-by-16 counter and the quiet count are gates. |

The transmitter may read the lookup's address register directly because that register changes only when a lookup ends, and the header stage starts the next lookup only after the frame stage has taken the packet's last word, which is after the address bytes have gone out.

The CAM keeps its structure. It already searches one entry per cycle, and its 32 x 60-bit table needs 30 LUT RAMs (180 LUT cells after packing) in any arrangement of LUT RAM. Its read multiplexer between the two 16-entry banks is shared by the search and the register reads, so a search of both banks at once would need a second multiplexer for the register view, which costs more than it saves.

Synthesis of `make ooc-eth` and nextpnr's packing (seed 1), before at ad97f0e and after at 8b47f14:

| Tree | LUT4 | CCU2C | LUT RAM | Flip-flops | DP16KD | LUT cells after packing | Total LUT4s |
|---|---|---|---|---|---|---|---|
| ad97f0e | 2,209 | 206 | 42 | 2,866 | 28 | 3,017 | 2,873 |
| 8b47f14 | 2,192 | 162 | 42 | 2,750 | 28 | 2,868 | 2,768 |

That is 149 LUT cells fewer per port, 596 for the four. The blocks synthesized alone with `synth_ecp5 -nowidelut` give LUT4 + 2 per CCU2C + 4 per carry chain + 6 per LUT RAM as follows:

| Block | ad97f0e | 8b47f14 |
|---|---|---|
| Transmitter | 384 | 318 |
| Receive frame handler | 228 | 191 |
| CAM | 321 | 307 |
| MDIO master | 94 | 68 |
| Receive capture (with its FIFO) | 97 | 94 |

`make ooc-eth` was run on three seeds side by side for both trees:

| Tree | clk_eth (MHz), seeds 1 to 3 | clk_core (MHz) | receive clock (MHz) |
|---|---|---|---|
| ad97f0e | 164.7, 160.5, 157.3 | 134.7, 128.2, 127.1 | 303.9, 279.8, 292.2 |
| 8b47f14 | 172.4, 168.0, 167.7 | 127.7, 130.6, 128.2 | 278.9, 258.2, 272.6 |

```
8b47f14 seed 3: Info: Max frequency for clock  'clk_eth': 167.73 MHz (PASS at 166.72 MHz)
8b47f14 seed 1: Info: Max frequency for clock 'clk_core': 127.70 MHz (PASS at 120.00 MHz)
ad97f0e seed 3: ERROR: Max frequency for clock  'clk_eth': 157.28 MHz (FAIL at 166.72 MHz)
8b47f14 seed 1:         TRELLIS_COMB:    2868/  83640     3%
```

clk_eth meets 166.7 MHz on all three seeds at 8b47f14 and on none at ad97f0e. Its worst paths are the ingress buffer's reset bridge into its ready flag, the transmitter's length register into the header state and, on seed 2, the wire from an egress block RAM to its output register. clk_core is limited in both trees by the ingress buffer's block RAM output into its group register, and the receive clock by the LUT RAM FIFO's write pointer into the RAM write enable. Neither path was changed here, and their spread between the trees is placement. clk_core is lower on seed 1 (134.7 to 127.7 MHz) and the receive clock on all three seeds, but both keep their aims with room to spare.

### Checks and what was not checked

- `make eth-unit` (the buffer benches, the port bench, lint and the planted faults) and `make lint` passed on the Ethernet files of 8b47f14.
- `make tb-ci` on 8b47f14 passed 20 tests, and tb_r5_reset_core failed as its listed miss.
- The transmitter, the frame handler and the MDIO master were each run in lockstep with their ad97f0e version in a bench kept outside the repository, because it needs the old modules, and every output was compared in every cycle. The transmitter ran 400,102 cycles and 697 frames with aborts, oversize packets, disabled sends, lookups of random latency and resets, the frame handler 1,000,106 cycles with every verdict and 56 commits, and the MDIO master 838 operations. No output differed, and each bench failed on a planted fault. A planted fault at the 9,216-byte limit went unseen by the frame handler's bench, because its long frames found no room, so that limit rests on the port bench.
- The CAM and the receive capture changed only a counter each and were not run in lockstep.
- The whole router was not placed again. Hold time was not checked.

## The merged tree

`make ooc-eth` at 743a137, with the Ethernet port's own size work and the banked buffers together, four seeds side by side:

| Seed | clk_eth (aim 166.7) | clk_core (aim 120) | rx_clk (aim 166.7) |
|---|---|---|---|
| 1 | 170.47 | 131.20 | 297.44 |
| 2 | 153.49 (fails) | 132.19 | 332.89 |
| 3 | 172.95 | 133.85 | 297.53 |
| 4 | 174.13 | 132.47 | 296.03 |

The target fails on seed 2. Its worst path was not read. In the whole design clk_eth reached 127.65 MHz routed on seed 1 of e25f782 (`runs/pnr_full.md`, run 12).

## After registering the port status outputs

With `port_up` and `eb_ready` leaving the port from flip-flops and the receiver's frame flags written as next-state logic (the Ethernet work between 47232d3 and 2ffe5b9, before its last transmitter, capture and lookup edits), `make -j4 ooc-eth` gave:

| Seed | clk_eth (MHz, aim 166.7) | clk_core (MHz) | rx clock (MHz) |
|---|---|---|---|
| 1 | 156.05 (fails) | 133.9 to 140.1 on the four seeds | 282 to 317 on the four seeds |
| 2 | 154.80 (fails) | | |
| 3 | 159.44 (fails) | | |
| 4 | 181.79 | | |

Seeds 2 and 3 fail on the path from an egress block RAM's output to `source_held`, which the block RAM output register would cut, and seed 1 inside the ingress buffer's reset bridge, where the stop signal feeds the write address and then the free-word adder (6.41 ns against 6.0 ns). None of the worst paths is in the Ethernet logic that changed. The tree as merged was not run.

## Shared input stage and shallower transmit decisions

The merged tree was first run as a whole at 5b992d9 (`make -j4 ooc-eth`, four seeds side by side). clk_eth missed 166.7 MHz on three seeds of four. Seeds 2 and 4 were set by the wire from an egress block RAM's output to its held register, with no logic on it, and seed 3 by the port registers' read multiplexer, seven LUT levels from the address register to `reg_rdata`:

```
seed 2: clk_eth 6.07 ns, egress.g_bank[0].g_lane[3].ram DOB1 -> egress.source_held[0], 4.26 ns clock to output, 1.80 ns routing
seed 3: clk_eth 6.24 ns, regs.address[15] -> reg_rdata[31], 1.65 ns logic, 4.59 ns routing
```

Neither path is in the transmitter or receiver. The block RAM path goes away with the buffers' output registers, and the read multiplexer sits in `eth_regs`. We still took the deepest decisions out of our own units, because the whole device had set clk_eth with ten LUT levels in the transmitter. A depth count on the synthesized port (not in the repository) showed these as the deepest paths that start or end in the transmitter and receiver:

| Path | LUT levels before | Change |
|---|---|---|
| transmit address ring into the byte register | 6 | one 112-bit register holds destination, source and EtherType, copied in every idle cycle and shifted one byte per cycle while the addresses go out |
| head word into the transmit length check (`too_long`) | 5 | the check is made on the buffer's word and carried through the input stage as an extra field |
| receive delimiter and ready into `storing` and `no_room` | 6 | the input register decodes a delimiter that can open a frame, and enable and ready are registered together |

The Ethernet transmitter and the link transmit framer now share `rtl/common/skid_register.sv`, the head register and spare word that both had written out by hand. With the address register the transmitter no longer reads the lookup's address after the frame start, so it no longer relies on the next lookup waiting for the frame's last word.

| Tree | clk_eth (MHz), seeds 1 to 4 | clk_core (MHz) | rx clock (MHz) | LUT4 / flip-flops |
|---|---|---|---|---|
| 5b992d9, before | 178.73, 164.83 (fails), 160.23 (fails), 163.85 (fails) | 129.6 to 135.5 | 256 to 268 | 1,962 / 2,555 |
| 1c84588, shared stage and shallower decisions | 168.46, 181.79, 163.51 (fails), 181.75 | 135.2 to 145.1 | 297 to 316 | 1,992 / 2,595 |
| ef16e98, receiver write-word flags loaded every cycle | 170.53, 176.83, 161.21 (fails), 161.16 (fails) | 126.3 to 139.8 | 279 to 313 | 1,979 / 2,595 |

At ef16e98 both misses are the egress block RAM path again, and seed 1 of 1c84588 (168.46 MHz) was set by the ingress buffer's reset bridge, whose acknowledge runs through the buffer's ready into its write pointer and free count in seven LUT levels:

```
seed 3: ERROR: Max frequency for clock  'clk_eth': 161.21 MHz (FAIL at 166.72 MHz)
seed 3: clk_eth 6.20 ns, egress.g_bank[0].g_lane[1].ram DOB5 -> egress.source_held[0], 4.26 ns clock to output, 1.94 ns routing
seed 1 (1c84588): clk_eth 5.94 ns, ingress.bridge.side_a.ack -> ingress write pointer, 1.65 ns logic, 4.28 ns routing
```

So `make ooc-eth` still fails. On every seed of both trees the worst clk_eth path now lies in the buffers (the block RAM output and the ingress reset bridge) or in the port registers' read multiplexer, not in the transmitter or receiver. The buffers' block RAM output registers should remove the first, and the other two were left to the owners of those files. clk_core and the receive clock meet their aims on every seed. `make eth-unit` passed at 1c84588, and `make tb-ci` at ef16e98 gave 20 passes and the two listed misses. Hold was not checked, and the whole device was not placed with these changes.

## CAM search and reset bridge from registers

The whole device set clk_eth on Ethernet 1's CAM search in runs 14 and 15, where `search_rid` was placed 81 rows from its logic. Its enable came straight from the 48-bit compare, so the eleven result bits formed a control set of their own. Out of context the same compare and the ingress reset bridge were the worst clk_eth paths. The tree before this work (the RTL of aa10301) already met 166.7 MHz on seeds 1 to 4, because the paths were close to the limit on every seed rather than over it.

| Seed | Worst clk_eth path on the RTL of aa10301 | LUT levels | Delay (ns) |
|---|---|---|---|
| 1 | `ingress.bridge.side_a.ack` through `stop` and `wr_ready` into the ingress write pointer and free count | 6 and a carry chain | 5.78 |
| 2 | `cam.entry` through the compare into the enable of `cam.search_rid` | 5 | 5.51 |
| 3 | `ingress.bridge.side_a.request` through `clear` into the same write side | 6 and a carry chain | 5.50 |
| 4 | `regs.address` through the CAM read decode into the enable of `cam.read_entry` | 5 | 5.51 |

Below the first path, the lists of each seed held the register read multiplexer (`regs.address` to `reg_rdata`, 6 to 7 levels, 5.2 to 5.8 ns), the transmitter's frame stage into its input stage and the event crossings into the receiver. nextpnr prints one path per clock, so these lists came from a script outside the repository. It takes each connection's routed delay from nextpnr's Python interface after routing and walks the timing graph of `scripts/placed_timing.py` with it. On every run below it gave the same clk_eth figure as nextpnr.

### Changes

The CAM compares the entry in four 12-bit slices into registers, together with the entry's valid bit and routing ID, and takes the first hit one cycle later. A search therefore takes 35 cycles and ends by byte 47, still well before the end of a 64-byte frame, and the specification and `doc/interface.rst` give the new figures. `search_hit`, `search_rid` and the search flags are next-state logic on the CAM reset with no enable. The result is cleared at the start pulse and ORs in the routing ID of the first hit, so it shares the control set of the CAM's other state. The entry register loads on every cycle and serves register reads as well, because between searches it holds the entry at the read index. This removes `read_entry` and the enable that the register decode built for it.

Each reset bridge side now drives `clear`, `flush`, `stop` and `ready` from flip-flops. They are formed from the next state, so they never lag it. That needs the peer's levels one cycle ahead, so the state machine works on a third stage behind each two-stage synchronizer, and the handshake takes one more cycle in each direction. The bridge still meets `doc/clocks.rst`, whose bound is on the routed delay of the crossing and not on the cycle count. The port registers lost two single flip-flop control sets as well: the CAM read flag is next-state logic, and the word of a CAM read is taken from the offset, which the register bridge holds until the access is done.

### Results

`make ooc-eth` on each tree, and the same nextpnr command on seeds 5 to 8. The first tree of this work has the CAM slices and the bridge registers, and the second also moves the CAM read state into the port registers:

| Tree | clk_eth (MHz), seeds 1 to 4 | clk_eth, seeds 5 to 8 | clk_core, seeds 1 to 8 | rx clock, seeds 1 to 8 | LUT4 / flip-flops |
|---|---|---|---|---|---|
| RTL of aa10301, before | 173.01, 181.46, 181.85, 181.62 | 179.57, 186.08, 192.23, 177.87 | 144.5 to 160.8 | 269 to 329 | 2,126 / 2,537 |
| first tree, CAM slices and bridge registers | 175.07, 149.10 (fails), 165.26 (fails), 162.13 (fails) | 158.65, 163.96, 166.58, 164.37 (all fail) | 142.6 to 151.7 on seeds 1 to 4 | 291 to 314 on seeds 1 to 4 | 2,140 / 2,514 |
| second tree, CAM read state in the port registers | 188.39, 185.29, 184.74, 178.35 | 183.89, 182.65, 188.15, 189.61 | 145.0 to 160.8 | 277 to 334 | 2,135 / 2,513 |

```
second tree, seed 4: Info: Max frequency for clock  'clk_eth': 178.35 MHz (PASS at 166.72 MHz)
second tree, seed 2: Info: Max frequency for clock 'clk_core': 149.41 MHz (PASS at 120.00 MHz)
first tree, seed 2: ERROR: Max frequency for clock  'clk_eth': 149.10 MHz (FAIL at 166.72 MHz)
first tree, seed 2: clk_eth 6.71 ns, tx.step -> frame stage enable, 7 LUT levels, 1.21 and 1.04 ns connections
```

On the second tree clk_eth meets 166.7 MHz on all eight seeds, with the slowest seed at 178.35 MHz against 173.01 before. No flip-flop of the CAM or of a reset bridge starts or ends any of the 60 worst clk_eth paths of seeds 1 to 4. The worst paths are now the receiver's byte count into `cam_start` (6 levels, 5.31 ns on seed 1), the ingress buffer's write side from its own packet state (`phase`, `accepting`) into the write pointer (5 to 6 levels, 5.40 ns on seed 2), the receive FIFO's output into the receiver (5.41 ns on seed 3), the ingress commit crossing's busy flag (7 levels, 5.61 ns on seed 4) and the register read multiplexer (5.0 to 5.3 ns).

The first tree missed on seven of eight seeds, although the transmitter and the ingress buffer did not change. Synthesis of that netlist mapped the transmitter's frame-stage enables into 7 LUT levels where the other two trees have 6, and the misses were on that cone (seeds 2 and 4) and on the ingress write side from its phase flag (seed 3, 6.05 ns, 7 levels). The second tree differs from it only in two flip-flops of the port registers, and it brought the cone back to 6 levels. So the transmitter's frame stage and the ingress write side sit about one LUT level from the aim, and an unrelated change to the port can move them over it.

### Control sets

`make control-sets-eth` on the second tree, and the same pack and count on the synthesis of the RTL of aa10301:

| Tree | Flip-flops | Control sets | Single flip-flop sets | CAM sets (single) | Port registers sets (single) |
|---|---|---|---|---|---|
| RTL of aa10301 | 2,537 | 140 | 45 | 8 (1) | 12 (3) |
| second tree | 2,513 | 125 | 34 | 4 (0) | 11 (2) |

`make control-sets` on the whole device on a tree with the RTL of the second tree, and the same target in an export of a tree with the RTL of aa10301:

| Tree | Flip-flops | Control sets | Single flip-flop sets | Ethernet ports, sets (single) |
|---|---|---|---|---|
| whole device, RTL of aa10301 | 48,678 | 2,773 | 734 | 142 to 156 (42 to 56) |
| whole device, RTL of the second tree | 48,771 | 2,641 | 618 | 128 to 136 (32 to 43) |

Most of the whole-device drop is in the reset bridges, which every ingress and egress buffer of the thirteen ports has. Before, the eleven `cam.search_rid` flip-flops had a set of their own, with the compare as enable and the CAM reset. Now they sit in the CAM's set of 22 flip-flops on the CAM reset without an enable, in the whole device as well (`g_eth[1].port.cam.search_rid`). The ingress and egress buffers lost seven single sets between them, which were the bridge's request, wait and acknowledge flags with enables built from logic.

### Checks and what was not checked

- `make eth-unit` passed on the first tree (buffer benches for every size and mode, the port bench, its four-state run, lint). All five buffer mutants and all three port mutants were caught. The two mutants whose lines were rewritten here follow the new lines: the bridge acknowledge without `busy` failed the cut-through egress bench (25,290 errors), and the CAM with its first-hit guard removed failed the port bench with 24 errors.
- On the second tree the port bench and lint of `tb/unit/eth` passed, which read back both words of a CAM entry. `make link-unit` passed on the first tree (sixteen link cases, PHY, alignment, coding and four-state benches), and its mutants were caught.
- `make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` on the second tree passed 15 of the 22 CI tests (tb_smoke, tb_short_frames, tb_fcs_errors, tb_stalls, tb_link_crc_errors, tb_truncated_frames, tb_link_bring_up, tb_eth_counters, tb_case_rr_per_destination, tb_drifting_clocks, tb_case_credit_stall, tb_case_window_latency, tb_r2_latency_a, tb_r2_latency_idle, tb_r4_start_end_symbols) before its 90-minute time-out stopped it on a loaded machine. tb_r5_reset_core, tb_r5_reset_eth, tb_r5_reset_link_left, tb_r5_reset_link_right, tb_r9_oversize, tb_r10_link_ppm and tb_unit_mission_time did not reach a verdict in that run. Rerun afterwards with `make tb-one`, tb_r5_reset_eth passed (267 probes answered normally, the first 0.23 us after the release, 0 failures) and tb_r5_reset_link_left passed. The other five were not rerun, and no test outside the CI set was run, tb_b1_reset_eth_credit_wait and tb_reset_first_cycle_eth included.
- The whole device was not placed with these changes, so the effect on the placement of `search_rid` is expected from the control set count, not measured.
- Hold time is not reported out of context and was not checked.
