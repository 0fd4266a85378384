# Size cut of the crossbar and the in-order source engine

The router packed into 71,659 LUT cells of 83,640 at 8aaa4ef, too dense for the static placer to legalise, so the design must lose about 2,500 LUT cells without losing any function. This record covers the crossbar and the nine in-order source engines (ports 4 to 12). LUT cells are counted as nextpnr packs them: one per LUT4, two per CCU2C and six per TRELLIS_DPR16X4. A PFUMX sits in the slice of its two LUT4s and adds none.

## Result

The figures come from `make ooc-core-paths`, which synthesizes the core with its hierarchy kept. The before rows are 8047f8d, the after rows 28b3d52. The crossbar rows include its 13 instances of `mux4_slice`.

| Unit | LUT4 | CCU2C | LUT RAM | PFUMX | Flip-flops | LUT cells |
|---|---|---|---|---|---|---|
| Crossbar, before | 5,431 | 0 | 0 | 0 | 3,523 | 5,431 |
| Crossbar, after | 4,834 | 0 | 0 | 520 | 3,354 | 4,834 |
| In-order engine, 4,608-word buffer (ports 4 to 9), before | 377 | 71 | 0 | 0 | 384 | 519 |
| In-order engine, 4,608-word buffer, after | 337 to 342 | 49 | 0 | 0 | 371 | 435 to 440 |
| In-order engine, 512-word buffer (ports 10 to 12), before | 319 | 60 | 0 | 0 | 356 | 439 |
| In-order engine, 512-word buffer, after | 294 | 40 | 0 | 0 | 342 | 374 |
| All ten, before | | | | | | 9,862 |
| All ten, after | | | | | | 8,586 |

The ten units lose 1,276 LUT cells, 597 in the crossbar and 679 in the engines, and 289 flip-flops.

Out of context at 120 MHz, four seeds each (`make ooc-core` for the crossbar, `make ooc-core-lite` for the engine):

| Unit | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Crossbar | 8047f8d | 236.46 MHz | 229.25 MHz | 209.82 MHz | 236.52 MHz |
| Crossbar | 919653e | 199.96 MHz | 204.46 MHz | 207.56 MHz | 203.17 MHz |
| Crossbar | 28b3d52 | 225.48 MHz | 222.52 MHz | 231.11 MHz | 221.39 MHz |
| In-order engine, link (port 4) | 8047f8d | 211.73 MHz | 207.86 MHz | 205.21 MHz | 193.80 MHz |
| In-order engine, link (port 4) | 28b3d52 | 195.27 MHz | 189.32 MHz | 195.96 MHz | 202.47 MHz |
| In-order engine, spacecraft computer (port 10) | 8047f8d | 186.53 MHz | 197.86 MHz | 212.36 MHz | 187.83 MHz |
| In-order engine, spacecraft computer (port 10) | 28b3d52 | 191.83 MHz | 171.64 MHz | 182.98 MHz | 198.06 MHz |

Every seed keeps the aim with a wide margin. The crossbar's worst path on 28b3d52 (seed 4, 4.52 ns) runs from a one-hot select register through the control group's AND-OR into its partial register. On seed 3 it is the path from `select_eth` through an inverter LUT into the synchronous reset of the Ethernet partial registers:

```
Info:      setup  0.29  4.33 Source unit.g_dest[11].part_q[0]_TRELLIS_FF_Q_5.LSR
Info: 0.86 ns logic, 3.46 ns routing
Info: Max frequency for clock 'clk': 231.11 MHz (PASS at 120.00 MHz)
```

That inverter is one LUT4 per destination, which a flag stored the other way round would save.

## Crossbar

Each destination's multiplexer is cut into four partial multiplexers by the side of the die their sources sit on. Without wide LUTs, ABC builds a one-hot AND-OR, which takes three LUT4 per bit for the four Ethernet sources and two for each group of three. The Ethernet group now takes the low two bits of the source index through `mux4_slice`, which places two LUT4 and a PFUMX per bit by hand, and its partial register is cleared by a synchronous reset while no Ethernet source is selected. That saves one LUT4 on each of the 40 bits of the 13 destinations (515 LUT4 in all, 13 flip-flops more). A three-source group gains nothing from a PFUMX, since a three-way select has five inputs and takes two LUT4 either way.

