Slice interface
===============

The slice talks to the host bridge over two source-synchronous LVDS links, each with eight data pairs at 500 Mb/s
and a forwarded clock, and to the board controller over an SPI register port and a handful of sideband pins. Its
46 package pins sit on three banks of the LFE5U-85F-7BG554. The receive link takes bank 6 on the left side, the
transmit link bank 3 on the right side, and the 3.3 V pins bank 1 on the top. The pinout is frozen, and the golden
image uses the same pins.

This document is what a testbench needs to drive and check the slice from its pins. The internal clocks and the
effect of each domain's reset alone are given in the specification.

This revision gives release 1.2, whose memory protection is specified ahead of its RTL. The RTL is still release 1.1,
which differs from this document in the following only: its ID reads 0x5A530011 (version 1.1), STATUS bit 4 is always
zero, END reason 8 never occurs, FAULT bit 2, IRQ bit 3 and the registers MEMORY_ERRORS and INJECT do not exist, and
no memory error is found (see `Memory errors`_).

Top-level ports
---------------

An LVDS pair is named in the RTL and in the pin file by its ``_p`` side only, because IO_TYPE=LVDS takes the
complement pin with it. The ``_n`` pin is listed here for the board and the testbench. The frozen table in
``constraints/frozen_pins.csv`` holds the same sites, and ``scripts/check_constraints.py`` checks the pin file
against it and against the specification's clock table.

.. table:: Top-level ports

   ===========================  ===  =========  ====  ====================  =============  ============================================================
   Port                         Dir  Site       Bank  I/O standard          Clock domain   Function
   ===========================  ===  =========  ====  ====================  =============  ============================================================
   osc_clk                      in   A24        1     LVCMOS33              osc            100 MHz oscillator, on the upper right PLL's dedicated input
   rx_clk_p / rx_clk_n          in   H2 / H1    6     LVDS, 100 ohm         rx_eclk        Forwarded clock from the host bridge (PCLKT6_0 / PCLKC6_0)
   rx_data_p[0] / rx_data_n[0]  in   H3 / J3    6     LVDS, 100 ohm         rx_eclk        Receive lane 0
   rx_data_p[1] / rx_data_n[1]  in   K2 / J1    6     LVDS, 100 ohm         rx_eclk        Receive lane 1
   rx_data_p[2] / rx_data_n[2]  in   K3 / L3    6     LVDS, 100 ohm         rx_eclk        Receive lane 2
   rx_data_p[3] / rx_data_n[3]  in   L2 / M1    6     LVDS, 100 ohm         rx_eclk        Receive lane 3
   rx_data_p[4] / rx_data_n[4]  in   K1 / L1    6     LVDS, 100 ohm         rx_eclk        Receive lane 4
   rx_data_p[5] / rx_data_n[5]  in   N1 / N2    6     LVDS, 100 ohm         rx_eclk        Receive lane 5
   rx_data_p[6] / rx_data_n[6]  in   N3 / M3    6     LVDS, 100 ohm         rx_eclk        Receive lane 6
   rx_data_p[7] / rx_data_n[7]  in   P4 / P5    6     LVDS, 100 ohm         rx_eclk        Receive lane 7
   tx_clk_p / tx_clk_n          out  P23 / P22  3     LVDS                  tx_eclk        Forwarded clock to the host bridge
   tx_data_p[0] / tx_data_n[0]  out  H24 / J24  3     LVDS                  tx_eclk        Transmit lane 0
   tx_data_p[1] / tx_data_n[1]  out  K25 / J26  3     LVDS                  tx_eclk        Transmit lane 1
   tx_data_p[2] / tx_data_n[2]  out  L25 / M26  3     LVDS                  tx_eclk        Transmit lane 2
   tx_data_p[3] / tx_data_n[3]  out  N26 / N25  3     LVDS                  tx_eclk        Transmit lane 3
   tx_data_p[4] / tx_data_n[4]  out  R23 / T22  3     LVDS                  tx_eclk        Transmit lane 4
   tx_data_p[5] / tx_data_n[5]  out  V23 / U22  3     LVDS                  tx_eclk        Transmit lane 5
   tx_data_p[6] / tx_data_n[6]  out  W23 / V21  3     LVDS                  tx_eclk        Transmit lane 6
   tx_data_p[7] / tx_data_n[7]  out  T24 / U24  3     LVDS                  tx_eclk        Transmit lane 7
   spi_sck                      in   A18        1     LVCMOS33, pull-down   ctrl, sampled  SPI clock from the board controller, up to 10 MHz
   spi_cs_n                     in   A19        1     LVCMOS33, pull-up     ctrl, sampled  SPI chip select
   spi_mosi                     in   A21        1     LVCMOS33, pull-down   ctrl, sampled  SPI data to the slice
   spi_miso                     out  A22        1     LVCMOS33, 8 mA, slow  ctrl           SPI data from the slice
   sb_board_reset_n             in   B17        1     LVCMOS33, pull-up     osc, async     Reset of the whole slice from the board controller
   sb_link_reset_n              in   C17        1     LVCMOS33, pull-up     osc, sampled   Link reset from the host bridge
   sb_rx_trained                out  D17        1     LVCMOS33, 8 mA, slow  osc            The card's receiver is trained
   sb_link_up                   out  E17        1     LVCMOS33, 8 mA, slow  osc            Both directions trained and the new-epoch STATUS sent
   sb_irq_n                     out  C18        1     LVCMOS33, open drain  osc            Interrupt to the board controller
   ===========================  ===  =========  ====  ====================  =============  ============================================================

.. table:: Banks

   ====  =====  =====  ===========================================================================================
   Bank  Side   VCCIO  Pins
   ====  =====  =====  ===========================================================================================
   1     top    3.3 V  Oscillator, SPI port and sideband, 10 pins in columns 96 to 121
   3     right  2.5 V  Transmit link, 9 pairs on the PIO A/B pairs of rows 47 to 83, clock in the middle at row 71
   6     left   2.5 V  Receive link, 9 pairs in rows 47 to 71, clock on PCLKT6_0 at row 47
   ====  =====  =====  ===========================================================================================

The receive pairs fill the DQS group of the forwarded clock (rows 47 to 56), with lane 7 on the next group down.
Every transmit pair sits on a PIO A/B pair, since only those have true LVDS output drivers (ECP5 banks 2, 3, 6 and
7). The Trellis packer rejects an LVDS output on a C/D pair even though nextpnr places it, so the checker enforces
this too. The run that proved these sites on the real clocking primitives is recorded in
``runs/2026-12-20-pin-reach.md``.

Clocks at the boundary
----------------------

Three clocks cross the pins, and SCK is sampled as data.

.. table:: Clocks at the pins

   ========  ============  =======================================  =================================================================================
   Pin       Frequency     Tolerance                                Relation
   ========  ============  =======================================  =================================================================================
   osc_clk   100 MHz       +/-50 ppm, 50 ps peak to peak (assumed)  Free running, asynchronous to rx_clk
   rx_clk_p  250 MHz       +/-100 ppm (assumed)                     Sent by the host bridge with its edges on the data bit boundaries (assumed)
   tx_clk_p  250 MHz       as osc_clk                               Made from the 1010 pattern by an ODDRX2F, so its edges fall on the bit boundaries
   spi_sck   up to 10 MHz                                           Not a clock inside the slice. The ctrl clock oversamples it
   ========  ============  =======================================  =================================================================================

One EHXPLLL, the upper right one beside ``osc_clk``, makes every clock but the receive pair. It divides the input by
2 to a 50 MHz phase detector and runs its VCO at 750 MHz with CLKFB_DIV 5 on CLKOP. CLKOP (divide 3) gives 250 MHz
for the transmit edge clock, CLKOS (divide 10) 75 MHz for core and CLKOS2 (divide 15) 50 MHz for ctrl. CLKOP
reaches bank 3's ECLKSYNCB over the dedicated path from this PLL, with no fabric routing of the edge clock.

Note that the supervisor must take the oscillator through its own DCCA. When the pin's net also clocks fabric
directly, nextpnr promotes it to a global and feeds the PLL from the global network instead of the dedicated input.

Each data pair carries four bits per 125 MHz cycle of its divided clock, and on the transmit side the ODDRX2F
sends its D0 first. At the pins a verification model therefore sees a 2 ns bit time and a forwarded clock with an
edge on every bit boundary. Which word bits travel on which lane, and where a word starts, are set in the link
sections.

Host link
---------

The card talks to the host bridge over two source-synchronous LVDS links, one
in each direction. Each link has eight data pairs at 500 Mb/s and a forwarded
clock, and is geared 4:1 to 32-bit words at 125 MHz. Words are grouped into
packets, each closed by a CRC-32 word and numbered in its header. Both
directions use credits, so neither side ever sends more than the other can
hold.

In this section "pair" means an LVDS data pair and "lane" means one of the
three compression lanes. Figures and rules that describe the host bridge
rather than the card are marked (assumed). They are collected under `Host
bridge assumptions`_.

Three sideband pins belong to the link, and the Sideband section gives their
pins and timing. The host drives sb_link_reset_n low to reset the link in
both directions. The card raises sb_rx_trained while its receiver is
word-aligned on the host's pattern, and sb_link_up from the last word of the
STATUS packet that follows training until the next loss of the link. The
Sideband section gives the cycle in which both fall at a loss.

Words
~~~~~

Pair *i* (0 to 7) carries bits 4\ *i*\ +3 down to 4\ *i* of every word, most
significant bit first. Between packets the sender fills with the idle word
0xC3C3C3C3. Each pair then carries 0x3 or 0xC, and a slip by one to three
bits turns that nibble into another rotation of 0x3, so a receiver that loses
its bit alignment sees it in the idle words that follow. We call a word that
is not the idle word but has a rotation of 0x3 in every nibble a slipped idle
word (0x96969696, 0x3C3C3C3C and 0x69696969 once the stream has moved one,
two and three bits early).

The word in which the slip happens is spliced from two idle words. Depending
on the bit at which the slip comes, it is the idle word, a slipped idle word
or a header of an unknown type. A slip of two bits after the first bit of a
word, for example, gives 0xB4B4B4B4 and then 0x3C3C3C3C. The receiver
therefore declares a loss of word alignment in these cases:

* a header position holds a slipped idle word, or a word of type 0xC that is
  not the idle word,
* a header fails its checks and the word after it is a slipped idle word,
* a CRC word does not match and one of the two words after it is a slipped
  idle word.

Otherwise a header that fails is a framing error and a CRC word that does not
match is a CRC error. A damaged idle word of a type other than 0xC, with good
idle words after it, is a framing error, except types 0x2 and 0x4, which read
as a DATA or TXCREDIT header whose CRC word then fails, a CRC error.

Packets
~~~~~~~

A packet is a header word, zero or more payload words and a CRC word. The
header carries the type, the sender's sequence number and the fields below.
Fields that a type does not use are sent as zero and ignored.

.. list-table:: Header word
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Use
   * - 31:28
     - type
     - Packet type, see the next table.
   * - 27:20
     - sequence
     - Running number of the packet in its direction.
   * - 19:12
     - tag
     - Host's number for an object and the frame made from it.
   * - 11:10
     - lane
     - Lane 0 to 2. The value 3 is a framing error.
   * - 9
     - reserved
     - Zero.
   * - 8
     - flag
     - Abort for END. Full grant for TXCREDIT and RXCREDIT.
   * - 7:0
     - length or count
     - Number of payload words. For TXCREDIT and RXCREDIT it is the credit
       count, and the packet has no payload.

