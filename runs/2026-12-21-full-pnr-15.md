# Whole design, run 15: the first cut of the reset and link-up mends

`bash syn/full/run.sh` (seeds 1 to 4, `--placer static`, the committed floorplan) on commit be5221d, the first cut
of the mends for the link FIFOs' asynchronous ready, the link-up rise, the supervisor's start and the receive clock
monitor. Its RTL has the two link FIFOs with a synchronous reset on each side, `link_up` raised by the framer as the
STATUS packet's CRC word leaves, the packet counters behind two flops, the supervisor's kept flags held until
`osc_running`, the rx clock monitor's trained state kept from the last activity, and the receive start sequence
begun only on a running clock. The pulse and snapshot crossings, the packet count beside the transmit FIFO and the
register block's holding flags still had their asynchronous resets. We ran it to see whether these changes close
before the rest was written. 40 min 44 s on four cores.

| Clock (MHz) | Target | Release run of d07eaa2 (seeds 1 / 2 / 3 / 4) | Run 15 seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|
| core | 75 | 86.66 / 87.32 / 87.12 / 90.49 | 83.66 | 88.72 | 87.05 | 83.27 |
| rx | 125 | 151.31 / 161.00 / 149.57 / 168.55 | 146.56 | 140.33 | 150.92 | 147.25 |
| tx | 125 | 166.58 / 168.01 / 165.26 / 169.92 | 161.45 | 158.48 | 154.58 | 159.77 |
| ctrl | 50 | 129.84 / 132.66 / 136.76 / 132.12 | 130.50 | 135.63 | 131.10 | 135.43 |
| osc | 100 | 112.97 / 128.97 / 109.71 / 123.87 | 123.35 | 119.27 | 115.94 | 115.06 |

Every clock is met on all four seeds with no hold violation reported. Logic came to 61,505 TRELLIS_COMB and 33,768
flip-flops (222 and 12 more than the release run), with 154 DP16KD and 36 MULT18X18D. The core clock's worst paths
are the loss flop into the merger's lane-start count (seed 1, 10.04 ns of wire) and a match finder's hash unit
into its match flag (seed 4, 9.89 ns of wire), neither of them changed here. The oscillator clock's worst paths now
run from the loss decode and the link's packet toggle into reset synchronizers' set pins (6.26 to 6.50 ns of wire),
and its least margin rose from 0.88 ns to 1.31 ns.

`scripts/reset_paths.py` on seed 1's routed netlist finds 7 groups, all of the kinds the next commit mends: the pulse
crossings' and snapshot crossings' sides, the transmit FIFO's packet count on the tx side, and the register block's
holding flags. Nothing else in this run was checked.

![placement](2026-12-21-full-pnr-15.png)
