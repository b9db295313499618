# Rate runs with repeat-table mode

`make rate-full` (the rate harness's full form: `core_link` and three real lanes on the core clock) on commit
2cb679f, which has the repeat-table RTL of commit 921a1de, and `make rate-pins` (the whole slice through its pins)
on the same commit. The register's reset value turns the mode on, and the harness sets it with
`--repeat-tables`. Every frame equalled the model's frame in its mode. The full form took 117 s, the run through the
pins 129 s.

## The worst block of the mode

The design review's case RT-2 asks for a block that repeated all three codes and fell back to raw, followed by a
recoded block of about 1,024 short matches with one of length 5 whose repeat is rejected for a new symbol and which
builds a 512-cell table. `tb/rate/make_plan.py` builds such objects (`repeat` set) and checks each one on the
model's trace before the run: block 1 raw with all three codes repeated, block 2 recoded with 1,024 sequences and
one match of length 5, no cost figures for the match-length and offset codes because each has a symbol the held
table lacks, and a match-length table of log 9. The `repeat_cost` set rejects the repeat of a 512-cell table by
cost instead.

| Block of 1,024 sequences | Recode | Tables | Encode | Back end | Margin to 4,096 |
|---|---|---|---|---|---|
| Worst block of the mode, in step and at both staggers | 1,030 | 878 | 1,047 | 2,955 | 1,141 |
| Same, repeat rejected by cost | 1,030 | 878 | 1,047 | 2,955 | 1,141 |
| Same objects with the mode off | 1,030 | 878 | 1,047 | 2,955 | 1,141 |
| Recoded hard block of release 1.0, mode on or off | 1,030 | 494 | 1,047 | 2,571 | 1,525 |
| First block of a hard object (512-cell literal-length table) | 0 | 895 | 1,047 | 1,942 | 2,154 |

The decision pass added no cycle to the worst block. In step, the worst block waited 1,820 to 1,975 cycles behind
the three lanes' raw emission and its encode ended 4,775 to 4,930 cycles after its close, but the block behind it
is the short end of the object, so no lane stalled.

## Rates

| Set | Lowest object | Whole run, per lane |
|---|---|---|
| 4k, hard and random | 1.0000 | 0.9936 to 0.9938 |
| 8193 | 1.0000 | 0.9968 to 0.9969 |
| 16385 | 1.0000 | 0.9985 |
| 4101 | 1.0000 | 0.9938 |
| alternating 8 KB and 4 KB | 1.0000 | 0.9957 to 0.9958 |
| 1m | 1.0000 | 1.0000 |
| recode, in step | 0.9980 | 0.9985 to 0.9987 |
| recode, staggered | 1.0000 | 0.9987 |
| repeat and repeat_cost, in step and staggered | 1.0000 | 0.9987 |

Rates are input bytes per core cycle against 0.889. The recoded hard block in step stalls lane 0 for 51 cycles and
lane 2 for 42 (93 in all, against 42 with the mode off), from the wait behind the raw blocks' emission that the
specification's rate budget derives.

Through the pins, with the host link, its FIFOs and crossings in the loop, every lane ran at 0.9992 input bytes per
core cycle on hard and on random data, and OPEN to END at 0.9783 to 0.9921; all 48 frames equal the model's and
decode, and COMPRESSION read 1 after the board reset.

Not run here: the 1 MB objects of the worst block's kind, and a hard block that repeats its offset table measured
on its own (the table builder's scratch run gave 262 cycles for such a block's tables).
