Compression slice specification
===============================

The slice takes objects of 4,096 to 1,048,576 bytes from the host bridge over a source-synchronous LVDS link and
returns one Zstandard frame per object over a second link. Three identical lanes each compress one object at a time
at one input byte per 75 MHz core cycle, so the slice peaks at 225 MB/s against the 200 MB/s it must sustain. The
device is the LFE5U-85F-7BG554.

Every byte a lane emits is fixed by the rules in this document, and the Python model in ``sw/zmodel`` implements
them. The RTL is checked against the model byte for byte, so where this document and the model disagree, both are
wrong until one is fixed. The ports, registers and link protocol are in the interface document beside this one.

Clocks
------

One PLL runs its VCO at 750 MHz from the 100 MHz oscillator. The receive edge clock is the forwarded clock itself.
Every pair of clocks below is asynchronous except an edge clock and the clock its CLKDIVF makes from it.

.. table:: Clocks

   ========  ===============  ==============================  =====================================================
   Clock     Frequency (MHz)  Source                          Logic
   ========  ===============  ==============================  =====================================================
   osc       100              oscillator pin                  supervisor: reset sequencer, lock and rx clock watch
   core      75               PLL CLKOS, 750 / 10             dispatcher, lanes, merger
   ctrl      50               PLL CLKOS2, 750 / 15            SPI port and registers
   tx_eclk   250              PLL CLKOP, 750 / 3, ECLKSYNCB   ODDRX2F cells
   tx        125              CLKDIVF of tx_eclk              transmit framing, CRC, training pattern
   rx_eclk   250              forwarded clock, ECLKSYNCB      IDDRX2F cells
   rx        125              CLKDIVF of rx_eclk              word alignment, deframing, CRC check
   ========  ===============  ==============================  =====================================================

The gearing ports sit on the divided clocks. We stop the ECLKSYNCB and reset the CLKDIVF in the usual ECP5 order
after every lock or retrain, which fixes the phase between each edge clock and its divided clock.

Resets
------

Every domain has its own reset, asserted asynchronously and released through a two-flop synchronizer on its own
clock. The supervisor on the oscillator clock sequences them from ``sb_board_reset_n``, PLL lock, the soft-reset
register bits and the link state.

.. table:: What a reset of one domain alone does

   ======  ========================================================================================================
   Domain  Effect
   ======  ========================================================================================================
   rx      Loss of the link. The receiver retrains, and everything else follows the loss rules of the interface
           document.
   tx      Loss of the link, as for rx.
   core    Loss of the link. Every frame in flight ends with abort status, the lanes drop their objects and all
           lane and merger state returns to idle. The object generation counters are kept (see hash heads below).
   ctrl    Registers return to their reset values. Traffic keeps running and no frame is affected.
   osc     Whole-slice reset (from ``sb_board_reset_n``, and at configuration). Every other domain is held in reset
           until the PLL locks.
   ======  ========================================================================================================

An asynchronous FIFO is reset as a whole from either side's reset. Each side takes the joint reset through a reset
synchronizer and two more flops on its own clock and uses it as a synchronous reset, so a side's ready and valid
change only at its clock edges. The logic that reads them (the merger, the dispatcher, the receiver and the
framer) keeps state across a reset of the other side, and a ready that fell between edges would reach its flops by
different routes. A side therefore stops within three of its own cycles after either reset input rises. A reader
can take words in those cycles, in order and intact, and a word written in them is either read then or dropped
with the rest of the FIFO. Neither side is ready again until both have seen the release, so a FIFO never restarts
with one pointer cleared and the other kept, and the first word read after the release is the first word written
after it. Every reset must last at least four cycles of the slower clock, so that both sides are in reset before
either leaves it, and every reset in the slice lasts far longer (a loss holds the link for 16 oscillator cycles).
No port accepts a transfer while its own side is in reset, and a transfer offered in the first cycle after release
is accepted normally. The pulse and snapshot crossings take their joint resets the same way and keep the same
minimum length. A pulse taken in the cycles before the source side stops may still come out or be lost, but no pulse
is ever made up, a snapshot is always one value the source held, and a pending snapshot request is sent again once
both sides run.

Power-up
~~~~~~~~

The slice starts without any pulse on ``sb_board_reset_n``, because a field update that reloads the device may not
give one. At the end of configuration every flip-flop holds its reset value. Yosys maps the reset value, or the
declared initial value of a flip-flop without a reset, to the cell's REGSET, and the device loads REGSET into every
flip-flop as it wakes up. The two flops of every reset synchronizer are declared asserted, so every domain leaves
configuration in reset, exactly as if ``sb_board_reset_n`` had just been released, and the supervisor then releases
the domains in the usual order. A flip-flop never has an initial value that differs from its reset value, because
REGSET cannot hold both.

.. table:: Each domain after configuration

   ======  ========================================================================================================
   Domain  After configuration
   ======  ========================================================================================================
   osc     In reset for its first two cycles, then running. The sideband outputs are at their reset levels from
           the end of configuration (``sb_rx_trained`` and ``sb_link_up`` low, ``sb_irq_n`` released). The epoch
           is 0, the loss cause is 0 (configuration), and FAULT and the counters of the domain are 0.
   ctrl    Held in reset until the PLL has been locked for 1,024 oscillator cycles (10.24 us), then released by
           its own clock. MISO is 0 throughout.
   core    Held and released as ctrl.
   tx      Held as ctrl, then until the transmit edge clock start sequence has run (about 0.3 us). The data
           pairs and ``tx_clk_p`` are low until then, with the gearboxes held in reset.
   rx      Held until the forwarded clock is present (32 toggles of the divided receive clock, none more than
           16 oscillator cycles apart) and the PLL is locked, then released after the receive edge clock start
           sequence. The sequence begins only while the last 32 toggles came with no such gap, at every release.
           Training starts in the first rx cycle after the release.
   ======  ========================================================================================================

Configuration is not a loss of the link. LINK_LOSSES stays 0, the first STATUS carries epoch 0 and cause 0 unless a
loss came during the first training (see the interface document, loss of the link), and the register port answers
within 100 us of the end of configuration with the PLL's assumed lock time of 50 us. A pulse on
``sb_board_reset_n`` still resets the whole slice as before, at any time. Before the first training has begun it is
not a loss either, so the first STATUS still carries epoch 0 and cause 0.

