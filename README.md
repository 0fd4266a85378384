# rimini-rtr

rimini-rtr is the FPGA image of a spacecraft payload packet router on an LFE5U-85F (speed grade 8, CABGA554). It joins four
RGMII gigabit Ethernet ports, six LVDS board links (two 500 Mb/s lanes and a forwarded clock each way) and two UARTs to the
prime and redundant spacecraft computers through a 13-port multicast crossbar in a 90 MHz core. Every port turns its traffic into
packets of 32-bit words with a routing ID, length and mission time, holds each packet in an ingress buffer until it is known to be
good, and asks the scheduler for its destinations. All RTL is ours, in SystemVerilog.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | packet formats, unit behaviour, scheduler rules, recovery, resets, counters, rate and latency budgets |
| `doc/interface.rst` | pins, register map, table formats, counters, and the outcome wherever two requests meet |
| `doc/link.rst` | the board-link protocol: symbols, striping, frames, credit words, link states |
| `doc/pins.rst` | the frozen pin and bank plan (generated from `constraints/router.lpf`) |
| `doc/clocks.rst` | PLLs, edge clocks, global networks, resets and every clock crossing |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | package, clock-crossing blocks, dual-clock ingress and egress buffers |
| `rtl/core` | source engines, multicast scheduler, crossbar |
| `rtl/eth` | RGMII, MAC, frame handler, source-MAC CAM, MDIO |
| `rtl/link` | board link: gearing, alignment, deskew, 8b/10b, framing, credits, link state |
| `rtl/ctrl` | spacecraft-computer ports, control port, telecommands, register bus, tables, counters, mission time |
| `rtl/top` | `rimini_top`, clocks, resets, I/O cells |
| `rtl/sim` | behavioural models of the ECP5 primitives, for simulation only |
| `constraints` | `router.lpf`, the frozen pin plan and clock constraints |
| `model` | Murphi models of the board-link protocol and the scheduler grant pipeline |
| `refmodel` | C++ transaction-level reference model with its unit tests |
| `tb` | top-level Verilator testbench (`tb/top`) and unit benches (`tb/unit`) |
| `flow` | make fragments for synthesis, place and route, out-of-context timing, tests |
| `scripts` | pin check, report parsers, planted-bug tool |
| `runs` | short records of the runs that decided something |

## Building and testing

The tools are Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13 and g++;
`make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is

    make ci

It lints all RTL with Verilator, checks the pin plan against the Trellis database, runs the reference model's unit tests and the
CI set of the top-level testbench, synthesizes the whole design and packs it for the device, and builds each planted bug to check
that the project's checks catch it.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models (each must finish in under five minutes) |
| `make tb-rate` | the full-length rate run (R1 and R3) with buffer peaks |
| `make pnr` | full-size place and route on the committed seed, with the utilization, clock and placement reports |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side |
| `make ooc-core`, `make ooc-link`, `make ooc-eth`, `make ooc-ctrl` | units timed alone out of context |

`build/` holds every result and is not committed.

## Status

STATUS_HERE

## Known issues

ISSUES_HERE
