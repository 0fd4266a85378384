# Netlist smoke test and four-state run

These two checks cover the release items that the RTL testbench cannot: the synthesized netlist must pass a smoke
test at the pins, and the RTL must show no unknown control signal once reset is over. Both run outside CI.

| Target | What it runs |
|---|---|
| `make netlist-smoke` | synthesis of `rimini_top` written as a mapped Verilog netlist, the top-level testbench built on it, and `tb_smoke`, `tb_link_bring_up` and `tb_police_rate_zero` |
| `make top-four-state` | the whole `rimini_top` RTL in Icarus Verilog with clocks, the start sequence and traffic on every port type, checking every listed signal for X or Z and that the traffic arrived |

## Netlist smoke test

The netlist comes from the same `read_slang` and `synth_ecp5 -nowidelut` commands as `top-synth`, followed by
`write_verilog`. The testbench in `tb/top` is built on it unchanged. The fabric cells (LUT4, TRELLIS_FF, CCU2C,
TRELLIS_DPR16X4) take the simulation models of the installed Yosys and the four MDIO tristates its generic cell
library. Yosys has the clocking and DDR primitives only as blackboxes, so they take our models in `rtl/sim`.

The Yosys DP16KD model declares the cell's ports and parameters and has no behaviour, so every block RAM read returns
zero with it. We use our own model (`DP16KD.sv`) instead. It covers the two modes the netlist uses, the x36 pseudo
dual-port mode with byte enables on ADA[3:0] and the x9 true dual-port mode, with unregistered outputs and the initial
contents, and stops the simulation at time zero on any other setting. Its initial contents follow the order in which
Yosys packs them into the INITVAL slices, so a mistake there would be shared with synthesis.

The three tests need no internal probe. The only internal signal they read is `rst_ctrl`, for the mission time check,
and the netlist keeps that name. Tests that read other internal signals (the reset tests, the buffer levels of the
rate test and the other policing tests) cannot run on the netlist.

### Policing

On the RTL the testbench takes each Ethernet frame's refill instant, bucket, verdict and room from probes in the
policer, and gives the reference model the frame at its decision. The netlist has no such probes, so a frame reaches
the model when its last byte has been sent, with no refill instant. The model cannot decide a frame whose bucket is
enabled without one, and the testbench then fails the test rather than let the frame through undecided.

`tb_police_rate_zero` turns on rate-zero policing for itself, which drops the probes on the RTL too, so both run the
same path. A bucket at R = 0 refills to T' = T at every refill instant less than 2^32 cycles (34.4 s) after its last
update, and to D after a settings write, so its verdicts follow from its depth and the order of its frames alone. The
model is given the bucket's last update as the refill instant and room for the frame. A frame policed by an enabled
bucket at any other rate still fails the test. The test uses two ports and frames of 106 bytes, which are packets of
100, and checks every frame in the model and at its destination link before the next step.

| Step | Writes before the frames | Frames and verdicts |
|---|---|---|
| full buckets | Ethernet 2 bucket 3 at D = 350 for flow A (CAM entry 0), bucket 7 at D = 150 for flow B, bucket 9 at D = 250, Ethernet 3 bucket 3 at D = 120 for flow C | A passes 3 of 5, B 1 of 2, C 1 of 3 |
| entry bucket write | entry 0 of Ethernet 2 names bucket 9 | A passes 2 of 3, B none of 1 |
| entry bucket written back | entry 0 names bucket 3 again | A, on the 50 bytes it left there, none of 1 |
| depth write and a disabled bucket | depth of bucket 3 of Ethernet 2 written, which fills it, and bucket 3 of Ethernet 3 disabled | A passes 3 of 4, C all 3 |
| control write | bucket 3 of Ethernet 3 enabled at R = 0, which fills it | C passes 1 of 2 |

Then every counter is compared with the model, the policed counters (cause 16, counters 216 and 220) and the drop counters
of both ports (0x1C80 and 0x1D80 onwards) are read against the numbers above, 7 and 3 policed, drops 4, 2 and 1 in
buckets 3, 7 and 9 of Ethernet 2 and 3 in bucket 3 of Ethernet 3, and every policer word of every port is compared
with the model.

