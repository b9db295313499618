Design review
=============

The plan was reviewed from the requirements and the plan alone, and later read again for cases at the host link and
the rate budget. Each row below gives the failing case, how the design answers it, and the test or run that shows it.
A test that does not exist yet says so, together with the part it waits for.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - critical
     - A repeat compare with no start-of-object bound reads bytes from before the object (two zero objects back to
       back, or the first object after configuration). A head exactly 32,768 back compares the bytes with
       themselves, and distances above about 32,700 reach window slots already overwritten.
     - One bound for every candidate, 1 <= d <= min(p, 32,704), in the model and the RTL.
     - Model: ``test_distance_bound``, ``test_zero_objects_back_to_back`` and ``test_first_sequence_within_object``
       in ``tests/test_model_edges.py``, and the bound on every trace in ``tests/test_model_rules.py``. Match finder
       unit testbench: two objects back to back and the same crafted repeats. Top-level testbench ``smoke``: the
       first object on each lane after a board reset.
   * - DR-2
     - critical
     - A match found two bytes before a block end and cut there has length 2, below the format's minimum of 3.
     - A match is taken only when four of its bytes lie inside the block and the object.
     - Model: ``test_match_near_end`` in ``tests/test_model_edges.py``, matches starting at each of the last five
       positions of a block and of the object. Match finder unit testbench: the same objects.
   * - DR-3
     - critical
     - The hard block has one literal-length code and one match-length code, and FSE_Compressed_Mode with one
       symbol is forbidden.
     - RLE mode for a code with one symbol present, with no encoder state.
     - ``test_hard_block`` and ``test_rle_modes`` in ``tests/test_model_edges.py``, every frame decoded by the
       project's decoder and the zstd command line (``tests/test_frames_zstd.py``). The zstd command line accepts a
       single-symbol FSE table, so the mode check and the project's decoder carry this row. Encoder unit testbench
       on all-RLE blocks.
   * - DR-4
     - critical
     - A credit was 64 bytes but a DATA packet could carry 256.
     - DATA to the card carries at most 16 words, exactly one credit. A larger packet aborts its frame.
     - Murphi message model (credits never above the full grant). Top-level testbench: the host sends full
       16-word DATA packets within its credits in every scenario, and ``errors_more`` sends DATA of 17 words
       (END abort, reason 6).
   * - DR-5
     - critical
     - With two buffer halves a short last block holds a whole half, and small objects ran at 0.60 to 0.80 bytes
       per cycle.
     - A block buffer ring in which a block takes only the space it fills.
     - ``tb/rate``: three real lanes behind the core-side logic, sets of 4,096, 8,193, 16,385 and 4,101 bytes and
       1 MB, hard and random. Every object ran at 1.000 input bytes per core cycle (``runs/2026-12-20-rate.md``).
   * - DR-6
     - critical
     - An rx reset cleared one pointer of the rx-to-core FIFO and kept the other, so stale words were read as
       packets.
     - Each asynchronous FIFO is reset as a whole from either side and is ready only after both sides see the
       release.
     - ``tb/common``: each side's reset alone in mid-traffic with nonzero pointers and an access in the first cycle
       after release, on random clock pairs. Top-level testbench ``reset_rx``, ``reset_tx`` and ``reset_core``.
   * - DR-7
     - critical
     - A good END or a credit return queued before a loss was still sent after it.
     - Everything queued for transmission is purged on a loss, and credits are granted afresh by one full grant.
     - Murphi message model, with the planted bugs "no purge" and "credit returns kept across a loss" caught.
       Top-level testbench ``loss_end_queued`` and ``loss_credit_queued``.
   * - DR-8
     - critical
     - An OPEN lost to a CRC error never got an END, and a core reset lost open tags and credits.
     - A STATUS packet with a new epoch after every training ends every earlier frame without an END. Core reset
       and lock loss are losses of the link. Sticky fault bits live on the oscillator clock.
     - Murphi message model, faults including a core reset that clears the frame table, with the planted bugs
       "epoch not advanced" and "END aborts sent after STATUS" caught. Top-level testbench ``loss``,
       ``reset_core`` and ``pll_lock_loss``. Loss counters per cause in the oscillator domain, which no loss
       clears: ``tb/link`` compares every cause's count with the losses it provokes, ``tb/registers`` checks the
       rule for two losses before one STATUS, two in one cycle and the board reset, and the top-level scenarios
       ``loss_counters`` and ``two_losses`` read them at the pins.
   * - DR-9
     - critical
     - One RAM for all three symbol transforms made encoding take three cycles per sequence.
     - One transform table per code in distributed RAM.
     - Encoder unit testbench (cycles per block) and its out-of-context timing run.
   * - DR-10
     - critical
     - After a raw block the recoded offset codes no longer matched the histogram counted during fill.
     - The recode pass recounts the offset histogram.
     - Model: ``test_raw_block_then_repeat_offsets`` in ``tests/test_model_edges.py``, decoded by both decoders.
       Lane testbench: the recode pass alone on 32 blocks, and the same object in the lane, equal to the model's
       frame.
   * - DR-11
     - major
     - Stale heads from earlier objects made a frame depend on the lane's history.
     - Heads carry a 2-bit generation, a scrubber clears older ones to the previous generation, and a lane starts
       an object only after a full sweep since the previous one started.
     - Match finder unit testbench: the same object after different predecessors, an aborted one among them, and
       simulation-only checks in ``mf_hash_heads`` (generation ignored, scrubber idle, gate open, scrub hazard),
       each seen to fire on a broken copy. The distance bound alone already keeps older heads out of the frame
       (specification, hash and heads), so the frame comparison cannot fail on this row.
   * - DR-12
     - major
     - A line write, a candidate read and a repeat read per cycle oversubscribed the window banks.
     - Line writes once in 16 cycles on port A, which otherwise serves the repeat read. A line write spends one
       byte of lookahead instead of a stall, and a late one is counted as a port conflict.
     - Match finder unit testbench: conflicts and the lookahead fault stayed at zero, and N bytes took N + 23
       cycles on hard and random objects. Rate runs: no port conflict and no output stall in any set.
   * - DR-13
     - major
     - A fault in the pin or clock constraints passed CI.
     - CI checks the pin file against the frozen pin table and every clock constraint against the clock table.
     - ``tests/test_constraints.py`` and a planted constraint fault in CI.
   * - DR-14
     - major
     - A DELAYF scan of 128 taps at 128 words per tap took 131 us against 100 us.
     - The interface document derives the retrain time with the scan sized to fit.
     - Derivation in the interface document. The top-level testbench measures 43.9 to 47 us from the pattern's
       return to ``sb_link_up`` in every loss scenario of ``make -C tb/top full``.
   * - DR-15
     - minor
     - Three 8-byte output FIFOs needed six RAMs against four.
     - Emission at 4 bytes per cycle, one RAM per output FIFO, budget recomputed.
     - Rate budget in the specification. Rate runs on hard data with three lanes emitting at once, and the
       hard block's back end measured at 1,914 cycles in the lane testbench.
   * - DR-16
     - minor
     - An OPEN for a busy lane was both an abort and a queued object.
     - Two input slots per lane, and an OPEN beyond them is a protocol error.
     - Murphi message model (a host following the credit rule never opens a third object), with the planted bug
       "a draining frame holds an input slot" caught. Top-level testbench ``errors`` (reason 2) and
       ``third_object``.
   * - DR-17
     - minor
     - An SPI read had 90 of its 100 ns used between address and data.
     - A turnaround byte between address and read data.
     - SPI timing budget in the interface document. SPI reads at 10 MHz in ``tb/registers`` and in the top-level
       testbench ``registers``, with MISO checked against the budget.
   * - DR-18
     - minor
     - A golden image at flash address zero could be the only image that ever loads.
     - The flash follows the ECP5 dual-boot layout.
     - ``scripts/check_flash.py`` on the flash image, product image at 0 and golden image behind the jump table,
       on the release run's product and golden bitstreams (``runs/2026-12-20-release-1.0.md``).
       ``tests/test_flash.py`` shows that it fails on overlapping and oversized images.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R2-1
     - critical
     - A forwarded-clock dropout of 1 us loses whole packets while every packet that arrives is intact and the
       2 us supervisor sees nothing. The next object's DATA then completes the current one with a good END.
     - Every packet carries an 8-bit sequence number under its CRC, a keepalive is sent after 256 words without a
       packet, and a gap in the numbers is a loss of the link.
     - Murphi message model with a dropped packet in either direction, and the planted bugs "no sequence check"
       and "no receive watchdog" caught. Its third counterexample (two dropouts hiding a gap) added the 4 us
       receive watchdog. Top-level testbench ``dropout``, ``dropouts_no_packet``, ``dropped_open`` and
       ``dropped_data``.
   * - R2-2
     - critical
     - An OPEN sent between the card's training and the host's receipt of the new-epoch STATUS is aborted by the
       host but kept by the card, so the next object's data fills it.
     - The host opens no frame before it has the new STATUS, and every OPEN carries the epoch. The card discards an
       OPEN with an old epoch.
     - Murphi message model, in which the host may open a frame between its training and the new STATUS, with the
       planted bug "no epoch check on OPEN" caught. Top-level testbench ``open_crossing_status``.
   * - R2-3
     - critical
     - Errors seen by the host's receiver were not a loss of the link, so a lost credit return hung a lane and a
       missed DATA could still get a good END.
     - The host asserts ``sb_link_reset_n`` on any receive error, and the card treats it as a loss of the link in
       both directions.
     - Murphi message model with host-side errors, whose first two counterexamples set the host's rules while it
       drives the reset. Top-level testbench ``reset_link``, ``host_reset_status`` and ``dropped_end``.
   * - R2-4
     - major
     - With the next OPEN allowed only after END, alternating 8 KB and 4 KB random objects ran at 193 MB/s.
     - An object holds an input slot only until its last input credit is returned. Draining frames are tracked
       apart from the slots.
     - Rate derivation in the specification. Rate run with 8 KB and 4 KB objects in turn, hard and random: 1.000
       input bytes per core cycle on every object, also with the host answering after 2 us.