.. list-table:: Packet types
   :header-rows: 1
   :widths: 12 8 12 14 54

   * - Type
     - Code
     - Direction
     - Payload words
     - Fields and payload
   * - OPEN
     - 0x1
     - to card
     - 1
     - tag, lane. Payload bits 31:24 epoch, bits 20:0 object length in bytes.
   * - DATA
     - 0x2
     - both
     - 1 to 16 to the card, 1 to 64 to the host
     - tag, lane, object or frame bytes.
   * - END
     - 0x3
     - to host
     - 1
     - tag, lane, flag set for abort. Payload bits 31:28 reason, bits 20:0
       frame length in bytes (zero for an abort).
   * - TXCREDIT
     - 0x4
     - to card
     - 0
     - flag set for a full grant, count.
   * - RXCREDIT
     - 0x5
     - to host
     - 0
     - lane, flag set for a full grant, count.
   * - STATUS
     - 0x6
     - to host
     - 1
     - Payload bits 31:24 epoch, bits 15:12 cause of the loss that the
       training followed (see `Loss of the link`_), bit 4 memory error
       with cause 3 (see `Memory errors`_), bit 3 receiver trained, bits 2:0
       lanes enabled.
   * - IDLE
     - 0x9
     - both
     - 0
     - None. Keepalive.
   * - TRAIN
     - 0xA
     - both
     - 14
     - Fixed packet, see `Training`_.

Any other type, a type defined only for the other direction, a length that
differs from the fixed length of OPEN, END, STATUS, IDLE or TRAIN, and lane 3
are framing errors. A DATA length outside its range is a protocol error, not
a framing error, because the receiver still knows where the CRC word is.

In a DATA packet, byte *k* of the object or frame is in payload word *k*/4,
bits 8(*k* mod 4)+7 down to 8(*k* mod 4). The last word of an object or frame
is padded with zero bytes.

.. list-table:: END reasons
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Reason
   * - 0
     - Good. The frame is complete.
   * - 1
     - Loss of the link.
   * - 2
     - OPEN for a lane whose two input slots are held.
   * - 3
     - Object length outside 4,096 to 1,048,576 bytes.
   * - 4
     - More bytes than announced.
   * - 5
     - Fewer bytes than announced.
   * - 6
     - DATA packet of zero or more than 16 words.
   * - 7
     - OPEN for a disabled lane.
   * - 8
     - Memory error in the lane that held the frame (see `Memory errors`_).
   * - 9 to 15
     - Not used.

CRC
^^^

The CRC word is a CRC-32 with polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection and no final inversion (the parameter set known as
CRC-32/MPEG-2). It covers the header word and the payload words, each fed
from bit 31 down to bit 0, and it follows the last payload word. Idle words
are not covered. As a check, the ASCII bytes "123456789", each fed from bit 7
down, give 0x0376E6E7. The OPEN for tag 0x17 on lane 1 in epoch 3, announcing
65,536 bytes, with sequence number 5, is 0x10517401, 0x03010000, 0xB3F5667E.

Sequence numbers and keepalive
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each direction keeps an 8-bit packet counter. The sender stamps every packet
except TRAIN with the counter and then adds one, modulo 256. TRAIN always
carries 0xFF, so the first packet after training carries 0. The receiver
checks the number of every packet that passes its CRC, and a number that is
not the previous one plus one is a sequence gap, which is a loss of the link.
A sender that has sent nothing but idle words for 256 words sends an IDLE
packet. The longest packet is 66 words, so packet starts are never more than
66 + 256 = 322 words (2.6 us) apart.

We need the numbers because a dropout of the forwarded clock shorter than the
2 us clock monitor can remove whole packets and leave every packet around them
intact. For example, the last DATA of the object on lane 0 is lost, the host
opens the next object on lane 0, and without the check that object's first
DATA would complete the current one. A gap is seen as long as fewer than 256
packets are lost between two packets that arrive intact. The supervisor
therefore also declares a loss when no packet has arrived intact for 4 us
(the receive watchdog, armed from the first numbered packet after training).
A packet is at least two words (16 ns), so at most 250 packets fit in 4 us.
The keepalive keeps the watchdog fed with 1.4 us to spare. Without the
watchdog, a few dropouts just under 2 us each, with only idle words between
them, could together remove exactly 256 packets and show no gap.

Training
~~~~~~~~

Each direction trains whenever it leaves reset. The sender repeats the TRAIN
packet back to back. The packet never changes, so every pair repeats a fixed
64-bit sequence, and each of the eight sequences differs from all 63 of its
own rotations. The receiver can therefore find the bit and word boundary on
each pair from the pattern alone.

.. list-table:: TRAIN packet
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Value
     - Content
   * - 0
     - 0xAFF0000E
     - Header: type TRAIN, sequence 0xFF, length 14.
   * - 1, 3, ..., 13
     - 0xAAAAAAAA
     - Pattern, a transition every bit.
   * - 2, 4, ..., 14
     - 0xCCCCCCCC
     - Pattern, a transition every two bits.
   * - 15
     - 0xD43E091D
     - CRC of words 0 to 14.

Receiver
^^^^^^^^

The receiver works on all eight pairs at once, each with its own DELAYF and
its own IDDRX2F.

#. Eye scan. DELAYF starts at tap 0 and moves up one tap at a time to tap
   127. At each tap the receiver waits 8 words for the new delay to settle,
   then checks 32 words. The pair passes at that tap if every 4-bit group
   equals the group 16 words earlier and the pair shows both levels.
#. Centre. The receiver takes the longest run of passing taps and moves
   DELAYF back down to its middle, one tap every 2 words.
#. Bit slip. Over 32 words the receiver compares the pair's bits with the
   pair's known sequence at each of the 16 word positions. If none matches it
   pulses ALIGNWD once and tries again, three slips at most.
#. Word alignment. Each pair now knows in which word it sees word 0 of the
   TRAIN packet. A pair that sees it one word before the latest pair is
   delayed by one word. A spread of more than one word, or a pair that
   matched nowhere, restarts training at the eye scan.
#. Trained. Once every pair sees word 0 in the same word for one more packet,
   sb_rx_trained rises and the receiver takes packets.

