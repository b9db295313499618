# kaunas-zstd

A three-lane Zstandard compression slice for a storage offload card. The host bridge sends objects of 4 KB to 1 MB
over an LVDS link, each lane compresses one object at a time at one byte per 75 MHz core cycle, and every object
comes back as one conforming Zstandard frame with its XXH64 content checksum. The target is 200 MB/s of input on an
LFE5U-85F, speed grade 7, CABGA554, with every clock met on the frozen pinout.

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | clocks, resets and power-up, every parse and coding rule, rate budget, memories, sizes |
| [doc/interface.rst](doc/interface.rst) | ports and pins, sideband, SPI frame, registers, host-link protocol, external timing budgets |
| [doc/handoff.rst](doc/handoff.rst) | pin and bank plan, clock and reset plan, floorplan, with the committed seed's figures |
| [doc/flash.rst](doc/flash.rst) | the golden image, the dual-boot flash layout and the field update |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/coverage.rst](doc/coverage.rst) | line coverage of the RTL and the lines not covered |
| [doc/ratios.rst](doc/ratios.rst) | compression ratios from the model (generated) |
| [runs/](runs/) | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `sw/zmodel` | bit-exact Python model: the frame a lane must emit for an object, with a per-block trace |
| `sw/zdec` | Zstandard decoder written from the format document alone, apart from the model |
| `tests/` | pytest suites; `tests/cases/` holds the generators of every test object |
| `constraints/` | the frozen pin file `slice.lpf` and its table `frozen_pins.csv` |
| `rtl/` | SystemVerilog: `top/` (top level, clocks and resets, supervisor, SPI port, registers), `link/` (host link), `core/` (dispatcher and merger), `lane/` (match finder, ring, table builder, encoder, XXH64, emission), `common/`, `golden/` (the golden image) |
| `sim/ecp5` | simulation-only models of the ECP5 primitives that yosys leaves as black boxes |
| `tb/` | testbenches (Verilator, Icarus for the four-state runs), each with a Makefile: units, `top/` (the pins, and the rate run through them), `rate/`, `golden/`, `netlist/` (smoke test on the synthesized netlist) |
| `syn/` | `flow.py` (synthesis, place and route, timing check), `full/` (the whole design and its floorplan), `ooc/` (units alone), `golden/`, `reach/` (pin reachability), `hold_demo/` (a design built to violate hold), `sed_check/` (the soft error detection block alone) |
| `verif/murphi` | Murphi models of the host link |
| `scripts/` | checks and listings: constraints, RTL lint, planted faults, ratio table, clock crossings, pad timing, hand-off tables, flash image and its check, line coverage |
| `runs/` | a record of each run that decided something, with placement pictures |

## Build and test

The tools are yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus 13, Python 3.11
with pytest, and the zstd command line. `bash .ci/run` installs what is missing (`scripts/install_tools.sh`, which
`make release` also runs) and runs the test command:

```
make -j4 test
```

It lints every RTL top module with Verilator (all warnings on but SYNCASYNCNET, see `scripts/lint_rtl.py`), checks
the pin file against the frozen table and the specification's clock table, runs the pytest suites (model rules,
model frames through both decoders, decoder, constraints, flow check), runs every testbench's CI form side by side
(units, the lane, the core-side logic, the host link, the CDC library, the registers, the rate harness, and the top
level with its four-state run), synthesizes the whole design and packs it for the device, checks that no reset which
asserts asynchronously reaches a flop it does not clear in that netlist (`scripts/reset_paths.py`), and plants the
faults listed in `tests/planted/faults.csv` in copies of the tree, each of which must be caught.

