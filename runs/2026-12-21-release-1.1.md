# Release 1.1 run

`make -j6 release RUN_NAME="the release 1.1 run"` in a fresh clone of commit 37ba786 with an empty `build/`, 44 min
54 s. Every part ran whatever the others gave, and all 17 passed. The run's `handoff` part wrote the hand-off tables
and the external timing budgets in `doc/generated/` and `runs/release-placement.png`, which were then committed
unchanged. The first release 1.1 run, on commit 977fd62, failed and is recorded in
`runs/2026-12-21-release-1.1-first-run.md`.

```
release: 17 passed, 0 failed
```

| Part | Result | Time |
|---|---|---|
| full | pass | 32:13 |
| netlist | pass | 31:53 |
| ooc | pass | 11:30 |
| coverage-full | pass | 39:37 |
| golden | pass | 0:19 |
| link-timing | pass | 0:53 |
| test | pass | 23:48 |
| model | pass | 12:48 |
| slow | pass | 0:30 |
| rate-full | pass | 2:22 |
| rate-pins | pass | 3:47 |
| reach | pass | 0:12 |
| hold-demo | pass | 0:16 |
| flash | pass | 0:05 |
| handoff | pass | 1:43 |
| top-full | pass | 4:19 |
| same-address | pass | 0:57 |

## Whole design

| Clock (MHz) | Target | Release 1.0, seed 1 | 2 | 3 | 4 | Release 1.1, seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 75 | 75.18 | 71.61 | 74.52 | 79.19 | 82.69 | 82.30 | 76.94 | 76.96 |
| rx | 125 | 149.72 | | | | 137.65 | 147.99 | 146.99 | 152.30 |
| tx | 125 | 164.96 | | | | 171.47 | 184.47 | 169.26 | 183.99 |
| ctrl | 50 | 109.91 | | | | 118.65 | 125.83 | 125.66 | 126.94 |
| osc | 100 | 112.52 | 106.03 | 120.06 | 110.50 | 113.42 | 126.95 | 127.23 | 111.40 |

Every clock is met on all four seeds with no allow-fail option, and no hold violation was reported on any seed. The
design takes 61,087 TRELLIS_COMB (73.0%), 33,749 flip-flops, 1,135 RAMW, 154 DP16KD and 36 MULT18X18D. Release 1.0
had 59,874 TRELLIS_COMB and 33,288 flip-flops.

The core clock's worst paths are wire through the core-side logic, 9.55 to 10.66 ns of it:

| Seed | From | To |
|---|---|---|
| 1 | receive slice output | dispatcher decode |
| 2 | lane 0 match finder block end | its literal length enable |
| 3 | receive slice output | dispatcher decode |
| 4 | the link's epoch at the core | the merger's credit returns |

The oscillator clock's worst paths now start at flops of the supervisor or of the link's crossing and end in the
supervisor's hold and rx start logic or its cause register, with 5.55 to 6.69 ns of wire.

## Other parts

- Units alone at 100 MHz, seeds 1 to 3: match finder 117.22 to 119.55, encoder 138.97 to 139.53, table builder 120.60
  to 130.02, XXH64 114.19 to 131.46, core-side logic 105.90 to 111.74, lane 105.20 to 110.61 MHz.
- The host link alone at 170 MHz: rx 178.44, 180.08 and 174.52 MHz, tx 194.86, 213.17 and 200.48 MHz.
- Golden image: every clock met on four seeds. Flash image: 128 Mbit, layout check passed.
- Hand-off: 28 ports, 31 pad rows, 16 clock nets, 20 reset synchronizers, 83 crossing groups with none failed, and
  the sideband falls 95.12 ns after `sb_link_reset_n` at the pins, 4.88 ns inside the 100 ns.
- The CI checks, the slow model cases and the Murphi models passed. The netlist smoke run passed in its three
  collision modes (5 passed, 1,913 s), and the same-address cases on RTL and netlists.
- Line coverage 99.6%, 4,133 of 4,148 lines, with every testbench of the full form passing.
- Rate harness full form, 23 runs with the mode on and the three bad inputs caught; the rate run through the pins,
  every lane at 0.9992 input bytes per core cycle.
- Every top-level scenario, 47 of 47, including `slip` and the repeat-table scenarios.

## Not checked

The run does not repeat the table builder's and encoder's size count (`scripts/backend_size.py`, recorded on commit
3303fcb, whose table builder and encoder are unchanged since), or the ratio table (`make ratios`, made on commit
66c948e with the same model). No bitstream was loaded on a device.

![placement](release-placement.png)
