# Host link testbench

`tb_link.sv` drives the host link from its pins, with the clock block, the supervisor and the ECP5
simulation models of `sim/ecp5`. A behavioural host bridge sends on the eight receive pairs bit by bit at
500 Mb/s with its forwarded clock 100 ppm slow against nominal and the oscillator 30 ppm fast. Each
pair has its own skew (0 to 2.1 ns) and every data edge a random jitter of up to 0.5 ns, so the eye scan
sees failing taps on every pair and pair 5 lands a bit late. The host's receiver samples the transmit
pairs a quarter period after each edge of the card's forwarded clock and parses what the card sends. A
stand-in for the core-side logic reads the receive FIFO, answers the host's full grant with STATUS and
three RXCREDIT packets, and writes test packets into the transmit FIFO.

```
make -C tb/link           # the testbench, its first training without a board reset, and its wrong expectations
make -C tb/link plants    # and twenty-one broken copies of the RTL, each of which must fail
make -C tb/link timing    # the link on the frozen pins at a third over its clocks
make -C tb/link formal    # the deframer's valid flag against its ring pointers, bounded to 40 cycles
```

Output is in `build/link/`. The timing target places seeds 1 to 3, or the seeds in `LINK_TIMING_SEEDS`,
and exits nonzero when any clock misses its raised target on any seed (see `runs/2026-12-21-link-timing-4.md`
for the latest figures). `LINK_TIMING_OUT` moves its output folder.

## What is checked

| Area | Checks |
|---|---|
| CRC | The reference CRC against the worked values ("123456789", the OPEN example, TRAIN). The OPEN example goes both ways as packet 5 and must appear on the wire as 0x10517401, 0x03010000, 0xB3F5667E. Every packet the card sends is checked against the reference. |
| Training | Every training ends within 46.5 us of the rx link release and the link is up within 100 us of the loss. Each time is printed. At least one training delays some pairs by a word. |
| Receive path | Every packet the host sends arrives at the core intact and in order, DATA of 0 and 17 to 20 words as its header alone, a TXCREDIT with lane bits 3 with no loss, IDLE and TRAIN never. Packets with a bad CRC or a gap never reach the core. |
| Receive latency | A packet is offered to the receive FIFO exactly 8 rx cycles after its CRC word leaves the IDDRX2F cells, on every packet for the core that finds the FIFO's write port idle. The bits of a pair that training delayed by a word are taken a cycle earlier, so they count 9. A packet that waits behind another is offered no earlier than 8. The run fails unless at least three packets are measured, and the full run unless one of them had a pair delayed. |
| Losses | CRC error (with a packet straight behind it whose first payload word has type 0xC), unknown type, lane 3, one damaged idle word, sequence gap, TRAIN after a numbered packet, TRAIN straight after the first numbered packet (found at its CRC word), bit slips of one to three bits early and one bit late in the idle words and inside a packet, clock stopped for 1 us with packets lost, clock stopped for 2.5 us, no packet for 4 us, receive FIFO overrun, a loss from the core held high past the loss, rx reset alone, tx reset alone and sb_link_reset_n. Each gives its cause and exactly one epoch step on the supervisor, the same epoch and cause in the core domain, one loss pulse to the core, and a STATUS after training with that epoch and cause. A 40 ns glitch on sb_link_reset_n is no loss. |
| Timing of losses | Clock monitor at 2.0 to 2.15 us, receive watchdog at 4.0 to 4.2 us after the last intact packet, rx released 1.0 to 1.6 us after the clock returns, the gap found at the next packet, a slip found within 0.2 us of the slip, or of the CRC word for a slip inside a packet. |
| Transmit path | Pairs low in reset and TRAIN word 0 in the first cycle after it, TRAIN back to back until the grant, no packet before the grant, sequence numbers from 0, CRC, idle words between packets, IDLE packets at most 256 words apart when the core is silent, every packet the core wrote and nothing else, and none of the packets queued before a loss. |
| Cut by a tx link reset | The reset clears the framer's word register at once, but the two words already in the ODDRX2F cells still reach the pins. The host's receiver checks a packet that ends in them, drops one that is still open at the second clk_tx edge after the reset, and from that edge expects the pairs low for as long as the reset lasts. |
| Deframer | The registered valid flag towards the receive FIFO equals `checked_pointer != read_pointer` in every rx cycle out of reset. The formal target checks the same on the deframer alone with free inputs, and covers one checked word left while the FIFO is not ready, which this testbench does not reach. |
| Loss pulse | In every core cycle the loss pulse equals `core_link_loss_coming` of the cycle before, because the core side sets its lane abort flops from it. A copy of the RTL whose `core_link_loss_coming` stays low failed this check at every loss (run by hand, not kept as a planted fault). |
| Transmit FIFO | The framer never finds the FIFO empty inside a packet, and the FIFO is not ready again until at least 8 core cycles after the core sees a loss. |
| Counters | RX_PACKETS moves by exactly the good numbered packets the host sends in a quiet window, TX_PACKETS by the numbered packets the host takes in a window that opens as a keepalive arrives, and neither moves by more than a packet across a training, so TRAIN is never counted. Neither counter ever steps back across the losses. A second loss before the STATUS keeps the first one's cause. At the end every cause's count equals the losses the run provoked, the counts add up to LINK_LOSSES, and causes 3 to 6 to RX_ERRORS. |
| tx_clk_p | Every stop after the first link up lasts 0.25 to 0.3 us, and the clock toggles during a soft tx reset. |
| Power-up | A second run keeps sb_board_reset_n high from the start and checks the first training, the counters and epoch 0 with cause 0. |

`+wrong_expectation` expects a wrong CRC word for the OPEN example and the wrong cause for the CRC error,
`+first_training_only +rx_latency=7` expects a receive latency of 7 cycles, and `+tx_gearing_words=1` expects the
pairs low one word after a tx link reset. The run script requires all three runs to fail, the second with a receive
latency failure and the third with transmit pairs seen high during a tx link reset. The planted faults each remove one rule from a copy of
the RTL (the CRC check, the sequence check, releasing only checked packets, the alignment cause, the
slipped idle word behind a failure, slipped idle words told from the idle word and from type 0xC, the TRAIN
check at the CRC word, the keepalive, the sequence stamp, training until the grant, the purge, the core loss edge, the watchdog, the
epoch step, the 32-edge clock return, the link reset filter length, TRAIN kept out of TX_PACKETS, the packet
counters kept across losses, the transmit edge clock restarted during a tx reset, and an extra register stage
behind the IDDRX2F cells), and each copy must fail.

The latency probe reads the IDDRX2F cells' Q pins, the training's `delayed` flags and the receive FIFO's write
port by their hierarchical names, so a renamed instance or signal stops the build.

## Not covered here

The real core-side logic (`rtl/core/`) and the lanes are not in this testbench. Register reads of the
link counters, a PLL lock loss and a board reset in mid-traffic are left to the top-level testbench.

A slip inside a packet that another packet follows at once, and a slip in a header word, are not sent. The
interface document allows a CRC or framing error for them, and the testbench does not check which one comes.
Slips on some pairs only are not sent either.
