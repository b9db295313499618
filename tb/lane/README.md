# Lane and its testbench

A lane (`rtl/lane/lane.sv`) takes one object at a time and turns it into one Zstandard frame. The match
finder parses the object into the block buffer ring, and the back end takes the ring's blocks in order, codes
each one and emits it. The two sides meet only through the ring's space accounting, so the match finder runs
ahead of the back end by up to the ring's size and stalls through its ready signals when the ring is full.

## Ports

| Port | Dir | Width | Meaning |
|---|---|---|---|
| `object_valid`, `object_ready`, `object_length` | in, out, in | 1, 1, 21 | object start with its length in bytes (4,096 to 1,048,576) |
| `object_abort` | in | 1 | drops the object whose bytes are being taken (see below) |
| `repeat_tables` | in | 1 | repeat-table mode of the object whose start is taken in the same cycle |
| `in_valid`, `in_ready`, `in_byte` | in, out, in | 1, 1, 8 | object bytes, one per cycle at most |
| `out_valid`, `out_ready`, `out_data` | out, in, out | 1, 1, 32 | frame words, first byte in bits 7:0 |
| `out_bytes` | out | 3 | bytes in the word: 4, except in the last word of a frame (1 to 4, or 0 to 4 after an abort) |
| `out_last` | out | 1 | last word of a frame |
| `out_abort` | out | 1 | with `out_last`, the frame was cut short by an abort |
| `frames_good`, `frames_aborted` | out | 32 | frames ended with a checksum, and frames ended by an abort |
| `input_bytes`, `output_bytes` | out | 32 | object bytes taken, frame bytes sent (aborted frames included) |
| `stall_output_cycles`, `stall_input_cycles`, `gate_wait_cycles`, `port_conflicts` | out | 32 | the match finder's own counters |
| `finder_fault` | out | 1 | the match finder's sticky fault flag |

All ports are on the core clock, and `reset` is synchronous. Every counter wraps at 2**32 and is cleared by
reset. A start is taken only after the previous object's last byte, and bytes are taken only between a start and
the object's last byte, so the dispatcher can present the next start as soon as the last byte has gone in.

An abort applies to an object from its start until its last byte has been taken, and is ignored at any other
time. The lane acts on it one cycle after the request and takes no byte and no start in either cycle. It drops
the block being filled, finishes the blocks of that object that had already closed, and ends the frame with a
word that has `out_last` and `out_abort` set. That word carries whatever bytes were still pending, possibly none.
Frames leave in object order, so an aborted frame ends before the next frame begins.

## Ring

| Store | Size | Memory | Written | Read |
|---|---|---|---|---|
| raw bytes | 16,384 x 9 | 8 block RAMs, byte-interleaved | one byte a cycle, with its literal flag | eight aligned bytes a cycle |
| sequences | 2,048 x 45 | 5 block RAMs | literal length, match length, distance, repeat code | recode pass, encoder |
| recoded repeat codes | 1,024 x 2 | 1 block RAM | recode pass | encoder |
| descriptors | 4 | distributed | at each block close | back end, through a register |
| histograms | 4 slots of 32 + 64 + 16 counts | distributed | at each sequence | table builder, three cycles of latency |

A sequence keeps its offset as the distance and a 2-bit repeat code, 0 for a new offset (offset value d + 3)
and 1 to 3 for the repeat offset values, so the recode pass needs only a new code per sequence. A block takes
only the bytes and sequences it fills. Its sequences are released once the encoder is done with them, and its
bytes and slot once it has been emitted. The block being filled needs a slot for its histograms, so at most
three closed blocks wait behind the one in the back end.

A histogram count is read in one cycle and written in the next, and a count written in the cycle of a read to
the same entry is forwarded. A released or aborted slot is swept back to zero one entry per cycle in the
cycles the counts leave free, and no sequence is counted into a slot that still waits for its sweep.

The ring control also keeps each block's speculative history at its start and end, and the first and last
literal positions within it, taken from its sequences. The match finder sends a block close no later than the
first sequence of the next block, which lets the ring hold that next block's sequences back while a close is
waiting for its own.

## Back end