Repeat-table mode
-----------------

The architecture's one change after release 1.0, repeat-table mode, was reviewed in the same way before its RTL was
written, from the requirements and the plan's section on the mode.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - RT-1
     - critical
     - With the mode bit and the start-of-frame clear taken when the lane starts an object, a frame whose last
       blocks are still ahead of the back end is coded in the next object's mode, and a cleared record lets that
       frame's last block set a table which the next frame's first block then repeats.
     - The match finder writes the bit sampled at object start and a first-block flag into every block
       descriptor. The back end takes the mode from the descriptor and clears the records when it takes a first
       block, with or without sequences.
     - Lane testbench ``switch`` run: the bit changed from on to off and from off to on while one or two blocks of
       the object before were still ahead of the back end (checked at each start), and two aborted objects each
       followed by an object in mode on; every frame equal to the model's in its own mode. Top-level scenarios
       ``repeat_switch`` (in CI), ``repeat_modes`` and ``repeat_abort``. Table builder testbench: a frame start
       clearing the records after a frame whose last block held tables.
   * - RT-2
     - major
     - The budget gave 600 cycles for the spread and state table where 776 to 807 were measured, and a serial
       decision pass on shared multipliers could push a recoded block with a 512-cell table past its fill.
     - The decision runs beside the spread in one pass, and only the state-table writes wait for it. The
       specification's rate budget is derived again from measured figures with the decision as its own line.
     - Rate harness ``repeat`` and ``repeat_cost`` sets in step and staggered: the worst block took 2,955 back-end
       cycles against its 4,098-cycle fill, the same as with the mode off, and every object ran at 1.000
       (``runs/2026-12-21-rate-repeat.md``).
   * - RT-3
     - minor
     - Counting yosys cells hides distributed RAM, which takes about six LUT sites per 16 x 4 RAM.
     - Size counted in LUT sites on the two units alone, against the release 1.0 baseline and against 520 LUTs.
     - ``scripts/backend_size.py`` on the release 1.0 RTL and on the mode's RTL: 5,699 to 6,163 LUT sites (+8.1%),
       3,581 to 3,710 flip-flops, no RAM or multiplier added (``runs/2026-12-21-backend-size-baseline.md``).

