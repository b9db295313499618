Slice hand-off: pins, clocks and floorplan
==========================================

The slice is placed and routed as one design on the LFE5U-85F-7BG554 by ``syn/full/run.sh`` (``make full``), on
the frozen pins of ``constraints/slice.lpf`` and with the lane regions of ``syn/full/floorplan.py``. Seed 1 is the
committed seed. The receive link sits on bank 6 at the left edge, the transmit link on bank 3 at the right edge,
and the oscillator, SPI port and sideband on bank 1 at the top. One PLL in the upper right corner makes every clock
but the receive clock, and the three lanes each take a vertical stripe of the device.

The board design and the verification work take their pins, clocks and placement from here. The behaviour at the
pins is in the interface document, and the clocks and resets of each domain are in the specification's Clocks,
Resets and Power-up sections.

The tables under ``doc/generated/`` are written by ``scripts/handoff_figures.py`` from a run folder and name the
run, the seed and the commit they come from. After a new run we remake them with one command::

   python3 scripts/handoff_figures.py --run build/full --commit <sha> --name "run N"

The script runs ``scripts/io_timing.py`` and ``scripts/crossings.py`` on the routed design (about 80 s the first
time, while nextpnr reloads it), reads the nextpnr log and report, the yosys statistics and the floorplan script,
and draws the placement again to compare it with the picture shown below. It fails without writing anything when a
file or a report section is missing, a report line does not parse, the log and the report disagree, a pad is not on
its pin, the picture is not this run's placement, or the floorplan script is not the one the run used. A run made
before the current floorplan is given with ``--floorplan <commit>:syn/full/floorplan.py``. The picture is the
newest ``runs/*-full-pnr-N.png`` unless ``--picture`` names another, so the run's own ``placement.png`` is copied
there first.

Pins and banks
--------------

Every port of ``slice_top`` has its pin in the pin file, and ``scripts/check_constraints.py`` holds the pin file to
the frozen table ``constraints/frozen_pins.csv`` and to the banks' VCCIO in CI. LVDS pairs are named by their
``_p`` side, and IO_TYPE=LVDS takes the ``_n`` ball with it.

The board fixes the sides and the voltages: the receive pairs on the left and the transmit pairs on the right, both
at 2.5 V, and the oscillator, SPI and sideband on top at 3.3 V. Within those sides we chose the banks as follows.

.. table:: Bank choice

   ====  =====  ===========================================================================================================
   Bank  VCCIO  Why this bank
   ====  =====  ===========================================================================================================
   6     2.5 V  The forwarded clock must reach an edge clock without fabric routing, so it sits on PCLKT6_0 / PCLKC6_0
                (H2 / H1), which feeds bank 6's ECLKSYNCB directly. Seven data pairs share the clock's DQS group (LDQ53,
                rows 47 to 56), and the eighth takes the next group down (LDQ77, row 71). Each pair is terminated on
                chip with DIFFRESISTOR=100.
   3     2.5 V  Only the PIO A/B pairs of banks 2, 3, 6 and 7 have true LVDS output drivers, so every transmit pair is
                on an A/B pair. Bank 3 is the right-side bank that the upper right PLL reaches over its dedicated CLKOP
                path to the bank's ECLKSYNCB. The forwarded clock pair is in the middle of the nine sites (row 71).
   1     3.3 V  The oscillator is on URC_GPLL1T_IN (A24), the dedicated input of the upper right PLL. The SPI and
                sideband pins join it in the same bank, so one bank carries every 3.3 V pin and bank 0 stays free.
   ====  =====  ===========================================================================================================

Banks 0, 2, 4 and 7 carry no slice pin, so the board is free to choose their VCCIO. Bank 8 holds the configuration
pins, which are not counted here. The pin reachability run (``runs/2026-12-20-pin-reach.md``, built from
``syn/reach/``) placed and routed the real clocking primitives on exactly these pins before the pin file was
frozen. It also showed that the supervisor must take the oscillator through its own DCCA, or nextpnr feeds the PLL
from the global network instead of the dedicated input.

.. include:: generated/pins.rst

The pad figures below are routed delays from the committed seed. For an input, "Pad and route" runs from the ball
through the input buffer and the wire to the first register's data pin, and "Clock at register" is the routed
arrival of that register's clock from its source, with the clock buffers' own delays left out. For an output it
runs from the launching register's clock pin (clock to Q, wire and output buffer) to the ball. The receive pairs
enter their IDDRX2F beside the pad, and the DELAYF sits at its bitstream value until training moves it, so every
static skew there is removed by the scan. The budgets that use these figures are in the interface document's
External timing budgets section.

.. include:: generated/pad_timing.rst

Clocks and resets
-----------------

The clocks, their frequencies and the logic on each are set by the specification's Clocks section. The oscillator
drives the PLL's dedicated input and, through its own DCCA, the supervisor. The PLL divides the input by 2 to a
50 MHz phase detector and runs its VCO at 750 MHz with CLKOP in the feedback path. CLKOP (divide 3, 250 MHz) reaches
bank 3's ECLKSYNCB over the dedicated path and becomes the transmit edge clock, and a CLKDIVF makes the 125 MHz
transmit clock from it. CLKOS (divide 10) is the 75 MHz core clock and CLKOS2 (divide 15) the 50 MHz ctrl clock. The
forwarded receive clock enters on PCLKT6_0, passes bank 6's ECLKSYNCB as the receive edge clock, and its own CLKDIVF
makes the 125 MHz receive clock. The four fabric clocks (core, ctrl, tx and rx) and the oscillator clock each drive a
global through a DCCA.

.. table:: Clock plan

   ========  =====  ========================================  ======================  ===============================
   Clock     MHz    Made by                                   Net in the design       Reset, released by
   ========  =====  ========================================  ======================  ===============================
   osc       100    ``osc_clk`` (A24), DCCA                   ``clk_osc``             ``watch.osc_reset_sync``
   core      75     PLL CLKOS, DCCA                           ``clk_core``            ``watch.core_reset_sync``
   ctrl      50     PLL CLKOS2, DCCA                          ``clk_ctrl``            ``watch.ctrl_reset_sync``
   tx_eclk   250    PLL CLKOP, ECLKSYNCB of bank 3            ``clk_tx_eclk``         none, no fabric register
   tx        125    CLKDIVF of tx_eclk, DCCA                  ``clk_tx``              ``watch.tx_reset_sync``
   rx_eclk   250    ``rx_clk_p`` (H2), ECLKSYNCB of bank 6    ``link.clk_rx_eclk``    none, no fabric register
   rx        125    CLKDIVF of rx_eclk, DCCA                  ``clk_rx``              ``watch.rx_reset_sync``
   ========  =====  ========================================  ======================  ===============================

Every pair of these clocks is asynchronous, except an edge clock and its CLKDIVF output. Their phase is fixed by
the edge clock start sequence (stop the ECLKSYNCB, reset the CLKDIVF, start again). The ``clocks`` block runs it
for the transmit side and the supervisor for the receive side, both from the oscillator clock, after every lock and
before every release of the domain.

The reset tree starts at ``sb_board_reset_n`` and at configuration, which leaves every reset synchronizer asserted.
The supervisor on the oscillator clock releases the board reset through ``watch.osc_reset_sync`` and then drives one
hold per domain, each asserted at once and released through a two-flop synchronizer on that domain's clock. ctrl
and core wait until the PLL has been locked for 1,024 oscillator cycles (10.24 us), tx also waits for its edge clock
start sequence, and rx waits for the forwarded clock and its own start sequence. The core reset's last synchronizer
stage is built four times, one flop for each lane and one for the rest of the core domain, because a single flop
left 5.6 ns of wire before the farthest lane's logic (``runs/2026-12-20-full-pnr-9.md``). Each asynchronous FIFO, snapshot
and pulse crossing has its own pair of reset synchronizers, one per side, and each side of a FIFO takes its
synchronizer's output through two more flops and uses it as a synchronous reset. The specification's Resets and Power-up
sections give what each reset does and the order after configuration. The generated table lists every reset
synchronizer of the routed design with the pins it drives. The release from each synchronizer is a path inside its
own clock, so it is part of that clock's Fmax.

What Fmax covers
~~~~~~~~~~~~~~~~

nextpnr reports one Fmax per clock net after routing, from the paths that are launched and captured by that same
net. The paths run between flip-flops, LUT RAM and block RAM, through logic, carry chains and multipliers. The
figure includes the routed clock arrival at each register, so skew within one global is counted. It leaves out the
following, and each is covered elsewhere.

.. table:: Paths that nextpnr's Fmax does not cover

   ==========================================  ==========================================================================
   Path                                        Where it is covered
   ==========================================  ==========================================================================
   Between two clocks                          nextpnr prints only the longest such path per pair as a "Max delay" line,
                                               with no requirement. Its set_false_path does nothing, so the pairs cannot
                                               be removed either. ``scripts/crossings.py`` matches every crossing to its
                                               synchronizer and bounds it in the routed delays (table below).
   From pads and the PLL's LOCK output         Listed by nextpnr as ``<async>``. Every such input is listed as a
                                               crossing, and the pad figures are in the pad table.
   On the edge clocks (250 MHz)                Only IOLOGIC and CLKDIVF sit on them, so nextpnr reports no Fmax. The
                                               gearbox setup, hold and pulse width are in the interface document's
                                               budgets.
   Pad to register and register to pad         nextpnr has no model of the outside clocks. The pad table gives the
                                               routed delays, and the interface budgets use them.
   Hold between clocks                         Checked only for a clock made in logic, and the slice has none
                                               (``runs/2026-12-20-hold-demo.md``). The clocks are asynchronous, so
                                               there is no hold relation to check. Hold within one clock is reported.
   PLL jitter, duty cycle, clock uncertainty   Not modelled by nextpnr. The interface budgets carry assumed figures.
   ==========================================  ==========================================================================

.. include:: generated/clocks.rst

.. include:: generated/resets.rst

Clock crossings
~~~~~~~~~~~~~~~

Each crossing group is a set of capture pins of one synchronizer reached from one other clock. The rule that
``scripts/crossings.py`` holds it to depends on the synchronizer: a two-flop or reset synchronizer within one
period of the capture clock, a Gray-coded bus in delay and in skew within the faster clock's period, a bus that is
read after its own flag within one period of the launch clock, a snapshot within two capture periods, and the edge
clock start sequence within one oscillator period. FIFO memory is crossed inside the block RAM, which is read three
or more read cycles after the pointer crosses.

.. include:: generated/crossings.rst

Floorplan
---------

``syn/full/floorplan.py`` runs in nextpnr before placement (``--pre-place``). It confines each lane
(``lanes[i].compress``) to a vertical stripe of a third of the columns, over the full height, and its match finder
(``lanes[i].compress.finder``) to the stripe's upper part, rows 0 to 58. The block RAMs sit in four rows across the
whole width at Y 22, 46, 70 and 82, 52 sites each, so a stripe holds about 17 per row. The match finder's 24 RAMs
fit in the rows at Y 22 and 46, and keeping its logic between them is meant to stop the placer from stretching the
parse loop over the whole stripe, as it did in run 4. The core-side logic (``fabric``), the host link (``link``),
the registers (``control``), the SPI port (``port``) and the supervisor (``watch``) are left free, because they talk
to all three lanes and to both link banks, with two exceptions. Each lane's copy of the core reset's last stage is
kept in its lane's stripe, and the dispatcher (``fabric.dispatch``) with its input FIFO RAM in a box of columns 50 to
90 and rows 40 to 80, which holds the RAM rows at Y 46 and 70 (``runs/2026-12-21-full-pnr-10.md``).

The tables below name the run they come from and the floorplan script that run used. A region's figures count every
cell placed inside its rectangle, so the free logic shows up in whichever stripe the placer put it.

.. include:: generated/floorplan.rst
