# Board link model

The Murphi model of the board link (`model/link.m`) was checked with Rumur v2025.02.02-1 from the Debian package, its C compiled with `cc -std=c11 -O2 -mcx16` and run by `make model` on the 15-core build machine, which other jobs shared at the time (load average 30 to 90). The model has two ends, each with a sender and a receiver, a receive buffer of 3 credit units, frames of 1 or 2 units, up to 3 symbols in flight each way, one credit word in flight each way, 3-bit counts and one fault (a power cycle or a framing loss) besides any number of lost symbols.

## Result

| Run | Setting | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| link | as committed | 163,898 | 1,313,068 | 4 s | no error, liveness holds |
| link_duplex | frames both ways, buffer of 2 units, 2 symbols in flight, no liveness check | 8,622,631 | 74,554,468 | 25 s | no error |
| link_charge_open | credit word counts the open frame | 76,904 | 470,105 | 0 s | receiver buffer overflow |
| link_freed_only | limit from freed units only | 288,957 | 2,288,532 | 13 s | liveness violated (leak) |
| link_no_idle_cut | an idle frame leaves an open frame open | 175,429 | 1,405,190 | 4 s | liveness violated (deadlock) |

```
link: pass, 163898 states, 1313068 rules fired in 4s., 4 s
link_charge_open: fails as expected (receiver buffer overflow), 76904 states, 470105 rules fired in 0s., 0 s
link_freed_only: fails as expected (liveness property), 288957 states, 2288532 rules fired in 13s., 13 s
link_no_idle_cut: fails as expected (liveness property), 175429 states, 1405190 rules fired in 4s., 4 s
```

## What the first runs found

The first complete model let a receiver keep a frame open until the next start symbol. It failed the liveness check: a 2-unit frame lost its end symbol, the next 1-unit frame lost its start and end symbols, and its data joined the open frame. The open frame then held all 3 units, the credit words gave the sender a credit of zero, and with no credit the sender never sent the start symbol that would have cut the frame. We made an idle frame cut any open frame, as a start symbol does, and the check passed. The link receiver already drops a frame on a comma inside it, so it behaves like the fixed model, and `IDLE_CUTS_FRAME=false` keeps the failing rule as a variant.

## Runs that did not finish

With data frames in both directions, no size we tried finished in five minutes with the liveness check. Rumur proves liveness in a second pass after the search, and that pass ran past the limit even where the search itself ended (7.3 million states in 74 s with a buffer of 2 units and frames of 1 unit). So the committed `link` run sends frames from one end only, while both ends send credit words and both can go down, power-cycle and rejoin. The `link_duplex` run adds frames both ways with a buffer of 2 units and checks everything except the liveness property. A buffer of 3 units both ways did not finish even without it (61.5 million states in 289 s). With the credit word counting the open frame, the `link_duplex` setting stops on a buffer overflow after 800,715 states, so it is not vacuous, but the two liveness failures cannot show in it. This is recorded in the model's header.

| Setting | States reached | Time |
|---|---|---|
| frames both ways, 3 symbols in flight, tags for order | 303 million | 600 s, stopped |
| frames both ways, 3 symbols in flight | 71 million | 324 s, stopped |
| frames both ways, 2 symbols in flight | 57.7 million | 444 s, stopped |
| frames both ways, 2 symbols in flight, buffer of 2, frames of 1 unit | not finished | 240 s, stopped |

The first of these also carried a frame sequence number for the order check. We replaced it with a ghost mark on frames sent before a reset, because nothing is ever resent on the link and the wire is first-in first-out, so order within a session cannot break and only a frame from an earlier session could arrive out of order.