| Target | What it runs | In CI |
|---|---|---|
| `make -j4 test` | the CI checks above | yes |
| `make slow` | the 1 MB model cases | no |
| `make model` | the Murphi models of the host link, and again with planted protocol bugs (installs rumur) | no |
| `make ooc` | each unit alone, out of context at 100 MHz, three seeds | no |
| `make link-timing` | the host link alone on the frozen pins with its clocks a third above their targets | no |
| `make full` | the whole design on the frozen pins, seeds 1 to 4 with the floorplan; seed 1 is the committed seed | no |
| `make golden`, `make flash` | the golden image on the same pins, and the flash image with its layout check | no |
| `make crossings`, `make handoff` | the clock crossings, reset paths and pad delays of the committed seed; the hand-off tables and the external timing budgets generated from them | no |
| `make netlist`, `make same-address` | the smoke scenario on the synthesized netlist, and the RAM same-address cases on netlists | no |
| `make top-full`, `make rate-full`, `make rate-pins` | every top-level scenario, the rate harness's full form, and the rate run through the pins | no |
| `make card-model` | the top-level testbench against its own card model with planted card faults (`make -C tb/top model`) | no |
| `make coverage-full`, `make hold-demo`, `make reach` | line coverage, the hold demonstration, the pin reachability run | no |
| `make ratios` | regenerates `doc/ratios.rst`: ratios with repeat-table mode off and on, and the check of its estimate | no |
| `make registers-plants`, `make link-plants` | the register and host link testbenches against broken copies of the RTL, each of which must fail | no |
| `make sed-check` | the device's soft error detection block placed, routed and configured on its own; fails today, because nextpnr 0.11.1 cannot write its configuration | no |
| `make ratios-check` | makes the ratio table again in `build/ratios` and fails if it differs from `doc/ratios.rst` other than in the commit it names | no |
| `make backend-size` | the table builder's and encoder's size against the release 1.0 baseline, failing above its limits | no |
| `python3 scripts/backend_size.py --set protection --jobs 3 --out build/protection/now --baseline runs/2026-12-21-protection-baseline.json` | the size of every unit that memory protection changes, against release 1.1 | no |
| `make -j6 release` | installs what is missing as `.ci/run` does, then every part above from a clean checkout, each run whatever the others give, ending with a table of parts and results in `build/release/summary.txt`; the crossing listing runs inside the hand-off | no |

`build/` holds every output. It can be a link to a cache folder, and a synthesis or place-and-route stage is redone
only when the content of its inputs changes.

## Status

