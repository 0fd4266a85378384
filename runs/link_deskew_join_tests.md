# Board link deskew and join tests on the RTL before their mends

Four top-level tests and one model check were written for two faults of the board link, and each was run on the link RTL as it stood before any mend (the RTL of 02ed05b, tests of 0df1491, model check of dd5ba4c). All of them fail there, which is what they are for.

## Deskew

A board may send lane 1 up to three symbol times (30 bits) before or after lane 0 (Board link protocol, Deskew). `tb_link_deskew` brings the router up from power-on with lane 1 of boards 1 to 5 leaving 15, 20, 25, -30 and 30 bits after lane 0, link 0 unskewed, and sends ten packets each way on every link. `tb_link_deskew_rejoin` starts from the shared bring-up and power-cycles boards 1 to 5 three times with the same skews. Both lanes of a board are also held back by a further 0 to 39 bits, moved by 13 or 14 bits each round. A returning board starts its idle frames at a fixed phase of its own clock, and a first version of the test without that offset kept all five skewed links up.

| Test | Result on the RTL of 02ed05b |
|---|---|
| tb_link_deskew | links 1 to 5 down with framing loss 12 us after they came up (3436.38 us), at the first data frames; status 0x0000027A on all five, link 0 0x0000007A; link-down counts 1, 1, 1, 2, 2 for links 1 to 5; 117 failures, frames lost and counters off the model |
| tb_link_deskew_rejoin | links 2, 3 and 4 down in round 0, links 1 to 5 in round 1, links 2 to 5 in round 2; link-down counts 5, 11, 8, 8, 9 for links 1 to 5 against 3 power cycles each |

```
  4444.400 us: link 1, lane 1 +15 bits: status 0x0000027A, went down
  4444.400 us: link 1: the board first saw it go down at 3436.38 us
  4461.200 us: link 5, lane 1 +30 bits: status 0x0000027A, went down
  4492.400 us: link 5: 2 link-down events, 0 from power cycles
  4718.160 us: link 1: 5 link-down events, 3 expected
```

The tb_link_deskew figures come from a run of the working tree just before 0df1491, which differed from it only in the time-out of the settling after the traffic (1,000 us, now 800 us) and in the wording of the link-down line. The rejoin and join figures come from `make tb-ci` at 0df1491, and an earlier run of the same tests gave the same figures.

## Join

A strict board model keeps to the Link states table as the router does: it qualifies the router's clock for 2 us before it decodes anything, takes frames only in UP, and starts a frame once it is UP with a limit. The default board model waits for the router's state UP before it sends and takes frames in ALIGN, so it could show neither loss. Both join tests use the strict board on link 1, count frames at the pins and read the two ports' counters before and after.

| Test | Input | Result on the RTL of 02ed05b |
|---|---|---|
| tb_link_join_board_first | board 1 powers on 150 ns after router link 1 restarts its clock following its align limit, with four 100-byte packets queued, while Ethernet 3 sends 24 packets to link 1 | board UP 2.11 us after the router's clock returned, router UP 4.72 us after the board; 4 frames sent by the board, 0 committed, 0 counted under causes 2 to 5; the 20 frames the other way all arrived |
| tb_link_join_router_first | link 1 disabled and enabled again by telecommand 7.5 us into the board's wait in ALIGN, while board 2 streams 13-byte packets for link 1 | board UP 3.47 us after the router's clock returned; 100 frames started at the router's pins, 89 taken by the board, 100 counted as sent; of 130 packets from board 2, 89 arrived and 30 were counted as destination down, so 11 were lost without a count |

The router-first loss is larger than the 2 us of clock qualification alone, because the router sends the stream back to back and a board in ALIGN waits up to 248 symbol times for the credit block inside those frames.

## Model

The link model now asserts that a start symbol reaching an end in ALIGN or UP opens a frame there. On the present rule the `link` run stops after 74 states on "frame lost at a join": end 1's credit word in ALIGN brings end 0 UP, end 0 starts a frame, and end 1, still in ALIGN, drops its start symbol. `link_duplex` stops on the same assertion. With `CHECK_JOIN=false` the `link` run passes (276,142 states, 9 s), and the four link variants, which leave the check out, still fail on "credit stall on a far end that is up".

```
link: FAIL, Assertion failed: build/model/link.m:553.7-51: frame lost at a join
link_join_off: pass, 276142 states, 2215355 rules fired in 9s., 9 s
```

## Run times

`make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` at 0df1491, on a machine shared with other jobs (load average 30 to 35), took 60.0 s for tb_link_join_board_first (405 us simulated), 42.8 s for tb_link_join_router_first (308 us) and 332.0 s for tb_link_deskew_rejoin (2,314 us). The rejoin test spends 2.1 ms of that waiting for frames that the failing links lost, and would simulate about 0.7 ms when every frame arrives, about 100 s at the rate of the same run. The three are in the CI set. The whole run gave 29 passed and 4 failed: the three new tests as unexpected failures and tb_police_delays as its listed miss, in 84 minutes at two tests at a time. tb_link_deskew needs its own bring-up of 3.4 ms at the default UART rate and took 508.8 s in the run before 0df1491, so it stays outside CI.

## Not checked

None of the tests has been run on mended RTL. The strict board's start rule is the one the Link states table gives now; if the join mend changes that rule, the board model's start rule has to change with it, or the board-first test will send into a router that the new rule lets refuse the frame. The deskew window in the rejoin test was reasoned from the idle-frame period and checked only by the failures above.
