# Rate testbench

The bench runs `core_link` and three real lanes on the core clock, with the same RTL files as the product,
and a behavioural host at the core-side packet ports. It measures how fast each lane takes its input while all
three lanes are busy, and it checks every frame against `zmodel.compress` of its object. The lanes code with
repeat-table mode on, the register's reset value, and the model's frames are made in the same mode.
`--repeat-tables off` on the bench and on `make_plan.py` runs both with the mode off.

`make` runs the CI form (4,096 and 8,193-byte objects, four per lane, hard and random data, and two recode and two
repeat objects per lane) in well under a minute. `make full` runs every object set of the specification's rate
budget, two runs with a slower host, the recode and repeat objects with the lanes in step and staggered, the
repeat_cost objects in step, and the recode and repeat objects once more with the mode off, as release 1.0 coded
them. Both end with six bad inputs that must fail. Results go to `build/rate/<form>/`, with one folder per run
(`plan.txt`, `result.txt`, `status`) and the tables in `summary.md`. `RATE_OUT` moves the build folder and
`RATE_JOBS` sets the number of simulations and compile jobs (4 by default).

## Host

The host follows the interface document. After reset it raises `rx_trained`, sends the TXCREDIT full grant of 8,
and waits for STATUS (epoch 0, lanes 0 to 2, receiver trained) and the three RXCREDIT full grants. It then keeps
both input slots of every lane held. A slot counts as free once the returned credits pass the object's last
DATA packet, and the next OPEN goes out on the next free packet slot of the link. DATA packets carry 64 bytes
(the last one of an object less) and go round robin over the lanes that have credit. Every DATA packet from the
card is answered with a one-credit TXCREDIT.

Words cross in both directions at 5/3 words per core cycle (125 MHz words), and every packet takes one slot more
for its CRC word, which the core never sees. Words reach the core 4 cycles after the wire (`cdc_delay`). The
card's receive FIFO is 1,024 words and its transmit FIFO 512. `--reply-delay N` holds every answer of the host
(credit returns, slot frees) for N core cycles, and `--link-rate A/B` changes the word rate towards the card.

## Objects

`make_plan.py SET KIND COUNT PLAN` writes the objects, their model frames and the plan. Object 0 of each size is
the catalog case of `tests/cases/generate.py` (`hard_4k`, `random_8193` and so on), later ones the same
generator with further seeds. The hard data is the catalog's back-to-back four-byte matches after a 1 KB literal
preamble, so full hard blocks of 1,024 sequences in 4,096 bytes appear in the 16,385-byte and 1 MB objects.

| Set | Object sizes, bytes |
|---|---|
| 4k | 4,096 |
| 8193 | 8,193 |
| 16385 | 16,385 |
| 4101 | 4,101 |
| 1m | 1,048,576 |
| alternating | 8,192 and 4,096 in turn, lane 1 starting with 4,096 |
| recode | 20,480, the catalog's `recode_hard` and further seeds |
| repeat | 20,481, the worst block of repeat-table mode, one seed per object |
| repeat_cost | 20,481, the same with its repeat rejected by cost |

The recode object holds the worst block for the back end of release 1.0. Its first block is 8 KB of random bytes with one 8-byte
match, which is sent raw but has moved the speculative history, and it ends with the pool words as literals. Three
full hard blocks follow (1,024 sequences of literal length 0 and match length 4 in 4,096 bytes), so the first of
them is recoded, and the recode changes the code of its first offset. `make_plan.py` checks every recode object
against the model's trace before it is used.

