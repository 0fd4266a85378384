# Control sets of the packed design

We count control sets (clock, enable, set/reset and mode of each flip-flop) with `scripts/control_sets.py` on the netlist that `nextpnr-ecp5 --pack-only --write` gives for the whole synthesized design (`make control-sets`, which runs `make top-synth` first). One Ethernet port alone is counted by `make control-sets-eth` on its out-of-context synthesis.

The Ethernet receiver, transmitter input stage, receive capture and MAC lookup had flags loaded under state decodes, which Yosys turned into enables and synchronous resets of their own. They are now written as plain next-state logic.

| Tree | Flip-flops | Control sets | Single flip-flop |
|---|---|---|---|
| 81a15d8 (before) | 47,988 | 2,729 | 757 |
| this change | 48,243 | 2,689 | 709 |
| one Ethernet port, before | 2,446 | 153 | 55 |
| one Ethernet port, this change | 2,506 | 139 | 45 |

Both trees were synthesized with `make top-synth` and packed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/router.lpf --pack-only --write`. The count of the changed tree includes the registered `port_up` and `eb_ready`.

Of the 757 single flip-flop sets before the change, 508 have an asynchronous reset and an enable from logic, 168 an enable from logic alone, and 47 a synchronous set or reset from logic. The largest remaining sources outside the Ethernet units are the link ports (about 42 each, the deskew and receive framer flags), the spacecraft-computer ports and control port (35 to 39 each), the Ethernet source engines (15 to 18 each, `held` and `grant_start` decodes), the crossbar transfer tags (`xb_tag_q`, synchronous reset) and the eight `cdc_pulse` toggles of every Ethernet port, which each take an enable of their own.

Not run: placement with the new counts, so the effect on legalisation distance is not measured.

## Counted by the make targets

`make control-sets` and `make control-sets-eth` did not run as targets before, because `flow/control_sets.mk` is read before the files that set the build folders, so both packed-netlist rules were named `/packed.json`. The packs now run inside the two targets' recipes, after `top-synth` and `ooc-eth-synth`, and run every time. Fed a truncated synthesized netlist, `make control-sets-eth` failed and left no packed netlist.

We counted the tree before the work of this section (5b992d9) and after it (ef16e98), both with the targets:

| Tree | Flip-flops | Control sets | Single flip-flop |
|---|---|---|---|
| whole device, 5b992d9 | 48,589 | 2,715 | 725 |
| whole device, ef16e98 | 48,746 | 2,719 | 721 |
| one Ethernet port, 5b992d9 | 2,555 | 136 | 45 |
| one Ethernet port, ef16e98 | 2,595 | 137 | 44 |

The Ethernet port gained 40 flip-flops from its transmit address register, which replaces a one-hot ring and two copies, and from the length flag carried through the transmitter's input stage. The receiver's write-word flags now load in every cycle, which removes the single-flip-flop set that the end-of-packet bit had in every port. The single sets left in the transmitter and receiver are state bits that Yosys recodes out of their state machines, each with an enable of its own. Rewriting those was not tried.

In the whole device the count hardly moved. The per-unit figures moved more than our changes explain (the Ethernet source engine of port 2 went from 13 to 42 single sets although no core file changed), which suggests that the whole-device synthesis shares or splits enables differently when any part of the design changes. That was not worked out, so unit figures compare exactly only within one netlist. The placement was not rerun with these counts.
