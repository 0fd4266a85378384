# Netlist smoke test and four-state run

`make netlist-smoke` builds the top-level testbench on the synthesized netlist and runs `tb_smoke` and `tb_link_bring_up`;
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

The netlist smoke test has not been run on a tree after c408a35.