The sequencer takes the head block when it belongs to the object at the head of the object queue, and ends an
aborted object once none of its blocks is left in the ring. The ring shows no head block in the cycle after a
release, so that cycle is never taken as an empty ring. A block without sequences is emitted raw at once.
Otherwise the recode pass runs when the committed history differs from the block's speculative one at its start,
and then the table builder and the encoder run, and the block goes raw when the encoder overflowed or when the
compressed body is not smaller than the block. The committed history starts at (1, 4, 8) in every frame and takes
the block's end history only when the block is sent compressed.

With repeat-table mode on, a compressed block may reuse the table that the decoder holds for a code from the
previous compressed block of the frame. The lane samples `repeat_tables` in the cycle it takes an object start, and
the ring writes that mode into every descriptor of the object, with a first-block flag on the object's first
block only. The bit can change while the back end still codes the blocks of the object before, and those blocks
keep the mode of their own object. An aborted object's closed blocks keep their flags, and the next object's first
block has its flag set. The sequencer hands the head block's mode to the table builder as `repeat_enable` with
`tables_start`. When it takes a block with the first-block flag it pulses `records_clear` in its one BLOCK cycle,
which comes before `tables_start` and also for a block without sequences, so no frame repeats a table of the frame
before. At DECIDE it pulses `decide` with the raw-or-compressed result for the table builder's held records. The
size sum counts no description bytes for a repeated code. The emission writes mode 3 into the code's field of the
symbol compression modes byte and skips its description. The encoder needs no change, because it takes the table
logs at its start and a repeated code keeps the tables already in its RAMs.

The recode pass handles one sequence per cycle. Each distance is compared a cycle ahead with every value the
history can hold after the sequence before it, so the loop itself only picks the right compares by how the
previous sequence moved the history.

The emission runs every field through one pipeline of items of up to eight bytes (issue, RAM read, data
register, byte places, compaction) into an eight-entry FIFO and the funnel that packs 32-bit words. The literals
of a block are read from the ring eight bytes a cycle between its first and last literal, masked to the literal
flags, and a block without literals skips the scan.

The XXH64 unit takes every object byte as it is written to the ring, through a four-byte FIFO. After an abort
the ring gives it one dummy last byte, so every object has exactly one digest, and the digest of an aborted
object is dropped.

## Testbench

```
make -C tb/lane              # CI set and 12 seeds of random initial values, under a minute with the build
make -C tb/lane full         # 1 MB objects and 64 seeds of random initial values, about two minutes
make -C tb/lane rle          # raw and RLE objects only
make -C tb/lane random-init  # the 64 seeds of random initial values alone, about 25 s
make -C tb/lane mutants      # planted faults, about 15 minutes
```

`run.sh` writes to `build/lane/tb/`, or to the folder in `LANE_TB_OUT` when it is set.

`run.sh` first runs the recode pass alone (`recode/`) on 32 blocks of up to 1,024 sequences whose distances are
drawn mostly from the history entries, r1 - 1 and r1 - 2, with and without literals, and compares every repeat
code, the end history and the offset-code counts with `zmodel.offset_value`.

`make_plan.py` then builds the lane's objects with `tests/cases/generate.py` and the expected frames with
`zmodel.compress`, and writes a plan of runs. Objects of one run follow each other on one lane with no reset,
each with its own input and output percentages (the chance of offering a byte and of taking a word in a cycle)
and its own repeat-table mode, with which the model codes its expected frame. The testbench drives
`repeat_tables` with an object's mode while it offers the object's start, and switches it to the next object's
mode once the first byte has been taken, so a lane that takes the bit anywhere but at the start codes part of a
frame in the wrong mode.
The testbench (`tb_lane.cpp` with the probes in `tb_lane_top.sv`) compares every frame with the model byte for
byte, checks that an aborted frame starts with the right header and ends with `out_abort`, and checks the
counters at the end. It fails on a word with a wrong byte count, on the match finder's fault flag, on any
assertion in the RTL, and when nothing moves for 200,000 cycles.