`make netlist-smoke NETLIST_FAULT=1` runs the same on a copy of the netlist with one planted wiring fault. The
falling-edge data of RGMII transmit bit 2 on Ethernet 1 is taken from bit 2 instead of bit 6, which corrupts every
frame leaving that port after the preamble. `tb_smoke` must then fail, and `tb_link_bring_up` and
`tb_police_rate_zero`, which sends nothing to Ethernet 1, still pass.

## Four-state run

Icarus cannot read a few constructs of the RTL, so `icarus_rtl.py` copies the RTL into the build folder and rewrites
them: the reset and load of the scheduler's reserved-set trees (assignment patterns and whole-array copies), three
assignment patterns of packed structs in the full source engine, and the five target selects of the control unit's
register bus. Icarus 13 reads a constant of a wildcard-imported package as unknown where it is an operand in a port
connection, so `rb_write && rb_target == TARGET_LOCAL` gave X with both operands known and every register access
stalled. The copy names the package there (`ctrl_pkg::TARGET_LOCAL`). Each rewrite gives the same value, and the
script stops if a rewrite or a struct layout it depends on no longer matches exactly once. Icarus also notes that an
`always_comb` with a constant part-select is sensitive to the whole vector. That note is allowed, and any other line
Icarus prints while compiling fails the run.

The testbench drives the oscillator and four PHY receive clocks, each a little off its nominal rate. Every board link
is looped back to itself through 1 ns, so its receiver hears our own symbols and the links come up. The loop passes
an unknown pin level on as zero, and the pins themselves are checked. A looped link is its own far end, so a packet
routed to it comes back with its routing ID and is routed again.

The traffic after the release is as follows.

| Time after the release | Traffic |
|---|---|
| 0 | the bench sets the baud divider of spacecraft computer 0 to 16 (see below) |
| 1 us | telecommand 1 on spacecraft computer 0: divider 16 for spacecraft computer 1, CAM entry 31 of Ethernet 0 for the ground MAC with routing ID 0x7E0, route 0x7E0 to the control port, read of ID and version |
| 3 us | one minimum frame into each Ethernet port from a source that the empty CAM does not know, ports 1 and 3 with a bad FCS |
| reply 1 starts | telecommand 2 in an Ethernet frame from the ground MAC on Ethernet 0: reply routing ID 0x7F2 for port 0, CAM entries 0 to 6 of Ethernet 0, routes 0x100 to 0x106, destination MAC entry 0, read of the port-up mask |
| reply 2 starts | seven minimum frames on Ethernet 0, flows 0 to 6 |

Flow 0 (routing ID 0x100) goes to Ethernet 1. Flow k + 1 goes to link k, whose loop returns it, so it circulates on
that link until the run ends, and each return on link 0 also goes to Ethernet 3. The reply to telecommand 1 leaves on
spacecraft computer 0 and the reply to telecommand 2 on spacecraft computer 1. A UART frame at the reset divider of
434 takes 86.8 us a byte, so telecommand 1 alone would take 4 ms of simulated time, about an hour and a half in Icarus.
The bench therefore writes 16 into the prime UART's divider register at the release by a hierarchical assignment,
which a register write would give, and every UART byte then takes 3.2 us.

From the moment all five domain resets have ended and both PLLs have locked, every signal below is sampled every
nanosecond, off the clock edges, for `FOUR_STATE_US` microseconds (320 by default). A sample counts as unknown when the
XOR reduction of the signal is X, which catches X and Z in any bit.

| Group | Signals (names in `rimini_top`) |
|---|---|
| Pins | every output pin of every port, and the MDIO pins with the PHY pull-up |
| Clocks and resets | the seven internal clocks, `pll_a_lock`, `pll_b_lock`, the five domain resets, `eclk_stop`, `eclk_div_rst`, `soft_reset_req` |
| Ports to core | `ib_commit_ptr`, `ib_core_ready`, `eb_room`, `eb_free_words`, `eb_ready`, `port_up`, `cnt_event_port` |
| Core to ports | `ib_rd_en`, `ib_rd_addr` while its `ib_rd_en` is set, `ib_release_ptr`, `eb_xb_valid`, `cnt_event_core` |
| Lookups and time | `lk_req`, `lk_ack`, `mac_req`, `mac_ack`, `mission_time_core` |
| Register buses | write, read and done of the Ethernet and both link-side buses, `link_rb_write`, `link_rb_read`, `link_rb_done`, `eth_port_done`, and of the control unit's own bus and its local target (`control.rb_*`, `control.globals.reg_*`) |
| Pad wrappers | `link_tx_clock_on`, `link_tx_bits0`, `link_tx_bits1`, `eth_txctl_rise`, `eth_txctl_fall`, `eth_mdio_oe` |
| Core | `req_valid`, `aged_valid`, `grant`, `busy`, `xb_load`, `src_valid`, `dst_end`, `lk_want`, `lk_take` |
| Links | `state` and the `enable` setting of each of the six link ports |
| Control ports | `ctrl_ib_core_ready`, `ctrl_eb_ready`, `ctrl_eb_room`, `ctrl_port_up`, `ctrl_ib_rd_en` |