A four-state simulation sees the same start from the declared initial values, so every output is known from the
first oscillator edge with ``sb_board_reset_n`` held high throughout. Note that a synchronizer that starts asserted
gives the simulator no reset edge, so an asynchronous reset acts only from the domain's first clock edge. Flip-flops
that carry a level into the oscillator domain from a domain whose clock may not run yet (the receive clock monitor,
the trained and link-up flags, the receiver's error report and the register bits the supervisor reads) are
therefore declared at their reset values too, and so are the transmit word and the MISO flop, which the pins see
before their domain's first edge. A flip-flop without a reset must not move at that first edge either, because the
flops it reads have not yet taken their reset values. The supervisor's epoch, cause, cause-open and first-release
flags therefore move only once a flop released after reset_osc (osc_running) is set, and a lane's object
generation does not move while its reset is high.

Frame format
------------

A lane turns an object of N bytes into one frame, with every field as defined in the Zstandard Compression Format.

.. table:: Frame layout

   ============================  ==========  ==================================================================
   Field                         Bytes       Value
   ============================  ==========  ==================================================================
   Magic_Number                  4           28 B5 2F FD
   Frame_Header_Descriptor       1           0x84: 4-byte content size, content checksum, no dictionary
   Window_Descriptor             1           0x28: Window_Size of 32,768
   Frame_Content_Size            4           N, little-endian
   Blocks                        variable    raw or compressed blocks, the last with Last_Block set
   Content_Checksum              4           low 32 bits of XXH64 of the object with seed 0, little-endian
   ============================  ==========  ==================================================================

A frame depends only on its own object. It never depends on what the lane compressed or aborted before, on stalls,
or on link back-pressure.

Match finder
------------

The match finder visits positions 0 to N-1 of the object in order, one per cycle when it does not stall. At each
position outside a match it looks at two candidates and either starts a match or passes the byte on as a literal.

Hash and heads
~~~~~~~~~~~~~~

The hash of position p reads the four bytes at p to p+3 as a little-endian word w and keeps the top 13 bits of the
32-bit product::

   hash(p) = ((w * 2654435761) mod 2**32) >> 19

The 8,192 heads each hold a 16-bit position (p mod 65,536) and a 2-bit object generation. Every position p with
p + 4 <= N is inserted, one per cycle and in order, inside matches too. The insert is a read-before-write, and the
value read is the hash candidate of p. A candidate counts only when its generation equals the current object's. Its
distance is d = (p - stored position) mod 65,536, so a head left from more than 65,536 positions back aliases to a
short distance. That is harmless, because the match is then checked against the bytes actually in the window at
distance d, and the model keeps the same 16-bit head.

The generation counts objects on the lane, modulo 4. A head counts only when its generation equals the current
object's. The head RAMs have no spare value for an empty head, so the scrubber clears a head by giving it the
generation before the current one. The eight head RAMs are scrubbed in parallel on their second ports, one entry
each in three cycles (read, capture, write), so a full sweep takes 3,072 cycles, whether the lane is busy or idle.
A lane starts an object only after a full sweep has ended since the previous object started. During object k every
head then holds either k's generation or the one before it, and neither can equal the generation of object k + 1.
Objects of at least 4,096 bytes never wait for this, and only aborted objects, which can end early, make the lane
wait. The first object after a reset waits for one sweep.

With these rules every object starts with no valid head, which is what the model assumes. Note that the distance
bound alone already keeps an older object out of the frame. A match at distance d <= p means the bytes at p - d
equal those at p, and p - d was inserted by the current object under the same hash, so the head of p cannot be left
from an earlier object. The generations therefore cannot be seen at the outputs, and the match finder's
simulation-only checks are what cover them. The checks judge only the pipeline stages that hold a position taken
since the last flush or reset, because the others hold whatever the simulation started with.

Note the hazard between the scrubber and the insert. When both touch the same head, the insert wins, because the
scrubber must never clear an entry of the current generation. The insert is a read-before-write on one port in a
single cycle, so it needs no bypass. The head RAM bank is ``hash[12:10]``.

Candidates
~~~~~~~~~~

Two candidates are looked at in each position outside a match: the hash candidate, and the distance in the first
entry of the speculative repeat-offset history (see below). A candidate is valid when all of the following hold.

* Its distance d satisfies ``1 <= d <= min(p, 32704)``. The upper figure is 32,768 less 64 bytes for the window's
  write-ahead and pipeline, so every offset stays below the format's Window_Size and the window slots that the
  write-ahead has already reused stay out of reach.
* Four bytes fit in the current block: ``p + 4 <= E``, where E is the block's end (see blocks below).
* The four bytes at p to p+3 equal the four bytes at p-d to p-d+3.

The length of a valid candidate is the largest k with ``p + k <= E`` such that the bytes at p to p+k-1 equal those
at p-d to p-d+k-1. Note that for d < k the compare runs into bytes of the match itself, as the format allows.

The longer valid candidate is taken, and on equal lengths the repeat candidate is taken. When neither is valid, the
byte at p is a literal and p moves on by one. When a match is taken, it becomes a sequence of (literal length, match
length, distance), where the literal length counts the literals since the previous match in the same block or since
the block's start, and p moves past the match.

Parsing is greedy and depends only on the object, so the hardware may find the lengths any way it likes. The RTL
compares both candidates 16 bytes per window read, and the decision falls when both have ended.

Window port A writes a 16-byte line of input once in 16 cycles and serves the repeat read otherwise. A line write
takes a repeat read only when the slot before it read the same unit, which costs one byte of lookahead, so port
conflicts do not stall the match finder. A line that has waited eight steps is written anyway and counted as a port
conflict. Without stalls an object of N bytes takes N + 23 cycles.

Blocks
~~~~~~

A block starts at position B and has the end ``E = min(B + 8192, N)``. It closes at E, or earlier, right after the
match of its 1,024th sequence, so a block closed that way has no trailing literals. The next block starts where
the last one closed. A block's literals are the bytes of [B, E') not covered by its matches, in order, where E' is
where it closed. A match never crosses a block end, because its length is capped at E.

Repeat offsets
~~~~~~~~~~~~~~

The history of three offsets starts as (1, 4, 8) for every frame, and it changes exactly as the format's section
"Repeat offsets" describes for a decoder. Coding a sequence with distance d, literal length LL and history
(r1, r2, r3) gives the offset value as follows, taking the first rule that applies.

.. table:: Offset value of a sequence

   ================  =================  ============
   Literal length    Distance           Offset value
   ================  =================  ============
   LL > 0            d = r1             1
   LL > 0            d = r2             2
   LL > 0            d = r3             3
   LL = 0            d = r2             1
   LL = 0            d = r3             2
   LL = 0            d = r1 - 1         3
   any               otherwise          d + 3
   ================  =================  ============

The history is then updated from the offset value and LL by the format's rules. Note that with LL = 0 a match at
distance r1 gets the offset value r1 + 3 and the history becomes (r1, r1, r2), not an unchanged one.

We keep two copies of the history. The speculative history is updated for every sequence as if every block were
sent compressed, and only the match finder's repeat candidate reads it. The committed history follows what the
decoder sees. It is updated only by blocks that are sent compressed, because a raw block leaves the decoder's
history alone. Every offset value written to a frame is computed from the committed history. The match finder
codes offsets with the speculative history and records it at the start of each block. When the committed history
at the start of a block differs, the back end recodes the block's offsets in a forward pass, one sequence per
cycle, and recounts the offset-code histogram in the same pass. The parse itself never changes.

Back end
--------

The back end turns the sequences and literals of one block into the block that is sent.

Codes and histograms
~~~~~~~~~~~~~~~~~~~~

Literal lengths, match lengths and offset values map to codes and extra bits by the format's tables in section
"The codes for literals lengths, match lengths, and offsets". The offset code is the position of the highest set
bit of the offset value, so with offset values below 32,768 the codes run from 0 to 14. One histogram is counted
per code type over the block's sequences, with nbSeq sequences in all.

Table log and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A code type with only one symbol present is sent in RLE mode, because the format forbids FSE_Compressed_Mode with a
single symbol. Otherwise it is sent in FSE_Compressed_Mode with a table normalized by our own rule, or in Repeat_Mode
with the table of the block before when repeat-table mode allows it (see below). Predefined_Mode is never used.

For a code type with P >= 2 symbols present and a maximum table log M (9 for literal lengths, 9 for match lengths,
8 for offsets), the table log and counts are:

