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

## Small sets moved into logic in synthesis

Every seed that failed since run 13 failed on a register of a small control set placed far from its logic, and the RTL changes after each run only moved the miss to the next such register. Synthesis now removes them as a class. `make top-synth` stops `synth_ecp5` before the flip-flops are mapped, writes the flip-flop cells out, and `scripts/small_control_sets.py` groups them by clock, enable and set/reset. A set of fewer than four flip-flops (`SMALL_SET`) whose enable or synchronous reset can go into logic is picked when the set it would join, its clock's set with the same asynchronous reset or none, is not small itself. Yosys's `dffunmap` then turns the enable and synchronous reset of the picked cells into a multiplexer on D, and synthesis goes on. Four flip-flops is the set that shares one pair of slices' clock and set/reset, so a smaller set leaves flip-flop sites that no other set can use. An asynchronous reset is never moved.

Counted with `make control-sets` on the packed netlist of 88dac2a (the RTL of cfb5e31), with the step and with `SMALL_SET=0`, which moves nothing:

| Synthesis | LUT4 | LUT cells after packing | Flip-flops | Control sets | Single flip-flop |
|---|---|---|---|---|---|
| without the step | 56,176 | 69,942 | 49,207 | 2,617 | 618 |
| with the step | 56,097 | 69,859 | 49,204 | 1,743 | 19 |

The picker moved 875 sets holding 1,303 flip-flops. The multiplexers went into LUTs that synthesis builds anyway, and the LUT count fell by 79. The 19 single sets left are the domain reset copies, whose asynchronous reset is their own. In run 20 (`runs/pnr_full.md`) three of four seeds met every clock, and no miss was on such a register.

CI runs `make small-sets-check`, which gives the picker a written set of cells in `tests/cases/control_sets/` and compares its choice with the expected one, and checks that it fails on an unknown cell type, a cell without its enable and a file that ends inside a module. Yosys checks that the selection it reads back holds as many cells as the picker chose.

The extra multiplexer can add a LUT level on the D path of a moved register. No run was made to measure that apart from the full seeds, and the out-of-context flows do not use the step, so their figures do not include it.
