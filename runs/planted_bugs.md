# Planted bugs

The table `tests/cases/planted_bugs.tsv` was drawn with `scripts/planted_bugs.py draw --rtl 3 --constraints 1 --seed 20261221`
and committed (see `git log -- tests/cases/planted_bugs.tsv`) before any mutant was built. `make mutants` then built
each mutant copy of the tracked tree and ran, cheapest first, `make lint`, `make pins-check`, the unit bench of the faulty
file's block and `make tb-ci`, stopping at the first check that failed.

| Row | Operator | File | Fault | Caught by |
|---|---|---|---|---|
| 1 | invert-condition | rtl/eth/eth_tx.sv | `if (header_pop)` inverted in the header state | eth-unit (only 0 of 10 frames sent, bench time-out) |
| 2 | invert-condition | rtl/eth/eth_tx.sv | CRC seeded on every byte but the first | eth-unit (transmit FCS error) |
| 3 | off-by-one | rtl/top/rgmii_io.sv | `logic [4:0] fall` widened to `[5:0]` | lint (bit 5 neither driven nor used) |
| 4 | lpf-drop-locate | constraints/router.lpf | LOCATE of `eth2_txd[3]` removed | pins-check |

```
planted bug 1 (invert-condition in rtl/eth/eth_tx.sv): caught by eth-unit
planted bug 2 (invert-condition in rtl/eth/eth_tx.sv): caught by eth-unit
planted bug 3 (off-by-one in rtl/top/rgmii_io.sv): caught by lint
planted bug 4 (lpf-drop-locate in constraints/router.lpf): caught by pins-check
4 passed, 0 failed
```

The logs of rows 1 and 2 were read to the failing case, because the Ethernet bench target also runs the bench's own planted
faults, whose expected failures print FAIL lines before the real result.

The runner's own check, `make mutants-selftest`, runs the one-row table `tests/cases/planted_bugs_selftest.tsv`, a comment
edit that no check can catch. It went through lint, pins-check, top-unit and tb-ci and ended as required:

```
planted bug 1 (comment-edit in rtl/top/rgmii_io.sv): NOT CAUGHT
0 passed, 1 failed
```

Row 3 is a weak fault, a declaration made one bit wider, and it is caught only because lint treats an undriven bit as an error.