#. ``L = min(M, max(5, bitlength(nbSeq)))`` and ``S = 2**L``. Since 2**bitlength(nbSeq) > nbSeq >= P, and M
   leaves at least 256 cells for at most 53 symbols, S >= P always holds.
#. ``f = ((S - P) * 4096) // nbSeq``, computed once per table.
#. Every present symbol s with count c gets ``n = 1 + ((c * f) >> 12)``, and every absent symbol gets 0.
#. The shortfall ``D = S - sum(n)`` is added to the present symbol with the largest n, the lowest symbol value on
   equal n.

Each term (c * f) >> 12 is at most c (S - P) / nbSeq, so the counts before step 4 sum to at most S and D is never
negative. Every present symbol keeps a count of at least one and the counts sum to S for every possible histogram.
We never use the format's "less than 1" probability. Since c <= nbSeq, the product c * f is at most
(S - P) * 4,096 < 2**21.

Table description and spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts are written as the format's FSE Table Description, symbol 0 upward to the last present symbol, with the
zero-repeat flags wherever the format calls for them, and padded to a whole byte. Symbols are spread into the
decoding table with the format's step ``(S >> 1) + (S >> 3) + 3``, and the decoding table's Number_of_Bits and
Baseline follow from the format's section "From normalized distribution to decoding tables". The counts and the
description are worked out for every code with two or more symbols present, also for a code that then repeats,
because the repeat decision needs both.

Encoding
~~~~~~~~

The encoder is defined through the decoding table. A state is a cell of that table. Going from sequence i+1 back to
sequence i, the state of each code moves to the one cell of sequence i's symbol whose range [Baseline, Baseline +
2**Number_of_Bits) contains the current cell index, and writes the current cell index less that Baseline in
Number_of_Bits bits. The initial state for the last sequence is the lowest-numbered cell that holds its symbol.

Bits are packed from the least significant end of a little-endian stream, in this order:

#. For the last sequence, its extra bits: literal length, match length, offset.
#. For each earlier sequence, last to first: the state moves for offset, match length and literal length, then the
   extra bits for literal length, match length and offset.
#. The final states in table-log bits: match length, offset, literal length. For a repeated code this is the held
   table's log, not the log the block's own histogram would give.
#. A single 1 bit, then zeros up to the byte boundary.

A decoder that reads this stream backward by the format's section "Decoding Sequences" gets every sequence in
order. A code in RLE mode has no state and writes no state bits, but its extra bits are still written.

Encoder tables
~~~~~~~~~~~~~~

The table builder writes, per code, a symbol table in distributed RAM and a state table in one block RAM, and the
encoder reads all three codes' tables in the same cycle. A state is a decoding-table cell stored shifted left to
nine bits, so every table looks like a table log of 9 to the address logic.

A present symbol with normalized count n owns a region of P = 2**p state-table entries, where P is the smallest power
of two not below n. The region is every address whose low 10 - p bits equal the symbol's slot, and its top p address
bits are the top p bits of the current state u. With the symbol's cells counted from the lowest:

.. table:: State-table entry of a symbol

   ==============  ==================================  ===========
   Top bits u      Next state                          Bit count
   ==============  ==================================  ===========
   u < 2n - P      cell number u + P - n               L - p
   u >= 2n - P     cell number (u - 2n + P) / 2, down  L - p + 1
   ==============  ==================================  ===========

This is exactly the move of the encoding rule above, and the bits written are the low bit-count bits of the current
state. Since P < 2n, the regions of one code fit in 1,024 entries, and any placement without overlaps works.

.. table:: Table entries

   ======  =====  ================================================================
   Table   Bits   Field
   ======  =====  ================================================================
   symbol  9:0    slot
   symbol  13:10  p
   symbol  22:14  lowest cell of the symbol, shifted left to nine bits
   state   8:0    next state, shifted left to nine bits
   state   12:9   bit count of the move
   ======  =====  ================================================================

Only entries of present symbols are read, so the tables are never cleared between blocks, and they must not be
written while the encoder is busy. A repeated code's symbol and state tables are left as the last build wrote them,
and the encoder runs that code from them with the held table log. The encoder's unit testbench builds the tables in
``tb/encoder/enc_tables.py`` and checks every state and symbol against the model's decoding table.

Block layout and the raw fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A compressed block holds, in order: a raw literals section, the Sequences_Section_Header with its modes byte
(literal lengths, offsets, match lengths, reserved bits zero), the RLE symbol byte or table description of each code
in that order, and the bitstream. Each two-bit field of the modes byte is 1 for RLE, 2 for a new table and 3 for a
repeated table, and a repeated code writes nothing between the header and the bitstream. Headers take their
smallest form.

.. table:: Header sizes

   ===========================  =================  ============================================
   Field                        Condition          Bytes
   ===========================  =================  ============================================
   Literals_Section_Header      count < 32         1, ``count << 3``
   Literals_Section_Header      count < 4,096      2, Size_Format 01
   Literals_Section_Header      otherwise          3, Size_Format 11
   Number_of_Sequences          nbSeq < 128        1
   Number_of_Sequences          otherwise          2, ``0x80 + (nbSeq >> 8)`` then ``nbSeq & 0xFF``
   ===========================  =================  ============================================

A block is sent raw when it has no sequences, or when its compressed size is not smaller than its raw size
E' - B. The bitstream of a block that fits is at most 8,192 bytes, so the staging buffer overflowing also means
raw. A raw block leaves the committed history unchanged.

Every block has the format's 3-byte Block_Header. The last block of the object carries Last_Block.

Content checksum
~~~~~~~~~~~~~~~~

XXH64 with seed 0 runs over the object as the lane takes it in, one byte per cycle, on four accumulators as the
xxHash fast digest algorithm describes. The frame keeps its low 32 bits.

Repeat-table mode
-----------------

In repeat-table mode a compressed block may reuse, for each of its three codes separately, the table that the
decoder holds from the previous compressed block of the same frame. This is the format's Repeat_Mode (section
"Sequences Section", "Symbol compression modes"). A repeat saves the code's table description. The three
descriptions of a block take 24 to 63 bytes in the model's frames of the 1 MB text, logs and database objects with
the mode off. How much of that is saved depends on how often every symbol of a block has a count in the previous
block's table, which is most of the time in logs and about half the time in database pages. A 4 KB object is a
single block and never changes. The compression ratios document gives both settings on every test object. With the
mode off every frame is exactly as in release 1.0.

Held tables
~~~~~~~~~~~

For each code the back end keeps a record of the table that the decoder holds. A record is either empty or holds
the table log and normalized counts of that table. A code may repeat only while the encoder's own table for it is
exactly the decoder's previous table, which gives these rules.

.. table:: Record of a code after each event

   ======================================================================  ============================
   Event                                                                   Record
   ======================================================================  ============================
   First block of a frame, before it is coded                              empty
   Block sent compressed with a new table for the code                     log and counts of that table
   Block sent compressed with the code in RLE mode                         empty
   Block sent compressed with the code repeated                            unchanged
   Block sent raw, after its build wrote a new table for the code          empty
   Block sent raw with the code repeated or in RLE mode, or with no table  unchanged
   ======================================================================  ============================

The raw rows are the ones to watch. A raw block leaves the decoder's tables alone, but a new table built for it has
already replaced the encoder's, so that code cannot repeat until it gets a new table again. The format would also
let a code repeat after an RLE block, repeating the RLE symbol, but that saves a single byte and we never do it.

