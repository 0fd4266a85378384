# Top-level cases at the scheduler's open bounds

Four top-level tests reach cases that the specification derives but no test had reached: review case B2 with Ethernet 2
holding the reservation, the multicast whose set holds two links, and the flush of a down link's packets from an
in-order source that waits behind its own older packet. Every test runs on the whole router with the reference model as
scoreboard and reads the core's busy, idle-link, holder and counter-event vectors, which `tb/top/public.vlt` makes
public. None is in the CI set, since each needs 2 to 8 minutes besides the shared bring-up.

The figures below are from `make tb-one BUILD=build TB_JOBS=3 TB_TEST_JOBS=2 TESTS="tb_unit_overlapping_aged
tb_unit_two_link_conflict tb_recovery_inorder_flush tb_recovery_inorder_flush_conflict"` at 4b98f75, the gap tests' tree with
the main line's policer merged. The same tests gave the same verdicts on the RTL of b69ab96 (before the policer), with
idle-link latencies 0.02 to 0.08 us lower.

| Test | Result | Test time | Figures |
|---|---|---|---|
| tb_unit_overlapping_aged | pass | 450 s | holder phase: Ethernet 2 held with Ethernet 0's multicast aged and links 4 and 5 free for 28.7 us in the first round, 14 frames for idle link 0 within 0.895 us; second phase 19 frames within 0.895 us |
| tb_unit_two_link_conflict | pass | 290 s | links busy 52.1 us of every 95 us and never free together; two tenures of 65,536 cycles; hand-off to Ethernet 3 after 1,456.4 us; multicast granted 1,654.7 us after its last byte; 31 unicasts within 0.803 us |
| tb_recovery_inorder_flush | pass | 468 s | 24 packets for link 4 dropped and counted 330.4 us after link 4 went down (24 destination down, 24 no destination) |
| tb_recovery_inorder_flush_conflict | fail, listed miss | 509 s | none of 24 dropped in the 1,500 us that the unicasts went on, all 24 by 1,600.2 us |

## Review case B2

tb_unit_overlapping_aged now begins with a phase that reaches the case as the review gives it. The reservation passes
in round-robin order, so if Ethernet 0's multicast ages first it takes the reservation itself, and an earlier version of
the phase, with no steering, never saw Ethernet 2 hold beside an aged Ethernet 0 in 2 ms (Ethernet 2 held for 467 us,
Ethernet 0's multicast was aged for 1,226 us, never at the same time). Each round therefore lets a 64-byte frame of
Ethernet 1 for link 4 age and hold link 4 while two boards keep link 4 busy. When that frame is granted the reservation
goes to Ethernet 2, the next aged source after Ethernet 1, and link 4 stays idle under it while Ethernet 1 still
finishes another port's transfer. The first round gave one span of 28.7 us.

The test's second phase fed Ethernet 1 from boards 0 and 1 with 9,216-byte packets, which exceed the Ethernet egress
limit of 9,210 bytes and were dropped by the lookup. They are now 9,210 bytes.

## Multicast whose set holds two links

Ethernet 1 and Ethernet 2 send jumbo unicasts to link 0 and link 1. The test paces each unicast from the start of the
link's last transfer, using the measured time from a transfer's start to the link's idle flag (93.3 us), so that the
frame ends 1.5 us after the link goes idle. The first version sent a second unicast whenever that measured time was
refreshed, which kept the link FIFO from emptying, so the unicasts stopped being fresh and the multicast was granted
after 175 us. With one unicast per transfer start the pattern held for the whole run.

```
links 0 and 1 idle 93.28 and 93.32 us after a jumbo transfer starts, busy for 52.16 and 52.04 us; both free 0.00 us in 0 spans
holders from the multicast's first hold until 200 us after the hand-off: Ethernet 0 65536 cycles, none 2 cycles,
  Ethernet 0 65536 cycles, none 2 cycles, Ethernet 3 416 cycles, none 2 cycles, Ethernet 0 8383 cycles
multicast: aged 100.5 us after its last byte and took the reservation -0.0 us after that; started on link 0 1695.8 us after its last byte
fresh unicasts for an idle link while the multicast held the reservation: 31, worst 0.803 us
```

The multicast was granted 100.5 + 2 x 728.2 + 97.8 = 1,654.7 us after its last byte. Its first byte left link 0 about
41 us later, behind the rest of Ethernet 3's jumbo in the link FIFO.

## Flush from an in-order source

In tb_recovery_inorder_flush, board 2 sends a 9,210-byte multicast for {Ethernet 1, Ethernet 2} and then 24 packets of
64 bytes for link 4, while Ethernet 0 and 3 keep the two Ethernet ports busy and boards 0, 1, 3 and 5 send jumbo
multicasts for the same pair. Board 4 powers off 20 us later. Board 2's multicast aged 61.9 us after link 4 went down,
took the reservation 115.8 us later behind the other holders, and the drops followed its grant. The test counts the
drops from the destination-down event of board 2's engine and checks the counters after the board has come back.

tb_recovery_inorder_flush_conflict puts a 1,024-byte multicast for {link 0, link 1} in the two-link conflict in front
of the same 24 packets. It held the reservation for two tenures and took it back each time, no packet for link 4 was
dropped while the unicasts went on, and all were dropped about 100 us after they stopped, at 1,600.2 us. The cause is
the in-order engine, which reaches a packet only after every older packet of its source has been granted. It is a
listed miss until that engine can drop such packets past an older one.

## Checks seen failing

| Check | Bad input | Result |
|---|---|---|
| holder phase, frames within 3 us | row 4 of `tests/cases/planted_top_checks.tsv` (aged candidate offered first whether or not its source holds the reservation) | failed, worst 28.175 us |
| two-link tenure of 65,536 cycles | `TENURE` of 32,768 in a copy of `rtl/core/scheduler.sv` | failed, three tenures of 32,768 cycles |
| two-link fresh unicasts within 3 us, hand-off, conflict held | the idle-link admission tied off in a copy of `rtl/core/scheduler.sv` | failed, worst 226.7 us, no hand-off |
| flush within 1 ms | the two-link conflict in front of the packets | failed, 1,600.2 us (the listed miss) |
| flush observed and counted | the destination-down event tied off in a copy of `rtl/core/source_engine_lite.sv` | failed, no drop seen in 3 ms and destination down counted 0 times for 24 packets (no destination 24) |

The two scheduler faults were run on the RTL of b69ab96, the others at 4b98f75.

## Not done, and weaknesses

- An age limit of 90,000 cycles planted in the core did not make tb_recovery_inorder_flush fail: with no source ageing,
  board 2's multicast won both Ethernet ports in its round-robin turn and the packets were dropped 182.6 us after link 4
  went down. The 1 ms check was seen failing only through the conflict case.
- The holder phase reaches the case in its first round, and the later rounds were not needed. How often a round reaches
  it was not measured.
- The flush tests measure one in-order source. The rate at which an Ethernet source drops packets for a down port (one
  per two walker steps) is still not measured, and the flush behind twelve other reservations (up to 4.4 ms) was not
  reached.
- tb_unit_two_link_conflict holds the pattern with two links and jumbo unicasts only. Three links with 6,144-byte
  unicasts, and four links with short unicasts at line rate, were not run.
- The unicasts of the two-link tests are timed from the core's own busy and idle vectors. Traffic that keeps the
  conflict going without such a view of the core was not tried.
