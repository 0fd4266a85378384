# Four-state run with traffic on every port type

The four-state run (`make top-four-state`, Icarus 13 on the whole RTL) used to pass with every board link idle and no
register access at all. It now brings all six links up, runs two telecommands, switches Ethernet frames and keeps a
packet circulating on every looped-back link, and it fails unless that traffic arrives. How the bench works is in
`tb/netlist/README.md`.

## Cause and fix

A link's enable setting is reset by the control domain's reset, taken onto the link word clock by `reset_sync`. The
control reset is held from time zero by the initial value of its domain reset, so its rising edge never happens in
simulation, and the link word clock only starts after that reset ends. In Icarus the two synchronizer stages therefore
started unknown, shifted in zeros once the clock ran, and the enable, an asynchronously set flip-flop, never saw a set.
It stayed unknown, read as false in the link state machine, and no link left DOWN. A probe 5 us after the release
printed `rst_settings 0, enable x, state 0` for link 0 before the fix and `rst_settings 0, enable 1, state 0` after
it. The enable was not a checked signal, so the unknown check passed. It is checked now. In the device the set acts on its
level, and configuration loads an asynchronously set ECP5 flip-flop with its set value in any case.

`reset_sync` now starts every stage set (`initial stage = '1`), as `domain_reset` and `reset_copy` already start their
reset state. That covers all 30 instances, 60 flip-flops, each of which has its asynchronous set tied to the value it
now starts with:

| Instance | Count | Clock | Power-up value |
|---|---|---|---|
| `g_link[l].port.settings_reset.stage` | 6 x 2 | clk_lw of the side | 1 (settings reset asserted) |
| `g_link[l].port.event_reset.stage` | 6 x 2 | clk_core | 1 |
| `g_link[l].port.*.divider_reset.stage` (link_rx_clock) | 6 x 2 | link receive clock | 1 |
| `g_eth[e].port.settings_reset.stage` | 4 x 2 | clk_eth | 1 |
| `g_eth[e].port.capture.rx_reset.stage` | 4 x 2 | RGMII receive clock | 1 |
| `g_eth[e].port.capture.read_reset.stage` | 4 x 2 | clk_eth | 1 |

It is safe because a reset synchronizer that starts asserted releases exactly as one that was set by its input: two
edges of its own clock after its input is low. Every one of these inputs is asserted at configuration anyway, so no
release moves. Synthesis maps the stages as before. `make top-synth` at 28288ef gave the same `stat` as at b73d23f, the
60 TRELLIS_FF cells have REGSET "SET", SRMODE "ASYNC" and GSR "DISABLED" in both netlists, and the Yosys log has no
warning about an initial value. `dfflegalize` accepts the initial value because it equals the set value, and the cell
map then drops it, since REGSET already gives the value at configuration. `make lint` passed.

With the links up, the first telecommand showed a second unknown. Every register access stalled in S_WRITE_WAIT,
because the local target's write strobe, `rb_write && rb_target == TARGET_LOCAL` in a port connection of `ctrl_unit`,
was X with `rb_write` at 1 and `rb_target` at TARGET_LOCAL. Small cases showed that Icarus 13 reads a constant of a
wildcard-imported package as unknown where it is an operand in a port connection, while `pkg::NAME` and the same
expression in an `assign` are read correctly. Verilator and Yosys read it as written, so this is a simulator fault,
not a design one. `icarus_rtl.py` now writes `ctrl_pkg::TARGET_*` in the five bus selects of its copy, and the
unknown check covers the control unit's own register bus and its local target, which it did not before.

## Runs

Times are wall clock on the shared machine, with other runs of ours beside them (the CI planted-bug run, the top-level
CI set or other Icarus runs). The same bench without the link enable group took 9.0 and 10.8 minutes at 3f41208.

