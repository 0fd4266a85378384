# LUT RAM reads in the Ethernet source engine

At full size the device is 88% full, and the placer puts about a third of each Ethernet engine's LUT RAM cells more than 25 tiles from the engine's median. Runs 20, 21 and 23 of `runs/pnr_full.md` missed clk_core on one path of engine 3, from the selected queue through the head entry into the read address of `desc_offer` and from its output into `offer`, with nets of 3.3 to 3.7 ns on each side of the RAM (11.1 to 11.5 ns against 11.1 ns). The read address was a 16-way select of the queue heads by `sel_q`, so the path had logic on both sides of the RAM and crossed the die twice in one cycle.

## LUT RAMs and their read paths

The engine has four memories in TRELLIS_DPR16X4 cells. The in-order engine has none (0 TRELLIS_DPR16X4 in `synth_ecp5` of `source_engine_lite` for ports 4 and 10), and its return pipeline is a shift register. A 32-word memory is built as two 16-word banks, so its read data always passes one LUT that selects the bank. The LUT counts below are the longest chain of LUT4s from a register or port to the read address and from the read data to the next register, counted on the netlist that `make ooc-engine` synthesizes alone (`alone.json`, port 0) by a short script that is not in the repository.

| Memory | Words | Cells | Read address | LUTs before | Read data into | LUTs after |
|---|---|---|---|---|---|---|
| `desc_offer`, before | 32 | 14 | head of queue `sel_q` | 4 | `offer` | 1 |
| `desc_offer`, after | 32 | 14 | `offer_addr`, a register that drives only the RAM | 0 | `offer` | 1 |
| `desc_grant` | 32 | 16 | `grant_entry`, the scheduler's output register for this source | 0 | `g_slot_q` and `slot_blk` | 2 |
| `time_ram` | 32 | 16 | entry of the return pipeline's stage `RL-3` | 0 | `stamp` | 1 |
| `slot_ram` | 16 | 13 | `cand_idx` | 0 | bypass, increment and room check into `wb_slot`, `ret[0]` and the read request | 9 |

Only `desc_offer` has logic on both sides. The other three read from a register already.

## Fix tried at 0102ca4

The request selection gets one more stage. Stage 1 picks the queue as before. Stage 2 takes the head entry of that queue into `head_entry`, and into `offer_addr`, a second copy whose only load is the RAM's read address. Stage 3 reads `desc_offer[offer_addr]` and compares `head_entry` with every queue head into `offer_same`, and stage 4 checks the set and raises the request, as stages 2 and 3 did. `offer_addr` has a reset so that Yosys keeps it apart from `head_entry`, whose compares pull it towards the queues. The path through the RAM is now register, RAM, bank select, register, and the select of the queue heads ends at a register that the placer can put anywhere between the queues and the RAM.

A grant pops only the granted packet, from every queue that it heads. Stage 2 therefore drops its head only when that head is the granted entry (`head_same`), and every other head it takes in a grant cycle still heads its queue in the next cycle. Pushes only add behind a head, and a head is taken only from a queue that is not empty. Stages 3 and 4 are dropped in a grant cycle as before, because `offer_same` and the readiness check must see the queues after the pop.

## Timing in cycles

| Event | Before | After |
|---|---|---|
| from the cycle that picks a queue to its request at the scheduler | 3 cycles | 4 cycles |
| earliest request after a grant | 3 cycles | 3 cycles |
| `req_valid` and `aged_valid` low after a grant | the next cycle | the next cycle |
| request for a granted packet after its grant | never | never |
| free of a destination to the check of an Ethernet turn request | about 5 cycles | about 6 cycles |
| free of an aged holder's set to its grant | 13 cycles | 14 cycles |

A request for a queue selected in a grant cycle, other than a granted queue, still reaches the scheduler three cycles after the grant. A queue selected in the cycle after a grant, which is where the next turn or the next queue of the rotation lands, reaches it a cycle later than before. The scheduler's sit-out of a source for the cycle after its grant is unchanged, since no request comes earlier relative to a grant than before. The request registers (`req_mask`, `req_words`, `req_fresh`, `req_entry`) are loaded with `req_valid` from the offer as before.

A queue found not ready or waiting for a busy destination is marked a cycle later, so the rotation leaves such a queue after four cycles instead of three, which is no longer than the probe of every fourth cycle. A candidate starts to age one cycle after it is first found ready, as before, which is one cycle later after its selection. The turn of a freed destination lasts 24 cycles, and an engine's two turns, each about nine cycles from request to grant, still fit in it. The specification's turn lag, the holder's grant bound and the budget row for the request and the scheduler stages (9 cycles, 100 ns, total 2,071 ns) were raised by the one cycle. These cycle counts are worked from the RTL and were not measured, and the core bench's holder grant bound was raised from 13 to 14 with the specification.

## Result