The destination no longer carries the source index and a selected flag through the two multiplexer stages to compare them with its set-up. A word picked by the old select can reach `mux_q` only in the two cycles after a load, so `take` now waits those two cycles out (`recent_load`). A transfer's first word leaves its engine at least three cycles after the set-up is in place, so no word of the new transfer falls in them, and the bench's set-up check now also covers the cycle before the load. That removes the 13-input OR and the index compare of each destination (82 LUT4 in all) and 182 flip-flops, with the one-hot select bits of the Ethernet sources, which only the OR still read.

`mux4_slice` places the cells `LUT4` and `PFUMX`. Their models in `rtl/sim` serve the RTL benches, so the multiplexer's INIT values are simulated, and they declare the cells to `read_slang` in every synthesis flow, as `DP16KD.sv` does for the block RAM. The netlist simulation leaves them out for the models of Yosys.

## In-order source engine

| Change | Link buffer, alone | 512-word buffer, alone |
|---|---|---|
| 8047f8d | 379 LUT4, 71 CCU2C, 521 cells | 320 LUT4, 60 CCU2C, 440 cells |
| Room check from the packet's end | 352 LUT4, 56 CCU2C, 464 cells | 312 LUT4, 48 CCU2C, 408 cells |
| and the last word from the end position, age count with a synchronous clear | 339 LUT4, 49 CCU2C, 437 cells | 294 LUT4, 40 CCU2C, 374 cells |

The walker checked that a packet's words were committed by counting the committed words from its start (two subtractions and a select for a buffer that is not a power of two) and comparing the count with the packet's words. It now compares the packet's end, `w_next`, with the commit pointer that it saw at the header. Both pointers carry a wrap bit, so on the same lap the end is beyond the commit pointer when its address is higher, and across the wrap when its address is lower or equal. This holds for a packet of at most one buffer length, so a packet with more bytes than the buffer holds now counts as a bad length at once, as it did before through the count. The test runs in the lookup wait, where `w_next` is ready, and still sets `w_bad` before the decision.

The transfer counted its remaining words to find the last one. It now keeps the packet's end at the grant and finds the last word where the next read position equals it. The age count lost its asynchronous reset and clears whenever no packet ages, so the clear maps to the flip-flops' synchronous reset instead of a LUT per bit. It is read only while a packet ages, which starts at least a cycle after the clear.

## Tried and not kept

| Change | Effect (link buffer, alone) |
|---|---|
| Words of a packet as an increment of the length's upper bits | 1 LUT cell fewer, dropped |
| Subtraction of the buffer length on the block number only | none, Yosys already trims it |
| Seconds and ticks in one stamp register | none, the load select costs what the output select saves |

The output word select (about 78 LUT cells with the stamp) and the age compare were left as they are. The age count could become an LFSR, which saves its carry chain (about a dozen LUT cells per engine), but its end state depends on `AGE_LIMIT`, which the benches change.

## Benches

| Check | Tree | Result |
|---|---|---|
| `make core-unit` | 919653e | 29 of 29 passed |
| `make core-lite-unit` | 84133b5 | 21 of 21 passed, `rate_lite` 20.0 cycles per 13-byte packet |
| `make core-unit` | 28b3d52 | 29 of 29 passed, every printed figure as on 919653e |
| `make ooc-core-paths` | 919653e and 28b3d52 | 6,679 connections, 0 faults |
| `make lint` | 919653e and 28b3d52 | clean |
| `make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` | 28b3d52 | 33 passed, `tb_police_delays` its listed miss, no unexpected result, 48 minutes |

The crossbar's first cut keeps every register and its timing, and the bench figures of the second match the first. The engine's changes move no state of the walker or the transfer, so its cycle timing at the ports is unchanged as far as worked from the RTL.

## Unchecked

The benches did not run on 84133b5 alone with the core bench, only with the engine bench, and the top-level testbench ran on 28b3d52 only. `rate_lite` gave 20.0 cycles per packet, where the earlier records give 19.0. The bench was not run on 8047f8d, so whether that figure moved before these changes was not measured. None of the three changes moves a state of the walker, the transfer or the scheduler's inputs, and a last word found a word early or late would break every packet's length check. The whole device was not synthesized or placed with these changes, and the netlist smoke test and the four-state run, both outside CI, were not run. The age count and the end position now start unknown in a four-state simulation. Each is read only after it is written (the count while a packet ages, the end while a transfer runs), which is argued from the RTL and not shown by a run.
