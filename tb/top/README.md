# Top-level testbench

The testbench drives `slice_top` from its pins the way the host bridge and the board controller would, as
`doc/interface.rst` describes them. A host bridge model trains both links bit by bit, sends objects and takes frames
back, a board controller model works the SPI port and the resets, and every frame is compared byte for byte with the
model's frame of its object, in the repeat-table mode the object was started in, and decoded with `sw/zdec`. It runs
in Verilator with the ECP5 models in `sim/ecp5`, and a short four-state run in Icarus checks the outputs after
reset.

```
make -C tb/top          # lint, the CI set and the four-state run, about 5 minutes after the build
make -C tb/top full     # every scenario on 3 cores
make -C tb/top model    # every scenario against the card model, and planted card faults, about 7 minutes
```

The Verilator build takes 11 to 22 minutes on 3 cores of a loaded machine and is redone only when a source, an
include or the command changes. In `make full` the clock stop scenarios and the 96 runs with random start values
of the other scenarios take about 5 minutes on their own, and the 32 runs of power_up_late_host about 25 s more.

`run.py` writes the test objects and the model's frames with repeat-table mode on and off (`prepare.py`), builds
once into `build/top/dut`, runs the scenarios three at a time and checks each one's frames again in Python
(`check_frames.py` for the frames coded with the mode on, and `run.py` itself for those coded with it off). It
prints one PASS or FAIL line per scenario and a final `N passed, M failed` line, and exits 1 on any failure. A
scenario passes only with its PASS line from the simulator, exit status 0, no FAIL line and frames that check.
`run.py full --only NAME` runs chosen scenarios alone, and a run with random start values is chosen by its own name
(`power_up_start_seed3`). Each run's log is `build/top/dut/NAME/run.log`. `TOP_OUT` moves `build/top` elsewhere.

## Host bridge model

The model follows the link sections and the host bridge assumptions of the interface document.

| Part | Behaviour |
|---|---|
| Transmitter | One bit per pair every 2 ns, with an edge of the forwarded clock on every bit boundary. The bit rate swings between -200 and +200 ppm in a 300 us triangle, against an oscillator 40 ppm fast. Every data edge comes 500 ps after the clock edge, plus a static skew per pair of up to 235 ps and a jitter per edge of up to 175 ps, so the card's eye scan meets a closed part of the bit. |
| Receiver | Samples every pair 1 ns after each edge of `tx_clk_p` and takes the word boundary where all eight pairs show their 64-bit TRAIN sequence, twice 64 bits apart. |
| Training | TRAIN back to back until `sb_rx_trained` is seen, then the TXCREDIT full grant of 8 as the first numbered packet once its own receiver is aligned. |
| Packets from the card | CRC and sequence number of every packet, lane, length and type, at most 256 idle words between packets, and the 4 us receive watchdog. After training only END aborts (reason 1) may come before the STATUS, and the three RXCREDIT full grants of 10 must follow it for lanes 0, 1 and 2. |
| Credits | DATA only within the receive credits of its lane, and DATA from the card only within the transmit credits the host has given. Returns are made after a random delay, 100 to 400 ns normally and up to 2 us in the stall scenario. |
| Lane slots | An OPEN only while the lane has fewer than two objects whose last DATA credit has not come back, all of one object's bytes before the next, and the epoch of the last STATUS. |
| Frames | DATA is gathered by tag, a good END must give the frame's length with zero padding, an abort END a reason and length 0. A STATUS ends every frame opened before it that has no END. |
| Loss | On any error from the card the host stops taking packets, zeroes its credits and slot records, and pulses `sb_link_reset_n` low for 1.2 us, 300 ns after the error. A fall of `sb_rx_trained` is a loss too. Some scenarios retrain without the pulse on that fall, so that the STATUS shows the card's own cause. |
| Dropouts | The forwarded clock stops for whole words, with an idle word before the stop and an idle last word, because the card samples through DELAYF up to two bits behind the clock. Packets start inside a dropout only if they end in it, so the card loses whole packets. |
| Clock stops | A plan of word counts, stopped and running in turn, gates the forwarded clock from the next word start on, with no idle word added and no packet rule. The clock stop scenarios use it with the host sending idle words only. |
| Sideband | The host reads `sb_rx_trained` from 1 ns after the first oscillator edge, because before it the pins hold their start values. |