`make ooc-engine` (four seeds at 120 MHz, two side by side beside other jobs):

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | TRELLIS_FF | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|---|---|
| e010eaa (before) | 125.61 MHz | 122.53 MHz | 126.82 MHz | 131.93 MHz | 3,197 | 1,975 | 59 |
| 0102ca4 | 130.40 MHz | 126.69 MHz | 130.17 MHz | 130.16 MHz | 3,215 | 1,990 | 59 |

| Seed | Worst path before | Worst path after |
|---|---|---|
| 1 | `probe` through the round robin into `sel_q`, 7.96 ns, 9 cells | `core_ready` input register through the hold test into `release_q`, 7.67 ns, 7 cells |
| 2 | `q_blk` through the round robin into `sel_q`, 8.16 ns, 9 cells | `cand_idx` through the slot RAM and the slot logic into `ret[0]`, 7.89 ns, 8 cells |
| 3 | `commit_q` through the walker check into `w_refile`, 7.89 ns, 9 cells | `cand_idx` through the slot RAM and the slot logic into `ret[0]`, 7.68 ns, 8 cells |
| 4 | `cand_idx` through the slot RAM and the slot logic into `wb_slot`, 7.58 ns, 8 cells | `wb_valid` through the slot bypass and increment into `wb_slot`, 7.68 ns, 8 cells |

The cells are the logic steps of nextpnr's critical path report (LUTs and LUT RAM reads).

```
seed 2: Info: Max frequency for clock 'clk': 126.69 MHz (PASS at 120.00 MHz)
4 of 4 seeds pass
```

No worst path passes through `desc_offer` before or after, because the harness places the engine compactly. The gain in Fmax on three seeds is placement noise as much as the change, which adds 18 LUT4 and 15 flip-flops.

## Tests

At 0102ca4, `make lint` is clean. `make core-unit` passes 22 of its 23 cases and res_tenure fails as its listed miss, with the same two errors as at e010eaa one cycle later (`the reservation went to 2 holders after Ethernet 2` and `port 8's unicast was not granted within the tenure, the hand-off and 14 cycles`, 13 before the bound was raised). `make core-lite-unit` passes all 21 cases, fair_link among them (Ethernet 0 served 40 times on link 0, passed over 33 times, at most once in a row), and turn_order passes in the core bench. The bench figures moved by one cycle or less, except where the selection order changed:

| Core bench case | e010eaa | 0102ca4 |
|---|---|---|
| window: idle router, first word after the commit | 34 cycles | 35 cycles |
| window: four packets committed just before it | 86 cycles | 87 cycles |
| aged: multicast start (age limit 2,048) | 2,834 cycles | 2,836 cycles |
| aged_fast: multicast start | 2,300 cycles | 2,238 cycles |
| overflow: longest wait of a packet for an idle link | 2,671 cycles | 2,683 cycles |
| res_fresh_race: second packet's start after its commit | 160 cycles | 161 cycles |

`make tb-ci TB_JOBS=3 TB_TEST_JOBS=3` at 0102ca4 gave 27 passes, tb_police_delays as its listed miss and two unexpected failures, tb_eth_counters and tb_police_min_gap. Both passed on e010eaa (`make tb-one TESTS="tb_eth_counters tb_police_min_gap"`, 0 failures each). In both, every per-frame check passed and the final counter read was one frame high on several ports, with committed, granted and sent each one above the model:

```
FAIL 4098.800 us: counter 0 (port 0, cause 0) reads 5, model 4
FAIL 4098.800 us: counter 16 (port 1, cause 0) reads 2, model 1
FAIL 4098.800 us: counter 65 (port 4, cause 1) reads 2, model 1
16 failure(s), 674.2 us simulated
FAIL 4352.800 us: counter 208 (port 0, cause 16) reads 47, model 46
8 failure(s), 986.6 us simulated
```

A second run of the two tests alone at 0102ca4 failed with the same lines, so the failures are not an effect of the CI grouping. The shared bring-up ended 0.2 us later than on e010eaa (3,424.6 against 3,424.4 us). We did not find why one more frame per port is counted, and whether the RTL or the testbench's counter window is at fault is open. Because of these two failures the change was reverted in 1966c10, together with its specification, README and core bench edits, and this record stands as the result of the attempt.

## Unchecked

The two top-level failures above are not explained. `make ooc-core` was not run, because the change leaves the scheduler and the crossbar as they are. The change was not placed in the full device, so it is not shown that clk_core now meets 90 MHz on the seeds of runs 20, 21 and 23. The other reads still reach far: `slot_ram` takes its address from `cand_idx`, which also drives the round robin, and has nine LUTs after its data, and `desc_grant` takes its address from the scheduler's register, which also drives the engine's pop compares. Either can cross the die twice if the placer puts its RAM far from both, and neither was changed. Hold was not looked at.
