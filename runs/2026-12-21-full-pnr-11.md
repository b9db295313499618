# Whole design, run 11: repeat-table mode in every lane

`bash syn/full/run.sh` (seeds 1 to 4, `--placer static`, the committed floorplan) on commit a544728 with the
working tree's RTL of the repeat-table mode, which landed unchanged as commit 921a1de (the SHA-256 over
`rtl/*/*.sv` was the same). It has the supervisor's change after run 10 (sideband output flops fed from flops
alone) and the receiver's input stage. The run failed on the oscillator clock of seeds 2 to 4.

| Clock (MHz) | Target | Seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| core | 75 | 84.72 | 86.15 | 77.25 | 83.53 |
| rx | 125 | 162.23 | 150.63 | 163.13 | 146.37 |
| tx | 125 | 170.15 | 182.52 | 161.92 | 182.95 |
| ctrl | 50 | 132.21 | 129.45 | 121.95 | 124.80 |
| osc | 100 | 100.87 | 97.57 | 88.69 | 87.65 |

No hold violation was reported. Logic grew with the mode from 59,705 to 61,234 TRELLIS_COMB and from 33,285 to
33,737 flip-flops, with 154 DP16KD and 36 MULT18X18D as before.

The core clock passes on every seed. Its worst paths are lane 0's ring on seed 1 (`taken_literal_length` into the
history registers, 9.26 ns of wire) and, on seeds 2 to 4, a lane's reset copy into the LSR of its ring's wide
registers through the ring's start logic. The copy now sits in its lane's stripe, but the stripe spans the device's
whole height, so the wire can still reach 9 to 10 ns. Leaving the ring's wide registers off the reset, where their
value after reset does not matter, is the next cause to take; it was not done in this session.

The oscillator clock failed on paths from the osc reset synchronizer, now placed at the top of the device by the
sideband I/O cells that it also resets, 4.75 to 4.92 ns down to the supervisor at the bottom, and then through the
loss decode into the loss counters' enables or the rx start sequence:

```
Info:    routing  4.75  5.21 Net reset_osc (93,5) -> (86,81)
...
Info:                          Sink watch.cause_losses_TRELLIS_FF_Q_126.CE
Info: 1.92 ns logic, 8.33 ns routing
```

Seed 3's path had no reset in it: the receiver's error flag at the oscillator into the same loss decode and
counter enables, 11.27 ns with 8.73 ns of wire.

## Fix for the next run

The I/O cells' flops get a last stage of the osc reset synchronizer of their own (`reset_sync_copies` with two
copies), so that the supervisor's copy is placed by the supervisor. The loss counters count a cycle after the loss,
from a flop of the event and one of its cause, which takes the loss decode out of their enables. The register
testbench passes with both changes. The release 1.1 run is the next whole-design run.

![placement](2026-12-21-full-pnr-11.png)