Second reading of the release 1.1 changes
-----------------------------------------

The RTL changed since release 1.0 was read a second time, apart from the work that wrote it, against the
specification and the interface document: the repeat decision and the held records (``tab_repeat.sv``,
``table_builder.sv``, ``tab_describe.sv``, ``tab_states.sv``, ``backend_sequencer.sv`` and ``ring_control.sv`` in
full, the emission, lane, registers and ring package changes as diffs), the supervisor's loss decode and sideband
flops, the receiver's slip rule and input stage (``rx_deframer.sv`` in full, ``rx_training.sv`` unchanged and only
skimmed), and the back-end sequencer's abort fix. Concrete cases were worked through cycle by cycle, and the table
builder and lane testbenches were run on extra seeds and on the lane's histogram latency of 3. No fault could be shown,
so the reading added no row. Its notes on tests and documents were taken up: two stale planted faults of the register
testbench, the interface document's sideband timing after a loss, the rule for a COMPRESSION write that meets an
object start, and a stale note in the lane testbench's README.

Memory protection
-----------------

The second change to the architecture, parity on every block RAM whose contents can reach an emitted byte, was
reviewed in the same way from the requirements and the plan's section on it, before its RTL was written. The
specification's memory protection section answers each row. The tests wait for the release 1.2 RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - MP-1
     - critical
     - A lane output FIFO holds three frames, each followed by its END marker, and a data entry inside the first
       reads as an END. The first frame is aborted, its tail goes out under the second tag, the second frame closes
       good with the first frame's END, and the third tag then carries the second frame whole and closes good. The
       host stores a valid frame under the wrong object, and its checksum passes.
     - A failed check on a lane output FIFO is a loss of the link, the merger stops in the cycle its check reports,
       and it sends an END only once the check of the frame's last entry has reported. The frame ends, kept in
       distributed RAM in the built FIFO, carry parity too.
     - Not yet, waits for the release 1.2 RTL: top-level INJECT on an output FIFO entry that carries an END and on
       one inside a frame with frames queued behind it (no good END for any frame in flight, retrain under 100 us),
       and random flips in the output FIFO models in the core-side testbench.
   * - MP-2
     - critical
     - A 4 KB zero object is one short DATA packet with its good END straight behind it in the transmit FIFO. A
       flip in the last payload word spoils the CRC, but the END leaves before the loss's purge comes back, and the
       epoch after the retrain aborts only frames with no END. The receive side could act on a bad TXCREDIT word
       before its check reports.
     - The transmit framer stops in the cycle its check reports, spoils that packet's CRC and sends only idle words
       until the purge, and every word's check reports before its packet's CRC word leaves. The dispatcher acts on
       a receive FIFO word only after its check has reported, behind one added register stage.
     - Not yet, waits for the release 1.2 RTL: top-level INJECT on the transmit FIFO at the last payload word of a
       one-packet frame with its END queued, and on a receive FIFO word that carries a TXCREDIT.
   * - MP-3
     - major
     - A lane holds one object in its back end and a second, 1 MB with 100 KB received, in its match finder, and a
       window byte of the second fails its check. A second END for it, input FIFO entries flushed without their
       credits, or its remaining DATA taken as the lane's next object would each break the protocol, and the
       Murphi model had no lane-raised abort.
     - The abort takes the path of the existing aborts of an object still taking input: the slot is dropped, its
       input FIFO entries drain with their credits in order, and later DATA for its tag is discarded as for a tag
       the lane does not hold. The Murphi message model gains a lane abort at any point.
     - ``make model``: a lane abort at any point passes with a check that no receive credit is lost, and five
       planted bugs of the rule are caught (``runs/2026-12-21-murphi-lane-abort.md``). Its counterexample, a tag
       opened again while DATA of the aborted object was still owed, became an assumed host rule. Top-level INJECT
       in a lane holding two objects with the host still sending the second waits for the release 1.2 RTL.
   * - MP-4
     - minor
     - Random hash heads change the parse, so "every good frame equals the model's" fails on correct behaviour. A
       window byte flipped inside a true match shortens it with no error, and a byte flipped to equal the input
       lengthens one into a corrupt frame.
     - Every byte a window compare looks at is checked, the byte that ends a match included. The property is that
       every good frame decodes to its object, and equals the model's when the hash heads are left alone.
     - Not yet, waits for the release 1.2 RTL: lane testbench flips in the window banks during compares, and hash
       heads overwritten in mid-object with every frame read by both decoders.
   * - MP-5
     - minor
     - A grown STATUS cause field cannot be read by the fixed host bridge chip, and the plan counted five sequence
       RAMs for the ring in one place and six in another.
     - STATUS keeps its format: a memory error is cause 3 with the reserved bit 4 set, an assumed host rule, and
       MEMORY_ERRORS gives the detail. The ring gets a sixth sequence RAM per lane, and the specification derives
       the RAM count (154 to 160 of 208).
     - Not yet, waits for the release 1.2 RTL: a top-level check of cause 3 with bit 4 after an injected
       shared-memory error, and the release run's RAM count against the specification's.

