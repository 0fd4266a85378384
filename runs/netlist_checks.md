# Netlist smoke test and four-state run

`make netlist-smoke` builds the top-level testbench on the synthesized netlist and runs `tb_smoke`, `tb_link_bring_up`
and, since the policing case below, `tb_police_rate_zero`;
`make top-four-state` runs the whole RTL in Icarus and checks that no listed control signal is unknown after reset. How
both work is described in `tb/netlist/README.md`. Neither runs in CI.

The first runs below used the RTL of c408a35. Times are wall clock on a shared machine.

| Run | Result | Time |
|---|---|---|
| netlist synthesis (`netlist-synth`) | 56,751 LUT4, 45,110 TRELLIS_FF, 5,352 CCU2C, 649 TRELLIS_DPR16X4, 189 DP16KD | 17.0 min |
| testbench build on the netlist (`netlist-build`, 5 jobs) | built, and the faulted copy took 25.9 min at 4 jobs | 24.7 min |
| `netlist-smoke` at 6089cd7 | 2 passed: `tb_link_bring_up` 20.7 s, `tb_smoke` 246.7 s after a shared bring-up of 1,035.5 s (3,423.6 us simulated) | 21.4 min |
| `netlist-smoke NETLIST_FAULT=1` at 6089cd7 | FAIL as required: `tb_smoke` sees a frame check failure at Ethernet 1 and one packet never comes out, `tb_link_bring_up` passes | 15.7 min |
| the same two tests on the RTL testbench | passed: 6.7 s and 71.4 s after a bring-up of 198.0 s | 4.5 min |
| `top-four-state` at ec684af | PASS, 66 signal groups in 40,000 samples, resets released at 2.651 us | 2.4 min |
| `top-four-state FOUR_STATE_FAULT=1` at ec684af | FAIL on `eb_ready`, 100 unknown samples from 7.651 us | 1.7 min |

The first netlist run, with the Yosys DP16KD model, failed in bring-up with no reply to the first telecommand, because
every block RAM read returned zero. That run is why the block RAMs take our own model.

The four-state run was repeated on the RTL of 793c167, with the reset copies in every unit, and passed with the same 66
signal groups for 40 us after the release, one frame counted per Ethernet port. In it the board links did not come up
within the 40 us, and in a 150 us run at ffe6587 all six were still aligning at the end. With the link ports taking
their resets straight from the reset controller instead of through the copies, all six came up. The two-state
Verilator runs brought the links up with the copies.

The cause was the link clock monitor. Its divider took its reset through a receive-clock synchronizer fed straight
from a reset copy, whose reset state comes from its initial value without an edge. In the looped-back run a link's
forwarded clock is stopped during reset, so in Icarus the synchronizer was never set, the divider never cleared, and
the monitor showed the clock as lost through the whole alignment time. The synchronizer now takes the reset through a
word-clock register that is set on a clock edge inside the reset. With it `make top-four-state` at 06bc141 passes with
every board link up (link states 2 2 2 2 2 2, `port_up` all ones) and 66 signal groups in 40,000 samples.

Before the policing case below, the netlist smoke test had not been run on a tree after c408a35.

## Policing case

The smoke set had no policing case, because the testbench gives the reference model each frame's refill instant from
probes in the policer that the netlist does not keep. Without them a frame reached the model at its last byte with no
policing, and a frame of an enabled bucket came back undecided, with no deliveries and no count, and nothing failed
there. The testbench now fails on such a frame. `tb_police_rate_zero` turns on rate-zero policing, in which a frame of
an enabled bucket at R = 0 is decided by the model at the bucket's last update with room, and a frame of an enabled
bucket at any other rate fails the test. The steps and counts are in `tb/netlist/README.md`.

`NETLIST_FAULT=1` had stopped before its build, because the transmit nibbles now reach the pad cells through
`txd_rise` and `txd_fall` of the pad wrapper and `plant_fault.py` no longer found its connection. It now plants the
same fault on those names (`.D1(\g_rgmii_io[1].pads.txd_rise [2])` in place of `txd_fall [2]`).

The runs below used the tree of 97cc59f (the same RTL as 6173084), on a shared machine at a load of 7 to 26, with
`NETLIST_JOBS=2` and `TB_JOBS=2`.

| Run | Result | Time |
|---|---|---|
| netlist synthesis (`netlist-synth`) | 57,679 LUT4, 51,485 TRELLIS_FF, 4,232 CCU2C, 575 TRELLIS_DPR16X4, 198 DP16KD | 7.8 min |
| testbench build on the netlist (`netlist-build`, 2 jobs) | built | 14.5 min |
| `netlist-smoke` | 3 passed: `tb_link_bring_up` 17.9 s, `tb_police_rate_zero` 133.8 s, `tb_smoke` 169.2 s after a shared bring-up of 669.7 s (3,424.4 us simulated) | 14.0 min |
| faulted testbench build (`netlist-build NETLIST_FAULT=1`, 2 jobs) | built | 15.5 min |
| `netlist-smoke NETLIST_FAULT=1` | FAIL as required: `tb_smoke` sees a frame check failure at Ethernet 1 and one packet never comes out, `tb_link_bring_up` and `tb_police_rate_zero` pass | 13.7 min |
| `tb-one TESTS=tb_police_rate_zero` on the RTL | passed in 32.3 s after a bring-up of 171.6 s | 3.4 min |

The whole `make netlist-smoke BUILD=build` from a clean build folder therefore took 7.8 + 14.5 + 14.0 = 36.3 min of
wall time, run as its three stages one after the other. In both netlist runs the policing test gave the same verdicts
as on the RTL:

```
  3445.200 us: full buckets: 5 of 10 frames passed
  3453.600 us: entry bucket write: 2 of 4 frames passed
  3459.200 us: entry bucket written back: 0 of 1 frames passed
  3468.800 us: depth write and a disabled bucket: 6 of 7 frames passed
  3476.000 us: control write: 1 of 2 frames passed
  0 failure(s), 889.6 us simulated
```

The test was seen to fail on three planted faults, each built into a copy of the testbench sources outside the tree
and run on the RTL alone, then taken out.

| Fault | Result |
|---|---|
| the model given a depth of 450 for bucket 3 of Ethernet 2, where the port has 350 | FAIL, 24 failures: the fourth frame of flow A passed in the model and never came out, and the later frames arrived out of place |
| bucket 7 of Ethernet 2 at R = 1 | FAIL, 3 failures: each frame of that bucket "was policed by bucket 7 at R = 1, which rate-zero policing cannot decide" |
| rate-zero policing left off after the probes are dropped | FAIL, 56 failures: every frame of an enabled bucket "reached the model with no policing decision", and its delivery came out unexpected |

On the RTL, `tb-one` of `tb_smoke`, `tb_eth_counters`, `tb_police_counters`, `tb_police_writes` and
`tb_police_rate_zero` passed together (5 passed, 3.8 min with 3 test jobs), which covers the testbench's probe path
after the change. Not checked: the new test on the netlist with a planted netlist fault in the policer (the wiring
fault is on the transmit side of Ethernet 1, which the test does not use), the rest of the CI set and `make ci` as a
whole.
