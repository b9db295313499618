# Host link timing at a third over its clocks, fourth run

`make link-timing` (the host link alone on the frozen pins, clk_rx and clk_tx at 170 MHz, clk_core at 100 MHz),
seeds 1 to 3. The release run of release 1.0 missed 170 MHz on the receive clock on seeds 2 and 3 (162.15 and
164.23 MHz), and the failing paths were wire from the training's `word` flops into the deframer's CRC and
idle-like decode, since the deframer is placed by the receive FIFO, far from the training.

## Fix

The deframer now registers the training's word and trained flag on entry (`word_in`, `trained_in`), so the long
wire has a cycle of its own and the decode starts from flops placed beside it. A packet reaches the receive FIFO 8
rx cycles after its CRC word leaves the IDDRX2F cells, one cycle more than before (64 ns against 56 ns, measured in
a simulation with prints, not checked by a testbench). The interface document gives the new figure.

## Results

| Seed | rx before | rx after (commit with the fix) | tx after |
|---|---|---|---|
| 1 | 179.66 | 180.70 | 215.33 |
| 2 | 162.15 | 185.49 | 205.30 |
| 3 | 164.23 | 181.16 | 206.53 |

Figures in MHz against 170. Before is the release run. The same run on the base without the fix gave the release
figures again. The paths that now set the receive clock are the receive FIFO's pointers and the deframer's own
decode, none from the training. Flops went from 2,038 to 2,070 and LUTs from 3,481 to 3,484. Seeds 4 to 6 were not
placed.

```
Info: Max frequency for clock   '$glbnet$clk_rx': 185.49 MHz (PASS at 170.01 MHz)
Info: Max frequency for clock   '$glbnet$clk_tx': 205.30 MHz (PASS at 170.01 MHz)
```

The same commit also reports a slip of two or three bits as loss of word alignment: the rotated idle words after
the slip are recognized. `make -C tb/link` and the top-level `slip` scenario pass with it (the top-level run was
made on a copy of the tree with the release 1.0 model, because the lane's repeat-table RTL was not in yet).
