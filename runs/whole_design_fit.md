# Whole-design synthesis and packing with the core's internals

The first synthesis of rimini_top with every unit in (core with source engines, scheduler and crossbar, six link ports, four Ethernet ports, control unit) was run with `make top-synth top-pack` on the tree at commit 6206c63 (Yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--pack-only`). Synthesis took 1,711 s (28.5 minutes, 3.9 GB peak), of which `memory_libmap` took 441 s and `abc9_exe` 237 s.

```
Info:     Total LUT4s:     116936/83640   139%
Info:         logic LUTs:  96924/83640   115%
Info:         carry LUTs:  14210/83640    16%
Info:           RAM LUTs:   3868/10455    36%
Info:      Total DFFs:     52187/83640    62%
Info: 	              DP16KD:     189/    208    90%
Info: 	        TRELLIS_COMB:  124268/  83640   148%
```

The design does not fit. Counted by top-level instance (cells that ABC renamed after a top-level net, about 800 LUT4s, are left out):

| Instance | LUT4 | CCU2C | FF | DP16KD | Estimate (LUTs) |
|---|---|---|---|---|---|
| switching (core) | 61,916 | 3,042 | 23,523 | 0 | 7,500 (crossbar and scheduler) |
| g_link (6 links) | 14,524 | 1,739 | 10,607 | 66 | 15,600 |
| g_eth (4 ports) | 9,482 | 920 | 9,428 | 112 | 12,800 |
| control | 10,130 | 1,362 | 7,686 | 11 | 9,900 with the tables and counters |
| resets and clocks | 51 | 18 | 57 | 0 | none |

The core is more than eight times its estimate and alone takes 74% of the device's LUTs. Until it shrinks, `make top-pack` fails on its new utilisation check (added because `--pack-only` packs an oversized design without an error), and a full place and route cannot run. The synthesis time is also past the twenty minutes that a CI landing aims at. Block RAM use (189 of 208) matches the plan's 190 within one block.

A second run on commit aaecf0f, after the link and Ethernet timing fixes, took 1,446 s to synthesize and still fails `make top-pack`:

| Commit | Total LUT4s | TRELLIS_COMB | DFFs | DP16KD | Core LUT4 + CCU2C | Links | Ethernet | Control |
|---|---|---|---|---|---|---|---|---|
| 6206c63 | 116,936 (139%) | 124,268 (148%) | 52,187 | 189 | 61,916 + 3,042 | 14,524 + 1,739 | 9,482 + 920 | 10,130 + 1,362 |
| aaecf0f | 118,932 (142%) | 126,152 (150%) | 54,677 | 189 | 64,661 + 3,201 | 16,616 + 1,726 | 8,948 + 952 | 8,396 + 1,252 |
