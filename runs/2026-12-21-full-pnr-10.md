# Whole design, run 10: lane reset copies and the dispatcher placed, sideband flops in the I/O cells

Commit 7787cf1, `bash syn/full/run.sh` (seeds 1 to 4, `--placer static`, the committed floorplan), on the RTL of
release 1.0 with only the supervisor changed. The run failed: the core clock now passes on every seed, with 5 to
10 MHz more than the release run, but the oscillator clock fails on every seed.

## Changes since the release run

The release run's core-clock paths started at two far cells. On seeds 2 to 4 lane 0's reset copy sat near the
supervisor at (88,84) and drove the lane's start logic at (25,28) over 6.04 ns of wire, through the ring's
`taken` logic into the LSR of the ring's history registers. On seed 1 the dispatcher's fetch address ran 4.76 ns
from (84,9) to its input FIFO RAM at (64,70). The floorplan now puts each lane's reset copy into its lane's stripe
and the dispatcher with its RAM into one box (X 50 to 90, Y 40 to 80, which holds the RAM rows at Y 46 and 70), and
it fails when a named group matches no cell.

The sideband's `sb_link_reset_n` input flop and the `sb_rx_trained` and `sb_link_up` output flops moved into the
pins' I/O cells (`syn_useioff`), so that the pads' wire leaves the Sideband section's 100 ns. nextpnr packed all
three:

```
Info: IOLOGIC component watch.link_reset_n_pin_TRELLIS_FF_Q connected to PIO Bel X96/Y0/PIOB
Info: IOLOGIC component sb_rx_trained_TRELLIS_FF_Q connected to PIO Bel X98/Y0/PIOA
Info: IOLOGIC component sb_link_up_TRELLIS_FF_Q connected to PIO Bel X98/Y0/PIOB
```

## Results

| Clock (MHz) | Target | Release seed 1 | 2 | 3 | 4 | Run 10 seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 75 | 75.18 | 71.61 | 74.52 | 79.19 | 80.53 | 83.06 | 84.99 | 85.46 |
| rx | 125 | 149.72 | | | | 142.51 | 154.11 | 167.79 | 168.72 |
| tx | 125 | 164.96 | | | | 190.08 | 185.91 | 182.98 | 169.92 |
| ctrl | 50 | 109.91 | | | | 127.34 | 127.53 | 124.63 | 126.65 |
| osc | 100 | 112.52 | | | | 70.98 | 68.45 | 75.78 | 71.95 |

No hold violation was reported on any seed. Logic is 59,705 TRELLIS_COMB and 33,285 flip-flops.

The core clock's worst paths are now in the core-side logic, each under 10.3 ns of wire: the link's epoch into
the merger's credit returns (seed 1), a merger output FIFO into the transmit FIFO RAM (seed 2), and the receive
slice into the dispatcher's decode (seeds 3 and 4).

The oscillator clock failed because the output flops now sit at the pins, at the top of the device, while the
supervisor's logic sits at the bottom beside the link. The path into the output flop ran through the combinational
loss term, so about 5 ns of wire to (98,0) came after 8 to 9 ns of reset, activity and hold logic:

```
Info:    routing  4.74  5.20 Net reset_osc (94,4) -> (86,83)
...
Info:    routing  4.79  13.99 Net sb_rx_trained_TRELLIS_FF_Q_DI (92,80) -> (98,0)
Info:      setup  0.10  14.09 Source sb_rx_trained$tr_io$IOL.TXDATA0
Info: 2.02 ns logic, 12.07 ns routing
```

## Fix for the next run

The output flops now take their inputs from flops alone: the link reset filter, whose timing the Sideband
section's 100 ns is about, and the registered loss. Every other loss therefore shows on the sideband one
oscillator cycle after it is declared. The register testbench passes with the change, including its check that
`sb_rx_trained` falls within 100 ns of `sb_link_reset_n` in simulation. The routed figure at the pins is not known
until the next whole-design run.

![placement](2026-12-21-full-pnr-10.png)
