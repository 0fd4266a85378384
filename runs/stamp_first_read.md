# First-read stamps and registered port up

## Stamp of a packet filed by a rescan

The Ethernet source engine wrote the mission time into a header entry when its walker filed the packet. A packet skipped for a full header queue gets its entry only when a later rescan files it, so it carried the time of that rescan, later than the stamps of packets that its source committed after it. The core bench case `stamp_order` shows it: link 1 (port 5) is busy with a jumbo from link 3, Ethernet 0 commits three 212-byte packets for link 1 and then a 112-byte packet for idle link 2, and the third packet finds the queue for link 1 full.

```
02ed05b  stamp_order: packet 2 committed at 3199980362, stamped 3199985222
         ERROR 1 @11891: packet 3 is stamped 4687 ticks before packet 2, which was committed ahead of it
         ERROR 2 @11891: a stamp lies 4860 ticks after its commit, later than the first read of its header
f6acbeb  stamp_order: packet 2 committed at 3199980362, stamped 3199980369
         stamp_order: 1 skipped, stamps at most 7 ticks after the commit
```

The forward walk now takes the stamp when the header word comes back and writes it at the packet's walk number, beside the first-lookup mask, in two more 1024x18 block RAMs per engine. A rescan reads it back with the mask and files the packet with it. The in-order engine, which took its stamp after the route lookup, now takes it with the header word too. Its packets leave in order, so its stamps never went backwards, and no bench case tells the two apart.

| Source engine alone (`make ooc-engine`) | LUT4 | CCU2C | TRELLIS_FF | DP16KD | Seeds 1 to 4 at 120 MHz |
|---|---|---|---|---|---|
| 02ed05b | 3,197 | 123 | 1,975 | 1 | 125.61, 122.53, 126.82, 131.93 MHz |
| f6acbeb | 3,250 | 124 | 2,039 | 3 | 126.74, 126.50, 131.72, 124.56 MHz |

From the RTL, the added logic is the choice between the forward and the kept stamp at the entry write and the half-word selects of the two `bram_1024x18` wrappers, 16 bits each; the netlist was not broken down further. The four Ethernet engines together add about 210 LUT4, 260 flip-flops and eight block RAMs, which brings the block RAM plan to 206 of 208. In-order engines (`make ooc-core-lite`): link 407 LUT4 before and after, spacecraft computer 329 and 331 LUT4, flip-flops unchanged, every seed above 193 MHz.

## Port up from a flip-flop

The spacecraft-computer and control ports drove port up as an AND of clk_core flip-flops into the clk_ctrl synchronizer. Both now register it on clk_core. On the elaborated control unit (Yosys `read_slang`, `proc`) the three port-up nets were driven by `$logic_and` cells at 02ed05b and by flip-flops at 6d27316. `make ooc-ctrl`:

| Control unit | LUT4 | TRELLIS_FF | clk_core, seeds 1 to 4 at 120 MHz |
|---|---|---|---|
| 02ed05b | 7,509 | 7,954 | 137.67, 133.98, 137.29, 138.47 MHz |
| 6d27316 | 7,520 | 7,957 | 129.95, 128.39, 136.07, 128.22 MHz |

## Top-level tests

`make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` at 6d27316: 29 passed, 1 failed, 1 known miss (tb_police_delays), 0 unexpected results. The later source engine change bdba01a rewords comments only.

## Not run

The full device was not synthesized, packed or placed with the eight new block RAMs, so the count of 206 comes from the block RAM plan and not from a packed netlist, and the new sites were not exercised by `flow/floorplan.py`. A glitch of the old AND cannot be shown in zero-delay simulation, and no test of the project checks the crossing's driver.
