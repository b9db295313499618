# Core link and its testbench

`rtl/core/core_link.sv` is the core-domain side of the host link. It takes the checked packets that
`host_link` delivers, keeps the frame table and every lane's two input slots, feeds the three lanes
one byte per cycle each, and merges their frames, END packets, credit returns and STATUS into one
packet stream back to `host_link`. It also carries out a loss of the link in the core domain. The
rules it follows are those of the interface document's host-link sections. This page covers how the
unit does it, the choices that document leaves open, and the testbench.

| File | Contents |
|---|---|
| `core_link.sv` | top: the dispatcher, the merger, the counters and the protocol-loss request |
| `core_dispatch.sv` | packet parser, slots, frame table, lane input FIFOs and the byte feeders |
| `core_merger.sv` | lane output FIFOs, packet choice and writer, transmit credits, the post-training burst |
| `core_frame_fifo.sv` | one lane output FIFO (512 words, one block RAM) with its queue of frame ends |
| `core_counters.sv` | the register counters |

## Ports

Every port is on the core clock, and `reset` is synchronous. Lane ports are packed per lane, lane 0
in the low bits.

| Port | Dir | Width | Meaning |
|---|---|---|---|
| `rx_valid`, `rx_ready`, `rx_data` | in, out, in | 1, 1, 33 | packets from the host, `{last, word}`, header first, no CRC word |
| `tx_valid`, `tx_ready`, `tx_data` | out, in, out | 1, 1, 33 | packets to the host, `{last, word}`, sequence bits 27:20 left zero |
| `link_loss` | in | 1 | one-cycle pulse for each loss of the link |
| `link_cause` | in | 4 | cause of the last loss, read when STATUS is built |
| `link_epoch` | in | 8 | current epoch, read when STATUS is built |
| `rx_trained` | in | 1 | receiver trained, for STATUS bit 3 |
| `lane_enable` | in | 3 | LANE_ENABLE, for OPEN and STATUS |
| `tx_grant` | out | 1 | one-cycle pulse: the host's TXCREDIT full grant was taken |
| `protocol_loss`, `protocol_cause` | out | 1, 4 | loss request (13, 14 or 15), held high until `link_loss` |
| `lane_object_valid`, `_ready`, `_length`, `_abort` | out, in, out, out | 3, 3, 3 x 21, 3 | object starts and aborts to the lanes |
| `lane_in_valid`, `_ready`, `_byte` | out, in, out | 3, 3, 3 x 8 | object bytes to the lanes |
| `lane_out_valid`, `_ready`, `_data`, `_bytes`, `_last`, `_abort` | in, out, in, in, in, in | 3, 3, 3 x 32, 3 x 3, 3, 3 | frame words from the lanes |
| `lane_objects`, `lane_aborts` | out | 3 x 32 | good ENDs and END aborts handed over, per lane |
| `lane_input_bytes`, `lane_output_bytes` | out | 3 x 32 | bytes the lanes took, bytes they wrote into their output FIFOs |
| `rx_packets`, `rx_protocol_errors`, `tx_packets` | out | 32 each | packets taken, packets with a protocol error, packets handed over |

## Operation

### Packets in

The parser takes one word per cycle. An OPEN starts an eight-cycle scan of the frame tags for a
duplicate while its payload word waits, then its checks run when the payload is taken, and the next
cycle carries them out. A DATA header is compared with the lane's held objects in the cycle it is
taken and decided in the next one. In both cases the word after an OPEN payload or after a
header-only DATA waits one cycle, so that the next header sees the slots as they now are.

The checks of an OPEN come in this order: the epoch (old epoch, or STATUS not yet queued, drops it),
a tag already in the frame table (loss, cause 13), a disabled lane (reason 7), the length (reason 3)
and the slots (reason 2). A DATA packet is dropped without an entry if its lane has had no full grant
since the last loss, and it is a loss with cause 15 if all ten entries of its lane are held.
Otherwise it takes an entry, and its bytes go in only if its tag is that of the object taking input
(or of the queued object, which first ends the older one with reason 5) and it does not run past the
object's end.

