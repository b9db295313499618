# Release run of commit 36e55ce

`make -j6 release` in a fresh clone of commit 36e55ce with an empty `build/` and an empty HOME, 1 h 10 min on a
machine that also ran the top-level testbench's new forms and a CI run beside it. The commit mends two defects of
commit 7c19f0f: the first flop in front of RX_PACKETS and TX_PACKETS takes nothing while the link reset of its pulse
is high, and the asynchronous FIFO's write ready is a flop. Every part ran whatever the others gave, and all 22
passed. The `handoff` part wrote the hand-off tables and external timing budgets in `doc/generated/` and
`runs/release-placement.png`, which were committed unchanged.

```
release: 22 passed, 0 failed
```

| Part | Result | Time |
|---|---|---|
| full | pass | 27:44 |
| netlist | pass | 38:18 |
| ooc | pass | 9:58 |
| coverage-full | pass | 42:53 |
| golden | pass | 0:20 |
| link-timing | pass | 1:08 |
| test | pass | 30:12 |
| model | pass | 25:12 |
| slow | pass | 0:46 |
| rate-full | pass | 3:49 |
| rate-pins | pass | 3:05 |
| reach | pass | 0:08 |
| hold-demo | pass | 0:09 |
| flash | pass | 0:03 |
| handoff | pass | 1:37 |
| backend-size | pass | 0:16 |
| ratios-check | pass | 0:57 |
| registers-plants | pass | 7:48 |
| link-plants | pass | 20:38 |
| top-full | pass | 7:09 |
| card-model | pass | 10:38 |
| same-address | pass | 1:09 |

## Host link alone

The receive FIFO's write side took its reset synchronously after the previous mends, and the deframer's read
pointer enables hung on its ready, which came from the full compare of the write pointer, five logic levels with
up to 5.10 ns of wire. The ready is now a flop, set for the next cycle from the fill after the cycle's write, so the
enables start from two flops. `link-timing` places the host link alone on the frozen pins with its clocks a third
over their targets, seeds 1 to 3:

| Clock (MHz) | Target | Before the reset mends (`runs/2026-12-21-link-timing-5.md`) | Commit 2aacbdc (release run) | This run |
|---|---|---|---|---|
| rx | 170 | 182.88 / 179.47 / 175.81 | 160.23 / 178.19 / 151.47 | 176.21 / 183.62 / 180.57 |
| tx | 170 | 202.02 / 201.33 / 203.71 | 221.53 / 204.79 / 223.16 | 198.41 / 195.66 / 197.39 |
| core | 100 | not recorded | 167.79 / 164.58 / 182.32 | 194.48 / 195.35 / 188.82 |

```
nextpnr_1.log: clk_rx 176.21 (pass at 170), clk_tx 198.41 (pass at 170), clk_core 194.48 (pass at 100)
  clk_rx worst path from link.deframer.word_in_TRELLIS_FF_Q_9.Q to link.training.trained_..._TRELLIS_FF_DI.DI,
  5 logic levels, 1.50 ns logic and 4.18 ns routing (74% routing)
```

The worst rx paths now run in the deframer's and training's own logic. tx gives less than in the run of commit
2aacbdc, on the transmit FIFO's read side, which this change did not touch, and keeps 25 MHz over 170.

## Whole design

| Clock (MHz) | Target | Commit 2aacbdc, seeds 1 / 2 / 3 / 4 | This run, seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|
| core | 75 | 79.65 / 80.15 / 90.25 / 82.14 | 77.35 | 84.32 | 86.04 | 89.41 |
| rx | 125 | 154.87 / 169.81 / 157.78 / 152.44 | 146.33 | 151.84 | 153.59 | 164.20 |
| tx | 125 | 154.37 / 153.14 / 170.50 / 151.10 | 147.65 | 159.57 | 154.25 | 161.71 |
| ctrl | 50 | 125.20 / 130.91 / 127.84 / 135.50 | 140.73 | 134.99 | 138.52 | 135.34 |
| osc | 100 | 117.00 / 115.21 / 125.20 / 126.28 | 128.77 | 127.26 | 131.67 | 119.37 |

Every clock is met on all four seeds with no allow-fail option, and no hold violation was reported on any seed. The
design takes 61,708 TRELLIS_COMB (73.8%), 33,792 flip-flops, 1,135 RAMW, 154 DP16KD and 36 MULT18X18D. The core
clock keeps 0.41 ns on seed 1. Its worst path there and on seeds 2 and 3 runs from lane 0's abort flop through the
merger's lane-started decode into the dispatcher's frame-started enables, 1.92 ns of logic and 9.7 to 11.0 ns of
wire; on seed 4 it starts at lane 0's ring. The path was not on the list before, and the logic is unchanged, so the
shift is placement. The oscillator clock keeps 1.62 ns at worst (seed 4, into the loss flop). Seed 1's placement
is `runs/release-placement.png`.

```
seed 1: $glbnet$clk_core: 77.35 MHz against 75.00, PASS
  lanes[0].slice.object_abort_TRELLIS_FF_DI.Q -> fabric.lane_started[0] -> fabric.dispatch.frame_started[0] CE
  1.92 ns logic, 11.01 ns routing
```

## Other parts

- Units alone at 100 MHz, seeds 1 to 3: match finder 120.55, 121.46 and 118.84, encoder 139.53, 139.08 and 138.97,
  table builder 126.14, 128.37 and 122.61, XXH64 124.60, 114.19 and 131.46, core-side logic 114.31, 110.90 and
  111.57, lane 109.12, 108.31 and 108.37 MHz, the same as the run of commit 2aacbdc.
- Hand-off: 81 crossing groups, none failed and no synchronizer missing; reset paths on the routed netlist 0 failed
  groups, 10,002 flops judged and 23,790 with no reset not judged; sideband margin 4.88 ns.
- Line coverage 99.7% (4,227 of 4,241 lines), the same fourteen lines missed as before (`doc/coverage.rst`).
- Netlist smoke 5 of 5, rate runs at 1.0000 per object and 0.9992 through the pins, table builder and encoder
  +472 LUT sites (+8.3%) and +129 flip-flops against release 1.0, ratio table unchanged.
- `top-full` ran the top-level testbench of this commit, 146 of 146, and `card-model` 158 of 158 with its 16 card
  faults caught. That testbench does not yet hold the exact packet counts.

## The new top-level checks

The exact packet counts after power-up (`power_up_start` and the new `power_up_late_host`) were run on their own
in a copy of the tree with this commit's RTL and the testbench of the next commit, 34a30a4: the CI set 60 of 60,
the 64 runs of both scenarios in the full set, and every scenario against the card model with its 18 planted
faults, 194 passed. On commit 7c19f0f's RTL 35 of those 64 runs fail, every one by a single packet.

A probe not kept in the tree also read IRQ_STATUS and the lane counters and PROTOCOL_ERRORS (0x10 to 0x1C) in 16
runs each of `power_up_start` and `power_up_link_reset` on this commit's RTL: IRQ_STATUS read 0x4 (the link rise
alone) and every counter 0 in all 32.

After this run, `make top-full` in a fresh clone of commit a82d4cc, whose RTL is this commit's and whose testbench
holds the new checks, passed 180 of 180 (the 146 runs of before, the 32 of `power_up_late_host` and the two bad
inputs of the new check), and `make netlist` there passed 5 of 5. A first attempt at both in one clone failed
to build, because the two builds of the top-level testbench shared its build folder; each then ran in a clone of its
own.