Decision
~~~~~~~~

A code with one symbol present goes in RLE mode as before and never repeats. For every other code the new table
(log L, counts n) and its description of D bytes are worked out as before, and the code repeats when all of these
hold:

#. the block's descriptor has ``repeat_mode`` set,
#. the code's record is not empty,
#. every symbol present in the block has a nonzero held count (a symbol above the held table's last symbol counts
   as zero),
#. the held cost is not larger than the new cost.

The costs estimate the state bits of the block's symbols in sixteenths of a bit. A symbol with count n in a table
of log L costs about L - log2(n) bits each time it occurs, and the initial state costs L bits. With h the block's
histogram of the code:

.. code-block:: text

   sequence_cost(h, counts, L) = 16 L + sum over present s of h[s] * (16 L - log2_fixed(counts[s]))
   held_cost = sequence_cost(h, held counts, held log)
   new_cost  = 128 D + sequence_cost(h, n, L)

The term 128 D is the description's exact size, 8 D bits in sixteenths. Extra bits of lengths and offsets are the
same either way and are left out.

``log2_fixed(n) = 16 e + LOG2_FRACTION[m]``, where ``e = bitlength(n) - 1`` is the position of n's leading one and
``m = ((n << 4) >> e) & 15`` is the four bits below it, filled with zeros when n < 16. The fraction table is
``round(16 * log2(1 + m / 16))``:

.. table:: LOG2_FRACTION

   ========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
   m         0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
   ========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
   fraction  0   1   3   4   5   6   7   8   9   10  11  12  13  14  15  15
   ========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Every count is at most 512 and L at most 9, so ``16 L - log2_fixed(n)`` is 0 to 144 and fits 8 bits. A histogram
entry is at most 1,024 (11 bits), and each cost stays below 2**18.

Take a literal-length code with symbols 0 to 3 present, h = (10, 6, 3, 1), so nbSeq = 20, and a held table of log 5
with counts (14, 10, 6, 2). The new table also has L = 5, and the normalization gives (16, 9, 5, 2), described in
the 3 bytes ``10 d5 03``. For the count 10, e = 3 and m = (160 >> 3) & 15 = 4, so log2_fixed(10) = 48 + 5 = 53,
close to 16 log2(10) = 53.2. Doing the same for every count:

.. table:: Worked example

   ======  ====  ==========  ===================  =========  ===================
   Symbol  h     Held count  16 L - log2_fixed    New count  16 L - log2_fixed
   ======  ====  ==========  ===================  =========  ===================
   0       10    14          80 - 61 = 19         16         80 - 64 = 16
   1       6     10          80 - 53 = 27         9          80 - 51 = 29
   2       3     6           80 - 41 = 39         5          80 - 37 = 43
   3       1     2           80 - 16 = 64         2          80 - 16 = 64
   ======  ====  ==========  ===================  =========  ===================

The held cost is 80 + 190 + 162 + 117 + 64 = 613 and the new cost is 384 + 80 + 160 + 174 + 129 + 64 = 991, so the
code repeats. The held table costs about 0.4 bit more in states and saves the 24 bits of the description. Had the
block also held one symbol 4, the held table would have no count for it and the code would take its new table
whatever the costs.

Coding a repeated code
~~~~~~~~~~~~~~~~~~~~~~

A repeated code has 3 in its field of the modes byte and writes no description. The encoder runs it on the held
table: its initial state is the lowest cell of the last sequence's symbol in the held table, and its final state is
written in the held log's bits. The table builder leaves that code's state and symbol tables unwritten, because the
encoder's tables still hold it. The raw-or-compressed decision then compares the block's size as coded, exactly as
before.

The decision is one pass over the symbols beside the spread, with the three codes side by side. It forms the
description's length and the difference new cost minus held cost directly, one product per symbol on a shared
multiplier, and the code repeats when the difference is not negative. The held table is kept per code as each
symbol's cost (L << 4) - log2(n), since the decision needs nothing else, in distributed RAM. Every code is still
spread into the scratch RAM while its decision runs, and only the state-table writes wait for the decision, so a
repeat never lengthens the back end and the slowest block is one whose repeat is rejected. The rate budget below
books the pass as a line of its own.

Control
~~~~~~~

.. table:: Mode control

   =================  ============================  ==================================================
   Name               Place                         Meaning
   =================  ============================  ==================================================
   ``repeat_tables``  COMPRESSION (0x09) bit 0, RW  1 turns repeat-table mode on
   ``repeat_mode``    block descriptor              ``repeat_tables`` as sampled at the object's start
   ``first_block``    block descriptor              set on the first block of an object
   =================  ============================  ==================================================

The register bit is 1 after configuration and after every ctrl reset. The match finder samples it when it starts
an object and writes it, with ``first_block``, into every block descriptor of that object. The back end takes the
mode from the descriptor of the block it starts, and empties all three records when it starts a block with
``first_block`` set, also when that block has no sequences. A frame is therefore coded in one mode throughout.

We carry the mode in the descriptor because the ring lets the next object start in the match finder while the back
end still codes the last blocks of the one before. Suppose object A has two 8 KB blocks of logs and starts with the
bit set, and the host clears the bit while A is in the lane. When the finder starts object B, A's second block may
not have reached the back end yet. If the mode were taken and the records cleared when the lane started B, A's
second block would be coded without repeats, against the model, and the new table it builds could then be repeated
by B's first block, which a decoder rejects as corrupt. An object aborted with its last block still in the back end
would do the same. With the mode and the first-block flag in the descriptor, every block is coded by its own
object's rules.

Model and trace
---------------

``python3 -m zmodel compress IN OUT`` writes the frame of one object in repeat-table mode, the register's reset
setting, and ``--repeat-tables off`` codes it as release 1.0 did. ``--trace FILE`` adds a JSON-lines trace with one
record per block: its start and close, every sequence with its speculative and committed offset values, both
histories at the block's start, the histograms, the modes (``rle``, ``fse`` or ``repeat``), table logs and
normalized counts, the held and new costs of every code that was allowed to repeat (``costs``), the compressed size
and the raw decision. For a repeated code the table log is the held one and the description is empty, while the
normalized counts are still the block's own. The trace is meant for comparing the RTL unit by unit.

Rate budget
-----------

Each lane must sustain 0.889 input bytes per core cycle over whole objects, because three lanes at 75 MHz then give
3 x 0.889 x 75 = 200 MB/s. At one byte per cycle the match finder may lose at most 11% of its cycles to stalls on any
input, and the back end must never hold it up for longer than that.

The back end works on one block at a time while the match finder fills the next, so it must finish a block within
the time the next block takes to fill. The shortest fill of a full block is 1,024 sequences of literal length 0 and
match length 4, which is 4,096 bytes and therefore 4,096 cycles. We call it the hard block.

The table below gives the back end's steps as the rate harness (``tb/rate``, ``make rate-full``) measured them with
three lanes running at once, for three blocks of 1,024 sequences. The hard block builds only its offset table (256
cells), because its literal and match lengths are RLE. The recoded hard block follows a raw block that moved the
speculative history. The worst block of repeat-table mode is a recoded block of 1,023 matches of length 4 and one
of 5, whose match-length code needs a table of 512 cells and whose repeat is rejected because a symbol is missing
from the held table. It follows a raw block that had repeated all three codes.

