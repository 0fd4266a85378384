# Block RAM output registers and the ingress release pointer after a reset

## Stale release pointer after a write-side reset

The ingress buffer's reset bridge acknowledges a write-side reset at once on the core side, while a source engine sets its release pointer back to 0 only when its own flush ends, after every cut transfer has sent its abort. An abort needs room at its destination, so an engine waiting for link credit can still hold its old pointer after the bridge has let both sides go. That pointer then crossed to the cleared writer as released words, and its later fall to 0 read as a wrap of the whole buffer.

The ingress bench (`make -C tb/unit/common test`) now has a reader that keeps its release pointer for up to 3,600 core cycles (40 us) after a reset, a directed case in which the writer is reset while the reader is stopped inside a packet with eight packets already released, and a check that the free count never exceeds an empty buffer's. On the RTL of 5b992d9 the case fails at every size:

```
53684000 ERROR free words 6805 above an empty buffer's 4605
2554848000 ERROR seq 1614 word 170 got 05c0001a3
ingress_buffer DEPTH_BLOCKS=9: committed 1280 received 983 ... errors 4402
```

The buffer now holds the release crossing after a clear until the core side's first read (b8fb981). No engine reads before its flush has ended, and none releases a packet before reading its header. A mutant without the hold is caught by the nine-block bench (`make -C tb/unit/common mutants`, five of five caught).

| Run (b8fb981) | 1 block | 2 blocks | 9 blocks | 23 blocks |
|---|---|---|---|---|
| Before the fix, seed 1 | fail | fail | fail (4,402 errors) | fail |
| Seeds 1 to 5 | pass | pass | pass | pass |

The link-word case was run only in the buffer bench at the link size (nine blocks). No top-level test resets the Ethernet or link word domain while a transfer waits for credit.

## Output registers

The wrappers place DP16KD cells with REGMODE OUTREG under `SYNTHESIS` and keep a behavioural copy for simulation (79d3e17). The ingress read takes four core cycles and the engines see five. The egress read keeps its latency, because the output register replaces the fabric register behind each block. `make -C tb/unit/common cells` runs four buffer benches on the cell-wired wrappers with our DP16KD model and gives the same counts as the behavioural wrappers. With the 2048x9 wrapper's REGMODE_B planted as NOREG, the three benches that use banks fail. Out of context the link ingress buffer synthesizes to 9 DP16KD, 511 LUT4 and 724 flip-flops.

## Faults that withdrew the earlier registered read

Link bench. The earlier registered ingress read (6e1ef82, read latency 5) did not change `tb/unit/link/link_core_end.sv`, whose read model took data three cycles after its read register, one cycle early. The bench then read each word one cycle early, which it reported as lost and misordered packets. The bench has derived its read latency from `IB_READ_LATENCY` since 8ccf70b. With the output registers in, `make link-unit` passes all 16 cases (the bench takes no seed) and catches its mutants. Planting the old model (`RETURN = IB_READ_LATENCY - 2`) on this tree fails 12 of 16 cases with the same signature, for example `ERROR A to B: unexpected packet, header 1000a0157, 86 words`, against 13 of 16 in the withdrawn run. So the fault was in the bench, not in the port or flush logic.

Egress. The bad frames on link 3 came from a cut-through egress with one more read cycle (registered read controls per block, 98f39ab). This change keeps the cut-through read at its present latency, so that timing is not in the tree. To look for the fault, a copy of 79d3e17 was built with that timing (cut-through read controls registered per block, one more read stage). The egress bench passed with it (2 blocks, cut-through, seed 1), and so did tb_r5_reset_link_right (244 probes normal, 13 packets lost in the reset window, 0 failures). The fault did not show on this tree, so its cause was not found. The link transmit framer has changed since 98f39ab (registered input stage with a spare word), which may have removed it or hidden it from this test. That copy was not committed.

| Test (79d3e17 RTL) | Result |
|---|---|
| tb_r5_reset_link_right | pass (244 probes normal, 13 packets lost in the reset window) |
| tb_r5_reset_link_left | pass |
| tb_r5_reset_eth | pass |
| tb_r5_reset_core | fails as its listed miss (13-byte reply with a good CRC) |
| `make core-unit` | 12 of 12 pass |
| `make link-unit` | 16 of 16 cases, four-state run and mutants pass |
| `make tb-ci` (TB_TEST_JOBS=2) | 20 pass, 2 fail as listed misses (tb_r5_reset_core, tb_unit_mission_time); latency to an idle link 0.719 and 0.759 us, behind the port's own jumbo 0.711 us |
| `make eth-unit`, `make ctrl-unit` | pass, mutants caught |

## Ethernet port out of context

`make ooc-eth` on the tree of 79d3e17 (28 DP16KD, 2,104 LUT4, 2,501 flip-flops) was run one seed after another:

| Seed | clk_eth (aim 166.7 MHz) | clk_core (aim 120) | rx_clk | Worst clk_eth path |
|---|---|---|---|---|
| 1 | 166.06 (fail) | 153.05 | 304.60 | CAM entry to the CAM's search enable through the event logic, 8 LUT levels, 6.02 ns |
| 2 | 167.93 | 156.81 | 305.62 | |
| 3 | 166.50 (fail) | 150.06 | 314.47 | ingress reset bridge acknowledge into the receive enable, 6.01 ns |
| 4 | 173.16 | 155.84 | 299.04 | |

The README's figures before this change were 156.05, 154.80, 159.44 and 181.79 MHz, with seeds 2 and 3 limited by the wire from an egress block RAM's output. No seed is now limited by a block RAM output. The target still fails on seeds 1 and 3 by 0.4% and 0.1%. Those paths are outside the buffers' read side and were not worked on.
