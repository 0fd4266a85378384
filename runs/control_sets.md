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
