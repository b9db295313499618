# Release run of commit 2aacbdc

`make -j6 release` in a fresh clone of commit 2aacbdc with an empty `build/` and an empty HOME, 1 h 41 min on a
machine that also ran the top-level testbench's new forms and a CI run beside it. The commit holds release 1.1 with
the core-clock fixes of runs 12 to 14 and the mends of five defects found after commit 29bdd7b: every asynchronous
FIFO, pulse and snapshot crossing takes its joint reset on each side synchronously, `sb_link_up` rises from the
framer's STATUS CRC word, the supervisor's kept flags wait for `osc_running`, the receive clock monitor keeps the
trained state from the last activity and the receive start waits for a running clock, and the simulation checks
judge only data in use; with them come the reset-path check and the reworked CDC, link and lane testbenches. Every
part ran whatever the others gave, and 21 of 22 passed. The `handoff` part wrote the hand-off tables and external
timing budgets in `doc/generated/` and `runs/release-placement.png`, which were committed unchanged.

```
release: 21 passed, 1 failed (link-timing)
```

| Part | Result | Time |
|---|---|---|
| full | pass | 54:21 |
| netlist | pass | 71:01 |
| ooc | pass | 18:52 |
| coverage-full | pass | 67:19 |
| golden | pass | 0:31 |
| link-timing | FAIL (below) | 1:29 |
| test | pass | 65:20 |
| model | pass | 39:14 |
| slow | pass | 1:10 |
| rate-full | pass | 4:54 |
| rate-pins | pass | 4:39 |
| reach | pass | 0:14 |
| hold-demo | pass | 0:20 |
| flash | pass | 0:05 |
| handoff | pass | 2:59 |
| backend-size | pass | 0:28 |
| ratios-check | pass | 1:20 |
| registers-plants | pass | 23:31 |
| link-plants | pass | 38:55 |
| top-full | pass | 4:53 |
| card-model | pass | 13:38 |
| same-address | pass | 1:32 |

## Whole design

| Clock (MHz) | Target | Before the mends (d07eaa2), seeds 1 / 2 / 3 / 4 | This run, seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|
| core | 75 | 86.66 / 87.32 / 87.12 / 90.49 | 79.65 | 80.15 | 90.25 | 82.14 |
| rx | 125 | 151.31 / 161.00 / 149.57 / 168.55 | 154.87 | 169.81 | 157.78 | 152.44 |
| tx | 125 | 166.58 / 168.01 / 165.26 / 169.92 | 154.37 | 153.14 | 170.50 | 151.10 |
| ctrl | 50 | 129.84 / 132.66 / 136.76 / 132.12 | 125.20 | 130.91 | 127.84 | 135.50 |
| osc | 100 | 112.97 / 128.97 / 109.71 / 123.87 | 117.00 | 115.21 | 125.20 | 126.28 |

Every clock is met on all four seeds with no allow-fail option, and no hold violation was reported on any seed. The
design takes 61,653 TRELLIS_COMB (73.7%), 33,790 flip-flops, 1,135 RAMW, 154 DP16KD and 36 MULT18X18D. The core
clock's worst paths, on seeds 1 and 2, run from the dispatcher's slot serial and from the loss flop into the
merger's receive credit count for lane 0, 2.1 to 2.3 ns of logic and 10.2 to 10.4 ns of wire. The same RTL less one
line of the snapshot crossing gave 88.84 MHz or better on every seed in run 16, so the drop is placement, not logic
depth. The oscillator clock keeps 1.32 ns at worst, against 0.88 ns before the mends.

## The failed part

`link-timing` places the host link alone on the frozen pins with its clocks a third over their targets. rx misses
170 MHz on seeds 1 and 3:

```
nextpnr_1.log: clk_rx 160.23 (FAIL at 170), clk_tx 221.53 (pass at 170), clk_core 167.79 (pass at 100)
nextpnr_2.log: clk_rx 178.19 (pass at 170), clk_tx 204.79 (pass at 170), clk_core 164.58 (pass at 100)
nextpnr_3.log: clk_rx 151.47 (FAIL at 170), clk_tx 223.16 (pass at 170), clk_core 182.32 (pass at 100)
  clk_rx worst path from link.rx_fifo.write_pointer_TRELLIS_FF_Q_3.Q to link.deframer.read_next_TRELLIS_FF_Q_5.CE,
  5 logic levels, 1.50 ns logic and 5.10 ns routing (77% routing)
```

The path runs from the receive FIFO's write pointer through its full compare and write enable into the deframer's
read pointer enables. Link timing run 5 gave 182.88, 179.47 and 175.81 MHz on rx before the mends. It was not mended
here; in the whole design rx keeps 152.44 MHz or better against 125 MHz.

## Other parts

- Units alone at 100 MHz, seeds 1 to 3: match finder 120.55, 121.46 and 118.84, encoder 139.53, 139.08 and 138.97,
  table builder 126.14, 128.37 and 122.61, XXH64 124.60, 114.19 and 131.46, core-side logic 114.31, 110.90 and
  111.57, lane 109.12, 108.31 and 108.37 MHz.
- Hand-off: 28 ports, 31 pad rows, 16 clock nets, 20 reset synchronizers, 81 crossing groups with none failed and
  no expected synchronizer missing, 7 regions, and the sideband falls 95.12 ns after `sb_link_reset_n` at the pins,
  4.88 ns inside the 100 ns. Its reset-path line: `reset paths: 0 failed groups, 0 capturing flops in them, 10000
  flops judged, 23790 with no reset not judged`.
- Line coverage, full form: 99.7%, 4,222 of 4,236 lines, fourteen lines missed (`doc/coverage.rst`).
- The CI checks, the slow model cases, the Murphi models (every planted bug caught), the netlist smoke run in its
  three collision modes (5 passed, 4,259 s), the same-address cases, the golden image on four seeds and the flash
  image's layout check.
- Rate harness full form passed; the rate run through the pins gave 1.0000 per object and 0.9992 from first to last
  byte on every lane for the hard and random plans.
- Top-level testbench of this commit, 47 of 47, and its card model 57 of 57 (every scenario, and each of the 13 card faults of this commit caught). The top-level testbench's new
  forms (link-up against the STATUS, random start values, the clock stops) came in commit 9fce062 and ran on their
  own: `make -C tb/top` 52 of 52 (28 min 39 s with the build), `make -C tb/top full` 146 of 146 (603 s) and `make -C
  tb/top model` 158 passed with all 16 card faults caught (1,350 s with the build), on that commit's tree.
- The table builder's and encoder's size against release 1.0: 472 LUT sites added against the 520 allowed. The
  ratio table made again equals the committed one. The register and host link testbenches' planted faults were all
  caught.

## Not checked

The soft error detection block's check (`make sed-check`) is not a release part, since it fails with this nextpnr.
`make -C tb/registers sideband-edges` is not a part either, and fails on its listed miss (6 of 115 checks, run on
the working tree of this commit). No bitstream was loaded on a device.

![placement](release-placement.png)