The board controller runs SCK at 10 MHz in mode 0 with the minimum times of the SPI timing table. It checks that
MISO is 0 outside read data, and holds `sb_board_reset_n` low for 1 us at the start.

## Scenarios

| Scenario | Stimulus and expected outcome | CI |
|---|---|---|
| smoke | Reset, training, one 4 KB object on each lane, ID register | yes |
| stalls | 4 to 8 KB objects of six kinds on all lanes, credit returns and buffer frees delayed up to 2 us, 30% gaps between DATA packets | 9 objects |
| errors | Lengths 4,095 and 1,048,577 (reason 3), an OPEN to a lane with both slots held (reason 2), DATA past the announced length (reason 4), good objects on each lane after them | yes |
| errors_more | Fewer bytes (5), DATA of 17 and of 0 words (6), a disabled lane (7), an OPEN with a wrong epoch (no END), an OPEN for a tag in the frame table (loss, cause 13), a second full grant (loss, cause 14) | |
| loss | CRC error on the link to the card during input, retrain time, new epoch, every frame in flight ends with abort, the objects sent again | one loss |
| reset_rx, reset_tx, reset_core | A SOFT_RESET bit in mid-traffic. The loss comes within 200 ns of the 40th SCK edge, the link stays down while the bit is 1, the STATUS gives cause 8, 9 or 10, the frames in the table get END aborts (none after a core reset), and the data pairs stay low during the tx reset | yes |
| reset_ctrl | SOFT_RESET bit 3 in mid-traffic and a read 100 ns after CS_N rises. The objects are started with COMPRESSION at 0. The registers are at their reset values (COMPRESSION 1), the link stays up, the frames are good and in mode off, and the counters are kept | yes |
| reset_link | `sb_link_reset_n` for 1 us while trained. The sideband falls within 100 ns, the frames get END aborts, the epoch is new and the one full grant is taken | yes |
| reset_board, pll_lock_loss | A board reset, and the oscillator moved 5% for 2 us, with cause 12 or 11, no END aborts, and FAULT and `sb_irq_n` as documented | |
| dropout | A 1 us stop of the forwarded clock in mid-traffic, with cause 6 or 2 and the frames in flight aborted | |
| registers | ID 95 us after reset with a 50 us PLL lock, SCRATCH, a cut write, read-only and unmapped addresses, COMPRESSION at 1 and only its bit 0 written, LINK_STATUS, IRQ bits, counters against the host's counts, a snapshot with rx held in reset, lane enables in an END and a STATUS, `rx_clock_lost` with `sb_irq_n` timing | |
| host_reset_status, dropouts_no_packet, loss_end_queued, loss_credit_queued, dropped_open, dropped_data, dropped_end, open_crossing_status, loss_at_training_end, third_object | The cases of the interface document's table "Testbench cases from the model" | |
| loss_counters | A CRC error (cause 3), `sb_link_reset_n` (7) and soft rx (8) and tx (9) resets, each counted under its own cause in LOSSES, none clearing a packet counter, and no TRAIN counted | |
| two_losses | A CRC error, then the host's reset pulse while the card retrains: one STATUS with the first cause, the epoch two further on, each loss counted | |
| w1c_recur | IRQ_STATUS bit 1 cleared by a write whose 40th SCK edge comes at set offsets from the fall of `sb_link_up`: cleared when the fall is well before the write, still set when it comes from the cycle the write acts on | |
| snapshot_twice | A second SNAPSHOT request while the first waits on rx held in reset is ignored, and a request after done starts a new one | |
| spi_in_reset | Frames whose CS_N falls while the ctrl domain is in reset (after a board reset, and through a loss of PLL lock) are ignored, and the next frame is taken | |
| power_up | `sb_board_reset_n` high from the start: no frame is taken before PLL lock, the link trains with epoch 0 and cause 0, and COMPRESSION reads 1 | |
| slip | The host's stream slips by one, two and three bits against its clock: each slip is a loss of word alignment (cause 5) within 0.2 us | |
| overrun | DATA to lane 0 past its credits, faster than the lane drains: counted in PROTOCOL_ERRORS, loss with cause 15 | |
| train_after_numbered, data_before_grant | A TRAIN among numbered packets is a framing error; DATA ahead of the card's grant is dropped with no FIFO entry and no credit | |
| repeat_modes | The same three objects of two blocks or more (`repeat_all`, `text_16385`, `hard_16385`) with COMPRESSION at 1 after the board reset, at 0 after a write, and at 1 again after a ctrl reset, each frame equal to the model's in that mode | |
| repeat_switch | Three `repeat_all` objects on lane 0, with COMPRESSION written to 0 while the first is in the lane and to 1 while the second is. Frames in modes on, off and on, the bit sampled as 1, 0, 1 at the object starts, and a later block of the first and of the second object coded while the next one was already started in the other mode | yes |
| repeat_abort | Objects aborted after their first block, each followed by the same object on its lane, whose first block must not repeat a table of the aborted frame: DATA for the queued object with the second block in the match finder (reason 5, `repeat_all` on lane 0, `hard_16385` on lane 2), and DATA past the length in the packet of the last byte of `text_16385`, with its second 8 KB block already closed (reason 4, lane 1) | |
| lock_loss_in_start, slip_in_training | PLL lock lost during the transmit clock start of an earlier loss (first cause kept, epoch two further on); a TRAIN pattern that slips every 200 ns for 8 us (training restarts, link up within 100 us of the last slip) | |
| watchdog_clock_stop | Link up and idle. The host's last packet (an IDLE) ends at T, only idle words follow, and the forwarded clock stops at T + 2.15, 2.2, 2.3, 2.4 and 2.5 us for 3 us. The watchdog runs out first (about T + 4.11 us), so the STATUS gives cause 2. The stop began while the receiver was trained, so FAULT reads 0x2, IRQ_STATUS bit 0 is set, `sb_irq_n` is low within 2.5 us of the stop with IRQ_ENABLE at its reset value, a loss is counted under cause 1 as well as cause 2, and the epoch advances by two | 2.15 and 2.5 us |
| clock_stops_no_fault | Three stops of 1.904 us with 96 ns of clock between them, the first 0.3, 0.45 and 1.1 us after the host's last packet, so that the watchdog runs out in the second stop (0.1 us before its end in the first case). Cause 2, FAULT and IRQ_STATUS bit 0 clear, `sb_irq_n` never asserted, and no loss under cause 1 | 0.3 us |
| power_up_start, power_up_link_reset | With random start values (below), `sb_board_reset_n` high throughout. The first STATUS carries epoch 0 and cause 0 and LINK_STATUS reads epoch 0, or after one 1 us pulse of `sb_link_reset_n` 50 us into the first training, epoch 1 and cause 0 with the loss counted under cause 7. Without the pulse, RX_PACKETS and TX_PACKETS 20 to 30 us after `sb_link_up` equal the packets at the pins | 8 seeds each |
| power_up_late_host | With random start values, `sb_board_reset_n` high throughout, and the host's transmitter and forwarded clock started 30 to 60 us after power-up (drawn from the seed), so the rx domain first runs long after the others. Otherwise the same checks as power_up_start without the pulse | 8 seeds |
| first_objects, core_reset_objects | With random start values, one object on each lane, `random_4k`, `text_4k`, `random_8k`, `text_8193` or `text_16385` chosen by the seed, as the first after power-up (opened within 200 us of it), and as the first after a core reset with no traffic before it and 50 us idle after the link is back | 8 seeds each, 4 KB objects |