| | b73d23f (before) | 28288ef (synchronizer only) | 089a38b (traffic) |
|---|---|---|---|
| command | `make top-four-state` | `make top-four-state FOUR_STATE_US=60` | `make top-four-state BUILD=build` |
| checked after the release | 40 us | 60 us | 320 us |
| signal groups, unknown samples | 66, none | 66, none | 69, none |
| link states at the end, `port_up` | 0 0 0 0 0 0, 1110000001111 | 2 2 2 2 2 2, all ones | 2 2 2 2 2 2, all ones |
| telecommands and replies | none | none | 2, both replies exact |
| Ethernet frames committed, sent | 0, 0 | 0, 0 | 8 on Ethernet 0; 1 on Ethernet 1, 107 on Ethernet 3 |
| link frames committed and sent | 0 | 0 | 105 to 107 per link |
| wall time | 53 s | 105 s | 12.2 min |

The traffic run prints:

```
domain resets released at 2.651 us
telecommand 1 sent on spacecraft computer 0 at 150.851 us
reply 1 started at 157.340 us
telecommand 2 queued on Ethernet 0 at 157.340 us
reply 2 started at 170.220 us
flows 0 to 6 sent on Ethernet 0 at 175.030 us
Ethernet 0 to 3 frames committed 8 0 0 0, sent 0 1 0 107, good at the pins 0 1 0 107
links 0 to 5 frames committed 107 107 106 106 105 105, sent 107 107 106 106 105 105
core grants by source port: 8 0 0 0 107 107 106 106 105 105 1 0 2
UART bytes received: 38 on spacecraft computer 0, 38 on 1
link states at the end: 2 2 2 2 2 2, port_up 1111111111111
69 signal groups checked in 320000 samples over 320 us after the release
PASS tb_four_state
```

The first traffic runs failed, and each failure was in the bench or the simulator: the register access stall above,
and CAM entries written without their valid bit, because a 48-bit mask in the bench widened the concatenation of the
entry word. Both failed as they should, with the replies or the frame counts missing.

## Planted faults

Each fault was planted in a scratch copy of the RTL that `icarus_rtl.py` wrote, and the bench was built on
that copy with the flags of `make top-four-state`. Neither fault is kept in the tree.

| Fault in the copy | Result |
|---|---|
| `txd <= 1'b1` removed from the reset of `sc_uart_tx` | FAIL: `sc0_txd` unknown in 151,649 samples and `sc1_txd` in 164,529, both first at 2.651 us, until each UART sends its first byte; all traffic arrived |
| `initial stage = '1` removed from `reset_sync` (the tree before the fix) | FAIL: every link stays DOWN (`port_up` 1110000001111), no link frame, the port-up mask in reply 2 reads 0x1C0F, and Ethernet 0 counts 5 packets with no destination and 6 with a destination down. With the bench of 3f41208 there was no unknown sample; with that of 089a38b the link enable is also unknown in all 320,000 samples |

The second fault is the state of the tree before this change. Before the link enable was a checked signal, the
unknown check passed with the links down, and only the link and reply checks caught it. The txd fault was run with
the bench of 3f41208. `make top-four-state FOUR_STATE_FAULT=1`, which forces
an unknown onto `eb_ready[2]`, failed at 3f41208 as it must (`eb_ready unknown in 100 samples, first at 7.651 us as
1ffX`) in 9.0 minutes, with all the traffic checks passing.

## Not covered

- The prime UART's divider is set by the bench at the release instead of by a telecommand, because a telecommand at
  the reset divider of 434 takes 86.8 us a byte (4 ms for the first one) and the run would take about an hour and a
  half. The first telecommand at the reset rate is therefore not run in Icarus.
- A looped link is its own far end, at our own clock rate and with a fixed 1 ns skew. Link errors, a link going down,
  multicast to several links, link-to-link and spacecraft-computer-to-link packets, housekeeping and resets of a single
  domain are not in the run.
- Only the control unit's bus selects were found by a scan for imported constants in port connections. The scan is
  not part of the run.
- The netlist smoke test was not run on this tree, and `make release` was not run.