Defects after release 1.1
-------------------------

Seven defects were found in the RTL after release 1.1 was placed and routed, each with a failing case. A search for
the same causes found more cases of the first, which were mended with it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - RD-1
     - critical
     - A loss resets the transmit FIFO's read side, and its joint reset clears the core side's ready between core
       clock edges. The merger and dispatcher state that outlives the loss (frame table head and count, the
       frames to discard, the frame FIFOs' pop flags) takes the pop on some flops and not on others, so an END is
       sent twice or never, or a frame's tail goes out under the next frame. The same holds for the receive FIFO's
       core side, the pulse and snapshot crossings, the packet count beside the transmit FIFO, the rx and tx packet
       counters and the register block's holding flags.
     - Each side of every FIFO, pulse and snapshot crossing takes the joint reset through its synchronizer and two
       more flops and uses it as a synchronous reset, and the counters count through two flops.
     - ``scripts/reset_paths.py`` in ``make test`` and in the hand-off: 12 failing groups on the packed netlist of
       commit 29bdd7b, none now. ``tb/common`` checks that each side's outputs change only at its own edges, and
       ``tb/link`` and the top-level reset scenarios run every loss.
   * - RD-2
     - major
     - ``sb_link_up`` rose when the STATUS's last word entered the transmit FIFO, 47 to 79 ns before its CRC word
       left the pins, and a loss in that window opened a cause the host never received.
     - The framer raises ``link_up`` as the STATUS packet's CRC word goes to the gearboxes.
     - Top-level testbench: every rise of ``sb_link_up`` against the STATUS's CRC word at the pins, and the card
       model fault ``early_link_up``.
   * - RD-3
     - major
     - With ``sb_board_reset_n`` high from configuration, the supervisor's first-release and cause-open flags,
       which have no reset, took the start values of flops whose reset had not acted yet, so the first STATUS could
       carry epoch 1 and cause 12.
     - The epoch, cause and both flags move only once ``osc_running`` is set, and a lane's object generation does
       not move in reset.
     - Top-level ``power_up_start`` and ``power_up_link_reset`` with random start values over several seeds, and
       the four-state run.
   * - RD-4
     - minor
     - A forwarded clock that stops while the receiver is trained, after the receive watchdog has run out and reset
       the receiver, set no ``rx_clock_lost`` and counted no cause-1 loss.
     - The monitor keeps the trained state from the last activity, and the receive start sequence begins only on a
       forwarded clock that runs with no gap, so the card's own stop of its receive clock never hides the
       forwarded clock from the monitor.
     - Top-level ``watchdog_clock_stop`` (fault set and counted) and ``clock_stops_no_fault`` (three stops of
       1.904 us, no fault).
   * - RD-5
     - minor
     - The match finder's stale-head checks, and the encoder's and table builder's range checks, judged pipeline
       registers without reset before any data of the object or of the reset state had reached them, and stopped
       simulations with random start values.
     - The stale-head checks judge only stages that hold a position taken since the last flush or reset, and the
       range checks wait 32 cycles from the start of the simulation.
     - ``tb/lane`` random-initialization runs (12 seeds in CI, 64 in the full form) and the top-level
       ``first_objects`` and ``core_reset_objects``.
   * - RD-6
     - minor
     - With random start values, the flop in front of RX_PACKETS or TX_PACKETS took the start value of the pulse
       flop at its domain's first edge, before that flop's reset had acted, and the counter read one packet too many
       until the next board reset.
     - The first flop in front of each counter takes nothing while the link reset of its pulse is high.
     - Top-level ``power_up_start`` and ``power_up_late_host``: both counters after power-up against the packets at
       the pins, with the host running from configuration and starting 30 to 60 us later (35 of 64 runs fail on
       commit 7c19f0f).
   * - RD-7
     - minor
     - The receive FIFO's synchronous side reset lengthened its write-ready logic, and the deframer's read enables
       hung on it, so the host link alone missed 170 MHz on rx on two of three seeds.
     - The asynchronous FIFO's write ready is a flop, set from the fill after the cycle's write.
     - ``make link-timing``, seeds 1 to 3 (160.23 and 151.47 MHz on commit 7c19f0f), and ``tb/common`` with a
       planted full flag that ignores the cycle's write.
