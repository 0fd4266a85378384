# Link join without lost frames

An end went UP on the first good credit word from the far end, also one sent in ALIGN, and started frames at once, because an end in ALIGN advertises its whole buffer (72 units). The end whose hold time ends last has already qualified the far clock while it held, so it is the first to go UP, while the far end still needs about 2 us to qualify the new clock and takes no frame in ALIGN. Those frames were counted as sent at one end and never seen at the other. Frames back to back also carry no comma, so the far end could not deskew until the burst ended, and it often reached its align limit first, which took both ends down again.

The rule is now in Board link protocol, Link states (UP row): frames are sent, and the port-up bit is set, only once a good credit word in state UP has come from the far end. ALIGN still goes to UP on any good credit word, so the join needs no router reset. In link_state a `joined` flag (set by a credit word in state UP while UP, cleared with UP) loads the transmit and core copies of the state, while the receive copy stays on UP. The Murphi model's sender waits for the same credit word (`far_up`), and the board model takes no frame in ALIGN and counts start symbols that arrive then (`frames_in_align`); its sending side already waited for the router's credit word in state UP.

## Unit bench

Two cases were added to `tb/unit/link/tb_link.sv`: one end is held in reset while the other goes down and waits in ALIGN, 12 packets (13 to 453 bytes) are queued at each end, and the end in reset is released within the far end's align limit. One case releases B, the other A.

| Case | Before (02ed05b) | After (316a7df) |
|---|---|---|
| B released, B UP first | A UP 30.53 us after B; B sent 9, A committed 0; fail | A UP 2.28 us after B; 12 of 12 each way; pass |
| A released, A UP first | B UP 30.59 us after A; A sent 9, B committed 0; fail | B UP 2.26 us after A; 12 of 12 each way; pass |
| Rejoin after the cut clock returned | 26.4 us | 2.7 us |
| Both ends up after reset (port-up bits set) | 10.4 us | 10.7 us |
| Far-end power cycle rejoin (port-up bits set) | 10.4 us | 10.7 us |

```
9172451959200 join: B UP first, 30.53 us before the other
11174451959200 join: A sent 12, B committed 12, B sent 9, A committed 0, unmatched 0 12
18 passed, 2 failed

9128315165600 join: B UP first, 2.28 us before the other
9162115165600 join: A sent 12, B committed 12, B sent 12, A committed 12, unmatched 0 0
20 passed, 0 failed
```

The cut-clock rejoin was 26.4 us for the same reason: the end that came up first sent the queued traffic while the other could not yet hear it, and the other end found no comma until its align limit. Up times grow by about 0.3 us, the extra credit word each way before the port-up bits are set.

## Model

A scratch copy of `model/link.m` with an assertion that no start symbol reaches an end in ALIGN failed on the old rule after 107 states (66 with frames both ways) and passed with the new one. The assertion is not committed. The committed model only carries the rule, and the join grows its state space:

| Run | States before | States after | Time after (2 threads, load about 30) |
|---|---|---|---|
| link | 163,898 | 342,801 | 11 s |
| link_duplex | 8,622,631 | 23,700,581 | 462 s |

## Cells and timing

`make ooc-link`, seeds 1 to 4, clk_lw constrained at 166.7 MHz:

| | LUT4 | FF | CCU2C | Cells | clk_lw (MHz) | rx_clk (MHz) | clk_core (MHz) |
|---|---|---|---|---|---|---|---|
| 02ed05b | 2,292 | 2,090 | 198 | 4,606 | 180.8 to 187.6 | 352.2 to 375.8 | 185.5 to 197.2 |
| 316a7df | 2,293 | 2,091 | 198 | 4,608 | 183.0 to 192.2 | 349.0 to 381.4 | 180.8 to 210.9 |

## Other checks at 316a7df

| Check | Result |
|---|---|
| `make link-unit` | coding 1/0, phy 7/0, align 1/0, link 20/0, four-state 1/0; all five mutants caught |
| `make lint` | clean |
| `make tb-models-test` | 10 passed, 0 failed |
| `make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` | 29 passed, 1 failed, the listed miss tb_police_delays; 0 unexpected results |
| `make tb-one TB_JOBS=2 TB_TEST_JOBS=2` with the eleven recovery tests below | 11 passed, 0 failed, 0 unexpected results |
| `make model` (`MODEL_THREADS=2`) | link and link_duplex pass, the eight scheduler runs pass, and the four link variants fail as they should; the run was stopped at the scheduler's first variant to free the machine for the top-level tests, so the 21 scheduler variants were not run (`model/sched.m` is unchanged) |

The recovery tests were tb_recovery_power, tb_recovery_framing, tb_recovery_credit, tb_recovery_inorder_flush, tb_b4_six_boards, tb_b1_reset_link_credit_wait, tb_reset_first_cycle_link_left and _right, tb_unit_counts_reset_link_left and _right and tb_unit_counts_link_down. In tb_recovery_power each of the six boards rejoined 2.4 to 2.6 us after its power returned, and the router counted 152 lost copies against the model's 152. tb_recovery_inorder_flush_conflict, a listed miss, was not run.

The top-level cases of a board joining first and the router joining first are not in this change. The unit bench covers both orders with link ports at both ends, and the board model now refuses frames in ALIGN as the protocol says.