.. table:: Back-end cycles for blocks of 1,024 sequences

   ====================================================  ==============  ============  ========================
   Step                                                  Hard block      Recoded hard  Worst block, repeat mode
   ====================================================  ==============  ============  ========================
   Histograms                                            0               0             0, counted during fill
   Offset recode pass, one sequence per cycle            0               1,030         1,030
   Normalization, descriptions, spread and state tables  494 to 496      494           878
   Repeat decision, beside the spread                    0               0             0 added
   Backward encode, one sequence per cycle               1,047           1,047         1,047
   Back end before emission                              1,541 to 1,543  2,571         2,955
   Fill of the block                                     4,096           4,097         4,098
   ====================================================  ==============  ============  ========================

The worst block takes 878 cycles for its tables with the mode on and the repeat rejected for a missing symbol, with
the repeat rejected by cost, and with the mode off, so the decision pass adds nothing there. The table step takes
S / 2 + S + 8 cycles (the spread at two cells a cycle, then the state table of up to 1,024 entries on both ports)
plus a few stalls. Emission of a block of about 1.5 KB took 364 to 369 cycles.

The decision pass takes two cycles for every symbol up to each code's last present one and about a dozen more,
whatever the block's nbSeq, while the spread takes at least S / 2 cycles. The table builder alone measured both on
the smallest and the largest blocks that can repeat, and on the largest with 256-cell tables
(``make -C tb/table_builder measure`` on commit 38a66c8, with the lane's histogram latency of 3). Each block was built
with the mode off and with the mode on, both times after a block whose held tables lack one of its symbols, so that
the repeat was rejected and both builds wrote the same tables. The highest codes a lane emits are literal length 31,
match length 48 and offset 14, and its lowest match length code is 1.

.. table:: Repeat decision pass against the spread, in cycles

   ====================================  =====  ====  ======  =================  ==================
   Codes present in the block            nbSeq  Pass  Spread  Pass after spread  Added to the build
   ====================================  =====  ====  ======  =================  ==================
   The two lowest of each kind           2      37    16      11                 11
   The lowest and highest of each kind   2      215   55      150                150
   Every code a lane emits               255    215   128     77                 77
   Every code a lane emits               1,024  215   256     0                  0
   Every symbol of the three codes       1,024  265   256     0                  0
   ====================================  =====  ====  ======  =================  ==================

The pass starts ten cycles ahead of the spread. From 256 sequences on, a length code in FSE mode has 512 cells and
its spread takes at least 256 cycles, so the pass ends inside it even with every symbol present. Only a block of
fewer than 256 sequences waits for the pass, by up to 150 cycles in these runs. Such a block is either the last of
its object, which the ring absorbs, or 8,192 bytes long and filled in 8,192 cycles, because every other block
closes at 8,192 bytes or at its 1,024th sequence.

The back end handles one block at a time, so a block also waits for the emission of the block before it. With all
three lanes emitting 8 KB raw blocks at once the merger gives each lane 4 / 3 bytes per cycle, so a raw block takes
at least 768 + 5,120 / (4/3) = 4,608 cycles to leave, while the block behind it closes about 4,097 cycles after it.
That block therefore waits W cycles before its back end begins, and its encode ends W + B cycles after its close,
against the fill F of the block after it.

.. table:: Wait behind three lanes' raw emission, lanes in step

   ==========================================  ============  ==========================
   Figure, in cycles                           Recoded hard  Worst block, repeat mode
   ==========================================  ============  ==========================
   Wait W behind the raw block                 1,614         1,975
   Back end B                                  2,571         2,955
   Close to encoded, W + B                     4,185         4,930
   Fill F of the next block                    4,096         short last block
   Over the fill, W + B - F                    89            none
   Match finder stall, largest lane            51            0
   Lowest object rate                          0.998         1.000
   ==========================================  ============  ==========================

An overrun is first absorbed by the match finder's sequence FIFO, which keeps its room for about 48 cycles of
four-byte matches (12 of its 16 entries), and the rest stalls the match finder once. The wait arises only after a
raw block, and a raw block takes 8 KB of input. The raw block of the worst pair left in W + 4,098 = 6,073 cycles, so
the pair gives 12,290 input bytes against 6,073 + 2,955 + 369 = 9,397 back-end cycles. Over a whole object the back end therefore keeps up, and a
stall is a single one after such a pair. With the lanes staggered by a third of a block or of an object the wait
fell to 3 to 339 cycles and no lane stalled.

Emission at 4 bytes per cycle assumes the lane's output FIFO has room. With all three lanes emitting at once the
merger gives each lane 4 / 3 bytes per cycle, so a 2 KB output FIFO fills after 2,048 / (4 - 4/3) = 768 cycles, by
which time 3,072 bytes have left the back end. A compressed hard block's output therefore leaves at full speed even
under contention.

Random data has no matches, so every block is 8 KB and goes raw at once. Its emission is 8,192 bytes, which takes 768
cycles at full speed and then 5,120 / (4/3) = 3,840 cycles at the shared rate, 4,608 in all against a fill of 8,192.
The rate harness measured up to 5,637 cycles for it with three lanes emitting at once, which still fits.

The rate harness runs the core-side logic with three real lanes. With repeat-table mode on it measured 1.000 input
bytes per core cycle on every object of every set above, hard and random, except the recoded hard block in step at
0.998, and 0.994 to 1.000 over whole runs with the gap of 26 to 27 cycles between objects
(``runs/2026-12-21-rate-repeat.md``).

For a block that is not full, the spread shrinks with the table (S <= max(32, 2 nbSeq)), and a block with a single
sequence sends all three codes in RLE mode with no tables at all. A short last block of an object is absorbed by the
ring, because the next object can start filling as soon as the ring has room.

An object occupies one of its lane's two input slots only until the lane has taken its last byte, so a lane never
waits for the previous object's END before starting the next object (the interface document gives the host's rule).
Alternating 8 KB and 4 KB random objects on three lanes then produce 3 bytes of output per cycle against the merger's
4, with nothing idle.

The rate runs use objects of 4,096, 8,193 and 16,385 bytes, 4,100 bytes of back-to-back matches with a short tail,
1 MB, and alternating 8 KB and 4 KB, each on back-to-back four-byte matches and on random data, with three lanes
running at once and transmit credit given freely.

Memories
--------

The ECP5 block RAM is the DP16KD, 18 Kbit with two ports.

.. table:: Block RAMs per unit

   =======================  =====  ==========================  ==============================================================================
   Unit                     RAMs   Shape                       Port use
   =======================  =====  ==========================  ==============================================================================
   Window banks             16     2,048 x 9, byte per bank    A: 16-byte line write once in 16 cycles, else repeat read. B: candidate read
   Hash heads               8      1,024 x 18 each             A: insert read-before-write. B: scrubber read and clear
   Ring raw bytes           8      2,048 x 9, interleaved      A: write from the match finder. B: literal and raw read, 4 bytes a cycle
   Ring sequences           5      2,048 x 9, 45 bits wide     A: write from the match finder. B: recode and encoder read
   Ring recoded codes       1      1,024 x 2                   A: recode pass write. B: encoder read
   Histogram copies         3      128, 256 and 64 x 11        A: the counts' writes, a cycle late. B: table builder read
   State tables             3      1,024 x 13                  A and B: table builder write. B: encoder read
   Spread scratch           1      1,024 x 18                  A and B: table builder, then the emission's description reads
   Bitstream staging        4      1,024 x 18, 64 bits wide    A: bit packer write. B: emission read
   Lane output FIFOs        3      512 x 36 each               A: lane emission. B: merger
   Lane input FIFOs         1      512 x 36, shared            A: dispatcher write. B: one word read per lane every 4 cycles
   Host link                3      512 x 36                    receive FIFO (two RAMs, 1,024 words), transmit FIFO (one)
   =======================  =====  ==========================  ==============================================================================

