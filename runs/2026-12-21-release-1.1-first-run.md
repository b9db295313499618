# First release 1.1 run (failed)

`make -j6 release RUN_NAME="the release 1.1 run"` in a fresh clone of commit 977fd62 with an empty `build/`, 47
minutes. It is the first release run with the target that runs every part and ends with a table. Seven of the 17
parts failed, and the fixes went into commit 37ba786, whose release run is the release 1.1 record.

| Part | Result | Time | Cause |
|---|---|---|---|
| full | FAIL | 32:07 | clk_osc 97.88 MHz on the committed seed |
| netlist | pass | 30:45 | |
| ooc | pass | 12:35 | |
| coverage-full | FAIL | 28:24 | 99.6% of lines, but three benches failed in the coverage copy (below) |
| golden | pass | 0:20 | |
| link-timing | FAIL | 0:54 | rx 167.17 MHz on seed 2 against 170 |
| test | FAIL | 23:19 | the top-level four-state check without power-up values was not caught |
| model | pass | 13:25 | |
| slow | pass | 0:30 | |
| rate-full | pass | 2:23 | |
| rate-pins | pass | 2:59 | |
| reach | pass | 0:09 | |
| hold-demo | pass | 0:13 | |
| flash | FAIL | 0:01 | no product bitstream, because the committed seed failed |
| handoff | FAIL | 1:36 | one unexpected crossing (a renamed reset synchronizer flop) |
| top-full | FAIL | 4:54 | the same four-state check as in test; 46 of 47 passed |
| same-address | pass | 1:19 | |

## Whole design

| Clock (MHz) | Target | Seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| core | 75 | 81.07 | 85.76 | 84.08 | 86.14 |
| rx | 125 | 152.32 | 152.81 | 161.73 | 144.89 |
| tx | 125 | 177.56 | 165.23 | 175.87 | 177.12 |
| ctrl | 50 | 126.07 | 122.64 | 130.04 | 121.97 |
| osc | 100 | 97.88 | 105.86 | 106.20 | 112.45 |

Seeds 2 to 4 met every clock, and no hold violation was reported, but the committed seed missed the oscillator
clock by 0.22 ns. Its path still started at the osc reset: the supervisor's own copy of the reset's last stage was
placed at (95,7) near the top bank, because the clock-start logic by the upper PLL shares it, and the reset entered
the loss decode through the board-reset event (`board_reset_seen && !reset_osc`) on its way to the rx start
sequence:

```
Info:   clk-to-q  0.46  0.46 Source watch.osc_reset_sync.copies[0].hold_sync.Q
Info:    routing  4.77  5.23 Net reset_osc (95,7) -> (89,88)
...
Info:                          Sink watch.rx_divider_reset_TRELLIS_FF_Q.M
Info: 1.92 ns logic, 8.30 ns routing
```

Seed 4's worst oscillator path ran from the link's error flag, decoded from its crossing, into the same loss decode.
The fix registers the board-reset event (a loss in the second cycle after the release instead of the first) and the
link's error flag with its cause (a link error declared one oscillator cycle later), so that the loss decode starts
at flops. The register, link and top-level testbenches pass with it.

## The other failures

- The top-level four-state check removes every declared power-up value from a copy of the netlist and expects an
  unknown output. The osc reset synchronizer is now built from ECP5 flop cells, whose model sets its power-up value
  itself, so the copy stayed defined. The no-power-up build now also compiles the flop model without its value.
- The coverage run copies parts of the tree, and `syn/` with the cell declarations was not among them, so the
  golden four-state bench and the same-address netlists failed in the copy. Line coverage was 99.6% (4,127 of
  4,142 lines). The copy now takes `syn/` too.
- The crossing listing found an unexpected crossing into clk_rx: yosys had named the second flop of the rx reset
  synchronizer after another net on its output, so the name pattern missed it. The script now also knows a reset
  synchronizer's second flop by its first flop's net on its input.
- The link alone missed 170 MHz on seed 2 (167.17 MHz, 176.40 and 187.69 on seeds 1 and 3) on a path inside the
  training's step logic, `last_tap` into `all_found`, six logic levels. The supervisor is part of that run, and its
  changes moved the placement. No fix was made for it.

The netlist smoke run passed in all three collision modes (5 passed, 1,844 s), every unit alone passed 100 MHz on
three seeds, and the rate runs, the Murphi models, the slow model cases, the golden image, the hold demonstration,
the pin reach run and the same-address cases passed.