Scenarios with a loss send the objects in flight again and expect them good. The case "Each reset alone" of that
table is covered by the reset scenarios.

The watchdog runs out about 4.11 us after the end of the host's last packet at the pins, and the clock monitor
2.02 us after the last clock edge, so a stop at T + 2.1 us brings the two within a few oscillator cycles of each
other and the STATUS cause would depend on the cycle. The lowest stop is therefore at T + 2.15 us.

The pins do not show when a lane starts an object or which block its back end codes, so repeat_switch watches
lane 0 through its hierarchy. At every object start it records the bit the lane samples, and at the end of every
table build it counts a block that is not the first of its frame, whose object differs from the one in the match
finder and whose mode differs from that object's. The scenario fails unless both directions were counted at least
once. Against the card model the same figures come from the model's own object starts and its objects still
being coded. The probe is compiled only with the define `LANE_PROBE`, which `run.py` gives its RTL build, because
`tb/netlist` builds the same testbench around a netlist that has no such hierarchy. A build without it fails
repeat_switch.

## Checks

Besides the outcomes above, every scenario checks that each object opened ends exactly once, that a frame in flight
at a loss never ends good, that a frame whose input was under way for 2 us before a loss of the kind that keeps the
frame table gets an END abort, that no loss happens outside the steps that provoke one, that every retrain takes
under 100 us to `sb_link_up`, and that every STATUS carries an epoch not seen before. The retrain time is counted from
the release of `sb_link_reset_n` or of the reset bit, from the oscillator's return after a loss of lock, or else
from the host's return to TRAIN. Each good frame is written to `build/top/dut/NAME/` and checked by
`check_frames.py` against `zmodel.compress` and through `zdec`.