The plan gave the ring 16 block RAMs, and the built ring uses 14: a sequence is stored as literal length (14 bits),
match length (14), distance (15) and a 2-bit repeat code, and the recode pass writes its repeat codes into a RAM of
their own. The encoder holds the three state tables that the plan counted with the table builder. The code
histograms are counted in distributed RAM, and the table builder reads a copy of each in a block RAM, because a
second read port on the distributed RAM costs more logic than the whole copy. Per lane that is
24 + 17 + 1 + 7 = 49, and 3 x 49 + 4 + 3 = 154 in all (the host link uses 3), of the device's 208. Descriptors, the
counting side of the histograms and the symbol transform tables sit in distributed RAM. The host link has no
transmit packet buffer of its own, because the transmit FIFO holds each packet whole before the framer starts it.
Memory protection adds six RAMs (see Memory protection).

The clock-crossing FIFOs of 512 words and more (the host link's receive and transmit FIFOs) instantiate their block
RAM as PDPW16KD, the 512 x 36 form of the same block with one write and one read port, and turn its output register
on. Yosys maps inferred memories without that register, and nextpnr then gives the read data 5.05 ns from the clock
against 0.86 ns with it, which matters on the 125 MHz link clocks. A read then takes two read cycles, and a fetched
word waits in the RAM's read stage until the output register is free. The FIFO hands a word's place back to the
write side only when the word reaches the output register.

Sizes and margins
-----------------

Lane input FIFO. The host may send one 64-byte DATA packet per credit, and a lane has 10 credits, so the FIFO holds
640 bytes. The credit round trip is about 3 us: up to 0.53 us for the RXCREDIT to wait behind a 66-word packet at
125 MHz, an assumed 2 us for the host bridge to answer, 0.14 us for the 18-word DATA packet, and about 0.3 us of
CRC check and clock crossing. A lane takes 75 MB/s, so 225 bytes are in flight and 640 bytes leave a factor of 2.8.

Lane output FIFO. 2 KB per lane, derived in the rate budget above.

Ring. Two full blocks (the one in the back end and the one filling) need 16 KB of raw bytes and 2,048 sequences. Four
descriptors let short blocks at an object's end queue without holding a whole half.

Staging buffer. A block that is sent compressed is smaller than its raw size of at most 8,192 bytes, so its bitstream
fits in 8 KB, and a bitstream that overflows means a raw block anyway.

Memory protection
-----------------

This section is the design of release 1.2, written before its RTL. The RTL, and every figure elsewhere in this
document, are still those of release 1.1, which has no parity, no memory error and none of the registers below.

Release 1.2 makes a bit flipped in a block RAM end its frame with abort status, so that the host sends the object
again, instead of letting the flip pass into a frame that ends good. The frame's content checksum would show such a
flip only when the host reads the object back, after it has dropped its own copy. Every block RAM whose contents can
reach an emitted byte carries even parity, and the parity is checked where the data is used. A failed check inside a
lane aborts that lane's frames. A failed check on a memory outside the lanes, whose words also carry packet and
frame boundaries, is a loss of the link. Flip-flops, distributed RAM and the configuration memory are covered only
as far as the device allows, and the end of this section counts what is left.

Parity
~~~~~~

A parity group is a set of data bits that are written together. Its parity bit makes the number of ones in the
group, parity bit included, even, so the zeroed contents after configuration read as valid. Object and frame bytes
get one parity bit each. Sequences, tables and counts get one parity bit per field group, which is a field, or a whole
entry where its fields are always written and read together. Every write port generates the parity of the data it
writes in the same cycle.

.. list-table:: Block RAMs and their parity
   :header-rows: 1
   :widths: 19 7 7 19 9 9 30

   * - Memory
     - RAMs, 1.1
     - RAMs, 1.2
     - Shape in 1.2
     - Data bits
     - Parity bits
     - Parity groups
   * - Window banks
     - 16
     - 16
     - 2,048 x 9 each
     - 8
     - 1
     - the byte
   * - Hash heads
     - 8
     - 8
     - 1,024 x 18 each
     - 18
     - 0
     - none, see below
   * - Ring raw bytes
     - 8
     - 8
     - 2,048 x 9 each
     - 9
     - 0
     - in the raw parity RAM
   * - Ring raw parity
     - 0
     - 1
     - 16,384 x 1 written, 2,048 x 9 read
     - 0
     - 1 per byte
     - the byte and its literal flag
   * - Ring sequences
     - 5
     - 6
     - 2,048 x 54 (six of 2,048 x 9)
     - 45
     - 4
     - literal length (14 bits), match length (14), distance (15), repeat code (2)
   * - Ring recoded codes
     - 1
     - 1
     - 1,024 x 3 in a 4,096 x 4 RAM
     - 2
     - 1
     - the code
   * - Histogram copies
     - 3
     - 3
     - 128, 256 and 64 x 12
     - 11
     - 1
     - the count
   * - State tables
     - 3
     - 3
     - 1,024 x 14 each
     - 13
     - 1
     - the entry (state and move bits)
   * - Spread scratch
     - 1
     - 1
     - 1,024 x 18
     - 17 or 16
     - 1 or 2
     - the three symbols of a spread row, each byte of a description row
   * - Bitstream staging
     - 4
     - 4
     - 1,024 x 72 (four of 1,024 x 18)
     - 64
     - 8
     - each byte
   * - Lane output FIFOs
     - 3
     - 3
     - 512 x 36 each
     - 32
     - 4
     - each byte
   * - Lane input FIFOs
     - 1
     - 1
     - 512 x 36
     - 32
     - 4
     - each byte
   * - Receive FIFO
     - 2
     - 2
     - 1,024 x 36
     - 33
     - 3
     - bits 10:0, 21:11 and 32:22 (word and last flag)
   * - Transmit FIFO
     - 1
     - 1
     - 512 x 36
     - 33
     - 3
     - as the receive FIFO

The window banks, histogram copies, state tables, spread scratch, staging buffer and the FIFOs of 32-bit words keep
their parity in bits the release 1.1 shapes leave free. The sequences, the recoded codes, the raw bytes and the link's
FIFOs need more room or a new layout.

The built ring keeps its 45-bit sequences in five RAMs of 2,048 x 9 with no bit to spare, so each lane gets a sixth
sequence RAM, as the plan first gave the ring. It holds the four group parity bits and leaves five bits unused. The
recoded codes move from the x2 to the x4 shape of their one RAM.

The ring's raw bytes already fill their nine bits with the byte and its literal flag, which the emission needs to
pick a block's literals out of its bytes. Byte, flag and parity take 10 bits for each of 16,384 bytes, or 163,840
bits, and eight RAMs hold 147,456. We therefore give each lane a raw parity RAM. Its port A is 1 bit wide and the ring
writes the byte's parity there at the byte's own ring address, in the cycle it writes the byte. Its port B is 9
bits wide and is read with the banks' row, so bit i of the word read is the parity of bank i's entry in that row
(bit 8 is never written and reads 0). Yosys maps a memory with these two port widths to one DP16KD. The order of
the bits between the two widths is yosys's and has not been checked on a device, and the netlist simulation's block
RAM model has to learn ports of different widths.

The receive and transmit FIFOs hold 33-bit words, a packet word and its last flag. A parity bit per byte and the
flag would need 37 bits of the 36, so their words are repacked as three groups of 11 bits with one parity bit each.
That fills the 36 bits with no RAM added, and a single flipped bit is found either way. The transmit FIFO is also
the plan's transmit packet buffer, because the framer starts a packet only once its last word is in.

Two FIFOs keep records beside their block RAM in distributed RAM, and both get parity with their FIFO. A lane
output FIFO holds the end of each frame (the position of its last word, its byte count and its abort flag) in a
16-entry queue. The lane input FIFO holds the owner and byte count of each entry. A flipped end would move one
frame's bytes and END onto the next tag, which no checksum can catch, and a flipped entry record would feed a lane
the wrong bytes. The frame ends take one parity bit per field in bits their 16 x 4 cells leave free. The entry
records take one parity bit per entry, which adds one 16 x 4 cell per lane.

The hash heads carry no parity. A head only names a candidate, and the match finder checks every candidate against
the window bytes, which are checked themselves, and against the object's generation and the distance bound. A wrong
head can change the parse but never gives a frame that decodes to anything but its object.

The RAM count grows from 49 to 51 per lane and from 154 to 160 in all, of the device's 208:

.. table:: Block RAMs in release 1.2

   ===================================  =========  =========
   Part                                 1.1        1.2
   ===================================  =========  =========
   Match finder (window, hash heads)    24         24
   Ring                                 17         19
   Table builder and encoder            8          8
   One lane                             49         51
   Three lanes                          147        153
   Lane output and input FIFOs          4          4
   Host link                            3          3
   Total                                154        160
   ===================================  =========  =========

Checks
~~~~~~

A check computes the parity of the registered read data in the cycle in which its reader takes that data, and it
registers the result. It is qualified by exactly the condition that makes the data used, so a speculative read, a
read whose data is bypassed and a read that meets a write of its own entry raise no error. The checks sit beside the
data paths and never inside the hash-head or encoder loops, and they never stall anything.

A lane ORs its checks into its error flag. Outside the lanes, each check's own result register is the flag. Its
reader stops in the cycle the flag is set, and the flag asks the supervisor for a loss of the link. The delay below
counts clock edges from the cycle of use, so a delay of 2 means that a word taken in cycle u sets the flag from cycle
u + 2. The window and the state tables take one edge more, because they register their result in two steps (the
window ORs 32 bank results, and the state table's check works on a registered copy of the RAM output so that the
encoder loop drives nothing new).

.. list-table:: Checks
   :header-rows: 1
   :widths: 20 16 52 12

   * - Memory
     - Reader
     - Checked when
     - Delay, cycles
   * - Window banks
     - compare ports A and B
     - Every compare of the running object that was not lost to a line write, for each bank whose byte comes from
       the RAM and not from the line buffers, and for a hash candidate only when the candidate is in range. All 16
       bytes of a compare are checked.
     - 3 to the lane flag
   * - Ring raw bytes and raw parity
     - emission
     - A literal or raw read, for each byte inside the read's range, unless the ring writes the same row in that
       cycle.
     - 2 to the lane flag
   * - Ring sequences
     - recode pass
     - Every read of the pass, on the literal length and distance groups.
     - 2 to the lane flag
   * - Ring sequences
     - encoder
     - Every sequence read, on the literal length, match length and distance groups, and on the repeat code group
       when the block was not recoded.
     - 2 to the lane flag
   * - Ring recoded codes
     - encoder
     - Every sequence read of a recoded block.
     - 2 to the lane flag
   * - Histogram copies
     - table builder
     - A read that carries a valid tag, except literal length codes from 32 and offset codes from 16, whose count is
       taken as zero.
     - 2 to the lane flag
   * - State tables
     - encoder
     - A read that gives a move: a sequence of a code not in RLE mode that is neither the opening state nor the final
       one.
     - 3 to the lane flag
   * - Spread scratch, spread rows
     - table builder
     - A cell read for a code that builds its state table, on the port that reads it.
     - 2 to the lane flag
   * - Spread scratch, description rows
     - emission
     - A description read, for each byte inside the read's range.
     - 2 to the lane flag
   * - Bitstream staging
     - emission
     - A bitstream read, for each byte inside the read's range.
     - 2 to the lane flag
   * - Lane output FIFO words
     - merger
     - A word written into a DATA packet, for each byte the packet keeps (not the padding of a frame's last word).
     - 1
   * - Lane output FIFO frame ends
     - merger
     - The oldest end, in every cycle the queue holds one, because the merger's choice reads it in every cycle.
     - 1
   * - Lane input FIFO words
     - dispatcher
     - A fetched word as it reaches its lane's feeder, for each byte the item carries.
     - 1
   * - Lane input FIFO entry records
     - dispatcher
     - A record as it is loaded for fetching.
     - 1
   * - Receive FIFO
     - dispatcher
     - Every word taken.
     - 1
   * - Transmit FIFO
     - transmit framer
     - Every word taken. The two words held in flops in front of the framer carry their parity bits to it.
     - 1 tx cycle

In the window every byte that a compare looks at counts as used, the byte that ends a match included, because a
flipped byte could otherwise lengthen or shorten a match with no error. Which of its 16 result bits the parse will
use is known only steps later, so every compare is checked whole. A flip in a byte the parse would not have used
then aborts the frame too. That costs the host a retransmission and never a wrong frame. Bytes forwarded from the
line buffers are flip-flops and are not checked. A compare that lost its read to a line write, and a candidate that
is out of range, are speculative and raise nothing.

The raw parity RAM is read a row at a time while the ring writes single bytes, so a read of the row the ring writes
in the same cycle returns an undefined parity word. This happens only at the row shared by the end of the block
being emitted and the start of the block being filled. That read goes unchecked, and its bytes of the emitted block
(at most seven) are not checked there. Every other read collision in the table above is ruled out by the readers
themselves, as the release 1.1 simulation checks of the state tables, staging buffer and histogram copies show.

Memory error in a lane
~~~~~~~~~~~~~~~~~~~~~~

A lane holds up to four objects that have not ended, the entries of its ring's object queue. One may be in the
match finder, and the others wait for the back end or sit in it. A window or ring error cannot always be tied to one
of them, so a lane's error aborts them all. From the cycle its error flag is set, the lane takes no object byte and
starts no object, and every frame end it writes to its output FIFO is an abort. The following then happens in order.

#. The dispatcher sees the flag in the next cycle. If the lane has started the object taking input, the dispatcher
   drops that object's slot, as for the aborts of reasons 4 to 6. Its entries in the lane input FIFO then come up as
   stale and are drained with their credits returned in order, and later DATA for its tag is discarded as DATA for
   a tag the lane does not hold. An object the dispatcher holds but the lane has not started keeps its slot.
#. The lane ends every frame in its object queue with an abort end, in queue order, after whatever part of that
   frame has already left. How much of the frame in emission still leaves before its abort end is free.
#. The merger sends each of these frames' partial DATA and then END abort with reason 8, memory error. A frame that
   a lane ends with abort and that has no other reason recorded in the frame table gets reason 8, so the dispatcher
   writes no reason for them. A frame that already had a reason (4 to 6) keeps it.
#. The lane clears its match finder, ring, back end and checksum unit as a reset would, keeping its counters, and
   clears its error flag. It then takes its next object as usual, after the hash-head scrubber's gate (at most
   3,072 cycles).

Each OPEN still gets exactly one end, and the credits stay whole. The other lanes keep running, and frames of the
lane that ended good before the flag rose keep their good END. For example, lane 1 holds object A in its back end
and object B, 1 MB with 100 KB received, in its match finder, and a window byte that a compare of B reads has a
flipped bit. Three cycles after the compare the lane's flag rises. The dispatcher drops B's slot, the host's further
DATA for B are discarded with their credits, and A and B both end with END abort, reason 8.

A frame's good END must leave the lane only after the checks of every read of that frame's data have reported. The
last such reads are the emission's reads of the frame's last block. The checksum word that ends the frame leaves the
lane at least eight cycles after the last of them is used, against the check pipeline's depth of two cycles for
those reads and three at most for any read. The good END therefore takes no extra cycle. A simulation check in the
lane must show that no good last word leaves within three cycles of a checked read of its frame.

Memory error outside a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane output FIFOs, the lane input FIFO and the host link's FIFOs hold packet headers, frame ends and credits as
well as bytes, so a failed check there cannot be tied to one frame. Every such failure is a loss of the link with
cause 3 and STATUS bit 4 set (see the interface document), and the loss's purge settles every frame in flight. Until
the purge arrives, each reader keeps the following rules.

* The merger stops in the cycle its check reports and writes nothing more to the transmit FIFO. It writes a frame's
  END only after the checks of the frame's last word and of its frame end have reported. The END header comes one
  cycle after the last DATA word, and that is the cycle in which the word's check reports, so the check holds the
  header back combinationally and an END takes no extra cycle.
* The dispatcher acts on a receive FIFO word only after that word's check has reported. A register stage between the
  receive FIFO and the dispatcher holds the word and its check result together, which adds one core cycle to every
  received word and changes no rate. After a failed check the dispatcher drops every word, as after a protocol
  error.
* The dispatcher's feeder stops feeding every lane when a lane input FIFO word or entry record fails its check.
* The transmit framer stops taking words in the tx cycle its check reports. The words already in its two pipeline
  stages leave, the next word is the CRC of the words sent so far, inverted, and after it the framer sends only idle
  words, no IDLE or TRAIN packet. The check reports one tx cycle after the framer takes a word, and a packet's CRC
  word leaves no sooner than three tx cycles after its last word was taken, so every word's check reports before its
  packet's CRC word leaves. The host therefore sees a packet that fails its CRC check or runs short, and nothing
  after it but idle words.

Take a 4 KB zero object whose frame is one short DATA packet with its good END straight behind it in the transmit
FIFO. A flip in the packet's last payload word is found in the tx cycle after the framer takes it. The framer
inverts that packet's CRC word and sends no further packet, so the END, which would otherwise leave long before the
loss's purge arrives, never leaves. After the retrain the STATUS ends the frame with abort at the host.

The transmit framer's error reaches the supervisor from the tx domain through its own synchronizer, as the
receiver's errors do from the rx domain. The core domain's memory errors take the path of its protocol errors.

Reporting and injection
~~~~~~~~~~~~~~~~~~~~~~~

MEMORY_ERRORS counts memory errors and records the lane and memory of the first, and IRQ_STATUS bit 3 reports each.
INJECT arms one write of one memory group in one lane, or of one shared memory, to store its first parity bit
inverted, so the host's software can drive every abort path on a real card. The interface document gives both
registers and the memory codes they share.

Configuration memory
~~~~~~~~~~~~~~~~~~~~

If the flow can configure it, the device's soft error detection block (SEDGA) checks the configuration memory
against its CRC over and over from the end of configuration. Its error output is synchronized into the oscillator
domain and sets FAULT bit 2, config_error, which raises IRQ_STATUS bit 0 like the other fault bits. The block finds
a flip and does not mend it, so the board controller has to reload the device. The time of one pass depends on the clock
the flow gives the block and is stated once the flow has configured it. Without the block, FAULT bit 2 reads 0 and
the configuration memory is not covered.

The flow cannot configure the block today. Yosys and nextpnr 0.11.1 place and route a SEDGA, but nextpnr's
bitstream writer has no case for it and stops on an assertion, so no configuration is written
(``make sed-check``, ``runs/2026-12-21-sed-check.md``). Release 1.2 is therefore built without the block, FAULT bit 2
reads 0 and the configuration memory is not covered. The check is kept so that a later nextpnr can be tried.

What stays uncovered
~~~~~~~~~~~~~~~~~~~~

The figures below are from the release 1.1 run, counted per memory in ``runs/2026-12-21-protection-baseline.md``.

Flip-flops. All 33,749 flip-flops of release 1.1 stay uncovered, and so do the few hundred that protection adds,
apart from the two held words in front of the transmit framer.

Distributed RAM. Release 1.1 has 1,135 cells of 16 x 4 bits. The 39 cells of the frame ends and entry records get
parity, and 1,096 cells (70,144 bits of capacity) stay uncovered.

.. table:: Distributed RAM left uncovered

   ==================================================  ==========  ========
   Memory                                              Cells       Bits
   ==================================================  ==========  ========
   Match finder output FIFOs (sequences, blocks, raw)  3 x 30      5,760
   Ring descriptors and object lengths                 3 x 42      8,064
   Histogram counts                                    3 x 84      16,128
   Recode pass counts                                  3 x 6       1,152
   Table builder symbol, class and held-cost stores    3 x 90      17,280
   Encoder symbol transforms                           3 x 54      10,368
   Emission item FIFO                                  3 x 18      3,456
   XXH64 register file, byte FIFO and digests          3 x 27      5,184
   Dispatcher frame table tags and reasons             15          960
   Merger rejected-OPEN tags                           2           128
   Receive packet buffer of the deframer               18          1,152
   Receiver training history                           8           512
   Total                                               1,096       70,144
   ==================================================  ==========  ========

Configuration memory. The LFE5U-85F has 13,294 configuration frames of 1,136 bits, 15,101,984 bits in all (Trellis
database). The SEDGA finds a flip there but does not correct it, and without the block these bits are not covered
at all.

Most uncovered flips give a frame that fails its own checksum or does not decode. Two kinds are worse. A flip on the
input path before the checksum (the deframer's packet buffer, the match finder's raw-byte FIFO, the checksum's byte
FIFO, or a flip-flop between them) gives a frame that decodes, with a good checksum, to an object that differs from
the host's. A flip in a frame table tag sends a frame under another tag. The bit counts above bound how often that can
happen.

Budgets
~~~~~~~

The rate budget does not change. No check stalls a lane, the good END and the merger's END take no extra cycle, and
the dispatcher's extra cycle per received word is latency only. Protection adds about 2,000 LUTs in all (a parity
generator on every write port and a check on every used read port, the lane's abort control, and the two
registers), six block RAMs (160 of 208) and no multiplier. ``scripts/backend_size.py --set protection`` measures the
changed units against the release 1.1 baseline in ``runs/2026-12-21-protection-baseline.json`` and fails above six
RAMs or on any multiplier added.
