Golden image and flash
======================

The configuration flash holds two images. The product image loads at power-up. The golden image loads only when the
product image fails to configure the device, and it does nothing but keep the card reachable: it answers the SPI
register port and holds the host link down. The board controller can then write a new product image and restart the
device. This document specifies the golden image as seen from the pins, lays out the flash, and gives the
field-update procedure.

Golden image
------------

The golden image is the top level ``rtl/golden/golden_top.sv``. It has every port of the product top level, on the
same pin file ``constraints/slice.lpf``, so the same board serves both.

Clock and reset
~~~~~~~~~~~~~~~

The PLL is set up exactly as in the product (100 MHz in, 750 MHz VCO, CLKOS2 at 750 / 15), and its 50 MHz output is
the ctrl clock. CLKOP runs only as the PLL's feedback. There is no core, rx, tx or edge clock, and no supervisor.

The ctrl domain is the only one. Its reset is asserted while the PLL is not locked or ``sb_board_reset_n`` is low, and
is released four ctrl cycles after both are high. The reset flops are declared asserted, so the device leaves
configuration with the ctrl domain in reset, and the register port starts once the PLL locks, whether or not the
board controller pulses ``sb_board_reset_n``. With the PLL's lock time of at most 50 us (assumed, as for the product),
the port answers within 100 us of the end of configuration.

A ctrl reset in the middle of a frame has the product's effect. SCRATCH returns to 0, the frame is dropped, and the
port waits for CS_N high before it takes the next frame. If CS_N is high when the reset ends, a frame whose CS_N
falls in the first ctrl cycle after the release is taken normally.

Registers
~~~~~~~~~

The SPI frame and its timing are the product's, as the interface document gives them under SPI register port, and
the port is the product's own SPI port. ID and SCRATCH live in the port in both images, so the golden image has
no register file behind it and answers every other address with 0.

.. table:: Golden image registers

   =========  ========  ==========  ========================================================================
   Address    Name      Access      Value
   =========  ========  ==========  ========================================================================
   0x00       ID        RO          0x5A538010: 0x5A53, bit 15 set for the golden image, version 1.0
   0x01       SCRATCH   RW          0x00000000 after reset, then the last value written
   any other  none      reads 0     Writes are ignored. This includes SOFT_RESET, so a write of 1 to its
                                    bit 3 does not reset the ctrl domain.
   =========  ========  ==========  ========================================================================

The board controller tells the two images apart by ID bit 15. For example, a read of address 0x00 returns the MISO
bytes ``00 00 5A 53 80 10`` from the golden image and ``00 00 5A 53 00 11`` from the product image.

Pins
~~~~

Every output other than ``spi_miso`` is a constant from the end of configuration. It does not depend on the PLL, on
a reset or on any input.