### Lane input FIFOs and feeding

The input FIFOs share one block RAM of 512 x 32. Each lane owns ten entries of 16 words, and an entry
is one DATA packet. Its record (byte count, owner's serial number, and a flag on the entry that
completes the object) sits in distributed RAM. A fetch unit reads one word per cycle for the lanes in
turn into a two-word buffer per lane, and the lane takes the bytes from there. An entry with no bytes
and an entry of an object no longer held are passed over, and in either case their credit is counted
in order with the others. The slot is freed, and the credit of the object's last entry counted, in
the cycle the lane takes the object's last byte.

A lane is offered a new object only while fewer than four of its frames are draining (input complete,
END not yet handed over). The lane's ring usually holds it back first, but frames that wait in the
output FIFO for transmit credit are no longer in the ring, and without this limit the frame table
would need more than six places per lane.

An abort reaches the lane one cycle after the decision. The object still lacks bytes then, so the
lane is still taking it, and a byte it may have taken meanwhile goes with the aborted object.

### Packets out

Each lane's output FIFO keeps a queue of frame ends beside the words, with each frame's byte count
and abort flag, so the merger knows the head frame's length before it writes a DATA header. Between
packets the merger picks a receive credit return first, then an END abort for a refused OPEN, then
the lanes round robin. A lane's DATA packet is 64 words, or the rest of a frame whose end is in the
FIFO, and that frame's END follows at once. The merger waits one cycle after every packet, because it
decides from lane state registered a cycle earlier. The last word of each frame is masked to its
bytes, since the lane leaves stale bytes behind the last one.

### Loss of the link

`link_loss`, or our own request a cycle after a protocol error, empties the merger, the reject queue,
the credit counts, the input FIFOs and the slots, and aborts the lanes. The frame table is kept. The
frames that were in a lane at the loss are counted, and their words are read out of the output FIFOs
and dropped as they come. Until the host's full grant nothing is written. Then come the END aborts of
every frame in the table (lane 0, 1 and 2, oldest first, reason 1), STATUS, and the full grants of 10
for lanes 0, 1 and 2. A frame leaves the table when the header of its END is handed over.

## Choices the interface document leaves open

* The OPEN checks run in the order above.
* DATA arriving for a lane before its full grant is dropped without an entry or credit. A DATA
  packet with all ten entries of its lane held is a loss with cause 15, the cause of a receive FIFO
  overrun.
* A TXCREDIT return before the full grant of a training is a loss with cause 14, as is a full grant
  of more than eight.
* The END aborts after training all carry reason 1, also for a frame that had been marked with
  another reason before the loss.
* An OPEN that meets a full frame table (six frames on its lane) is refused with reason 2. This
  needs host errors first, because the draining limit keeps the table at six otherwise.
* After a protocol error the dispatcher drops every packet until `link_loss` arrives.
* LANEn_ABORTS counts END aborts handed over, including refused OPENs and the END aborts after
  training. Frames that only the STATUS ends are not counted. LANEn_OUT_BYTES counts the bytes the
  lane writes into its output FIFO, including those of frames later dropped.
* STATUS is "queued" when its last word is handed over, and its epoch is the one read when it is
  built. The OPEN epoch check compares with that value.
* `rx_protocol_errors` counts dropped OPENs, refused OPENs, discarded or dropped DATA and protocol
  losses. The register map's RX_ERRORS (CRC and framing errors) is counted in `host_link`.

## Testbench

```
make -C tb/core          # every case on behavioural lanes, then on real lanes, about a minute
make -C tb/core mutants  # planted faults, each of which must fail the cases (about ten minutes)
```