Every rise of `sb_link_up` is checked against the STATUS of its training at the transmit pins. A receiver of its own
in `host_bridge.svh` reads the pairs, because the host model resets its receiver at a loss and may drop a STATUS on
purpose. It trains again on the card's TRAIN after every fall of `sb_rx_trained` and after every stop of `tx_clk_p`,
which can cut a word, finds packets by their lengths and takes a STATUS as sent when its CRC word checks. The rise
may lead that receiver's CRC word by the output pipeline only, which is 23 ns from the framer's word register:

| Stage | Time after the framer's word register takes the CRC word |
|---|---|
| ODDRX2F takes the word at the next `clk_tx` edge | 8 ns |
| ODDRX2F starts it on the pair at the edge after | 16 ns |
| The last of its four bits starts | 22 ns |
| The watch receiver samples that bit, 1 ns after its clock edge | 23 ns |

A rise more than 24 ns (the pipeline and 1 ns) ahead of the CRC word, which is a rise before the CRC word has left
the framer, fails, and so does a rise with no STATUS since `sb_rx_trained` last fell or one more than 100 ns after
the CRC word. The 100 ns allows the flag's crossing into the oscillator domain (a flop on `clk_tx`, the two-flop
synchronizer and the pin's flop). Each run ends with a note of the range of lags seen. Rises before the first
oscillator edge are start values and are not checked.

Link counters are mostly checked against windows, because a packet may cross the link while the copy is taken.
RX_PACKETS must lie between the numbered packets sent before the SNAPSHOT write and those sent 400 ns after it. TRAIN
is never counted in either direction. The card counts a packet to the host as its header leaves, and the host when
its CRC word arrives, so TX_PACKETS is checked to be at least the packets the host had taken before the write and at
most 8 more than it had taken 400 ns after it.

After power-up (power_up_start and power_up_late_host) both counters must equal the packets at the pins exactly.
The host counts the numbered packets it puts on the pairs, and the watch receiver counts the headers of the card's
numbered packets, whose sequence numbers must run from 0 without a gap. Every domain copies its counters within 16
ctrl cycles of the SNAPSHOT write, so we place the write's 40th SCK edge where no packet crosses either way within
0.5 us of it. The card's keepalives are its own choice, so the edge goes midway between two of them, spaced as the
last two seen at the pins, and the host sends its own keepalive 0.7 us before the edge instead of after 256 idle
words. Once the edge is 0.5 us past, the packets at the pins around it are checked. If one came too close, the
snapshot is taken again later, and the scenario fails if no quiet edge falls 20 to 30 us after `sb_link_up`.
RX_PACKETS must then equal the numbered packets the host sent before the edge, and TX_PACKETS those the card sent.

## Random start values

The RTL build uses `--x-initial unique` and `--x-assign unique`. A run without further options starts every variable
that has no declared value at zero, as before. A run with `+verilator+rand+reset+2 +verilator+seed+N` starts each one
at a random value drawn from N, which stands for the flip-flops whose asynchronous reset has not acted yet at the
first edge of their domain, and the same N seeds the testbench (`+seed=N`), which picks the objects. These runs also
pass `+verilator+error+limit+100`, so an `$error` in the RTL does not end the run at once and every check that fires
shows in the log. A `%Error` line fails any run.

