# Known issues of release 1.0 closed on the release 2 line

The README's list of known issues was rewritten to the present tree when policing and the turn of a freed destination were merged. These items of the list as it stood after release 1.0 (1a764b5) left it, or were folded into others, for the reasons below. The full earlier text is in the history of `README.md`.

| Release 1.0 item | What closed it | Record |
|---|---|---|
| 9, uneven service of ports waiting for one link | the turn of a freed destination: fair_link fails before it and passes with it, tb_r1_rate lost nothing at four alignments where it lost a jumbo at two | `runs/fair_service.md` |
| 13, Ethernet egress drops counted by no cause | causes 17 to 19 of each Ethernet port (no room, too long, disabled); the owed link egress drop now survives a core reset | the specification's Counters, be1c113 |
| 27, four-state run with every link idle | `reset_sync` starts every stage set, as configuration leaves an asynchronously set flip-flop; the run carries traffic on every port type | `runs/four_state_traffic.md` |
| 38, no test of the UARTs at the slowest rate | `make sc-port-unit` runs a port at divider 16 and 65,535 | fefe82e |
| 39, review case 2 not reached and three planted rows without a verdict | tb_unit_overlapping_aged reaches it as the review gives it and catches its fault; rows 4, 5 and 7 have clean verdicts | `runs/gap_cases.md`, `runs/planted_top_checks.md` |
| 40 and 53, scheduler out of context | with the turn, the registered pointer load and the grouped picks the scheduler meets 120 MHz on four seeds in a harness that connects the idle-link logic | `runs/fair_service.md` |
| 41, the 1 ms flush not shown for in-order sources | tb_recovery_inorder_flush shows 330.4 us; the case behind a two-link conflict stays open as a listed miss | `runs/gap_cases.md` |
| 6 and 40, no test of the two-link conflict | tb_unit_two_link_conflict measures it; the missing bound stays open | `runs/gap_cases.md` |
| 50, the merged scheduler kept off the main line | no longer relevant: the turn on the main line replaces it, at about 1,350 LUT4 against 1,460 | `runs/fair_service.md` |
| 19, CI time | the figure moved to the status table | |
| 31 and 48, lockstep comparisons and control-set counts | history of the size work, kept in `runs/control_sets.md` | |

## After the first release runs of the release 2 tree

The list was rewritten again after the eighth and ninth release runs. These items changed or left it:

| Item as it stood at d4eb85e | Now | Record |
|---|---|---|
| 1, run 24 unfinished, no routed figure of the tree | replaced by the legalisation stall of runs 25 and 26, the present cause of the open closure | `runs/pnr_full.md` |
| 2, size at 316f359 (73,680 LUT cells) | the figures of the ninth release run (73,370 LUT cells at 30ceab6) | `runs/release_run.md` |
| 3, policer growth of 15.3% in LUT4 and 20.5% in packed cells | 14.7% and 18.5% after the size cuts and the CAM address register | `runs/ooc_eth_policer.md` |
| 5, a held access waits up to 24 cycles; tb_police_rate_lowest not rerun; no test of causes 17 to 19 | the bound is 40 cycles, worked out from the sequencer, in the specification and the interface; tb_police_rate_lowest gave the same -0.0072% on the present policer; cause 19 is made at the pins and causes 17 and 18 are shown held at zero | `runs/policing_tests.md`, `runs/egress_drops.md` |
| 25, the Ethernet port's seed 4 meets clk_eth by 0.06 ns out of context | seed 3 of the merged port misses the 166.7 MHz aim on the token-bit pick | `runs/ooc_eth_policer.md` |
| 36, policer rows 8 and 10 not rerun | both caught again on the present policer | `runs/policing_tests.md` |