| Run | What it covers |
|---|---|
| mixed | text, logs, database pages, zeros, random data and back-to-back matches with random stalls on both sides |
| predecessors | one 16,385-byte text object after a random object, an aborted back-to-back match object, an aborted zero object and an object aborted before its first byte, all giving the same frame |
| backpressure | output taken in 5 to 10% of cycles, so the ring fills and the histogram counts meet back to back, and an abort with the ring full |
| edges | a raw block whose match moved the speculative history followed by repeat offsets, with and without stalls, distances 32,704 and 32,705, matches ending one and four bytes before a block end, and a recoded block whose end history differs from the match finder's, twice (below) |
| rate | objects from 4,096 bytes to 64 KB and a recoded block of 1,024 sequences, with free input and output |
| shared | random 8 KB and 4 KB objects and back-to-back matches with the output taken in a third of the cycles |
| switch | 64 KB of text in mode on, logs in mode off and text in mode on again, each started while the last block of the one before is still ahead of the back end, then text aborted at 30,000 bytes and at 45,000 bytes with the ring full, each followed by text in mode on |

The other runs mix both modes, and most objects run with the mode on, as after reset. For an object marked in
the plan, the testbench counts the frame headers and blocks that the back end has begun, and fails if the back
end has already begun the last block of the object before when the object's start is taken. `make_plan.py` checks that this
last block repeats a table in mode on, so that coding it in the other mode changes the frame, and that text and
logs give different frames in the two modes.

`recode_then_repeat` sends its first block raw after one match at distance 300. Its second block copies at
distance 1,000 and is recoded, and ends with the history (1000, 1, 4) where the match finder has (1000, 300, 1).
The third block's first match, at distance 300, is repeat code 2 only in the match finder's history, so the
back end must recode that block too. `make_plan.py` checks this from the model's trace.
`recode_keeps_history` is the same object with the third block opening at distance 1,000, which is repeat code 1
because the recoded second block left 1,000 at the head of the history. A copy of the sequencer that clears the
committed history after a recoded block passed the set without this object, and fails on it.

For every object offered without input stalls the testbench prints the input rate, which is the object's length
over the cycles from the offer of its start to its last byte taken, and the cycles in which an output word
waited meanwhile. It also prints the back end's cycles per block, from the start of the block to the end of its
emission, split into recode, tables, encode and emission, for frames without output back-pressure.

### Random initial values

A register without reset or initial value holds whatever the simulator starts it with until data first reaches it,
so no check in the RTL may judge it before then. `random_init.py` runs the lane's first object in a process of its
own with `+verilator+rand+reset+2` and `+verilator+seed+N`, on the same build (`--x-initial unique --x-assign
unique`). The seed also drives the testbench's stalls. The objects are text and random data of 4,096, 8,193 and
16,385 bytes in repeat-table mode, and every frame is compared with the model as in the other runs.

| Form | Before the object's start |
|---|---|
| `power_up` | the 4-cycle reset at power-up, with the start offered at once, so that it waits 3,078 cycles for the head sweep |
| `core_reset` | the power-up reset, 3,750 cycles without traffic (50 us at 75 MHz), a 4-cycle reset and 3,750 idle cycles |

A failed RTL check does not end these runs (`+verilator+error+limit+1000000`). The testbench prints each one with
its cycle, whether reset was asserted and the cycles since the object's start, and fails the run at its end.
Simulation time runs at 75 MHz, so the RTL's messages carry the time in picoseconds. `random_init.py` lists the
failed runs and gives for each check the seeds it failed on and when. It fails unless the testbench refuses a first
run without random initial values, and the testbench also fails a run in which its power-up word, a register of its
own without reset, came up zero.

| Command | Runs | Time |
|---|---|---|
| `make -C tb/lane` | 12 seeds, with one text and one random object in each form per seed and the sizes taken in turn (48 runs) | about 5 s on one core |
| `make -C tb/lane full`, `make -C tb/lane random-init` | 64 seeds, every object in both forms (768 runs), three at a time | about 20 s |

CI takes few runs because more objects add little cover here. Verilator draws a register's start value from the
seed and the register's name, so a seed gives the same start values in every run, and only a new seed reaches new
start values.

## Results

From `make -C tb/lane` and `make -C tb/lane full`.