The repeat object is the worst block of repeat-table mode, whose repeat is tried and rejected, so the table builder
runs its decision pass and then builds every table in full. Block 0 (8 KB, 200 sequences) builds a table for each
code and has no match of length 5. Block 1 (8 KB) holds three sequences whose symbols all have counts in those
tables, so all three codes repeat, but its 14 matched bytes do not pay for the sequences and the block is sent raw.
The held tables stay, and its sequences have moved the speculative history. Block 2 is 1,023 back-to-back
four-byte matches and one five-byte match at the end of the object (4,097 bytes), recoded because of block 1. Its
literal lengths are all 0 (RLE), and its match lengths and offset codes each have a symbol with no count in the
held table, so neither can repeat. The match lengths build a table of 512 cells and the offsets one of 256.
`make_plan.py` checks the model's trace of every repeat object for exactly that: block 1 raw with all three modes
"repeat", block 2 with a committed history other than its speculative one, 1,024 sequences with one of length 5,
each rejected code's costs None while a present symbol has no held count, and a table log of 9 among them. Note
that this object's frame is the same with the mode off, because no block that is sent compressed repeats.

The repeat_cost object is built the same way, but block 0 has matches of length 5 as well, so the match lengths
of block 2 have no new symbol. Both their costs are then worked out, and the held cost is the larger by far (32,902
against 1,823 sixteenths of a bit for the first seed), so they build a new table of 512 cells. `make_plan.py`
checks that one code with a table log of 9 has both costs and the larger held one.

Frames are kept in the objects folder with a key file, the SHA-256 of the object, the mode and the model's
sources, and made again when the key changes. `make_plan.py --repeat-tables off` writes frames with the mode off,
for a run of the bench with the same option, or as a bad input for a bench with the mode on.

`--offsets 0,A,B` staggers the lanes. Lane 1 opens its first object only A cycles after lane 0's first byte, and
lane 2 B cycles after it, and the bench fails if a lane starts earlier. The full form runs the recode and repeat
sets in step, at offsets of a third and two thirds of the 4,096-cycle hard block (0, 1,365, 2,731), and at a third
and two thirds of the object (0, 6,827, 13,653 for recode and 0, 6,827, 13,654 for repeat).

## Results

Every object line gives the object's rate, its bytes over the cycles from its first byte taken to its last. A
lane line gives the same over the whole run, gaps between objects included, and the lane's counters over that
window.

| Field | Meaning |
|---|---|
| `no_byte` | cycles in the window with no byte offered to the lane |
| `refused` | cycles with a byte offered and not taken |
| `stall_input`, `stall_output`, `gate_wait`, `port_conflicts` | the match finder's counters over the window |
| `gate_wait_total` | gate wait from reset, including the first scrub sweep |
| `out_held` | cycles the lane offered a frame word and the merger did not take it |
| `backend` | cycles the back-end sequencer spent in each state |

A block line follows every block through the back end of its lane, in cycles.

| Field | Meaning |
|---|---|
| `closed` | cycle in which the ring took the block's close |
| `fill`, `next_fill` | time from the lane's previous close to this one, and from this one to the next |
| `wait` | time from the close to the back end taking the block |
| `recode`, `tables`, `encode`, `emit` | cycles in each step |
| `backend` | recode, tables and encode together |
| `through_emit` | time from taking the block to the end of its emission |

A run passes with exit 0 and a PASS line only when every frame equals the model's, no END aborts, the lane
counters agree, the match finder raised no fault, and every object and every lane is at 0.889 bytes per cycle or
above. `summarize.py` checks the same again from the result files and fails on any line it cannot parse. It also
fails a run without block lines, and any block of 1,024 sequences whose back end is longer than the 4,096-cycle
fill of a hard block. Its second table gives each lane's stall counts and the largest back-end figures, and its
third the longest back end of a 1,024-sequence block in each run, split into recode, tables and encode, with its
margin to the 4,096-cycle bar.

## Bad inputs

| Bad input | Caught by |
|---|---|
| One byte of one expected frame flipped (`make_plan.py --corrupt`) | the bench's frame compare |
| Credits answered after 1,200 cycles (`--reply-delay 1200`) | the bench's rate check |
| Recode objects expected with repeat-table mode off (`--repeat-tables off`) | the bench's frame compare |
| A repeat object whose block 0 has matches of length 5, so no 512-cell table is built for a new symbol | the trace check of `make_plan.py` |
| A repeat object without them, given to the check of the repeat_cost objects | the trace check of `make_plan.py` |
| A back-end bar of 1,000 cycles (`summarize.py --fill 1000`) | the summary's back-end check |