DELAYF steps are about 25 ps (assumed from the device family's data), so 128
taps span about 3.2 ns and always contain a whole 2 ns bit.

End of training
^^^^^^^^^^^^^^^

The host stops sending TRAIN once it sees sb_rx_trained high, and once its
own receiver is trained too it sends the TXCREDIT full grant as its first
numbered packet (assumed). The card keeps sending TRAIN until that grant
arrives, because the grant is how it learns that the host's receiver is
trained. It then sends, in this order and without waiting for credits:

#. an END with abort status (reason 1) for every frame in its frame table,
#. STATUS with the new epoch, the cause of the loss and the lane enables,
#. one RXCREDIT full grant per lane, lanes 0, 1 and 2.

sb_link_up rises with the last word of the STATUS packet. Once a receiver has
taken its first numbered packet, a TRAIN packet from the other side is a
framing error. The card finds it at the TRAIN header, or at the TRAIN
packet's own CRC word when the TRAIN header comes straight after the CRC word
of the first numbered packet, because that packet is taken only in the cycle
of the next header.

Retrain time
^^^^^^^^^^^^

The link must be up again within 100 us of the forwarded clock and the
training pattern being present again. We count from the latest of three
events: the clock and pattern present, sb_link_reset_n high, and the PLL
locked.

.. list-table:: Retrain time
   :header-rows: 1
   :widths: 52 12 18 18

   * - Step
     - Words
     - Step, us
     - Done at, us
   * - Clock monitor sees the forwarded clock again (32 edges of the rx
       domain's divide-by-8 toggle, none over 160 ns apart)
     -
     - 1.1
     - 1.1
   * - Reset sequence (ECLKSYNCB stop, CLKDIVF reset, ECLKSYNCB start, rx
       reset release), four steps of 8 oscillator cycles
     -
     - 0.4
     - 1.5
   * - Eye scan, 128 taps of 8 + 32 words
     - 5,120
     - 41.0
     - 42.5
   * - Move DELAYF to the centre, at most 127 steps of 2 words
     - 254
     - 2.0
     - 44.5
   * - Bit slip, at most four tries of 32 words
     - 128
     - 1.0
     - 45.5
   * - Word alignment and the confirming packet
     - 32
     - 0.3
     - 45.8
   * - Host receiver trained, at most 50 us after the card's first TRAIN
       word, which leaves 0.4 us after the start (assumed)
     -
     -
     - 50.4
   * - Host sends the TXCREDIT full grant, at most 1 us after both receivers
       are trained (assumed)
     -
     - 1.0
     - 51.4
   * - Card takes the grant (deframing, CRC, receive FIFO into the core
       domain)
     -
     - 0.2
     - 51.6
   * - END aborts (at most 18 of 3 words), STATUS (3 words), three RXCREDIT
       (2 words each)
     - 63
     - 0.5
     - 52.1

When the card declares the loss itself (a CRC error, a core reset and so on),
the host sees TRAIN where it expects numbered packets and pulses
sb_link_reset_n, which restarts training. That adds at most 1 us before the
pulse (assumed), the 1 us pulse (assumed) and the 0.16 us release filter, for
about 54.3 us in all. The margin is 45.7 us. A scan with 128 words per tap would take 131 us
by itself, which is why each tap is checked for 32 words.

Objects and frames
~~~~~~~~~~~~~~~~~~

The host sends an object as an OPEN followed by its bytes in DATA packets to
one lane. The lane compresses it, and the card sends the frame back as DATA
packets of up to 64 words followed by an END. Frames from different lanes
interleave on the link. Within a tag, bytes are in order and END follows the
last DATA.

For example, the host opens tag 0x17 on lane 1 for 65,536 bytes. It then sends
1,024 DATA packets of 16 words with tag 0x17 and lane 1, each using one
receive credit of lane 1. Lane 1 takes the bytes at one per core cycle, and
the card returns a credit for every 64 bytes taken. When lane 1 has taken the
last byte, the object's input slot is free. Later the frame arrives as, say,
ten DATA packets and an END with the abort flag clear, reason 0 and the frame
length.

Lane input slots
^^^^^^^^^^^^^^^^

Every lane has two input slots, one for the object it is taking and one for
an object queued behind it. An object holds a slot from its OPEN until the
lane has taken every byte of it, or until a memory error in the lane ends it
(see `Memory errors`_). The card frees the slot in the cycle that
the lane takes the last byte, and counts that packet's credit in the same
cycle, so the RXCREDIT that carries the credit always leaves after the slot
is free. The host knows which DATA packet was an object's last, and credits
come back in the order the packets were sent on that lane, so it sees the
slot freed when the returned count passes that packet (assumed host rule).

A lane that aborts the object it is taking (a memory error in the lane) frees
that object's slot at the abort, before its END abort is queued, so the slot
is free by the time the host sees the END. Its entries in the lane input FIFO
are drained as entries with no bytes, with their credits returned in order,
and its later DATA is discarded as DATA for a tag the lane does not hold. An
object queued behind it keeps its slot and becomes the object taking input.

An OPEN for a lane whose two slots are held is a protocol error that ends the
new frame with abort status (reason 2). A frame whose input is complete but
whose output is still draining holds no input slot. The card keeps it in its
frame table until the END is handed to the merger. The lane's block buffer
ring bounds these frames to four per lane by holding back input credits,
never by an error. The frame table therefore holds at most 18 frames, two in
input and four draining on each lane.

The card accepts an OPEN only when its epoch is the card's current epoch and
the STATUS of that epoch has been queued. Any other OPEN is dropped and
counted, and no END is sent for it, because the host ended that frame when
the new STATUS arrived.

A DATA packet to the card carries its object's tag as well as the lane. The
card checks it against the lane's object taking input, which is the oldest
held object that still lacks bytes. This is a second guard beside the
sequence numbers, and it gives the errors below a defined outcome.

Protocol errors
^^^^^^^^^^^^^^^

.. list-table:: Host errors and their outcome
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - OPEN with a length below 4,096 or above 1,048,576 bytes
     - END abort, reason 3. No slot is held, and the object's DATA is
       discarded as DATA for an unknown tag.
   * - OPEN for a lane whose two input slots are held
     - END abort, reason 2.
   * - OPEN for a disabled lane
     - END abort, reason 7.
   * - OPEN with an old epoch, or before the STATUS of the current epoch
     - Dropped and counted. No END.
   * - OPEN for a tag that is in the frame table
     - Loss of the link (cause 13). END abort for the frame in the table and
       the new STATUS settle both OPENs.
   * - DATA of zero or more than 16 words
     - Discarded and counted. If its tag is the lane's object taking input,
       that object ends with END abort, reason 6.
   * - DATA whose words run past the announced length
     - The object ends with END abort, reason 4. The packet is discarded.
   * - DATA of 1 to 16 words for the lane's queued object while the object
       taking input still lacks bytes
     - The object taking input ends with END abort, reason 5. The packet goes
       to the queued object, which now takes input.
   * - DATA for a lane with no object taking input, or with a tag the lane
       does not hold
     - Discarded and counted. No frame changes.
   * - More bytes than announced sent as whole extra DATA packets after the
       object is complete
     - Seen only as DATA for an unknown tag, as above. The frame may already
       have ended good, so the host must not do this.
   * - A second TXCREDIT full grant in one training, or a return that takes
       the transmit credits above 8
     - Loss of the link (cause 14).
   * - Receive FIFO overrun
     - Loss of the link (cause 15). A host that keeps to its credits cannot
       cause it.

The bytes of an object ended with reason 4, 5 or 6 that are still in the lane
input FIFO are drained without reaching the lane, so LANEn_IN_BYTES does not
count them, and their credits come back in order.

A discarded DATA packet still takes one entry in its lane's input FIFO, an
entry with no bytes, so that its credit comes back in order with the others
and the host's view of the input slots stays right.

When one OPEN breaks several rules, the first of these decides its outcome:
old epoch or STATUS not yet queued (dropped), tag in the frame table (loss,
cause 13), disabled lane (reason 7), length (reason 3), and both slots held or
the lane's share of the frame table full (reason 2). DATA for a lane before
its full grant is dropped with no FIFO entry and no credit. After a protocol
error the card drops every packet until the loss it declared takes effect.

The END aborts sent after training all carry reason 1, even for a frame that
was already marked with another reason. A frame that a lane aborts on its
own sends its partial DATA before the END abort. The last word of every frame
is padded with zero bytes, and the partial DATA of a frame that ends with
abort may end with a whole word of them.

A lane is not started on a new object while four of its frames are still
draining, because frames waiting in the output FIFO for transmit credit have
already left the lane's block buffer. The merger leaves one idle cycle after
every packet, so it sends at most 64 payload words in 67 core cycles, about
286 MB/s against the 226 MB/s that three lanes of random data need.

The receive FIFO between the rx and core domains holds 1,024 words. It keeps
each packet's header and payload, not its CRC word. The receiver offers a
packet to the FIFO eight rx cycles (64 ns) after the packet's CRC word leaves
the IDDRX2F cells, once that word has matched, and nine cycles after the bits
of a pair that training delayed by a word. Credits bound the DATA in
it to 30 packets of 17 words (510 words), which leaves 514 words for OPEN and
TXCREDIT packets.

Credits
~~~~~~~

Only DATA packets use credits. Every other packet is taken at line rate by
its receiver, by the card through the headroom of its receive FIFO and by
the host without limit (assumed).

.. list-table:: Credits
   :header-rows: 1
   :widths: 16 24 14 24 22

   * - Direction
     - One credit
     - Full grant
     - Granted by
     - Returned when
   * - Host to card
     - 64 bytes of a lane input FIFO, one DATA packet of up to 16 words
     - 10 per lane
     - RXCREDIT full grant per lane, after STATUS
     - the lane has taken the packet's bytes, or its empty entry
   * - Card to host
     - one 64-word slot of the host's packet buffer, one DATA packet of up to
       64 words
     - 8
     - TXCREDIT full grant, the host's first packet after training (assumed)
     - the host has freed the slot (assumed)

After every training, credits start from zero on both sides and are set by
the full grants alone. A credit return made before a loss is purged with
everything else, so it is never added on top of the new grant.

The specification derives the ten receive credits per lane from the credit
round trip (Sizes and margins, lane input FIFO). With three lanes at once the
link to the card carries 225 MB/s of payload in 18-word packets, 253 MB/s of
its 500 MB/s.

Eight transmit credits keep the link to the host, not the credits, the limit.
The loop from a DATA packet leaving to its credit coming back is about
2.85 us: 66 words on the link (0.53 us), the host frees the slot and returns
the credit within 2 us (assumed), and the card's receive path and merger take
about 0.3 us. The link carries at most 64 payload words in 66, or 485 MB/s, so
full rate needs 485 MB/s times 2.85 us, which is 1,382 bytes or 5.4 credits.
Eight credits (2 KB of host buffer) cover a loop of up to 4.2 us at full rate.
The frames need only about 226 MB/s (225 MB/s of input and the raw-block
overhead of incompressible data).

Credit counters
^^^^^^^^^^^^^^^

The merger keeps the transmit credit count in the core domain. In one cycle
it computes the next count as the count, plus any credits returned in that
cycle, minus one if it commits a DATA packet to the transmit FIFO. It may
commit only if the count was at least one at the start of the cycle. Each
lane's count of credits to return works the same way: the lane adds the
credit of a packet it has taken, and the merger takes the whole count into an
RXCREDIT packet, in the same cycle if need be. The slot and frame tables are
updated in one cycle too. No stage reads a count and writes it back later, so
there is no scheduler pipeline that could lose an update, and the message
model is the only Murphi model of the link.

Loss of the link
~~~~~~~~~~~~~~~~

Every loss goes through the supervisor, which records its cause for the next
STATUS.

.. list-table:: Losses of the link
   :header-rows: 1
   :widths: 10 60 30

   * - Cause
     - Condition
     - Seen by
   * - 0
     - Configuration of the device (the first training only)
     - supervisor
   * - 1
     - No edge of the forwarded clock for 2 us
     - supervisor, clock monitor
   * - 2
     - No packet arrived intact for 4 us after training
     - supervisor, receive watchdog
   * - 3
     - CRC error, or a memory error outside the lanes (STATUS bit 4 set)
     - rx domain, or core or tx domain for a memory error
   * - 4
     - Framing error
     - rx domain
   * - 5
     - Loss of word alignment
     - rx domain
   * - 6
     - Sequence gap
     - rx domain
   * - 7
     - sb_link_reset_n asserted
     - supervisor
   * - 8, 9, 10
     - rx, tx or core reset
     - supervisor
   * - 11
     - Loss of PLL lock
     - supervisor
   * - 12
     - Supervisor reset (board reset)
     - supervisor
   * - 13
     - OPEN for a tag in the frame table
     - core domain
   * - 14
     - TXCREDIT error
     - core domain
   * - 15
     - Overrun: a DATA packet for a lane whose ten input FIFO entries are
       all held, or the receive FIFO full when a packet word arrives
     - core domain, rx domain

The STATUS after a training carries the cause of the first loss since
sb_link_up last rose. Later losses before that STATUS advance the epoch
again but keep the cause. For example, a CRC error on the link to the card
(cause 3) makes the host pulse sb_link_reset_n (cause 7) while the card
retrains. The next STATUS then carries cause 3 and an epoch advanced by two.
Configuration counts as the first loss of the device, so losses during the
first training keep cause 0. A supervisor reset is the exception and always
sets cause 12. Losses declared in the same oscillator cycle are one loss
with one epoch step, and its cause is the first present in this order: 1,
2, a cause from the rx domain (3 to 6, 15), a memory error (3), a cause from
the core domain (13 to 15), 7, 8, 9, 10, 11, 12. Every loss is counted under
its own cause in the LOSSES registers, whichever cause the STATUS shows, and a
memory error counts under cause 3.

On a loss the card does the following.

#. The supervisor advances the epoch, records the cause, and drops
   sb_link_up and sb_rx_trained.
#. The rx and tx domains are reset, and with them the asynchronous FIFOs that
   cross to and from the core domain, each as a whole.
#. Everything queued for transmission before the loss is purged: the unsent
   frame bytes of frames in flight in the lane output FIFOs, the merger
   queues, the transmit FIFO, the packet buffer and the credit returns not yet
   sent. No good END and no credit return from before the loss can follow it.
#. Every lane drops its objects and empties its input FIFO. Every frame left
   in the frame table is marked for abort.
#. Both directions train. The card then sends an END abort for every marked
   frame, the STATUS of the new epoch and the full grants.

Every frame in flight ends with abort status in one of two ways. The card
sends an END abort for each frame it still has in its table. The host ends
every frame opened before a STATUS that has no END yet (assumed host rule),
which also settles an OPEN lost on the link and a frame whose END was purged.
A frame leaves the frame table when its END is handed to the merger. From
then on, a loss that purges the END leaves that frame to the STATUS, so the
frame still gets exactly one end. A core reset, a loss of PLL lock and a
supervisor reset clear the frame table, and the STATUS alone ends those
frames.

Epoch
^^^^^

The epoch is an 8-bit counter in the supervisor. It starts at 0 when the
device is configured, no reset clears it, and it advances by one at every
loss. Every OPEN carries the epoch of the last STATUS the host received, and
the host sends no OPEN after a loss until it has received the new STATUS
(assumed). One error seen by the host can advance the epoch twice, once for
the framing error that the card sees when the host starts sending TRAIN and
once for the host's reset pulse. The epoch check can only be fooled by a host
that breaks the OPEN rule after a multiple of 256 steps without a STATUS
reaching it.

Memory errors
~~~~~~~~~~~~~

Every block RAM whose contents can reach the link carries parity, and the
specification's memory protection section gives its checks. What the host
sees depends on where a check fails.

.. list-table:: Memory errors at the link
   :header-rows: 1
   :widths: 34 66

   * - Failed check
     - Outcome
   * - A memory inside a lane: window, ring, histogram copies, table builder
       and encoder RAMs, staging buffer
     - Every frame that the lane has started and not yet ended good ends with
       END abort, reason 8, after whatever part of its DATA has already been
       sent. No loss. Frames the lane ended good before, the other lanes and
       the link carry on, and the lane takes its next object after it has
       cleared itself.
   * - A lane output FIFO or the transmit FIFO
     - Loss of the link, reported as cause 3 with STATUS bit 4 set. No good
       END and no credit return follows the failed word to the host.
   * - The receive FIFO or the lane input FIFO
     - Loss of the link, reported as cause 3 with STATUS bit 4 set. The card
       acts on no received word from the failed one on, and no lane takes a
       byte of it.

When a lane aborts on a memory error, the object it is taking, if any, loses
its input slot before its END abort leaves the card. The object's DATA still
in the lane input FIFO are drained and their credits come back in order. DATA
that the host sends for it afterwards are discarded as DATA with a tag the
lane does not hold, with their credits, and counted in PROTOCOL_ERRORS
although the host broke no rule. An object queued behind it keeps its slot and
becomes the object taking input. Every OPEN still gets exactly one end, and the
credits stay whole.

When a check outside the lanes fails, its reader passes nothing more. If the
transmit framer finds the failed word, the packet that carried it is cut short
after that word and closed with a CRC word that does not match, and only idle
words follow until the loss stops the transmitter. The STATUS after the
retrain carries cause 3 with bit 4 set, unless an earlier loss since
sb_link_up last rose gave its cause. Bit 4 was reserved and sent as zero up to
release 1.1. The host bridge is assumed to ignore it and to handle the loss as
it handles a CRC error, and the board controller reads the detail from
MEMORY_ERRORS.

Resets of each domain
~~~~~~~~~~~~~~~~~~~~~

Each domain's reset is asserted asynchronously and released through that
domain's synchronizer. No port accepts a transfer while the logic behind it is
in reset. The receive pairs take nothing but the TRAIN pattern until the
receiver is trained. A FIFO between two domains is reset as a whole from
either side's reset and is not ready on either side until both sides have
seen the release. The dispatcher takes no OPEN until the STATUS of the new
epoch has been queued.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 22 22 42

   * - Reset
     - Link
     - Kept
     - First cycle after release
   * - rx
     - Loss (cause 8)
     - frame table, epoch, counters
     - The receiver starts the eye scan. A word in that cycle is only a
       sample of the pattern. The receive FIFO is not ready. tx_clk_p keeps
       toggling throughout, because an rx reset does not restart the
       transmit edge clock.
   * - tx
     - Loss (cause 9)
     - frame table, epoch, counters
     - The pairs carry word 0 of a TRAIN packet. During reset they are held
       low. tx_clk_p is held low for the transmit edge clock start sequence
       at the start of the reset (0.22 to 0.3 us) and then toggles at
       250 MHz for the rest of it. It does the same at every other loss,
       except an rx reset alone, which leaves it toggling, and a loss of PLL
       lock, which holds it low until the PLL has locked again and the
       sequence has run. A loss that comes while the transmit side is still
       held from an earlier one does not stop it again.
   * - core
     - Loss (cause 10). The rx and tx domains stay in reset while the core
       is held.
     - epoch, rx, tx and osc counters
     - The dispatcher, lanes and merger start empty. Both FIFOs to and from
       the core domain are not ready. The frame table is empty, so no END
       abort follows.
   * - ctrl
     - None
     - everything in the link
     - The registers are at their defaults. Every counter keeps counting in
       its own domain. A counter snapshot taken in that cycle reads the
       current values.
   * - supervisor
     - Loss (cause 12), and every other domain is reset in sequence
     - epoch
     - sb_link_up and sb_rx_trained are low from the first cycle of the reset.
       The sticky fault bits are cleared.
   * - PLL lock lost
     - Loss (cause 11). The core, ctrl and tx domains stay in reset until the
       PLL locks again.
     - epoch, sticky fault bit, rx, tx and osc counters
     - As for a core and a ctrl reset.
   * - sb_link_reset_n
     - Loss (cause 7). The rx and tx domains stay in reset while it is low.
     - frame table, epoch
     - Training starts in the first rx cycle after the filtered release.
   * - configuration
     - Not a loss. The first STATUS reports cause 0 for it.
     - nothing, every flip-flop holds its reset value
     - As after a supervisor reset, but with epoch 0 and cause 0. No pulse on
       sb_board_reset_n is needed. The specification's power-up section gives
       each domain's start.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - An OPEN arrives as a loss is declared
     - If the dispatcher took the OPEN before the loss reached the core
       domain, the frame is in the table and gets an END abort after training.
       Otherwise the receive FIFO reset drops it and the STATUS ends it. Which
       of the two happens is free. The frame gets exactly one end either way.
   * - Two lanes end a frame in the same cycle
     - The merger serves lanes round robin. The order of the two ENDs on the
       link is free, and each END follows its own frame's last DATA.
   * - A credit return and a credit use in the same cycle
     - The count becomes count + returned - used in that cycle. The use needs
       one credit at the start of the cycle, so a credit returned in that
       cycle can be used from the next one.
   * - A lane takes a packet in the cycle its credit count goes into an
       RXCREDIT
     - The RXCREDIT carries the count from before the cycle. The new credit
       stays for the next RXCREDIT.
   * - sb_link_reset_n during training
     - Training stops and starts again after the release. The epoch advances
       again. No STATUS is sent for the interrupted training, and the frames
       marked for abort stay marked.
   * - A loss during the STATUS packet
     - The STATUS is cut short, so the host sees a CRC or framing error and
       drops it. The next training sends a STATUS with the epoch advanced
       again.
   * - The STATUS ends as a loss is declared
     - The end of the STATUS reaches the supervisor through a two-flop
       synchronizer on osc. When it arrives there in the oscillator cycle in
       which a loss other than sb_link_reset_n is declared, sb_link_up rises
       at the edge at which the epoch advances and falls one oscillator cycle
       (10 ns) later. That loss's cause is not recorded, so the next STATUS
       carries the cause from before although sb_link_up rose. A host may see
       the pulse or miss it, and either way the link is down and the next
       STATUS has a new epoch. When the loss comes a cycle later, sb_link_up
       is high for two cycles and the cause is recorded. A loss from
       sb_link_reset_n never lets sb_link_up rise at the edge at which the
       epoch advances.
   * - An END and a loss in the same cycle
     - The loss wins. If the END was already handed to the merger, the purge
       removes it and the STATUS ends the frame. If not, the frame is still in
       the table and gets an END abort. A good END never follows the loss.
   * - DATA for a lane whose slot is being freed in the same cycle
     - The DATA is checked against the object taking input, not against the
       object whose last byte the lane is taking, so freeing the slot does not
       change where the DATA goes.
   * - An OPEN for a lane in the cycle one of its slots is freed
     - The OPEN sees the slot as held. A host that follows the credit rule
       cannot send it, because the credit that shows the free slot is made
       only in that cycle and has to reach the host first.
   * - Two OPENs for the same tag
     - If the first frame is still in the frame table, the second OPEN is a
       loss of the link (cause 13). If the first frame's END has been handed
       to the merger, the second is a new frame.
   * - A lane abort while DATA of the aborted object is on the link or not
       yet sent
     - That DATA is discarded as DATA for a tag the lane does not hold, each
       packet into an entry with no bytes whose credit returns in order. The
       frame has already ended with abort, so nothing else changes.
   * - A lane abort and a loss
     - If the lane has not yet handed the END abort to the merger, the frame
       is still in the table and gets an END abort with reason 1 after
       training. If it has, the purge removes it and the STATUS ends the
       frame. The frame gets exactly one end either way.
   * - An OPEN crosses the STATUS of a new epoch
     - The OPEN carries the old epoch, so it is dropped and counted. The host
       ended that frame when the STATUS arrived.
   * - The TXCREDIT full grant arrives while the card's transmitter is still
       sending TRAIN
     - Normal. The grant ends the card's training of that direction.
   * - A TRAIN packet after the first numbered packet
     - Framing error, so a loss of the link.
   * - A memory error in a lane while the host still sends the object the
       lane is taking
     - The object's slot is freed before its END abort leaves. DATA for it
       that arrive later are discarded and counted, and their credits come
       back. The host may send the rest of the object or stop at the END.
   * - A memory error in a lane as one of its frames ends good
     - The frame ends either good or with reason 8, and gets exactly one END.
       A good END means that every read of the frame's data passed its check.
   * - A memory error and a loss of the link at the same time
     - The loss wins. The lane's frames end as at any loss, through END abort
       with reason 1 after training or through the STATUS, and the error is
       counted in MEMORY_ERRORS.

Host bridge assumptions
~~~~~~~~~~~~~~~~~~~~~~~

The card relies on the following behaviour of the host bridge. None of it has
been checked against the bridge itself.

* It asserts sb_link_reset_n for at least 1 us, within 1 us of any error it
  sees on the card-to-host direction: CRC, framing, alignment, a sequence
  gap, a TRAIN packet after numbered packets, or no packet intact for 4 us
  (assumed).
* While it drives sb_link_reset_n it holds its own receiver in reset, takes
  nothing the card sends, sends TRAIN and ignores sb_rx_trained (assumed).
* It sends TRAIN from its reset or any loss until it sees sb_rx_trained high.
  It treats a fall of sb_rx_trained as a loss of the link (assumed).
* Its receiver is trained within 50 us of the card's pattern being present
  (assumed). It then sends the TXCREDIT full grant of 8 as its first numbered
  packet, at most 1 us after sb_rx_trained is high (assumed).
* At a loss it sets its receive credits and its record of lane input slots to
  zero, stops sending DATA, and sends no OPEN until it has received the new
  STATUS (assumed).
* When a STATUS arrives it ends with abort status every frame opened before
  it that has no END yet (assumed). This applies to the first STATUS after
  the card is configured too.
* Every OPEN carries the epoch of the last STATUS received (assumed).
* It reuses a tag only after that frame's END or the STATUS that ended it,
  and only when no DATA of the earlier object with that tag is left to send
  (assumed).
* It sends an object's bytes in order, all of one object before the next on
  the same lane, and never more or fewer than announced, except that for an
  object whose frame has already ended with abort (reason 8 among them) it may
  send the rest, which the card discards, or stop sending and count the
  object's input slot free when the END arrives (assumed).
* It ignores STATUS bit 4, which was reserved, and handles a loss reported
  with cause 3 and bit 4 set as a CRC error (assumed).
* It frees a packet buffer slot and returns its credit within 2 us of the
  DATA packet's CRC word, and it has at least eight 64-word slots (assumed).
* It returns receive credits within 2 us of the RXCREDIT that carries them
  and counts a lane input slot free when the credit of the object's last DATA
  packet comes back (assumed).
* It takes END, RXCREDIT, STATUS and IDLE at line rate without credits, and
  sends an IDLE packet after 256 words without a packet (assumed).

Model-checking results
~~~~~~~~~~~~~~~~~~~~~~

The credit, abort and retrain rules are checked with Murphi. The model ``verif/murphi/link_messages.m`` holds the host
bridge and the card as state machines and both directions as bounded FIFOs.
``verif/murphi/run.sh`` generates, compiles and runs it with rumur, and
``run.sh --planted`` shows that the checks catch planted bugs.

What the model checks
^^^^^^^^^^^^^^^^^^^^^

The model has two lanes (one in two of the lane-abort runs), two receive
credits per lane, two transmit credits, two packets in flight in each
direction and a transmit queue of two packets, so that a good END can wait
behind a DATA stalled on credit. Each object is one DATA packet (two in one
lane-abort run) and each frame is one DATA packet and an END. The host may
open a frame between the end of its own training and the new STATUS, which is
what the epoch check is for. Each run allows one fault (two in one run), and
any of the following can happen at any point:

* an error on the card's receiver, which also stands for a loss of the
  forwarded clock, an rx reset and a tx reset, and keeps the frame table,
* a core reset, a loss of PLL lock or a supervisor reset, which clears the
  frame table,
* an error seen by the host, which raises sb_link_reset_n,
* a dropout that removes a packet in either direction, which the sequence
  check must find.

The lane-abort runs add a memory error in a lane, once per run and at any
point. The lane ends the frame in its back end and the object it is taking
with END abort, drops that object's record and slot, turns the object's
entries in the lane input FIFO into entries with no bytes that still return
their credits, and discards its later DATA. An object queued behind it goes
on as the object taking input. Once the END abort has arrived, the host may
send the rest of the object or stop. A lane holds one frame in its back end,
one object taking input and one queued only with three tags, so those runs
use one lane, and a run with two lanes and two tags checks the abort beside a
lane that keeps running. One run sends every object as two DATA packets, so
that the abort can fall between two packets of one object.

The ghost state marks every frame open at the host when a loss happens, every
frame that a lane abort hits, and every DATA packet of an object that its lane
has aborted. A message that the receiving state does not expect is an error.
The model checks that:

* every OPEN gets exactly one end, an END or the STATUS, and every frame
  that the card holds is open at the host,
* no good END reaches the host for a frame that was in flight at a loss or
  that a lane abort hit, and a good END comes after its frame's DATA,
* credits never go below zero or above the full grant in either direction,
  and no full grant arrives on top of credits,
* no receive credit is lost. Each one is with the host, in a DATA packet or
  an RXCREDIT on the link, in the lane input FIFO or counted for return,
  whenever both sides use the same full grant and no dropped packet is
  waiting to be seen,
* the bytes a lane takes as an object are always that object's own, and DATA
  of an aborted object is never taken into an object the lane holds,
* a host that frees input slots by the credit rule never sends an OPEN to a
  lane whose two slots are held,
* every STATUS carries an epoch the host has not seen,
* no state is stuck (rumur's deadlock check) and every state can reach one
  where the host has no open frame (liveness).

What it leaves out
^^^^^^^^^^^^^^^^^^

* Three lanes, more credits, longer objects and frames, and the real epoch
  and sequence widths. The model's sequence numbers are modulo 2, and a drop
  that would lose two packets between two good ones is the receive watchdog's
  loss instead. Its epoch is modulo 4, or 8 with two faults.
* Time. Any enabled step may happen next, so the model also covers orders
  that the real timing rules out, such as the card ending its training before
  it sees the host's reset pulse.
* Host errors. The host in the model never sends a bad length, an oversize
  or misdirected DATA packet, a duplicate tag or an OPEN to a full lane. The
  outcomes in `Protocol errors`_ are for the testbench.
* The ctrl reset, which changes no state the model holds.
* Liveness at three tags with a fault and at two faults. With liveness those
  runs take more than five minutes (at three tags and one fault, 15.5 million
  states were still unproved after two and a half minutes of the liveness
  pass), so they are run for safety and deadlock only. Liveness is checked at
  two tags with one fault and at three tags with none.
* Keepalive IDLE packets are sent only while a dropped packet is unseen.
  Elsewhere an IDLE only renumbers both counters, which gives no new state.
* Parts of the lane abort. A real lane can have up to four frames draining,
  the model one. The object taking input sends no frame DATA in the model,
  so the partial DATA that goes ahead of its END abort is not checked. A run
  has at most one lane error, and the model's END carries no reason, so the
  memory-error reason 8 and reason 1 are not told apart.
* A lane abort with three tags on two lanes, and with a fault on two lanes.
  For safety alone, two lanes with three tags took 25.1 million states and
  237 s, and two lanes with two tags and one fault took 35.0 million states
  and 289 s. With run times that vary by a factor of two, neither fits the
  five-minute limit, so three tags and the abort beside a fault are run on
  one lane.

Runs
^^^^

The figures below are from the run recorded in
``runs/2026-12-21-murphi-lane-abort.md`` (``verif/murphi/run.sh``, rumur
2025.02.02, four threads). Times varied by up to a factor of two between runs
on the same machine, with other work running. Every object is one DATA packet
except in abort-1lane-2packets-1fault, where it is two.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 26 8 8 8 10 16 14 10

   * - Run
     - Lanes
     - Tags
     - Faults
     - Lane aborts
     - Checks
     - States
     - Time, s
   * - messages-3tags-1fault
     - 2
     - 3
     - 1
     - 0
     - safety, deadlock
     - 17,792,606
     - 171
   * - messages-2tags-1fault
     - 2
     - 2
     - 1
     - 0
     - safety, deadlock, liveness
     - 3,311,965
     - 82
   * - messages-3tags-0faults
     - 2
     - 3
     - 0
     - 0
     - safety, deadlock, liveness
     - 1,915,584
     - 95
   * - messages-2tags-2faults
     - 2
     - 2
     - 2
     - 0
     - safety, deadlock
     - 12,884,464
     - 197
   * - abort-2lanes-2tags
     - 2
     - 2
     - 0
     - 1
     - safety, deadlock, liveness
     - 4,229,447
     - 100
   * - abort-1lane-3tags-1fault
     - 1
     - 3
     - 1
     - 1
     - safety, deadlock, liveness
     - 2,913,859
     - 52
   * - abort-1lane-2packets-1fault
     - 1
     - 3
     - 1
     - 1
     - safety, deadlock, liveness
     - 8,062,829
     - 159

No error was found in any of them.

Counterexamples
^^^^^^^^^^^^^^^

Each counterexample below led to a rule that is now part of this section.

#. The host raised sb_link_reset_n after an error. The card had not yet seen
   it and still showed sb_rx_trained high, so the host left training at once
   and sent a second TXCREDIT full grant into a card that already held
   credits. Rule: while the host drives sb_link_reset_n it ignores
   sb_rx_trained. Once rule 2 was in, the model passes without this rule as
   well, but we keep it as the host's expected behaviour.
#. The host raised sb_link_reset_n, and the card, which had not yet seen the
   reset, finished training and sent STATUS and the full grants. The host
   took them. The card's reset then emptied its lanes, and the host sent DATA
   on the old grant for a lane that held no object. Rule: the host holds its
   receiver in reset, and takes nothing, for as long as it drives
   sb_link_reset_n.
#. With two faults, two dropouts each removed one packet (an OPEN, then the
   next OPEN) with no packet arriving between them. The loss of two packets
   matched the model's sequence modulus and showed no gap, and the DATA that
   followed went to a lane with no object. The same can happen on the link
   with 256 packets, for example over three dropouts just under 2 us each
   with only idle words between them. Rule: the receive watchdog declares a
   loss when no packet has arrived intact for 4 us.
#. With two faults and an epoch modulo 4, the STATUS after the second fault
   carried the epoch the host already had, because each error seen by the host
   advances the epoch twice. This is a limit of the model's epoch width, not
   of the protocol. The two-fault run uses an epoch modulo 8, and `Epoch`_
   states the bound for the 8-bit counter.
#. The first lane-abort run stopped on a tag used again. The host opened tag
   0 on lane 1, and lane 1 aborted that object before the host had sent its
   DATA. The END abort reached the host, which opened tag 0 again on lane 1
   at once, because the first object held only one of the lane's two slots
   in its count. It then sent the DATA it still owed the first object, with
   tag 0 and lane 1, and the card took it as the new object's bytes. The new
   frame would have been made from the wrong object and could have ended
   good, and the card has no way to tell the two objects' DATA apart. Rule:
   the host opens a tag again only when no DATA of the earlier object with
   that tag is left to send. Once an object's frame has ended it may stop
   sending the object, and it then counts the object's slot free at once
   (both in `Host bridge assumptions`_).

Planted bugs
^^^^^^^^^^^^

``run.sh --planted`` writes sixteen copies of the model, each with one rule
broken, and passes only if every copy fails.

.. list-table:: Planted bugs
   :header-rows: 1
   :widths: 28 22 50

   * - Bug
     - Run
     - Caught by
   * - no purge of the transmit queue at a loss
     - 2 tags, 1 fault
     - DATA for a frame that is not open
   * - no purge, and transmit allowed from the end of training
     - 2 tags, 1 fault
     - good END for a frame that was in flight at a loss or a lane abort
   * - credit returns kept across a loss
     - 2 tags, 1 fault
     - receive credits are whole
   * - no sequence check in the card
     - 2 tags, 1 fault
     - DATA for a lane with no object taking input
   * - no sequence check in the host
     - 2 tags, 1 fault
     - deadlock
   * - no epoch check on OPEN
     - 2 tags, 1 fault
     - a frame the card knows is open at the host
   * - epoch not advanced at a loss
     - 2 tags, 1 fault
     - the epoch of a new STATUS differs from the host's
   * - END aborts sent after STATUS
     - 2 tags, 1 fault
     - a frame the card knows is open at the host
   * - a draining frame holds an input slot
     - 3 tags, no fault
     - OPEN for a lane with both input slots held
   * - the host takes packets while it drives sb_link_reset_n
     - 2 tags, 1 fault
     - DATA for a lane with no object taking input
   * - no receive watchdog
     - 2 tags, 2 faults
     - DATA for a lane with no object taking input
   * - entries with no bytes, drained after a lane abort or discarded, return
       no credit
     - 1 lane, 3 tags, 1 fault, lane abort
     - receive credits are whole
   * - a lane abort ends the object taking input but keeps its record
     - 1 lane, 3 tags, 1 fault, lane abort
     - DATA of an aborted object taken into a held object
   * - a lane abort drops the object taking input without its END abort
     - 1 lane, 3 tags, 1 fault, lane abort
     - every state can reach idle (liveness)
   * - a lane abort leaves the frame in the back end to end good
     - 1 lane, 3 tags, 1 fault, lane abort
     - good END for a frame that was in flight at a loss or a lane abort
   * - the host opens a tag again while DATA of the aborted object is left to
       send
     - 1 lane, 3 tags, 1 fault, lane abort
     - DATA of an aborted object taken into a held object

Testbench cases
^^^^^^^^^^^^^^^

Each counterexample and each planted bug becomes a case to be run by the
top-level testbench.

.. list-table:: Testbench cases from the model
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Stimulus
     - Expected outcome
   * - Host reset while trained
     - The testbench host pulses sb_link_reset_n for 1 us while sb_rx_trained
       is high and traffic runs on two lanes.
     - sb_rx_trained and sb_link_up fall within 100 ns of the start of the
       pulse. After the release the card trains, sends one END abort per
       frame in flight and one STATUS with the epoch advanced, and the host's
       single TXCREDIT full grant is accepted.
   * - Host reset as STATUS leaves
     - The testbench host asserts sb_link_reset_n in the cycle the card's
       STATUS header leaves, and does not take that STATUS.
     - The card sends no credit return and no good END before the next
       STATUS, whose epoch differs from the last one the host took. Every
       frame open before the pulse ends with abort.
   * - Dropouts with no packet between
     - With frames in flight, stop the forwarded clock to the card for 1.9 us
       three times with 0.1 us between the stops. The testbench host sends
       packets while the clock is stopped and only idle words while it runs.
     - Loss with cause 2 no later than 4 us after the last intact packet.
       Every frame in flight ends with abort.
   * - Loss with a good END queued
     - Withhold transmit credits so that a frame's last DATA and its good END
       wait in the merger, then force a CRC error on the link to the card.
     - That frame ends with END abort or through the STATUS, never with a
       good END.
   * - Loss with a credit return queued
     - Stop the host's DATA on a lane with a credit return pending, then
       force a CRC error.
     - After training the host receives only the full grant of 10 for that
       lane before any return.
   * - Dropped packet to the card
     - Remove one OPEN, and in another run one DATA, from the link to the
       card with a 100 ns clock dropout.
     - Loss with cause 6 at the next packet. The frame ends through the
       STATUS or with END abort.
   * - Dropped packet to the host
     - The testbench host drops one END it receives.
     - The host sees a sequence gap and pulses sb_link_reset_n. The frame
       ends through the STATUS.
   * - OPEN crossing STATUS
     - After a loss the testbench host sends an OPEN with the old epoch as
       soon as its transmitter leaves training, before the STATUS arrives.
     - The OPEN is dropped and counted. No END is sent for it, and the STATUS
       ends the frame at the host.
   * - Loss during END aborts and STATUS
     - Force a CRC error while the card sends its END aborts, and in another
       run while it sends STATUS.
     - Each frame gets exactly one end. The STATUS of the next training
       carries an epoch advanced again.
   * - Slot freed, third object opened
     - On one lane, hold the second object's DATA back. Open a third object
       as soon as the credit of the first object's last DATA returns, while
       the first frame is still draining.
     - The third OPEN is accepted. No END with reason 2.
   * - Each reset alone
     - rx, tx, core, ctrl and supervisor reset, a PLL lock loss and
       sb_link_reset_n, each in mid-traffic, with a packet or register access
       in the first cycle after the release.
     - As in `Resets of each domain`_. Every frame in flight ends exactly once
       and never good.
   * - Lane abort with the host still sending
     - A memory error is injected in lane 1 while it holds a frame in its
       back end, an object taking input with part of its DATA sent, and a
       queued object. The host sends the rest of the second object.
     - The first two frames each get exactly one END, with abort status. The
       rest of the second object's DATA is discarded, every credit of lane 1
       comes back in order, and the queued object's frame ends good.
   * - Lane abort, host stops early
     - As above, but the host stops sending the second object when its END
       abort arrives and goes on with the queued object.
     - No second END for the second object (no reason 5). The queued
       object's frame ends good, and lane 1's credits are whole.
   * - Tag used again after a lane abort
     - The host stops an aborted object at its END abort and opens the same
       tag on the same lane at once.
     - The new frame ends good and is the frame of the new object.
   * - Lane abort, then a loss
     - A memory error in lane 1 as above, then a CRC error on the link to the
       card before the END aborts have left.
     - Each frame gets exactly one end and none ends good. Credits start again
       from the full grants.

Sideband
--------

The supervisor on the oscillator clock owns every sideband pin, so the pins keep working while the PLL or the
forwarded clock is lost. Inputs pass through two-flop synchronizers on osc and outputs leave from osc registers.

.. table:: Sideband

   ================  ====================================================================  ===========================================================================
   Pin               Behaviour                                                             Timing
   ================  ====================================================================  ===========================================================================
   sb_board_reset_n  Low resets the whole slice at once. The supervisor holds every other  Low for at least 100 ns. The register port answers within 100 us of release
                     domain in reset until the PLL locks, then releases each through its   (PLL lock within 50 us, assumed). Not needed after configuration, which
                     own synchronizer.                                                     starts every domain in reset by itself.
   sb_link_reset_n   Low is a loss of the link, with the outcome the link sections give.   Sampled on osc through two flops, taken as low after 6 equal samples and
                     Training starts again after release. A pulse that starts during a     as released after 16, so a pulse under 50 ns may be missed. The host
                     board reset, or less than 0.17 us after its release, is no loss of    bridge holds it for at least 1 us (assumed).
                     its own, even if it ends after the release. One that starts 0.19 us
                     or more after the release is a loss, and between the two either can
                     happen.
   sb_rx_trained     High while the card's receiver is trained, low in reset and from any  Falls within 100 ns of sb_link_reset_n falling and within 2.1 us of
                     loss of the link until training ends.                                 the last rx_clk edge when the forwarded clock stops.
   sb_link_up        High while both directions are trained and the STATUS packet of the   Falls with sb_rx_trained on those two events.
                     new epoch has been sent.
   sb_irq_n          Pulled low while IRQ_STATUS and IRQ_ENABLE share a set bit, released  Follows the registers within 100 ns. Needs a pull-up on the board
                     otherwise. Released in reset and from the end of configuration.       (4.7 kohm to 3.3 V, assumed).
   ================  ====================================================================  ===========================================================================

After configuration, and after ``sb_board_reset_n`` rises, ``sb_rx_trained`` and ``sb_link_up`` stay low until
training has run, and ``sb_irq_n`` stays released because IRQ_STATUS starts at zero. Every sideband output has a
known level from the end of configuration, with or without a pulse on ``sb_board_reset_n``, and the link trains
with no such pulse at all.

A loss of the link shows on the sideband and in the registers as follows, whatever its cause.

.. table:: A loss at the pins and registers

   ===============================  ==================================================================================
   Where                            What it shows
   ===============================  ==================================================================================
   sb_rx_trained, sb_link_up        The supervisor declares a loss in one oscillator cycle and advances the epoch at
                                    the edge that ends it. For a loss from sb_link_reset_n both outputs fall at that
                                    edge. For every other loss they fall one oscillator cycle (10 ns) later, because
                                    their registers in the I/O cells take the loss from a register of the
                                    supervisor. sb_rx_trained rises again when the receiver has retrained, sb_link_up
                                    with the last word of the next STATUS.
   sb_irq_n                         If the link was up, IRQ_STATUS bit 1 (link_down) is set, and sb_irq_n is pulled
                                    low when IRQ_ENABLE bit 1 is set.
   STATUS after the training        The epoch advanced by one per loss, and the cause chosen as the loss of the link
                                    section states.
   LINK_STATUS                      Bits 0 and 1 clear until their direction has trained again, bit 2 until the next
                                    STATUS has been sent. The epoch field follows the supervisor.
   LINK_LOSSES                      One more per loss.
   LOSSES register of the cause     One more in the 16-bit field of that cause.
   RX_ERRORS                        One more for causes 3 to 6, except a memory error.
   MEMORY_ERRORS, IRQ_STATUS bit 3  One more, and set, for a loss from a memory error.
   ===============================  ==================================================================================

Two causes need a word on how they arise and how long they take.

A loss of word alignment (cause 5) follows a slip of the forwarded clock against the data by one to three bit
times. In the idle words the receiver finds it at the spliced word or the word after it, as the Words section
describes, and sb_rx_trained and sb_link_up fall within 0.2 us of the first slipped word at the pins. A slip inside
a packet breaks the packet's CRC, and the receiver reports cause 5 at that CRC word when idle words follow the
packet, since one of the two words after the CRC word is then a slipped idle word. The loss then comes within
0.2 us of the CRC word at the pins. When another packet follows at once, or the slip falls in a header, the slip
can still be reported as a CRC or framing error (cause 3 or 4), because the words around it are not idle words.
The reverse happens too, because the rules of the Words section cannot tell a word with 3, 6, 9 or C in every
nibble (0x33333333, for example) from a slipped idle word. A genuine CRC error is reported as cause 5 when the
second word of the packet straight behind it is such a word, and a header that fails its checks is reported so
when the word after it is.

An overrun (cause 15) from a host that breaks its credits is found by the dispatcher. The first DATA packet that
reaches it while the ten input FIFO entries of its lane are all held is discarded and counted in PROTOCOL_ERRORS,
every later packet is dropped, and the loss follows within 0.2 us. The entries are freed as the lane takes their
bytes, so a host has to send more DATA packets to a lane than it holds credits for, faster than the lane drains
them (one entry per 64 core cycles of a busy lane). The dispatcher reaches a packet within 0.5 us of its CRC word
when the receive FIFO holds nothing before it, and up to 14 us later when 1,024 words wait ahead of it. The same
cause is reported by the receiver when the receive FIFO is full as a packet word arrives, which a host can cause
only with packets that need no credit (OPEN and TXCREDIT) sent faster than the dispatcher takes them. The two
cannot be told apart at the pins.

SPI register port
-----------------

The port is an SPI target in mode 0. SCK idles low, and both sides take a bit on the rising edge. A frame starts
with CS_N low and carries one command byte, then either 32 bits of write data, or a turnaround byte and 32 bits of
read data. Every byte and word goes most significant bit first. The command byte holds the direction in bit 7 and
a 7-bit register address, so the map has 128 words of 32 bits.

.. table:: SPI frame

   ================  =============================================================  =======================
   SCK rising edges  MOSI                                                           MISO
   ================  =============================================================  =======================
   1 to 8            Command byte: bit 7 is 1 for a read, bits 6:0 are the address  0
   9 to 40, write    Write data, bit 31 first                                       0
   9 to 16, read     Turnaround byte, ignored                                       0
   17 to 48, read    Ignored                                                        Read data, bit 31 first
   ================  =============================================================  =======================

.. table:: Frame examples

   ==================================  =================  ====================
   Access                              MOSI bytes         MISO bytes
   ==================================  =================  ====================
   Read ID (address 0x00)              80 00 xx xx xx xx  00 00 5A 53 00 12
   Write 0x12345678 to SCRATCH (0x01)  01 12 34 56 78     00 00 00 00 00
   Read LANE1_OBJECTS (0x14)           94 00 xx xx xx xx  00 00 then the count
   ==================================  =================  ====================

Each frame carries one register. SCK edges after the last data bit are ignored and MISO stays 0. A write takes effect
at its 40th rising edge, so a frame cut short by CS_N drops the write. Reads have no side effects. MISO is driven at
all times and reads 0 outside read data, because the port is wired point to point to the board controller.

The ctrl clock samples SCK, CS_N and MOSI through two-flop synchronizers and acts on a rising SCK edge two ctrl
cycles after the first flop has seen it. MOSI is taken from the same ctrl edge as that first sight of SCK high. The
slice changes MISO right after each rising edge it has seen, instead of after the falling edge, because the
synchronizer delay puts the falling edge too close to the next sampling edge at 10 MHz. The budget below shows that
the controller still meets setup and hold with room to spare.

.. table:: SPI timing the controller must keep

   =====================================  ======================================================
   Requirement on the controller          Value
   =====================================  ======================================================
   SCK frequency                          10 MHz at most
   SCK high and low time                  45 ns at least
   CS_N low to the first rising SCK edge  50 ns at least
   Last rising SCK edge to CS_N high      50 ns at least
   CS_N high between frames               100 ns at least
   MOSI change                            after a falling SCK edge, within 10 ns of it (assumed)
   =====================================  ======================================================

Registers
---------

Every register is 32 bits wide and lives in the ctrl domain unless its row says otherwise. RO registers ignore
writes. A W1C bit clears when 1 is written to it. Addresses not listed read 0 and ignore writes. Bits that a
register's row does not list read 0 and ignore writes.

.. table:: Register map

   =========  ===============  ========  ==========  ===================================================================
   Address    Name             Access    Reset       Fields
   =========  ===============  ========  ==========  ===================================================================
   0x00       ID               RO        0x5A530012  31:16 0x5A53. 15 image, 0 product and 1 golden. 14:8 zero.
                                                     7:4 major version, 3:0 minor version (1.2).
   0x01       SCRATCH          RW        0x00000000  31:0 free for the controller.
   0x02       SOFT_RESET       RW        0x00000000  0 rx, 1 tx, 2 core: the domain is held in reset while the bit is 1.
                                                     3 ctrl: writing 1 resets the ctrl domain, reads 0.
   0x03       LANE_ENABLE      RW        0x00000007  2:0 one bit per lane. 0 lets the lane finish what it holds and
                                                     take no new object.
   0x04       LINK_STATUS      RO        0x00000000  0 rx_trained, 1 tx_trained, 2 link_up.
                                                     23:8 low 16 bits of the current link epoch.
   0x05       FAULT            W1C       0x00000000  0 pll_lock_lost, 1 rx_clock_lost, 2 config_error. Kept by the
                                                     supervisor on osc.
   0x06       IRQ_ENABLE       RW        0x00000001  0 fault, 1 link_down, 2 link_up, 3 memory_error.
   0x07       IRQ_STATUS       W1C       0x00000000  0 fault (RO, set while FAULT is nonzero), 1 link_down, 2 link_up,
                                                     3 memory_error.
   0x08       SNAPSHOT         see text  0x00000000  0 request (write 1, reads 1 until done). 1 done (RO).
                                                     8 core, 9 rx, 10 tx, 11 osc stale (RO).
   0x09       COMPRESSION      RW        0x00000001  0 repeat_tables, 1 lets a block repeat the previous block's tables.
   0x0A       MEMORY_ERRORS    see text  0x00000000  15:0 memory errors, saturating. 19:16 memory and 21:20 lane of
                                                     the first. 31 first recorded (W1C, clears the whole register).
   0x0B       INJECT           RW        0x00000000  0 arm (reads 1 until the write is made). 1 at_end. 5:4 lane.
                                                     11:8 memory.
   0x10 + 4n  LANEn_OBJECTS    RO        0           Frames of lane n ended with good status.
   0x11 + 4n  LANEn_ABORTS     RO        0           Frames of lane n ended with abort status.
   0x12 + 4n  LANEn_IN_BYTES   RO        0           Object bytes taken by lane n, modulo 2**32.
   0x13 + 4n  LANEn_OUT_BYTES  RO        0           Frame bytes sent by lane n, modulo 2**32.
   0x1C       PROTOCOL_ERRORS  RO        0           Packets from the host that the dispatcher dropped or discarded.
   0x20       RX_PACKETS       RO        0           Numbered packets received intact. TRAIN is never counted.
   0x21       RX_ERRORS        RO        0           Losses of the link with cause 3 to 6 (errors in the received words).
   0x22       TX_PACKETS       RO        0           Numbered packets sent. TRAIN is never counted.
   0x23       LINK_LOSSES      RO        0           Losses of the link, any cause. Counted by the supervisor on osc.
   0x28 + k   LOSSESk          RO        0           15:0 losses with cause 2k, 31:16 losses with cause 2k + 1, each
                                                     modulo 2**16 (k = 0 to 7).
   =========  ===============  ========  ==========  ===================================================================

Identity
~~~~~~~~

ID reads 0x5A530012 in the product image, which is version 1.2. The golden image reads 0x5A538010, version 1.0. The golden image
answers ID and SCRATCH with the same frame and timing, and every other address reads 0 and ignores writes there. It
holds the link in reset, so ``sb_rx_trained`` and ``sb_link_up`` stay low, ``sb_irq_n`` stays released and the
transmit pairs sit at 0 with no forwarded clock.

Soft resets
~~~~~~~~~~~

Bits 0 to 2 of SOFT_RESET hold the rx, tx and core domains in reset for as long as they are 1. Each of these resets
is a loss of the link, as the specification's reset table states. Writing 1 to bit 3 resets the ctrl domain once
the frame ends. Every register then returns to its reset value, SOFT_RESET included, while traffic keeps running.
A loss of PLL lock resets ctrl in the same way, because its clock comes from the PLL, and the supervisor holds it in
reset until lock returns.

Compression mode
~~~~~~~~~~~~~~~~

COMPRESSION bit 0 turns repeat-table mode on. A compressed block may then reuse, for each of its three codes, the
table that the decoder holds from the previous compressed block of the same frame, when that costs fewer bits than
a new table. With the bit at 0 every frame is coded exactly as in release 1.0. Each lane samples the bit when it
starts an object, so a frame is coded in one mode throughout. A write applies to the objects that the lanes start
once the bit has crossed into the core domain, as the table of requests that meet gives. The bit is 1 after
configuration and after every ctrl reset.

Faults and interrupts
~~~~~~~~~~~~~~~~~~~~~

FAULT is kept by the supervisor, so it survives a ctrl reset and a loss of PLL lock, and only ``sb_board_reset_n``
or a write of 1 clears it. pll_lock_lost is set when lock falls after it has once been reached since configuration
or the board reset. rx_clock_lost is set when the rx domain shows no activity for 2 us after activity seen while the
receiver was trained, so a host that has not started yet does not set it. This holds when another loss comes first
during the stop, for example the receive watchdog, which resets the receiver. The stop is then counted under cause 1
as well, while the STATUS reports the first loss. The receive edge clock start sequence, which stops the card's own
receive clock, begins only while the forwarded clock runs with no gap of 16 oscillator cycles in its last 32
toggles, so the monitor always watches the forwarded clock itself. A stop that begins while the receiver is not
trained, during training or before the first training, is neither a loss nor a fault, and training resumes when the
clock returns. config_error is set when the device's soft error detection block finds a flipped bit in the
configuration memory. The block finds the flip but does not mend it, so the board controller should reload the
device. It is built only if the flow can configure it, which nextpnr 0.11.1 cannot, so config_error reads 0 (the
specification's memory protection section).

IRQ_STATUS bit 0 reads 1 while any FAULT bit is set and clears with FAULT. Bits 1 and 2 are set when LINK_STATUS
link_up falls and rises, and bit 3 at every memory error that MEMORY_ERRORS counts. IRQ_ENABLE starts at 0x1, so a
fault raises ``sb_irq_n`` even just after a ctrl reset, and a memory error raises it only once bit 3 is enabled.

Memory errors and injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

MEMORY_ERRORS counts memory errors and records the first one since it was last cleared. One memory error is one
event of one source, and the sources are each lane, the memories outside the lanes in the core domain, and the
transmit FIFO. A lane's event runs from its first failed check until the lane has cleared itself, and an event
outside the lanes from its failed check until the loss it causes. Further checks that fail in that time belong to
the same event and are not counted again. Events of different sources are never merged.

Bits 15:0 count the events and stop at 65,535. Bit 31 is set by the first event after a clear, and bits 19:16 and
21:20 then hold that event's memory (codes below) and lane. The lane field is 3 for the receive and transmit FIFOs.
When checks of several memories fail first in the same cycle, the lowest code is recorded, and when two sources
start an event in the same ctrl cycle, the lower lane is recorded and a lane comes before the shared memories.
Writing 1 to bit 31 clears the whole register. The register sits in the ctrl domain, so a ctrl reset, a loss of PLL
lock and a board reset clear it too, and an event that comes while ctrl is in reset is not recorded.

INJECT arms one write of one memory so that it stores a parity bit inverted. The controller writes the memory code
and the lane with bit 0 set. The next write of that memory then stores parity bit 0 of its word inverted, and bit 0
reads 0 from then on. For the lane memories, the lane output FIFOs and the lane input FIFO, only a write for the given
lane counts. Where several RAMs of a memory are written in one cycle, the lowest-numbered one takes the inverted bit. With bit 1 (at_end) set, only a
write of a word that ends a frame (lane output FIFO words) or a packet (receive and transmit FIFOs) is taken, and
the bit is ignored for the other memories. Writing 0 to bit 0 disarms. A reset of ctrl, or of the domain that makes
the write, disarms too. A memory code that the table does not list, or lane 3 with a lane memory, never fires. For
example, 0x00000D03 arms the next packet end written to the transmit FIFO, and 0x00000011 the next line write of lane
1's window.

.. table:: Memory codes of MEMORY_ERRORS and INJECT

   ====  ==============================  ===========================  ==============================================
   Code  Memory                          Lane field                   Parity bit that INJECT inverts
   ====  ==============================  ===========================  ==============================================
   0     window banks                    the lane                     bank 0's byte of the line written
   1     ring raw bytes                  the lane                     the byte's bit in the raw parity RAM
   2     ring sequences                  the lane                     the literal length group
   3     ring recoded codes              the lane                     the code's
   4     histogram copies                the lane                     the count's (literal length, match length,
                                                                      offset in that order)
   5     state tables                    the lane                     the entry's (same order)
   6     spread scratch                  the lane                     a spread row's, or a description row's first
                                                                      byte
   7     bitstream staging               the lane                     byte 0's
   8     lane output FIFO words          the FIFO's lane              byte 0's
   9     lane output FIFO frame ends     the FIFO's lane              the position field's
   10    lane input FIFO words           the lane of the entry        byte 0's
   11    lane input FIFO entry records   the lane of the entry        the entry's
   12    receive FIFO                    3 (INJECT ignores it)        bits 10:0
   13    transmit FIFO                   3 (INJECT ignores it)        bits 10:0
   ====  ==============================  ===========================  ==============================================

Counters
~~~~~~~~

Each counter counts in its own domain and is read through a snapshot. Writing 1 to SNAPSHOT bit 0 sends a request
to every counting domain, which copies all its counters at one of its own clock edges into holding registers and
acknowledges. SNAPSHOT done is set when every domain has answered, at most 16 ctrl cycles after the write when all
clocks run. A counter register then returns its holding register until the next request. A domain that does not
answer within 1,024 ctrl cycles gets its stale bit set, and done is set without it.

.. table:: Where the counters live

   ===================================  ======  =====================================================================
   Registers                            Domain  Cleared by
   ===================================  ======  =====================================================================
   LANEn_*, PROTOCOL_ERRORS             core    core reset (soft core reset, loss of PLL lock, board reset)
   RX_PACKETS                           rx      board reset only
   TX_PACKETS                           tx      board reset only
   LINK_LOSSES, RX_ERRORS, LOSSESk      osc     board reset only
   ===================================  ======  =====================================================================

Every counter starts at 0 after configuration. The link counters are not cleared by a loss of the link or by an rx
or tx reset, so they count from the last board reset and the board controller can tell a flaky link from a dead
one. For example, a link whose eyes are marginal shows LOSSES fields for causes 3 and 6 that grow slowly while
RX_PACKETS keeps growing between them, and a host that has stopped shows cause 1 or 2 once and no new packets. A
ctrl reset leaves every counter and holding register alone. The 32-bit counters wrap at 2**32 and the LOSSESk fields
at 2**16.

The counters count exactly the following events.

.. table:: Counted events

   ================  ================================================================================================
   Register          One count for
   ================  ================================================================================================
   RX_PACKETS        Every packet whose CRC word and sequence number both check, IDLE included. TRAIN is never
                     counted, before or after training. The packet that fails a check is the loss, and is not counted.
   TX_PACKETS        Every numbered packet as its header word leaves the framer, IDLE keepalives included, so a
                     packet cut short by a loss is counted. TRAIN is never counted. Packets purged at a loss never
                     leave and are not counted.
   PROTOCOL_ERRORS   Every packet the dispatcher drops or discards: an OPEN with an old epoch or before the STATUS,
                     an OPEN ended with END abort reason 2, 3 or 7, an OPEN for a tag in the frame table, a DATA
                     packet before its lane's full grant, a DATA packet that finds its lane's ten entries held, and a
                     DATA packet given an empty entry (0 or more than 16 words, past the announced length, or with
                     no object of its tag taking input). A DATA packet for the queued object that ends the object
                     taking input with reason 5 is taken, not counted. Packets dropped after a protocol error until
                     its loss takes effect are not counted.
   LINK_LOSSES       Every loss of the link, one per oscillator cycle at most, except a supervisor reset, which clears
                     the count. Configuration is not a loss.
   LOSSESk           Every loss counted in LINK_LOSSES, once more under its cause, which is the first present in the
                     order of the loss of the link section when several come in one cycle. The sixteen fields add up
                     to LINK_LOSSES modulo 2**16 in any one snapshot, and the fields of cause 0 and 12 stay 0.
   RX_ERRORS         Every loss counted under cause 3, 4, 5 or 6, except a memory error.
   LANEn_OBJECTS     Every END of lane n with good status, as the merger queues it for the link.
   LANEn_ABORTS      Every END of lane n with abort status, as the merger queues it, refused OPENs and the END aborts
                     after training included. A frame that only the STATUS ends is not counted.
   ================  ================================================================================================

A domain answers a snapshot only while it is out of reset and its clock runs. The rx and tx domains are held in
reset for a short time at every loss and for as long as their own soft reset bit, the core's soft reset bit or
sb_link_reset_n holds them, so a snapshot then sets their stale bits, and RX_PACKETS and TX_PACKETS keep the values
of the last answered snapshot. A soft rx reset alone holds only the transmitter's link logic, not the tx domain, so
only the rx stale bit is set. The counts themselves carry on from where they were when the domain leaves reset.

When requests meet
~~~~~~~~~~~~~~~~~~

.. table:: When requests meet

   ============================================================  ====================================================================================================
   Requests that meet                                            Outcome
   ============================================================  ====================================================================================================
   Soft reset of rx, tx or core written while traffic flows      The reset is asserted within 200 ns of the 40th rising SCK edge and is a loss of the link. Frames in
                                                                 flight end as the link sections describe, and the link stays down until the bit is written 0.
   Soft reset of ctrl written while traffic flows                Registers return to their reset values after CS_N rises, and a frame that follows with the minimum
                                                                 CS_N high time is accepted. Traffic and counters carry on. SOFT_RESET clears too, which releases
                                                                 any domain it held, LANE_ENABLE returns to 0x7 and COMPRESSION to 0x1.
   Snapshot request while a counter increments                   The copy is taken at one clock edge of the counting domain. An event counted at that edge shows in
                                                                 the next snapshot, so no event is lost or counted twice.
   Snapshot request while one is in progress                     Ignored, also in the ctrl cycle in which done is set. Request reads 1 from the write until done. A
                                                                 request written after done starts a new snapshot.
   Counter read while a snapshot is in progress                  Reads 0, so a half-copied value is never returned.
   Snapshot request with a domain in reset or without its clock  After 1,024 ctrl cycles (20.5 us) done is set with that domain's stale bit. Its counters keep the
                                                                 values of the last snapshot it answered.
   Write to a read-only register                                 Ignored, with no side effect. There is no error response.
   Read or write of an unmapped address                          Reads 0. Writes are ignored.
   Write 1 to clear a W1C bit in the cycle its event recurs      The event wins and the bit stays set. IRQ_STATUS bits 1 and 2 clear in the ctrl cycle in which the
                                                                 port acts on the 40th SCK edge, and FAULT bits in the oscillator cycle in which the clear arrives,
                                                                 60 to 100 ns later. An event in that cycle or later leaves the bit set. An event between the read
                                                                 and that cycle merges into the bit and is cleared with it.
   CS_N rises before the 40th edge of a write                    The write is dropped.
   A frame while the ctrl domain is in reset                     Ignored to its end, even when CS_N stays low past the release, because the port takes a frame only
                                                                 after it has seen CS_N high out of reset. MISO stays 0. A frame whose CS_N falls after the release
                                                                 is taken normally. The ctrl domain is in reset after configuration and a board reset until the PLL
                                                                 has locked, and while PLL lock is lost.
   Two losses of the link before one STATUS                      The STATUS carries the cause of the first, and each is counted under its own cause (loss of the
                                                                 link section).
   LANE_ENABLE bit cleared while its lane compresses             The lane finishes its objects normally.
   MEMORY_ERRORS bit 31 written 1 in the ctrl cycle an event     The register is cleared and the event is recorded as the first, with a count of 1.
   arrives
   INJECT bit 0 written 0 as the armed write is made             Whether that write stores the inverted bit is free. Bit 0 reads 0 afterwards either way.
   INJECT written with bit 0 set while a write is armed          The new fields replace the old ones, and one write stays armed.
   COMPRESSION written while a lane starts an object             The register changes at the end of the ctrl cycle in which the port acts on the 40th SCK edge, and
                                                                 the bit reaches the lanes through a two-flop synchronizer on the core clock. Counting core clock
                                                                 edges after that change, a lane that takes an object's start at the first or second edge codes the
                                                                 object in the old mode, at the third edge in either mode, and from the fourth edge on in the new
                                                                 mode. Measured from the start of the ctrl cycle in which the port acts, a start taken within
                                                                 33.3 ns is in the old mode and one taken 73.3 ns or later in the new mode.
   ============================================================  ====================================================================================================

External timing budgets
-----------------------

Each external interface has a budget below, generated by ``scripts/handoff_figures.py`` from the committed seed of
the latest whole-design run, which the line above each set of tables names with its commit. The routed figures are
the pad-to-register and register-to-pad delays that ``scripts/io_timing.py`` reads from the routed design (pad
buffer, wire and cell, with the clock buffers' own delays left out), and the hand-off document lists them for every
pin. Cell figures come from the Trellis timing data for speed grade 7 that nextpnr uses. The figures marked assumed
stand for the host bridge, the board, the controller and the oscillator until their data is known, and they are set
once, in ``scripts/io_budgets.py``. nextpnr times none of these paths, because the edge clocks have no fabric
registers and the pins have no external clock model. Every margin is computed, and a margin below zero is marked
not met.

Receive link
~~~~~~~~~~~~

The bit time is 2 ns. Each lane has a DELAYF between its pin and its IDDRX2F, and training sets it to the middle
of that lane's eye as seen by the edge clock. Every static skew between clock and data therefore drops out, as long
as the scan covers it. The routed rows give each path as a range over the eight lanes, so they also show how far
the lanes differ from each other.

.. include:: generated/budget_receive.rst

The scan covers more than one and a half bit times, so for any clock-to-data phase at least one eye centre lies
well inside the scanned range, and the host bridge's clock phase does not matter either (edge or centre aligned).
At the nominal figures the scan sees the run of error-free settings that the eye table gives, and the lane is set to
its middle.

The centring is what makes this budget close. With one fixed delay for all lanes, the host and board skew of the
static table would come out of the margin, as the eye table's fixed-delay row shows, and that row only holds if the
clock insertion delay is known exactly. It is not in the timing data we have, so a fixed delay would have no margin
we could show.

Transmit link
~~~~~~~~~~~~~

The card sends ``tx_clk`` through the same ODDRX2F and LVDS driver as the data, from the same edge clock, so clock
and data leave with their edges aligned, and the spread of the routed edge-clock-to-pad delay over the nine sites
counts as skew. The host bridge is assumed to centre its sampling point per lane from the training
pattern, as our receiver does. nextpnr does not model the edge clock buffers, so the skew across the bank stays
assumed.

.. include:: generated/budget_transmit.rst

SPI port
~~~~~~~~

The ctrl clock has a 20 ns period, so the first flop sees an SCK edge 0 to 20 ns after the edge reaches its input.
The slice acts two ctrl cycles later. An edge that lands in a flop's aperture is caught by that ctrl edge or the
next, which keeps the bound at one period. The pad figures are routed, and so is the ctrl clock's arrival at the
SCK, MOSI and MISO registers, so any difference between those arrivals is counted in both tables.

.. include:: generated/budget_spi.rst

The last row of the MISO table is the shortest SCK period at which the slice still meets the controller's setup,
against the 100 ns of the 10 MHz that the controller may use.

The turnaround byte gives the register file the time to fetch read data. The last address bit is taken on the 8th
rising edge and the first data bit must be in the MISO register when the slice acts on the 16th. Eight SCK periods
of 100 ns, less up to 20 ns of synchronizer uncertainty, leave at least 39 ctrl cycles. Without the turnaround byte
the first data bit would be due at the same ctrl edge that takes the last address bit.

Oscillator
~~~~~~~~~~

.. include:: generated/budget_oscillator.rst

The oscillator's tolerance moves every PLL clock by the same fraction, which is far inside the 12.5% rate margin of
the lanes. The host bridge receives with our forwarded clock, so the transmit link does not care about it. The
receive link's clock comes from the host bridge's own reference, so the rx and core domains differ by the sum of
the two tolerances that the table gives, and the link sections size the crossing for it.

Sideband pins
~~~~~~~~~~~~~

The sideband pins are levels with no clock at the board side, so their budget is the time from a change at one pin
to the answer at another, and the shortest pulse that is taken. Every sideband register runs on the oscillator
clock. The first flop of ``sb_link_reset_n`` and the ``sb_rx_trained`` and ``sb_link_up`` registers are placed in
the pins' I/O cells, which keeps fabric wire out of the response. An input reaches its first flop after the routed
pad delay and is caught by the next oscillator edge, or by the one after if it lands in the flop's aperture, which
keeps the wait within one 10 ns period and the flop's setup time. The oscillator clock reaches the I/O cells and the
fabric at slightly different times, so the table counts the latest arrival at the output registers against the
earliest at the first flop.

.. include:: generated/budget_sideband.rst

The first table's margin row shows whether the response meets the 100 ns of the Sideband section at the routed
pins. The logic alone takes nine oscillator periods.

A pulse is always taken when it spans the filter's samples and one more period, because a sample at either end can
land in the flop's aperture (6 x 10 + 10 ns low, 16 x 10 + 10 ns high). The interrupt path is the routed crossing
from the ctrl register into the oscillator domain, up to one oscillator period to the edge that takes it, two more
flops, and the ``sb_irq_n`` register to the pad. The release of ``sb_irq_n`` depends on the board's pull-up and
load capacitance, which are not known, so it is not budgeted.