| Object | Output | Bytes per cycle |
|---|---|---|
| back-to-back matches, 4,096 and 4,101 bytes | free | 0.993 |
| back-to-back matches, 64 KB and 1 MB | free | 1.000 |
| random, 4,096 / 8,193 / 16,385 bytes | free | 0.993 / 0.997 / 0.998 |
| random, 64 KB and 1 MB | free | 1.000 |
| text, 64 KB / 1 MB | free | 1.000 / 0.997 |
| random 8 KB and 4 KB alternating, back-to-back matches of 16,385 bytes | a third of the cycles | 0.993 to 0.998 |
| text after an object aborted at 20,000 bytes | free | 0.842, waiting for the match finder's head sweep |

The first object after a reset also waits 3,078 cycles for that sweep, which is why text at 1 MB shows 0.997.

| Block | Back-end cycles | Recode | Tables | Encode | Emission |
|---|---|---|---|---|---|
| hard block (1,024 sequences, 4,096 bytes) | 1,914 | 0 | 494 | 1,047 | 370 |
| 1,024 sequences after a raw block (5,120 bytes) | 3,595 | 1,030 | 895 | 1,047 | 620 |
| 1,024 sequences of text (6,220 bytes), the slowest | 3,245 | 0 | 887 | 1,047 | 1,105 |
| random, raw at once (8,192 bytes) | 2,043 | 0 | 0 | 0 | 2,043 |

No test object gives a hard block behind a raw block that changed the history. Adding the measured recode pass
to the hard block gives about 2,945 cycles against its fill of 4,096.

Every frame of the random-initialization runs equals the model's, and all 768 runs of the full form pass with no
RTL check failing.

## Checks seen to fail

`run.sh` ends with two runs on wrong expectations, and fails unless each is reported: one repeat code flipped in
the recode vectors, and one bit flipped in one expected frame.

A copy of the match finder whose stale-head checks judge every step after a flush, including the pipeline slots
ahead of the object's first position, fails the random-initialization runs 2 to 5 cycles after the object's start.
In CI that is seeds 5 and 10 in both forms, and in the full form 14 of the 64 seeds. Seed 10 after power-up gives
(times in picoseconds)

```
[41146666] %Error: mf_hash_heads.sv:160: Assertion failed in TOP.tb_lane_top.dut.finder.heads: head of an earlier object carries the current generation
FAIL: RTL check failed at cycle 3086 (41.09 us after the reset release, 2 cycles after the last object start)
[41160000] %Error: mf_hash_heads.sv:162: Assertion failed in TOP.tb_lane_top.dut.finder.heads: head of an earlier object taken as a candidate
FAIL: RTL check failed at cycle 3087 (41.11 us after the reset release, 3 cycles after the last object start)
```

and the same two lines at cycles 7,511 and 7,512 after the core reset. Copies whose encoder check "sequence out of
range" and table builder checks "normalization product out of range" and "normalized counts sum to more than the
table size" judge from the first cycle fail in the first four cycles of the power-up reset, on 43 of the 64 seeds,
because they read pipeline registers without reset (`tag_delay` in `encoder.sv`, `product_valid` and `fix_last` in
`tab_code.sv`).

Copies of the RTL with one change each also failed the CI set. The sequencer setting `synced` after a recoded
block failed on `recode_then_repeat` in both modes, and passed the set without that object. A lane register
that takes the mode at each object start for the back end failed in the mixed, predecessors, edges and switch
runs. Records cleared at each object start instead of at a first block, and never cleared, failed in several
runs each. A sequencer that ends an aborted frame in the cycle after a block release, when the ring shows no head
block, as in release 1.0, ended the frame with a closed block of the object still in the ring. That block then
waited at the head, and the switch run stopped on the 200,000-cycle watchdog at the object after the abort at
45,000 bytes. `mutants.py` builds the CI set on copies of the
RTL with one planted fault each and fails unless every copy fails with the message expected of it.

| Planted fault | Caught by |
|---|---|
| abort flag never set | the aborted-frame check |
| five bytes reported in a full word | the byte-count check |
| output bytes counted by words | the counter check |
| the ring never has room | the 200,000-cycle watchdog |
| the ring's history ignores repeat codes | the ring's assertion against the match finder's block history |
| the recode pass takes r1 for a zero literal length | the recode testbench |
| the recode pass compares r1 - 1 again after an r1 - 1 move | the recode testbench |
| histogram counts never forwarded | frame mismatches in the backpressure run |
| match-length counts not swept | a frame mismatch, or the table builder's own range assertion |
| the match finder's fault flag tied high | the fault check |
