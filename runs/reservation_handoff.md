# Reservation hand-off

## Cause

The scheduler picked the next holder only after the old one had released, so a tenure's end or a release left two
cycles with no reserved set, in which any request could take the next holder's free destinations. The
longest-transfer bound comes through a four-level tree and a register from the reserved set of five cycles earlier, so
a new holder's first cycles were checked with the old holder's bound. Requests already past the check stage had been
checked against the old set and could still be granted in the new hold. The core bench cases res_handoff_bound and
res_tenure_alone, put back from b1555d8 at 06778ad (the RTL of 02ed05b), both failed:

```
res_handoff_bound: Ethernet 2 held from 3114 to 68650, then source 8 from 68652; Ethernet 3 free at the hand-off
res_handoff_bound: short-packet bound in the first cycles of the new holder: 1984 1984 0 0 0 0 0 0
res_handoff_bound: port 8 granted 37 and Ethernet 0 granted 4 cycles after the hand-off
res_tenure_alone: Ethernet 2 took the reservation at 2179, tenure out at 67714, 2 cycles without Ethernet 2 holding, Ethernet 0 granted at 67721
```

## Fix

The next holder is picked every cycle, first aged source after the holder, from the aged flags of the cycle before, and
takes over in the cycle after the release. A pick whose candidate was granted since the pick still takes over and
releases a cycle later, because waiting for a pick that is still aged leaves a cycle without a holder. The holder's set
is kept in a register from the take-over and ANDed with the port-up mask every cycle, which replaces the per-cycle mux
over the holders' aged sets. For five cycles after another source takes over, or after a port of the reserved set goes
down, the bound register reads 0. At a take-over by another source the final pick grants nothing in the first cycle and
stage D passes nothing for four, so the requests checked against the old set are offered again.

| | 06778ad | 542d488 |
|---|---|---|
| res_handoff_bound: bound in port 8's first cycles | 1984 1984 0 0 0 0 0 0 | 0 0 0 0 0 0 0 0 |
| res_handoff_bound: port 8 / Ethernet 0 granted after the hand-off | 37 / 4 cycles | 6 / 1,275 cycles (after port 8's transfer) |
| res_tenure_alone: cycles without a holder, Ethernet 0 | 2, granted Ethernet 3 at 67721 | 0, waiting |
| res_tenure: holders after Ethernet 2 | port 8 two cycles later, Ethernet 0 granted Ethernet 3 in the gap | port 8, Ethernet 0, Ethernet 2, each in the cycle after the release |
| Scheduler LUT4 / CCU2C / FF (with harness) | 5,625 / 575 / 5,488 | 5,657 / 574 / 5,506 |
| Scheduler seeds 1 to 4 at 120 MHz | 135.48, 142.67, 130.80, 141.86 MHz | 127.70, 133.07, 137.06, 125.05 MHz |

The "before" out-of-context figures are those of 4c369c2 (runs/fair_service.md), whose scheduler and harness are
those of 06778ad; the cell counts were synthesized again on 06778ad and agree. Seeds 1 and 4 now end on the path from
the holder register through the take-over decision into the reset of the bound register (7.83 and 8.00 ns, about
three quarters routing). The cost is 32 LUT4 and 18 flip-flops.

## Runs

- `make core-unit` at 542d488: all 28 cases pass and the list of misses is empty. At 06778ad res_handoff_bound and
  res_tenure_alone failed, and res_tenure failed as its listed miss, the 23 other cases passing.
- turn_pointer and turn_lapse, brought back from c2652de with the 24-cycle window and the engines' `req_wait`, pass
  on the RTL of 06778ad and on 542d488 (link 2 to sources 0, 1, 2, 3, 0, 0, 0; computer 1 to Ethernet 2 31 cycles after the
  free, Ethernet 1 after 64). In a scratch copy of 06778ad with `turn_open` tied low both fail (link 2 to 0, 0, 0, 3,
  0, 1, 2; Ethernet 1 never holds the turn on computer 1 and Ethernet 2 is granted it after 11 cycles).
- `make core-lite-unit` at 542d488: all 21 cases pass (aged_lite: the in-order multicast held the reservation 749
  cycles and started 2,822 cycles after its commit; fair_link at most 1 pass in a row).
- `make lint` is clean on 542d488.
- Out of context: `make build/core/ooc/scheduler.json` and the four `scheduler-N.pnr.log` targets of
  `flow/ooc_core.mk`, one at a time; the crossbar, unchanged, was not placed again.
- `make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` at 542d488: 29 passed, tb_police_delays failed as its listed miss, no
  unexpected result (65 minutes). The latency tests gave 0.807 to 0.919 us pin to pin.
- `make tb-one TB_JOBS=2 TB_TEST_JOBS=2` at 542d488 on the reservation tests outside CI: tb_case_reservation_starvation,
  tb_r2_latency_b (worst unicast to reserved link 4 0.871 us), tb_s1_reserved_long (0.807 us), tb_s1_reserved_late
  (0.799 us), tb_s6_aged_own_source (0.875 us) and tb_unit_overlapping_aged (0.895 and 0.879 us) passed.
  tb_unit_two_link_conflict failed its two tenure checks: the multicast, the only aged source, now takes the
  reservation back in the cycle its tenure ends, and the test found its tenures from the two-cycle gaps between
  spans. The hold shows as one span of 131,072 cycles, then Ethernet 3 after 1,456.4 us, as before. At 4f96b2e the
  test counts whole tenures in each span and passes, with the same figures as at 4b98f75 (multicast started 1,695.8 us
  after its last byte, 31 fresh unicasts within 0.803 us). The new form of the check was not seen to fail on a bad
  tenure.
- tb_recovery_inorder_flush_conflict (a listed miss), tb_recovery_inorder_flush and the rate tests were not run.

## Not run

The scheduler model was not run again; it passes the reservation in ageing order with no cycle between holders and
leaves out the settling cycles. No bench case puts a request in flight at a hand-off (H3) or grants the picked source
in the cycle before a release (H2), so both fixes rest on reading the RTL. The in-order engines have no case of their
own at a hand-off. The latency budget does not carry the re-offer of a request dropped at a hand-off, which can add
one engine rotation (533 ns) to a fresh unicast's wait. No full place and route was run.