Data buses (crossbar words, buffer read words, register read data) are not checked, because they may carry unknown
RAM contents while their valid or enable is low. The read address of the full source engines is unknown between
reads, because it comes from the slot RAM, which has no reset, so it is checked only while its enable is set.

The run also fails unless the traffic arrived:

| Check | Expected |
|---|---|
| replies at the UART pins | both exactly as expected byte by byte, with sync marker and CRC-16: status 0 for every command, ID 0x52494D49, version 1 and port-up mask 0x1FFF |
| Ethernet counter events, causes 0 to 7 | Ethernet 0 commits 8 frames and counts one unknown source, Ethernet 1 sends 1 frame and counts one bad FCS, Ethernet 2 counts one unknown source, Ethernet 3 counts one bad FCS and sends at least one frame, nothing else |
| frames at the RGMII transmit pins | one on Ethernet 1 and at least one on Ethernet 3, each with good preamble and FCS, the table's destination MAC, the port's station MAC, EtherType 0x88B5 and the payload of its flow, and none on Ethernet 0 and 2 |
| links | all six in UP and `port_up` all ones at the end, each link with at least two frames committed and two sent, and no count of causes 2 to 7 |
| core events | no packet of any port counted as no destination, oversize, destination down, transfer cut or bad length |
| run | the resets released, every clock with at least 100 edges after the release |

`make top-four-state FOUR_STATE_FAULT=1` forces an unknown onto `eb_ready[2]` for 100 ns, 5 us after the release, and
the run must fail.

## Results

The runs and their figures are recorded in `runs/netlist_checks.md`, and those of the four-state run with traffic in
`runs/four_state_traffic.md`.

## Limits

- Icarus resolves an unknown `if` condition to the else branch, so an X that reaches only a condition can be hidden.
  The four-state run finds unreset state that reaches a checked signal, not every X inside the units.
- The run starts checking when the last domain reset ends, not when each domain's own reset ends, and it resets no
  domain alone.
- The stimulus is one packet or a few of each kind. It has no error on a link or UART, no link going down, no
  multicast to several links, no link-to-link or spacecraft-computer-to-link packet and no housekeeping packet (its
  first is due 1 s after the release), so those control paths are checked only in their idle state.
- The prime UART's divider is set by the bench, not by a telecommand, so the first telecommand at the reset rate of
  434 is not run, and the write path of that register is exercised only by the write to the redundant UART's divider.
- A looped link is its own far end. Its credits, link state and clock monitor see our own transmitter, at our own
  clock rate and with a fixed 1 ns skew, so a far end with its own clock offset is covered only by the Verilator
  testbench.
- `icarus_rtl.py` names the package only in the control unit's five register bus selects. A scan of the RTL found no
  other port connection with an imported constant as an operand, but the scan is not part of the run, so a new one
  would reach Icarus as X.
- The netlist smoke test uses zero-delay cell models, so it shows that synthesis kept the function, not that the
  design meets timing. It runs three tests, and the netlist runs about five times slower than the RTL.
- Policing on the netlist is checked only on buckets at R = 0 with room in the ingress buffer. The refill arithmetic
  at a nonzero rate, the idle limit of 2^32 cycles, the refill instant and verdict delays, the landing of writes
  during a decision and the filling of every bucket by an Ethernet reset are checked only on the RTL.
- The block RAMs on the netlist take our own DP16KD model, not a vendor model, and its INITVAL order is the one Yosys
  assumes when it packs the contents.