.. table:: Golden image pins

   ================================  ===========================================================================
   Pin                               State
   ================================  ===========================================================================
   tx_data_p[7:0] / tx_data_n[7:0]   Driven as LVDS, logic 0 (p low, n high)
   tx_clk_p / tx_clk_n               Driven as LVDS, logic 0. No forwarded clock
   sb_rx_trained                     Driven low
   sb_link_up                        Driven low
   sb_irq_n                          Released (open drain, the board's pull-up holds it high)
   spi_miso                          As in the product: read data during a read, 0 at all other times
   rx_clk_p, rx_data_p[7:0]          LVDS inputs with the 100 ohm termination on, ignored
   sb_link_reset_n                   Ignored
   sb_board_reset_n                  Resets the ctrl domain while low, as above
   osc_clk                           PLL reference
   ================================  ===========================================================================

The host bridge therefore sees no forwarded clock and a link that never trains.

Flash layout
------------

The flash is assumed to be a 128 Mbit SPI NOR part (16 MiB). That is also the largest flash the dual-boot scheme
can address, because its jump command carries a 3-byte address. The layout follows the ECP5 dual-boot scheme as
Project Trellis builds it (pull request "Added the dual-boot/multi-boot jump table just before the end of the SPI
flash", description): the primary bitstream at address 0, the golden bitstream at a second address, and a jump
table just before the end of the flash that holds the golden bitstream's address and nothing else. The device
loads the primary bitstream at power-up. When that load fails, it follows the jump table and loads the golden
bitstream ("LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature", Introduction).

.. table:: Flash layout (128 Mbit, assumed)

   ====================  =====================  ============================================================
   Region                Addresses              Contents
   ====================  =====================  ============================================================
   Product image         0x000000 to 0x7FFFFF   256 bytes of 0xFF, then the product bitstream. Rewritten by
                                                a field update
   Golden image          0x800000 to 0xFFFEFF   256 bytes of 0xFF, then the golden bitstream. Written once
   Jump table            0xFFFF00 to 0xFFFFFF   Jump to 0x800000. Written once
   ====================  =====================  ============================================================

The golden image and the jump table share the upper half of the flash, so one block-protect setting that covers
the top 64 Mbit locks both (the usual protection scheme of SPI NOR parts, assumed for the part the board uses).
The same technical note recommends the flash's sector lock for the golden pattern. The product image keeps the
lower half to itself, and a field update never erases a sector above 0x7FFFFF.

Each bitstream also names the image that a PROGRAMN pulse or a REFRESH command loads next (its BOOTADDR, in 64 KB
units). ecpmulti sets the product image's to 0x800000 and the golden image's to 0, so the two alternate, as the
Project Trellis multiboot example describes ("ulx3s_12k_multiboot", Purpose). A power cycle always starts again
from the product image.

Sizes
~~~~~

ecpmulti writes both bitstreams without compression, so their size depends on the device, not on the design. An
LFE5U-85F bitstream has 13,294 frames of 142 bytes, each followed by a 2-byte CRC and one dummy byte (1,927,630
bytes), and 2,318 bytes for each block RAM that it initializes (the address command and its word, the write
command, 2,304 bytes of data and a CRC). With all 208 block RAMs initialized a bitstream is about 2,410,000 bytes,
so either region holds it with more than 5.9 MB to spare.

.. table:: Flash image from run 2026-12-20 (``runs/2026-12-20-golden-pnr.md``)

   ==============  ==========  ==========  ====================================================
   Region          Start       Used bytes  Bitstream
   ==============  ==========  ==========  ====================================================
   Product image   0x000000    2,264,087   run-4 product on seed 1, 145 block RAMs initialized
   Golden image    0x800000    1,927,977   golden image on seed 1, no block RAM
   Jump table      0xFFFF00    40          jump to 0x800000
   ==============  ==========  ==========  ====================================================

Building and checking
~~~~~~~~~~~~~~~~~~~~~

``scripts/flash_image.py`` runs ecpmulti with the product bitstream at 0 and the golden bitstream at 0x800000,
which places both behind their 0xFF padding and sets their next boot addresses. It then writes the jump table at
0xFFFF00 itself, byte for byte as ecpmulti writes it for ``--golden``, because ecpmulti 1.4-12 aborts when
``--golden`` is given without a third bitstream. Bitstreams and images are build outputs under ``build/`` and are
never committed.

``scripts/check_flash.py`` reads the image back and fails on the first fault it finds. It checks that:

* the image fits the flash, and its last 256 bytes hold a jump table whose SPI read address is the golden image's
  64 KB-aligned address,
* a whole LFE5U-85F bitstream (device ID 0x41113043, 13,294 frames) starts at address 0 and another at the jump
  target, walked command by command with every frame and block RAM CRC checked,
* neither bitstream runs into the region above it, so the product image ends below 0x800000 and the golden image
  below 0xFFFF00,
* both bitstreams have multi-boot enabled in control register 0, the product image's next boot address is the
  golden image and the golden image's is 0, and
* every byte between the bitstreams and the jump table is 0xFF, as erased flash reads.

The bitstream commands, the CRC and the compression code come from the Project Trellis documentation (Bitstream
format), and the BOOTADDR bits from the Trellis database. The USERCODE command's CRC is not checked, because its
coverage is not documented there. ``tests/test_flash.py`` builds small images from empty bitstreams packed by
ecppack and checks that the checker passes a good image and fails on overlapping images, an image larger than the
flash, a golden image running past the end of the flash, a missing or wrong jump table, a corrupted frame, a
product image that does not point at the golden image, another device's bitstream and stray data.

Field update
------------

A field update replaces the product image and never touches the upper half of the flash. How the board controller
reaches the flash is a matter of the board and is assumed here.

1. Read ID and note which image runs (bit 15).
2. Erase the lower half, 0x000000 to 0x7FFFFF, and nothing above it, so no byte of the old product image is left
   behind the new one. The golden image and the jump table stay locked throughout.
3. Program the product region from the new flash image's bytes 0x000000 to 0x7FFFFF, skipping its 0xFF tail, and
   read it back. A mismatch means erasing and programming again, and never a change to the upper half.
4. Restart the device with a power cycle, or with PROGRAMN pulses (the board controller is assumed to drive
   PROGRAMN) until ID bit 15 reads 0. From the golden image one
   pulse loads the product image. From the old product image the first pulse loads the golden image and the second
   the new product image.
5. If ID bit 15 still reads 1, the new product image did not load and the golden image took over. The card stays
   reachable, and the update can be repeated.

A power loss at any step leaves the old, an erased or a partly written product image at address 0. Each of the last
two is a corrupted pattern in the technical note's sense, so the device loads the golden image instead.

Open points
~~~~~~~~~~~

The flash size, the flash part's block protection and the board's flash access path are assumed. Neither image has
been loaded on hardware. The fallback on a failed product load, the jump table's format and the PROGRAMN order rest
on the documents cited above and on what ecpmulti writes.