`tb_core.cpp` is a host model. It sends packets, takes the card's packets, keeps both directions'
credits, the lane slots by the host's credit rule and every frame, and checks the link rules on each
packet: no packet before its full grant, END aborts then STATUS then the three grants in order after
training, every DATA within the card's transmit credits, credit returns never above the packets sent
or the grant of 10, every frame ended exactly once (END or STATUS), no good END for a frame open at a
loss, and the frame bytes, END length and zero padding of every good frame. A loss is applied as the
supervisor does it, and a protocol-loss request is turned into a loss after six cycles. Every case
ends by waiting for all receive credits, then a loss with nothing open, which must bring no END
abort, so the card's frame table must be empty too.

The behavioural lane (`tb_lane_model.sv`) hashes each object's bytes and returns a frame made from
the hash and the length after a delay, so a byte out of place shows in the frame. It stalls input and
output at random, holds at most four frames, and ends an aborted object with a short frame that has
`out_abort` set.

| Case | What it shows |
|---|---|
| traffic | five objects per lane with stalls everywhere; counters equal the host's records |
| credits | transmit credits returned late and held back; all eight in use |
| open_errors | reasons 7 and 3, DATA for a refused tag discarded with its credit, old and early epochs dropped and counted, reason 2 |
| data_errors | reasons 6 (zero and 17 words), 4 and 5, DATA for unknown tags, DATA for the queued object right after a zero-word DATA |
| duplicate_tag | loss with cause 13, END abort for the frame in the table |
| txcredit_errors | second full grant with all credits in use, return above eight: cause 14 |
| draining_limit | 20 objects with transmit credit held back: no reason 2 |
| loss_good_end_queued | last DATA and good END waiting for credit at a loss: never a good END |
| loss_credit_return_queued | credit returns and an END for a refused OPEN waiting at a loss: only the full grant follows |
| loss_in_traffic | five losses in traffic on three lanes |
| same_cycle_ends | two lanes end frames in the same cycle |
| slot_edges | DATA for the queued object with the last byte of the first taken 0, 1 and 2 cycles after its header; OPEN in the cycle a slot frees (reason 2) |
| third_open | third OPEN as soon as the first object's last credit returns, its frame still draining |
| open_crossing_status | OPENs with the old and the new epoch before STATUS is queued |
| loss_in_burst | loss during the END aborts, and as STATUS leaves: the epoch advances twice |
| core_reset | no END abort after a core reset |
| loss_in_training | second loss before the grant: the marked frames still get their END abort |
| dropped_packets | lost OPEN ends through STATUS, frame with a lost DATA through its END abort |
| input_overrun | eleven DATA packets to one lane: cause 15 |
| rate | three lanes, input rate per lane |
| soak | random traffic with random losses and core resets |
| real_lanes | eight objects on three real lanes, frames equal to the model's |
| real_lanes_loss | a loss in the middle, the interrupted objects sent again, frames equal to the model's |

The model cases cover the testbench cases of the interface document that exist at this level: host
reset while trained and host reset as STATUS leaves (as losses with cause 7 in loss_in_traffic,
open_crossing_status and loss_in_burst), loss with a good END queued, loss with a credit return
queued, dropped packet to the card, OPEN crossing STATUS, loss during END aborts and STATUS, slot
freed with a third object opened, and the core reset. Sideband timing, the dropout watchdog, packets
dropped on the way to the host and the other resets need the PHY and the supervisor, so they belong to
the top-level testbench.

### Results

From `make -C tb/core`: all 21 model cases and both real-lane cases pass. The rate case measures
1.000 bytes per cycle per lane with three lanes busy and credits returned after 20 cycles.

### Checks seen to fail

`run.sh` ends each half with a wrong expectation, one flipped byte of one expected frame, and fails
unless the testbench reports it. `make mutants` plants the faults listed in `mutants.py` in copies of
the RTL (no purge of the merger, credit returns or refused-OPEN ENDs kept across a loss, END aborts
after STATUS, DATA without transmit credit, a draining frame holding a slot, no epoch, duplicate,
size, length or overrun checks, no wait after an OPEN or a header-only DATA, and others) and passes
only if every copy fails.