| Scenario | `make` (CI) | `make full` |
|---|---|---|
| power_up_start | seeds 1 to 8 | seeds 1 to 32 |
| power_up_link_reset | seeds 1 to 8 | seeds 1 to 32 |
| power_up_late_host | seeds 1 to 8 | seeds 1 to 32 |
| first_objects | seeds 1 to 8, 4 KB objects | seeds 1 to 16, 4 to 16 KB |
| core_reset_objects | seeds 1 to 8, 4 KB objects | seeds 1 to 16, 4 to 16 KB |

A seed gives the same start values to every scenario, so `power_up_start_seed5` and `first_objects_seed5` begin
alike. Against the card model these runs keep only `+seed=N`, because the model's own variables expect to start at
zero. Any change to the RTL's variables moves the values a seed gives, so a seed proves nothing on its own and the
sets are kept large.

## Four-state run

Icarus 13 cannot read the RTL as written (packed array parameters, automatic variables in some blocks, and some
port and statement forms), so `run.py` elaborates `slice_top` with yosys `read_slang --keep-hierarchy`, `proc` and
`write_verilog` and runs that with the ECP5 models and yosys's `simlib.v`. The `--keep-hierarchy` option is marked
experimental in yosys, and without it Icarus needs more than four minutes to compile the flat netlist.
`tb_xcheck.sv` resets the slice for 1 us, sends TRAIN, and checks `sb_rx_trained`, `sb_link_up`, `sb_irq_n` (with
the board's pull-up), `spi_miso`, `tx_clk_p` and `tx_data_p` for unknown values every nanosecond from 0.1 us to
45 us, past PLL lock. At 35 us it reads ID through the SPI port, and then LINK_STATUS, which must read 0 because no
training has ended by then and no loss has come, so the supervisor's epoch and flags must be known. The elaborated
netlist is not the RTL, and its unknown values can spread differently from the RTL's.

The run without the board reset also checks start values. `run.py` adds a block to every module of the netlist that
reads each flip-flop 1 ns into the run, before any clock edge. A flip-flop with a declared value must hold exactly
that value, and one without must be unknown in every bit, because a synchronizer that starts asserted gives no reset
edge. The netlist has 3,560 flip-flops. The ECP5 flop model in `sim/ecp5/TRELLIS_FF.v` declares its power-up value
on `Q`, because a value set in an initial block is an event at time 0, which would give the osc and core domains a
reset edge at time 0 through the last stages of `reset_sync_copies` and start 168 flip-flops at their reset values.
The run gives no flip-flop a start value of its own. The bad input for the check is a copy of the checked netlist in which the framer's `state` is given a start
value the RTL does not declare.

## Card model

`card_model.sv` is a behavioural stand-in for `slice_top`, written from the interface document and the
specification. It shows that the scenarios pass on a card that keeps the documented rules and fail on one that
breaks them. The model returns the model's frame of each object it recognises by its bytes, in the mode that
COMPRESSION held when its lane started the object. Its timing is coarse where the scenarios do not look. The lanes
take a byte per 13.3 ns and return the frame 5 us plus 2 ns per byte after the last byte, and the register port acts
at the SCK edge itself, about 100 ns before the RTL's does. The supervisor follows the RTL's holds and start steps
on the oscillator, because the scenarios check resets, losses and training at the pins.

| Part | Behaviour |
|---|---|
| Supervisor | Steps on the oscillator. PLL lock comes 20 us after the oscillator is steady (`+ehxplll_lock_ns` as for the RTL's PLL model), and the PLL clock domains leave reset 1,024 cycles later, after configuration as after a board reset. The link reset pin is taken after 2 flops and 6 equal samples, and released after 16. Each loss advances the epoch once the first training has begun, the STATUS gives the first loss since `sb_link_up` last rose (a board reset always sets 12), and each loss is counted under its own cause. |
| Receiver | Trains after 44 us of the unbroken TRAIN pattern, and starts again at any word that breaks it. Slipped idle words after a failed header or CRC word are a loss of word alignment. The clock monitor (2 us) and the receive watchdog (4 us) are as documented. The monitor watches the forwarded clock at the pins and sets rx_clock_lost when the receiver was trained at the last edge, even if a loss has reset the receiver since. |
| Transmitter | `tx_clk_p` stops for 27 oscillator cycles (270 ns) at every loss that raises the transmit hold, which is every loss except an rx reset alone, and stays low while the PLL is unlocked. The pairs are low while the transmit side is in reset. TX_PACKETS counts numbered headers as they leave, and purged packets are never counted. |
| Dispatcher | OPEN checks in the documented order with six frames per lane, ten input entries per lane (a DATA packet that finds them held is an overrun, cause 15), and DATA before its lane's full grant dropped with no entry. PROTOCOL_ERRORS counts the documented events. |
| Registers | A frame whose CS_N fell in a ctrl reset is ignored to its end. A snapshot copies each domain out of reset, and sets the stale bit of any other after 20.5 us. Counters are cleared by the resets of their own domains only. |

`make model` runs every scenario against it and then eighteen copies with one rule broken each
(`+card_fault=NAME`), each of which must fail the scenario named for it in `run.py`. Two changes to the scenarios
came with the model. reset_link now checks the sideband against the 100 ns of the interface document instead of
0.2 us. The soft reset scenarios check the loss against the 200 ns of the interface document instead of 220 ns.
The faults `slow_link_reset` (120 ns) and `slow_soft_reset` (211 ns) fail the new bounds and would have passed the
old ones. The run and the scenarios that catch each fault are in `runs/2026-12-21-card-model.md`.

## Checks seen to fail

| Bad input | Caught by | Where |
|---|---|---|
| One byte of an expected frame flipped (`+flip=text_4k`) | the frame compare | `make`, every run |
| One byte of a received frame flipped | `check_frames.py` | `make`, every run |
| The model's frames with repeat-table mode on and off swapped (`+swap_modes` on repeat_switch) | the frame compare | `make`, every run |
| COMPRESSION never written in repeat_switch (`+no_switch`) | the overlap counts of the lane probe | `make full` and `make model` |
| Frames of repeat_switch coded with the mode on, given to the check for frames coded with it off | `run.py` | `make`, every run |
| No board reset, on a netlist with the flip-flops' power-up values removed | unknown `sb_irq_n` in the four-state run | `make`, every run |
| A start value the RTL does not declare, on the framer's `state` | the start-value check of the four-state run | `make`, every run |
| Card faults `early_link_up` (`sb_link_up` with the STATUS header, 31 ns ahead of its CRC word), `clock_lost_when_trained` (rx_clock_lost only while the receiver is still trained) and `clock_stopped_in_start` (the monitor misses the forwarded clock while the receive side is held after a loss, as one behind a stopped ECLKSYNCB would) | the `sb_link_up` check in smoke, watchdog_clock_stop and clock_stops_no_fault | `make model` |
| Card faults: a flipped frame byte, END length one too long, an END sent twice, a full grant of 11, no keepalive, a skipped sequence number, a good END after a loss, no END aborts after a loss, a repeated epoch, retraining in 120 us, COMPRESSION kept through a ctrl reset, the link reset pin taken after 12 samples, a soft reset bit seen 195 ns late | frame compare, length check, exactly-one-end check, grant check, idle-run check, sequence check, loss checks, epoch check, retrain time, register check, sideband bound, soft reset bound | `make model` |
| Card faults `phantom_rx_packet` and `phantom_tx_packet` (RX_PACKETS or TX_PACKETS at 1 after configuration) | the exact packet counts of power_up_late_host and power_up_start | `make model` |
| The host's keepalive sent at the SNAPSHOT edge itself (`+idle_at_snapshot` on power_up_start), so that no edge is quiet | the search for a quiet edge, which must fail and not skip | `make full` and `make model` |
| The card's fifth numbered packet left out of the watch receiver's record (`+watch_skip` on power_up_start) | the sequence check of the watch receiver's record | `make full` and `make model` |
| The card's keepalives dropped (`+card_fault=drop_keepalive` on power_up_start), and the rx domain left out of the snapshot in a card model edited for the run | the keepalive spacing and the SNAPSHOT done check before the exact packet counts | by hand |
| Host model errors while it was brought up: a CRC over a cut TRAIN, a dropout that cut a packet, RX_PACKETS outside a window that missed a keepalive | CRC, sequence and counter checks | by hand |

## Results

From `make -C tb/top full` on a working tree before release 1.1. Since then every loss other than the link reset
pin shows on the sideband one oscillator cycle later (10 ns). In the release 1.1 run's full set the retrains took
36.5 to 75.3 us from the pattern's return to `sb_link_up`, the longest after a loss of lock in the start sequence.

| Measure | Figure | Bound |
|---|---|---|
| Link up after the board reset, PLL lock 20 us | 74.2 us | |
| Retrain after a loss, from the pattern's return to `sb_link_up` | 43.9 to 47 us, 74.9 us after a loss of lock counted from the oscillator's return | 100 us |
| `sb_rx_trained` after `sb_link_reset_n` falls | 80 ns | 100 ns |
| `sb_rx_trained` after the 40th SCK edge of a soft reset | 91 ns | 200 ns |
| `sb_rx_trained` after the last forwarded clock edge | 2,018 ns | 2.1 us |
| Watchdog loss after the last intact packet sent | 4.09 us | 4 us at the card, 4.5 us checked |
| `sb_irq_n` released after the 40th SCK edge of the FAULT write | 150 ns | 160 ns (60 ns port delay and 100 ns) |

## Checks seen to fail

Each check below was seen to fail on the RTL of commit 29bdd7b, which each of them was written to catch, and passes
on the RTL of this tree.

| Check | Runs | Cause |
|---|---|---|
| `sb_link_up` against the STATUS at the pins | every scenario, at every training: the rise came 41 to 71 ns ahead of the CRC word | `link_up` was raised as the STATUS's last word was written into the transmit FIFO, before the framer had sent the packet |
| First STATUS and LINK_STATUS after power-up | power_up_start seeds 4, 10, 16, 25, 26, 30 (epoch 1, cause 12), power_up_link_reset seeds 4, 10, 16, 25, 26, 30 (epoch 2, cause 12) and 5, 17, 21, 27, 31, 32 (cause 7) | `first_release` and `cause_open` in `supervisor.sv`, which have no reset, were updated at the first oscillator edge, before the asynchronous reset of the flops they read had acted |
| rx_clock_lost after a watchdog loss | watchdog_clock_stop at every stop time: FAULT 0, `sb_irq_n` released, no loss under cause 1, epoch advanced by one | `rx_clock_lost_event` in `supervisor.sv` needed `rx_trained_sync`, which the watchdog's loss had already cleared |
| Stale-head checks of the match finder | first_objects and core_reset_objects seeds 2, 3, 12, 13 and 16 ("head of an earlier object carries the current generation" or "taken as a candidate", lane 0 or 1, within 1 us of the OPEN) | the checks in `mf_hash_heads.sv` judged `stale`, `bank_old_5`, `old_6` and `position_6` in slots that held no position of the object yet |
| Range checks of the table builder and encoder | every run with random start values, at the first core clock edges (20.11 to 20.16 us), in reset | the simulation checks in `tab_code.sv` and `encoder.sv` judged registers of a pipeline that has no reset, before the core domain's reset state had reached them |
| Start values in the four-state run | xcheck with no board reset: 168 of 3,530 flip-flops | `sim/ecp5/TRELLIS_FF.v` set `Q` in an initial block; it now declares it |
| LINK_STATUS in the four-state run | both xcheck runs, once the flop model declares its value: LINK_STATUS reads 0x0000xx00 and MISO is unknown | the same `first_release` in `supervisor.sv`, which took the unknown `rx_state` at the first edge and made the epoch and cause unknown |

The exact packet counts after power-up were seen to fail on the RTL before the first stage of each packet counter
was made to take nothing while its link reset is high, and pass with that change. Every miss was one packet too many.

| Check | Runs (seeds 1 to 32) | Cause |
|---|---|---|
| RX_PACKETS after power-up | 13 read against 12 packets sent: power_up_start seeds 5, 6, 9, 12, 14, 15, 19, 26, 30 and 31, power_up_late_host the same and 11, 13, 16, 17, 20 and 24 | `rx_intact_stages` and `tx_sent_stages` in `host_link.sv`, which have no reset, took the start value of the pulse flop at their domain's first edge, before that flop's asynchronous reset had acted, and the counter counted it once out of reset |
| TX_PACKETS after power-up | 15 read against 14 packets sent: both scenarios, seeds 5, 9, 10, 11, 19, 21, 23, 26, 28 and 30 | the same |

## Not covered

- Objects above 16,385 bytes. Rates through the pins are measured by the rate run above, the golden image by
  `tb/golden`, and line coverage by `scripts/coverage.py`.
- The W1C rule in the very cycle its event recurs, which the pins cannot place exactly; `tb/registers` checks it.
- The host's receiver uses a fixed sampling point and has no skew or jitter on the transmit pairs.

## Rate run

`make -C tb/top rate` runs the whole slice at full load through its pins, outside CI, in about 3 minutes on 3 cores
with the build. `tb_rate_pins.sv` is the pin-level bench of `tb_top.sv` (the same oscillator, drifting host
transmitter, host receiver, host bridge model and board controller) with `rate_scenario.svh` in place of the
scenarios. After the board reset and training the host gets a plan of eight objects per lane, keeps both input slots
of every lane held and sends DATA as fast as the receive credits allow. Credit returns and transmit credits come back
after 100 to 400 ns, as in the scenarios, so everything between the pins and the lanes is in the loop: the
deserializers, the receive and transmit FIFOs and their clock crossings, the dispatcher, the merger and the
keepalives.

`rate_pins.py` writes the objects and their model frames (repeat-table mode on, which the bench checks COMPRESSION
to be at after the board reset) into `build/top_rate/objects`, builds into `build/top_rate/build` and runs the hard
and the random plan side by side. Each lane takes these sizes in turn, lane n starting at entry n, which is 262,151
bytes per lane and keeps the lanes' object boundaries apart.

| Entry | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Bytes | 65,536 | 4,096 | 16,385 | 65,536 | 8,193 | 4,101 | 65,536 | 32,768 |

The hard data is `generate.hard` (a 1 KB literal preamble, then back-to-back four-byte matches, so every block
between the first and the last is 1,024 sequences in 4,096 bytes) and the random data is `generate.random_bytes`, each object with its own
seed. The bench prints one `RATE` line per object, per lane, per link direction and for the clock.

| Figure | Meaning |
|---|---|
| object rate | object bytes over the core cycles from its first byte taken by the lane to its last |
| lane rate | the lane's bytes over the cycles from its first byte to its last, gaps between objects included |
| pin rate | the lane's bytes over the core cycles from the OPEN of its first object to the END of its last |
| `no_byte`, `starved` | cycles in the lane window with no byte offered to the lane, and those with its input FIFO empty as well |
| `refused`, `out_held` | cycles with a byte offered and not taken, and with a frame word offered and not taken by the merger |
| `stall_input`, `stall_output`, `gate_wait`, `port_conflicts` | the lane's own counters over the lane window |
| `credit_wait_words` | host word times with input left for the lane and no receive credit, the normal state while the lane's FIFO is full |
| link `words`, `payload`, `idle_fill`, `idle_packets`, `idle_words` | words on the link from the first OPEN to the last END, parsed by packet, with idle words counting fill words and IDLE packets |
| `tx_credit_out_words` | word times towards the host with no transmit credit left |

A run passes only with exit status 0, a PASS line and no FAIL line from the simulator, every object, lane and pin
rate at 0.889 or above (recomputed in Python from the printed counts), every frame equal to the model's frame and
decoded by `sw/zdec`, every `RATE` line parsed with all its fields, no link word outside a packet that is not an
idle word, no END abort, loss or match finder fault, the core clock within 0.1 MHz of 75 MHz, and the LANEn counters
and LINK_LOSSES read through the register port equal to what the host counted. The results table goes to
`build/top_rate/summary.md` with the commit and a SHA-256 of the RTL sources. `TOP_RATE_OUT` moves `build/top_rate`
elsewhere.

After the two plans the script runs a shorter plan (65,536 and 8,193 random bytes per lane) on good input, which
must pass, and on bad input, where each case must fail with its own message.

| Bad input | Caught by |
|---|---|
| The host returns receive credits after 15 us (`+credit_delay_ns=15000`) | the object rate check (0.51 bytes per cycle) |
| One byte of an expected frame flipped (`+flip=NAME`) | the frame compare in the host model |
| One byte of a received frame flipped | the frame check in `rate_pins.py` |
| An object rate edited to 0.8800, a field removed from an object line, the link line to the host removed | the result parser |

The scenarios above stop at 16,385 bytes. The rate run takes objects up to 64 KB but no 1 MB object, and it has no
loss, reset or host stall in it.
