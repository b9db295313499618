# Whole design, run 16: the mended RTL before the snapshot crossing's last fix

`bash syn/full/run.sh` (seeds 1 to 4, `--placer static`, the committed floorplan) on the RTL of commit 3a0d5ad, in
which every asynchronous FIFO, pulse and snapshot crossing, the transmit FIFO's packet count and the register block's
holding flags take their resets synchronously, 48 min 20 s on four cores of a shared machine. Commit f8bff2a later
changed one line of the snapshot crossing (no answer while its target side is in reset), so the release run of
commit 2aacbdc is the run of record for the design.

| Clock (MHz) | Target | Run 15 (seeds 1 / 2 / 3 / 4) | Run 16 seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|
| core | 75 | 83.66 / 88.72 / 87.05 / 83.27 | 88.84 | 92.75 | 91.18 | 93.51 |
| rx | 125 | 146.56 / 140.33 / 150.92 / 147.25 | 156.25 | 150.58 | 164.85 | 151.26 |
| tx | 125 | 161.45 / 158.48 / 154.58 / 159.77 | 161.45 | 151.79 | 165.40 | 137.21 |
| ctrl | 50 | 130.50 / 135.63 / 131.10 / 135.43 | 130.77 | 127.84 | 136.24 | 134.21 |
| osc | 100 | 123.35 / 119.27 / 115.94 / 115.06 | 111.66 | 127.50 | 125.87 | 125.13 |

Every clock is met on all four seeds with no hold violation reported. Logic came to 61,643 TRELLIS_COMB and 33,790
flip-flops. On seed 1's routed netlist `scripts/crossings.py` lists 81 crossing groups with none unexpected, failed
or missing (the status-sent pulse's two groups are gone), and its reset-path section finds no failing group among
10,000 judged flops (2 min 12 s for both). Nothing else was run on this netlist.

![placement](2026-12-21-full-pnr-16.png)