Release 1.1 (ID 0x5A530011) with the core-clock work that followed it and the mends of seven defects found after it
(the link FIFOs' asynchronous ready at a loss and the same cause elsewhere, the link-up rise, the supervisor's start,
the receive clock monitor after a watchdog loss, simulation checks on unused pipeline slots, the packet counters'
start and the host link's receive margin). The figures of this section come from `make -j6 release` in a fresh clone
of commit 36e55ce with an empty `build/` and HOME (`runs/2026-12-22-release-36e55ce.md`), in which all 22 parts
passed, unless another run record is named beside them. Later commits change only the top-level testbench,
documents, and the generated hand-off tables and budgets, which that run wrote; the testbench's new checks ran on
their own against the RTL of commit 36e55ce, as the record says. Release 1.2 (memory protection) is specified ahead
of its RTL and not built (see Open). The earlier release runs are `runs/2026-12-22-release-2aacbdc.md`,
`runs/2026-12-21-release-d07eaa2.md` and `runs/2026-12-21-release-1.1.md`.

Met:

- The bit-exact model and the independent decoder agree on every generated object with repeat-table mode off and on,
  and the zstd command line reads every frame (`make -j4 test`, `make slow`).
- Repeat-table mode is built in all three lanes, on after reset (register COMPRESSION). Frames of every lane equal the
  model's in both modes in the table builder, lane, rate and top-level testbenches, including the bit changed while one
  object is in the back end and the next in the match finder, both ways, and an aborted object followed by a new one.
  It saves 0.65% to 1.89% of the frame on the 1 MB text, logs, database and hard objects and changes no 4 KB frame
  (`doc/ratios.rst`). It adds 472 LUT sites (8.3%, against a tenth of the baseline and 472 of 520 LUTs) and 129
  flip-flops (3.6%) to the table builder and encoder, and no block RAM or multiplier (the release run's
  `backend-size` part; 464 LUT sites on the mode's own commit, `runs/2026-12-21-backend-size-baseline.md`, before the
  table builder's cost product was made one wide, which yosys maps 8 LUT sites larger).
- The pin file is frozen and every port has its pin and I/O standard, checked against the frozen table in CI. A
  small design on the real pins routes the oscillator through the upper right PLL to bank 3's edge clock and the
  forwarded clock to bank 6's (`runs/2026-12-20-pin-reach.md`, `make reach`).
- Every clock is met on all four seeds, with no allow-fail option and no hold violation reported, on the frozen pins
  with the committed floorplan:

  | Clock (MHz) | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
  |---|---|---|---|---|---|
  | core | 75 | 77.35 | 84.32 | 86.04 | 89.41 |
  | rx | 125 | 146.33 | 151.84 | 153.59 | 164.20 |
  | tx | 125 | 147.65 | 159.57 | 154.25 | 161.71 |
  | ctrl | 50 | 140.73 | 134.99 | 138.52 | 135.34 |
  | osc | 100 | 128.77 | 127.26 | 131.67 | 119.37 |

  The core clock keeps 77.35 MHz or better on every seed, against 79.65 MHz in the run of commit 2aacbdc, 86.66 MHz
  before the reset mends and 76.94 MHz in release 1.1; its worst path on seed 1 runs from lane 0's abort flop through
  the merger's lane-started decode into the dispatcher's frame-started enables with 11.0 ns of wire. The oscillator
  clock keeps 1.62 ns at worst. The design takes 61,708 TRELLIS_COMB (73.8%), 33,792 flip-flops, 154 DP16KD and 36
  MULT18X18D. Runs 15 and 16 are the first reset mends' own runs (`runs/2026-12-21-full-pnr-15.md`, `-16.md`). Runs 12 to 14 record the core clock's causes and fixes (`runs/2026-12-21-full-pnr-12.md` to `-14.md`): the dispatcher's header decode picks by lane last,
  the lanes' abort leaves the dispatcher from a flop of its own, the match finder's late literal flag drives one
  flop, the ring's per-object state is off the reset, the supervisor's rx start takes its hold from a flop, and the
  receive slice and each lane's reset copy are placed by the logic they feed.
- Units alone at 100 MHz out of context, every seed passing (seeds 1 to 3): match finder 118.84 to 121.46, encoder
  138.97 to 139.53, table builder 122.61 to 128.37, XXH64 114.19 to 131.46, core-side logic 110.90 to 114.31, one
  lane 108.31 to 109.12 MHz.
- The host link alone on the frozen pins with its clocks a third above their targets: rx 176.21, 183.62 and 180.57,
  tx 198.41, 195.66 and 197.39 MHz against 170 on seeds 1 to 3 (`make link-timing`), now that the asynchronous
  FIFO's write ready is a flop.
- Hold: a design built to violate hold makes nextpnr report it and the flow fail, and a clock made in logic, whose
  hold nextpnr gets wrong, fails the flow too (`runs/2026-12-20-hold-demo.md`, `make hold-demo`).
- Clock crossings: every crossing of the routed design is listed with its synchronizer and bounded in the routed
  delays, 81 groups with none unexpected or over its bound, and one that no synchronizer expects, or an expected
  synchronizer missing from the netlist, fails the script
  (`doc/generated/crossings.rst`).
- Reset paths: no flop of the packed or routed netlist takes a signal from a reset that asserts asynchronously and
  does not clear it (`scripts/reset_paths.py`, in `make test` and the hand-off; 10,002 flops judged, 23,790 without a
  reset not judged). On commit 29bdd7b it flags 12 groups, the transmit FIFO's core side among them. Every
  asynchronous FIFO, pulse and snapshot crossing takes its joint reset on each side through its synchronizer and two
  more flops as a synchronous reset, so its outputs change only at its own clock edges (`tb/common` checks this).
- Random start values: the lane's first object after power-up and after a core reset on 64 seeds (`make -C tb/lane
  full`, 768 runs), and at the top level the first STATUS after power-up with and without a link reset pulse (32
  seeds each) and the first objects after power-up and after a core reset (16 seeds each), every frame equal to the
  model's (`make top-full`). RX_PACKETS and TX_PACKETS after power-up equal the packets at the pins exactly, with the
  host running from configuration and starting 30 to 60 us later (`power_up_start` and `power_up_late_host`, 32 seeds
  each, in `make top-full` on commit a82d4cc; 35 of the 64 runs fail on the RTL of commit 7c19f0f, as
  `tb/top/README.md` records). The four-state run gives no flip-flop a start value other than its declared one.
- `sb_link_up` rises after the STATUS's CRC word has left the pins, checked at every training of every top-level
  scenario, and a forwarded clock that stops while the receiver is trained sets `rx_clock_lost` and counts a cause-1
  loss even when the receive watchdog runs out first (`watchdog_clock_stop`), while three stops of 1.904 us set no
  fault (`clock_stops_no_fault`).
- External timing budgets are generated from the committed seed's routed pads (`doc/generated/budget_*.rst`,
  included in the interface document), with assumed figures marked. `sb_rx_trained` and `sb_link_up` fall 95.12 ns
  after `sb_link_reset_n` at the pins against the Sideband section's 100 ns, now that the link reset's first flop and
  the two output flops sit in their I/O cells.
- Rate: with three real lanes at once and the mode on, every object of every set ran at 1.000 input bytes per core
  cycle against 0.889, except the recoded hard block with the lanes in step at 0.998. The worst block of the mode
  (recoded, a 512-cell table, its repeat rejected) took 2,955 back-end cycles against its 4,098-cycle fill in step
  and staggered (`make rate-full`; the release run gave the same figures as `runs/2026-12-21-rate-repeat.md`, made on
  commit 2cb679f). Through the pins every lane took 262,151 bytes of
  hard and random data at 1.0000 per object and 0.9992 from first to last byte (`make rate-pins`).
- The top-level testbench on the pins: every run of the full set passes (180 of 180 with the exact packet counts,
  `make top-full` on commit a82d4cc, the seeded runs and the two bad inputs of the new check included; 146 of 146 in
  the release run before them), with frames from all three lanes equal to the model's in the mode of each object,
  the slip of any size reported as loss of word alignment, every frame in flight at a loss ended with abort, each reset alone, the
  register rules and retraining under 100 us (`make top-full`). Against its own card model every run passes and each
  of its 18 planted card faults is caught (194 passed with the new checks, run on their own as the release record
  says; the card model's earlier record is `runs/2026-12-21-card-model.md`).
- The Murphi message model of the host link passes with a lane abort at any point and catches its sixteen planted
  protocol bugs (`make model`, `runs/2026-12-21-murphi-lane-abort.md`).
- The receive path's latency of 8 rx cycles, 9 for a pair delayed by a word, is checked by `make -C tb/link` on
  every packet that finds the receive FIFO's write port idle, and the repeat decision pass against the spread is
  measured by `make -C tb/table_builder measure` (the specification's rate budget).
- Power-up without a board reset: every output is defined in the four-state run with `sb_board_reset_n` held high
  from the start, and the link trains (`make -C tb/top`, `tb/registers`).
- The netlist smoke test: the smoke scenario on yosys's netlist of the whole design gives the RTL's frames in three
  collision modes, and the match finder's same-address cases pass on the RTL and the synthesized units (`make
  netlist`, `make same-address`).
- Line coverage of the RTL from the Verilator testbenches: 99.7% of the lines (4,227 of 4,241), with the fourteen
  lines not covered listed with their reasons (`doc/coverage.rst`, the release run's `coverage-full` part).
- The golden image places and routes on the frozen pins, and the flash image with the product and golden images
  passes its layout check (`runs/2026-12-20-golden-pnr.md`, `doc/flash.rst`, `make flash`).
- `make -j6 release` installs what is missing, runs every part whatever the others give and ends with a table of
  parts and results. It also runs the table builder's and encoder's size against the release 1.0 baseline, the
  ratio table against the committed one, the card model, and the register and host link testbenches' planted faults.
- CI (`bash .ci/run` in a fresh clone with an empty HOME) passed on commit 06f528b in 13 min 16 s and on commit
  a82d4cc in 14 min 21 s, on the machine of the release run and beside other runs.
- The RTL changed since release 1.0 was read a second time against the specification and the interface document,
  apart from the work that wrote it, and no fault could be shown (`doc/design_review.rst`, "Second reading"). It read
  in full the repeat decision and held records, the table builder, description, state-table and back-end sequencer
  changes, the ring control, the supervisor, and the receiver's deframer; it read the emission, lane, registers and
  ring package changes as diffs only, and only skimmed the receiver's training, which had not changed. The core-clock
  and receive changes of this status were not read that way.

Open:

- Release 1.2, memory protection. The specification and the interface document give its design (every block RAM with
  its parity groups, the checks and their delays, the lane abort, the loss outside the lanes, STATUS bit 4, END
  reason 8, MEMORY_ERRORS and INJECT), marked as not yet built; the release 1.1 baseline of every unit it changes is
  recorded (`runs/2026-12-21-protection-baseline.md`); the Murphi model has the lane abort; and the review findings
  MP-1 to MP-5 have their rows with the tests they wait for. The RTL, its verification and its closure are not in this
  tree.
- The device's soft error detection block cannot be configured by nextpnr 0.11.1, which stops on an assertion when
  it writes a SEDGA's configuration (`make sed-check` fails, `runs/2026-12-21-sed-check.md`), so release 1.2 is
  specified without it and the configuration memory is not covered.
- `make -C tb/registers sideband-edges` fails (6 of 115 checks) on a one-cycle rise of `sb_link_up` as a loss is
  declared (see the known issues).
- CI time against the twenty minutes it aims at: 13 min 16 s and 14 min 21 s on commits 06f528b and a82d4cc on the
  machine of the release run (the top-level testbench 857 s of the second), but 24 min 52 s and 29 min 16 s on commits 9fce062 and 4df5906 on an
  earlier machine, where the top-level testbench's Verilator build, made with `--x-initial unique --x-assign unique`
  for the random-start runs, took 1,241 s against 639 s without them. Which of the two flags costs the build time
  was not measured, and the time on the machine that runs CI is not known here.

## Known issues

Targets and parts:

- Logic against the plan's 52,500 LUTs: 61,708 TRELLIS_COMB (73.8% of the device) in the release run of 36e55ce,
  about 18% over, 61,653 in the release run of 2aacbdc, 61,283 in the release run of d07eaa2, 61,087 in release 1.1, 59,874 in release 1.0 and 64,840 in run 5 before the lane's back end was
  reduced. A lane alone packs to about 17,350 TRELLIS_COMB against 15,100 (`runs/2026-12-20-logic-use.md`, before the mode). The table builder uses 3
  multipliers that the plan did not give it, and XXH64 6 of its 8; the total is 36, as planned. The block RAMs came
  to 154, the plan's total.
- The core clock keeps the least margin of the five: 77.35 MHz on seed 1 (0.41 ns), on lane 0's abort flop through
  the merger's lane-started decode into the dispatcher's frame-started enables with 11.0 ns of wire, a path that the
  placement, not the logic, put first. The run of commit 2aacbdc gave 79.65 MHz on seed 1 and run 16 88.84 MHz or
  better on every seed, with the same floorplan. The oscillator clock keeps 1.62 ns at worst (119.37 MHz on seed 4),
  on the loss decode into the loss flop.
- Repeat-table mode's decision runs beside the spread and forms the cost difference on one shared multiplier, so
  every code is still spread into the scratch RAM; only its state-table writes are skipped. The decision pass outlasts
  the spread only in blocks of fewer than 256 sequences. In `make -C tb/table_builder measure` on commit 38a66c8 it
  added 11 to 150 cycles to a 2-sequence block's tables and 77 to a 255-sequence block's, and nothing at 1,024
  sequences, where the pass of 215 to 265 cycles ends inside the 256-cycle spread. Such a block is the last of its
  object or fills in 8,192 cycles.
- With all three lanes in step on the recoded hard block, the recoded block waits behind the three raw blocks'
  emission and ends its encode up to 4,185 cycles after its close, past the 4,096-cycle fill; lanes 0 and 2 stall
  51 and 42 cycles and keep 0.998 bytes per cycle. The specification's rate budget derives this wait.

Specification and interface:

- A slip inside a packet with another packet straight behind it, or a slip in a header word, can still be reported
  as cause 3 or 4, because the slipped idle words that reveal it never arrive. The interface document says so.
- A genuine CRC error is reported as loss of word alignment (cause 5), not cause 3, when the second word of the
  packet straight behind it has 3, 6, 9 or C in every nibble (0x33333333, for example), and a failing header the
  same way when the word after it is such a word. The interface's rule gives the same result, because it cannot tell
  such a word from a slipped idle word, and the interface document says so.
- A link error, a watchdog loss and a board-reset loss are declared one oscillator cycle later than before, and every
  loss other than the link reset pin shows on `sb_rx_trained` and `sb_link_up` one cycle after it is declared, because
  the supervisor's loss decode and the sideband flops now start from flops, as the interface document states.
- If the end of a STATUS reaches the supervisor in the oscillator cycle in which a loss other than `sb_link_reset_n`
  is declared, `sb_link_up` rises at the edge at which the epoch advances and falls 10 ns later, and the next STATUS
  carries the earlier cause. Release 1.0 did not raise it in that cycle. The output flops in the I/O cells see the
  loss a cycle late, so that the oscillator clock closes. `make -C tb/registers sideband-edges` shows it for a link
  error, a watchdog loss and an rx soft reset and fails for that reason (6 of 115 checks). It is not part of CI or of
  `make release`, and the interface document states the behaviour.
- `tx_clk_p` keeps toggling through an rx reset alone, while every other loss stops it for 0.22 to 0.3 us. This is
  what the interface document specifies.
- If a STATUS leaves in the cycle a new loss keeps `sb_link_up` from rising, the next STATUS repeats the earlier
  cause. The rule that picks the first loss is armed by the flop behind `sb_link_up`.
- Power-up relies on the device loading every flip-flop's REGSET value at configuration with no GSR cell in the
  design. This is not checked on hardware.
- Every host-bridge behaviour is assumed and marked so in the interface document. The DELAYF step of 25 ps and the
  gearbox bit order come from public ECP5 designs, not from the data sheet. The 128 Mbit flash is an assumed size.
- nextpnr reads the pin file's BANK VCCIO lines without acting on them, so only `scripts/check_constraints.py`
  enforces the bank voltages.
- For up to three of its own cycles after the other side's reset rises, a side of an asynchronous FIFO still takes
  or offers words, because it learns of the reset through its synchronizer. Words written then are dropped with the
  rest of the FIFO, which at a loss the interface's purge rule already covers. The requirement that no port accepts a
  transfer while the logic behind it is in reset is kept for the port's own side.
- The FIFO, pulse and snapshot crossings need each reset to last at least four cycles of the slower clock. Every
  reset in the slice lasts far longer (a loss holds the link for 16 oscillator cycles), but no check of the flow
  enforces it; `tb/common` refuses shorter resets in simulation only.
- The asynchronous FIFO's write ready comes from a flop, so it rises one write cycle after both sides run and one
  cycle after the synchronized read pointer shows a free place. The FIFO still fills to its depth.
- The snapshot crossing's ready stays high while its pending flag is held in reset and for two target cycles after
  the target reset falls, and a request then is ignored. The register block never requests in that time.
- The receive start sequence waits for 32 toggles of the divided receive clock with no gap, so a loss that comes
  while the card's own start sequence has stopped that clock delays the next start by about 1 us.

Verification:

- The top-level testbench's card model is coarse in time: its register port acts at the SCK edge itself, about
  100 ns before the RTL's, and it leaves out the receive FIFO filling and two losses in the same oscillator cycle.
  Three scenarios without objects pass under the frame faults and `seq_skip`, and `end_twice` passes
  `loss_credit_queued`, which was not looked into (`runs/2026-12-21-card-model.md`).
- `scripts/reset_paths.py` does not judge flops without a reset, which the RTL's rule makes data qualified by flops
  with one. So it does not see a torn enable into such data (the snapshot register, the skid buffers' data, the held
  transmit words) or the supervisor's epoch and cause, which have no reset and read the loss decode that a board
  reset clears asynchronously. It decides implication between resets from their roots only, not through the logic
  that drives the roots, it stops at block RAMs, and flops whose synchronous reset synthesis folded into their logic
  are judged by the reset nets found there. It has no waivers.
- No check of the flow looks for a flop that takes a start value at the first edge of its domain. The search for the
  packet counters' cause elsewhere was a listing of the elaborated RTL read by hand and not kept, and the random-start
  runs judge only what their scenarios read: the first STATUS, LINK_STATUS, FAULT, the loss and packet counters and
  the first frames. A probe that also read IRQ_STATUS, the lane counters and PROTOCOL_ERRORS after power-up found
  them right on 32 runs and is not in the tree.
- The CDC testbench's plant of a write ready that ignores the read side's running flag is caught only with the clock
  pairs of seed 2, because the registered ready comes a cycle after the write side's own flag and seed 1's pairs
  release the read side within that cycle.
- The random-start runs are two-state (Verilator draws 0 or 1 per bit), and a seed's start values move with any
  change to the RTL's variables, so the sets are kept large rather than tied to particular seeds. The lane's range
  checks wait a fixed 32 cycles from the start of the simulation rather than for the reset.
- `watchdog_clock_stop` stops the clock 2.15 us after the host's last packet at the earliest, not 2.1 us, because at
  2.1 us the watchdog and the clock monitor run out within a cycle of each other and the STATUS cause would depend on
  the cycle. The 100 ns by which `sb_link_up` may trail the STATUS's CRC word is the testbench's own allowance for
  the crossing into the oscillator domain.
- The host link testbench's core stand-in never completes a packet in the cycles after a tx link reset rises, in
  which the transmit FIFO may still take it and then drop it.
- nextpnr times hold only within each clock. Paths between clocks are not timed for setup or hold; they are the
  crossings that `scripts/crossings.py` lists and bounds, and its bounds for levels, toggles and resets assume that
  each settles within one capture period. Its cell delays are the slowest and fastest of each cell kind in the
  speed-7 database, not nextpnr's arc values, and the crossings inside the block RAM FIFOs have no routed bound.
  Its list of expected synchronizers is kept by hand and covers the product image only, and one missing from the
  netlist fails the script. Synthesis merges `watch.rx_monitor_reset_sync` into `link.rx_count_reset_sync`, which
  has the same clock and reset input, and the script accepts this only because the merged net keeps the first one's
  hierarchical name.
- The four-state Icarus runs use a netlist elaborated by yosys (`read_slang --keep-hierarchy`, marked experimental),
  because Icarus 13 cannot read the RTL as written. The top-level testbench builds the design with `-Wno-fatal`;
  the RTL is linted separately with all warnings on.
- The netlist smoke test uses block RAM and multiplier models written here, with three outcomes for a cross-port
  collision, since what a DP16KD returns then is not documented. Simulation checks now show that no read of the
  state tables, staging buffer or histogram copies that meets a write of its entry is used; they read the consumers'
  flags by hierarchical name, and the staging buffer's check assumes that reads count from the encoder's done to its
  next start. The two block RAM cell models share one array source. No four-state run is made on the netlist.
- The planted-fault operators now plant an assigned value of '0 or '1 and remove a negation. The back-end fault "flag
  set after a recoded block" can now be drawn but has not been. Hand-made copies with `synced` set after a recoded
  block fail the lane's CI set on `recode_then_repeat` and `recode_keeps_history`. The constant operators apply to
  most assignment lines, so later draws will lean towards them.
- The top-level `repeat_switch` scenario reads the lane's sampled mode through a hierarchical probe, which depends on
  RTL signal names, and saw each direction of the switch once. The rate harness's worst block of the mode gives the
  same frame in both modes, because no block sent compressed in it repeats.
- The model's estimate check compares each decision with its flip per block; a flip's effect on later blocks is not
  counted. The estimate picked the larger block in 8 of 1,244 decisions, 24 bytes in all (`doc/ratios.rst`).
- The Murphi model checks liveness only at two tags with one fault and at three tags with none; the two largest runs
  check safety and deadlock only, because liveness there takes more than five minutes. A lane abort is checked with
  three tags, and beside a fault, on one lane only, since on two lanes those runs take 237 s and 289 s for safety
  alone against the 300 s limit. The model keeps one draining frame per lane and sends no partial frame DATA ahead of
  a lane's END abort.
- The model's XXH64 and the decoder's XXH64 agree with each other and with the low 32 bits that zstd writes, but
  the xxHash document gives no test values, so the high 32 bits have no outside reference.
- The specification tests in `tests/cases/reference.py` and the model were both written from the same
  specification, the repeat rule included. Frame validity rests on the decoder and the zstd command line, and zstd
  accepts a single-symbol FSE table that the format forbids. The decoder's Repeat_Mode tests use codes without extra
  bits and new offsets only.
- The heads' generations cannot be seen at the outputs; simulation-only checks in the match finder cover them. The
  encoder's overflow path is reached only by a testbench build with a 512-byte staging buffer.
- The flash check does not check the USERCODE command's CRC, and ecpmulti 1.4 crashes on the two-image case, so
  `scripts/flash_image.py` writes the jump table itself (byte for byte as ecpmulti's three-image output). Neither
  image was loaded on a device.
- Planted faults F2, F3, F4, F8, F10 and F23 are listed as equivalent with their reasons in
  `tests/planted/faults.csv`. F13 left the table when its line left the receiver, and F16 was drawn in its place. F17
  and F18 were drawn in the repeat decision, F19 to F25 in the back-end sequencer with the new operators. F19
  survived the lane's CI set until the object `recode_keeps_history` was added. F20 and F21 assign a constant to an
  enum-typed state, which Verilator refuses, so they do not build and are listed so and not run; the operators now
  skip enum-typed targets.
