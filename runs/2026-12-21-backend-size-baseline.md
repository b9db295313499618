# Table builder and encoder size, release 1.0 baseline

`python3 scripts/backend_size.py --root <checkout of 2283e32> --out build/backend_size/release-1.0`, run before
any repeat-table RTL existed. Commit 2283e32 has the RTL of the release 1.0 commit 472b866 (the commits between
them change documents and scripts only). Each unit is synthesized by yosys as its own top with the parameters
that `lane.sv` gives it (`synth_ecp5 -nowidelut`), which keeps the boundary of each unit as it is in the lane.

LUT sites count a LUT4 as one, a CCU2C as two and a 16 x 4 distributed RAM (TRELLIS_DPR16X4) as six: the four
LUTs of its two RAM slices and the two of the slice that holds its write port.

| Unit | LUT sites | LUT4 | CCU2C | DPR16X4 | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| table builder | 3,258 | 2,322 | 252 | 72 | 1,957 | 1 | 3 |
| encoder | 2,441 | 1,911 | 103 | 54 | 1,624 | 7 | 0 |
| total | 5,699 | 4,233 | 355 | 126 | 3,581 | 8 | 3 |

A tenth of this baseline is 569 LUT sites and 358 flip-flops, so repeat-table mode may bring the two units to at
most 6,268 LUT sites and 3,939 flip-flops, with no block RAM or multiplier added. The requirements' table gives
the two units 5,200 LUTs per lane, a tenth of which is 520; the added LUT sites are reported against that figure
too. The encoder's seven block RAMs are its three state tables and four bitstream staging RAMs.

The figures are kept in `runs/2026-12-21-backend-size-baseline.json`, and
`python3 scripts/backend_size.py --out build/backend_size/now --baseline runs/2026-12-21-backend-size-baseline.json`
measures the current RTL against them and fails above the limits.

## With repeat-table mode

The same command on commit 3303fcb, whose table builder has the repeat decision and the held records (the
encoder is unchanged):

| Unit | LUT sites | LUT4 | CCU2C | DPR16X4 | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| table builder | 3,722 | 2,624 | 279 | 90 | 2,086 | 1 | 3 |
| encoder | 2,441 | 1,911 | 103 | 54 | 1,624 | 7 | 0 |
| total | 6,163 | 4,535 | 382 | 144 | 3,710 | 8 | 3 |

```
lut_sites: 5699 -> 6163, +464 (+8.1%, limit +10%)
TRELLIS_FF: 3581 -> 3710, +129 (+3.6%, limit +10%)
LUT sites added against 520: 464
```

The mode adds 464 LUT sites (8.1% of the baseline, and 464 of the 520 LUTs that a tenth of the requirements'
5,200 allows) and 129 flip-flops (3.6%), with no block RAM or multiplier. Eighteen of the new distributed RAMs
hold the held tables' per-symbol costs.
