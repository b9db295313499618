"""Timing budgets of the external interfaces, from the routed pad figures of scripts/io_timing.py, the crossing
groups of scripts/crossings.py and the Trellis timing data, for doc/interface.rst."""

from crossings import InputError

# Assumed figures of the host bridge, the board, the controller and the oscillator, until their data is known.
# Times in ps for the links and in ns for SPI and the sideband.
ASSUMED = {
    "host output skew": 200,
    "board trace mismatch": 35,
    "host transmit jitter": 150,
    "forwarded clock duty-cycle distortion": 100,
    "board inter-symbol interference and crosstalk": 100,
    "edge clock jitter": 50,
    "receive drift after training": 100,
    "edge clock skew across the bank": 50,
    "package skew": 30,
    "PLL jitter between edges a bit apart": 100,
    "host setup and hold": 400,
    "host drift after training": 100,
    "MOSI settling after the falling edge": 10,
    "board SPI delay": 2,
    "controller setup": 10,
    "controller hold": 5,
    "oscillator tolerance ppm": 50,
    "host reference tolerance ppm": 100,
    "oscillator jitter": 50,
    "oscillator duty cycle": (45, 55),
    "PLL lock time us": 50,
    "host link reset low": 1000,
}

# ECP5 figures that the Trellis timing data does not carry, as used in public designs and not checked against
# the data sheet
DELAYF_STEP = 25
DELAYF_SETTINGS = 128
PHASE_DETECTOR_MHZ = (3.125, 400)
VCO_MHZ = (400, 800)

# Figures of the design
BIT_TIME = 2000
TX_EDGE_HALF_PERIOD = 2000
OSC_PERIOD = 10
CTRL_PERIOD = 20
SCK_PERIOD = 100
SCK_HIGH_LOW_TIME = 45
MISO_AFTER_FIRST_FLOP = 40
LINK_RESET_ASSERT = 6
LINK_RESET_RELEASE = 16
SIDEBAND_BOUND = 100

IO_CELLS = ("IOLOGIC", "SIOLOGIC")


def picoseconds(value):
    return f"{value:,.0f}"


def signed_picoseconds(value):
    return f"+{value:,.0f}" if value > 0 else f"{value:,.0f}"


def nanoseconds(value):
    return f"{round(value, 2) + 0.0:.2f}"


def span(low, high, unit):
    shown = [picoseconds(low), picoseconds(high)] if unit == "ps" else [nanoseconds(low), nanoseconds(high)]
    return shown[0] if shown[0] == shown[1] else f"{shown[0]} to {shown[1]}"


def verdict(margin):
    return "met" if margin >= 0 else "not met"


class Pads:
    """The pad rows of one routed run, each looked up by pin and direction, and failing when absent."""

    def __init__(self, rows):
        self.rows = rows

    def find(self, pin, direction, kind=None):
        found = [row for row in self.rows if row["pin"] == pin and row["direction"] == direction
                 and (kind is None or row["kind"] == kind)]
        if not found:
            raise InputError(f"budget: no {direction} row for pin {pin}" + (f" with {kind}" if kind else ""))
        for row in found:
            if row["pad"] is None:
                raise InputError(f"budget: pin {pin} has no pad delay")
        return found[0] if len(found) == 1 else found

    def pins(self, prefix, direction):
        found = [row for row in self.rows if row["pin"].startswith(prefix) and row["direction"] == direction]
        if not found:
            raise InputError(f"budget: no {direction} row for any {prefix}* pin")
        return found


def setup_hold(cells, key, pin, clock, path):
    try:
        entries = [entry for entry in cells[key] if entry["type"] == "SetupHold" and entry["pin"] == pin
                   and entry["clock"][1] == clock]
    except KeyError:
        raise InputError(f"{path} has no {key}")
    if not entries:
        raise InputError(f"{path} has no setup and hold of {key} {pin} at {clock}")
    return max(entry["setup"][2] for entry in entries), max(entry["hold"][2] for entry in entries)


def pulse_width(cells, key, clock, path):
    try:
        entries = [entry for entry in cells[key] if entry["type"] == "Width" and entry["clock"][1] == clock]
    except KeyError:
        raise InputError(f"{path} has no {key}")
    if not entries:
        raise InputError(f"{path} has no pulse width of {key} at {clock}")
    return max(entry["width"][2] for entry in entries)


def first_flop_setup(cells, row, path):
    """Setup in ns of the register that first takes an input pin, in the I/O cell or in a slice."""
    if row["kind"] in IO_CELLS:
        return setup_hold(cells, "IOLOGIC:MODE=IREG", "DI", "CLK", path)[0] / 1000
    return max(setup_hold(cells, "SLOGICB", pin, "CLK", path)[0] for pin in ("M0", "DI0")) / 1000


def receive(table, delays, pads):
    cells, path = delays["cells"], delays["path"]
    clock = pads.find("rx_clk_p", "clock", "IOLOGIC.ECLK")
    data = pads.pins("rx_data_p", "in")
    data_low = min(row["pad"][0] for row in data)
    data_high = max(row["pad"][1] for row in data)
    skew_low, skew_high = clock["pad"][0] - data_high, clock["pad"][1] - data_low
    host, board = ASSUMED["host output skew"], ASSUMED["board trace mismatch"]
    lines = table("Receive link, static terms", ["Static skew, removed by the scan", "Figure (ps)", "Source"], [
        ["Host bridge output skew, any data pair to the clock", f"+/-{host}", "assumed"],
        ["Board trace mismatch within the group", f"+/-{board}", "assumed"],
        [f"Pad to the {clock['count']} IDDRX2F ECLK pins ({span(*clock['pad'], 'ps')} ps) against pad to the "
         f"{len(data)} data inputs ({span(data_low, data_high, 'ps')} ps)",
         f"{signed_picoseconds(skew_low)} to {signed_picoseconds(skew_high)}", "routed"],
        ["ECLKSYNCB, edge clock buffer and DELAYF base delay, on top of the routed figure", "not known",
         "not in the timing data"],
        [f"DELAYF range, {DELAYF_SETTINGS} settings of {DELAYF_STEP} ps",
         picoseconds(DELAYF_SETTINGS * DELAYF_STEP), "ECP5 figure, not checked against the data sheet"],
    ])

    setup, hold = setup_hold(cells, "IOLOGIC:MODE=IDDRX2F", "DI", "ECLK", path)
    at_pins = BIT_TIME - ASSUMED["host transmit jitter"] - ASSUMED["forwarded clock duty-cycle distortion"] \
        - ASSUMED["board inter-symbol interference and crosstalk"]
    margin = at_pins - setup - hold - ASSUMED["edge clock jitter"] - DELAYF_STEP \
        - 2 * ASSUMED["receive drift after training"]
    fixed = margin // 2 - host - board
    window = at_pins - setup - hold
    half_period = BIT_TIME - ASSUMED["forwarded clock duty-cycle distortion"] // 2
    width = pulse_width(cells, "IOLOGIC:MODE=IDDRX2F", "ECLK", path)
    drift = ASSUMED["receive drift after training"]
    lines += table("Receive link, eye", ["Receive eye at 500 Mb/s", "ps", "Source"], [
        ["Bit time", picoseconds(BIT_TIME), "link section"],
        ["Host bridge transmit jitter, peak to peak", f"-{ASSUMED['host transmit jitter']}", "assumed"],
        ["Duty-cycle distortion of the forwarded clock", f"-{ASSUMED['forwarded clock duty-cycle distortion']}",
         "assumed"],
        ["Inter-symbol interference and crosstalk on the board",
         f"-{ASSUMED['board inter-symbol interference and crosstalk']}", "assumed"],
        ["Eye at the card's pins", picoseconds(at_pins), ""],
        [f"IDDRX2F setup and hold at ECLK ({setup} + {hold})", f"-{setup + hold}", "Trellis timing data"],
        ["Edge clock jitter inside the FPGA", f"-{ASSUMED['edge clock jitter']}", "assumed"],
        ["DELAYF step, half a step each way", f"-{DELAYF_STEP}", "ECP5 figure"],
        [f"Drift after training, voltage and temperature, +/-{drift}", f"-{2 * drift}", "assumed"],
        ["Margin, split either side of the sampling point", picoseconds(margin),
         f"+/-{margin // 2}, {verdict(margin)}"],
        ["Error-free settings the scan sees at the nominal figures", picoseconds(window),
         f"about {window // DELAYF_STEP} taps"],
        ["Margin each way with one fixed delay for all lanes instead, less host and board skew",
         signed_picoseconds(fixed), f"{verdict(fixed)}, and only with the clock insertion delay known"],
        [f"Forwarded clock half period ({picoseconds(half_period)}) over the IDDRX2F's minimum ECLK pulse "
         f"width ({picoseconds(width)})", signed_picoseconds(half_period - width),
         f"Trellis timing data, {verdict(half_period - width)}"],
    ])
    return lines


def transmit(table, delays, pads):
    cells, path = delays["cells"], delays["path"]
    rows = [pads.find("tx_clk_p", "out")] + pads.pins("tx_data_p", "out")
    for row in rows:
        if row["kind"] != "gearing":
            raise InputError(f"budget: transmit pin {row['pin']} does not leave through its gearing")
    low = min(row["pad"][0] for row in rows)
    high = max(row["pad"][1] for row in rows)
    gear = rows[0]["parts"]["launch"]
    buffer = rows[0]["parts"]["buffer"]
    wires = [row["parts"]["wire"] for row in rows]
    clocks = [row["clock"][0] for row in rows]
    lines = table("Transmit link, edge clock to pad", ["Path from the edge clock", "ps", "Source"], [
        ["ODDRX2F, ECLK to IOLDO", span(*gear, "ps"), "Trellis timing data"],
        [f"Wire from the ODDRX2F to the pad buffer, {len(rows)} sites", span(min(wires), max(wires), "ps"),
         "routed"],
        ["LVDS driver, PADDO to pad", span(*buffer, "ps"), "Trellis timing data"],
        [f"Edge clock to pad, {len(rows)} sites", span(low, high, "ps"), "routed"],
        ["Edge clock at the ODDRX2F cells after the PLL output", span(min(clocks), max(clocks), "ps"),
         "routed, edge clock buffers not modelled"],
    ])

    spread = high - low
    edge, package = ASSUMED["edge clock skew across the bank"], ASSUMED["package skew"]
    board, drift = ASSUMED["board trace mismatch"], ASSUMED["host drift after training"]
    at_pins = BIT_TIME - spread - 2 * edge - 2 * package - ASSUMED["PLL jitter between edges a bit apart"] \
        - 2 * board
    margin = at_pins - ASSUMED["host setup and hold"] - 2 * drift
    width = pulse_width(cells, "IOLOGIC:MODE=ODDRX2F", "ECLK", path)
    lines += table("Transmit link, eye", ["Transmit eye at 500 Mb/s, at the host bridge", "ps", "Source"], [
        ["Bit time", picoseconds(BIT_TIME), "link section"],
        ["Edge clock to pad, spread over clock and data as skew", f"-{spread}", "routed"],
        [f"Edge clock skew across the bank, +/-{edge}", f"-{2 * edge}", "assumed"],
        [f"Package skew, +/-{package}", f"-{2 * package}", "assumed"],
        ["PLL output jitter between edges a bit apart", f"-{ASSUMED['PLL jitter between edges a bit apart']}",
         "assumed"],
        [f"Board trace mismatch, +/-{board}", f"-{2 * board}", "assumed"],
        ["Eye at the host bridge's pins", picoseconds(at_pins), ""],
        ["Host bridge setup and hold", f"-{ASSUMED['host setup and hold']}", "assumed"],
        [f"Host bridge drift after its training, +/-{drift}", f"-{2 * drift}", "assumed"],
        ["Margin, split either side of the host's sampling point", picoseconds(margin),
         f"+/-{margin // 2}, {verdict(margin)}"],
        [f"Edge clock half period ({picoseconds(TX_EDGE_HALF_PERIOD)}) over the ODDRX2F's minimum ECLK pulse "
         f"width ({picoseconds(width)})", signed_picoseconds(TX_EDGE_HALF_PERIOD - width),
         f"Trellis timing data, {verdict(TX_EDGE_HALF_PERIOD - width)}"],
    ])
    return lines


def spi(table, pads):
    sck, mosi, miso = pads.find("spi_sck", "in"), pads.find("spi_mosi", "in"), pads.find("spi_miso", "out")
    for row in (sck, mosi, miso):
        if row["clock"] is None:
            raise InputError(f"budget: pin {row['pin']} has no clock at its register")
    sck_low, sck_high = (value / 1000 for value in sck["pad"])
    mosi_low, mosi_high = (value / 1000 for value in mosi["pad"])
    miso_low, miso_high = (value / 1000 for value in miso["pad"])
    clock = {row["pin"]: [value / 1000 for value in row["clock"]] for row in (sck, mosi, miso)}
    settle = ASSUMED["MOSI settling after the falling edge"]

    late = mosi_high - sck_low
    clock_setup = clock["spi_mosi"][0] - clock["spi_sck"][1]
    setup = SCK_HIGH_LOW_TIME - settle - late + clock_setup
    early = mosi_low - sck_high
    clock_hold = clock["spi_mosi"][1] - clock["spi_sck"][0]
    hold = SCK_HIGH_LOW_TIME - CTRL_PERIOD + early - clock_hold
    lines = table("SPI, MOSI at the slice", ["MOSI sampling", "ns", "Source"], [
        ["SCK low time before the rising edge", str(SCK_HIGH_LOW_TIME), "controller"],
        ["MOSI settles after the falling edge", f"-{settle}", "assumed"],
        [f"MOSI pad to flop ({span(mosi_low, mosi_high, 'ns')}) beyond SCK pad to flop "
         f"({span(sck_low, sck_high, 'ns')}), at most", nanoseconds(-late), "routed"],
        ["ctrl clock at the MOSI flop less at the SCK flop, at least", nanoseconds(clock_setup), "routed"],
        ["Setup margin, since the sampling instant is at or after SCK reaches its flop", nanoseconds(setup),
         verdict(setup)],
        ["SCK high time after the rising edge", str(SCK_HIGH_LOW_TIME), "controller"],
        ["Latest sampling instant after SCK reaches its flop", f"-{CTRL_PERIOD}", "one ctrl period"],
        ["MOSI pad to flop beyond SCK pad to flop, at least", nanoseconds(early), "routed"],
        ["ctrl clock at the MOSI flop less at the SCK flop, at most", nanoseconds(-clock_hold), "routed"],
        ["Hold margin", nanoseconds(hold), verdict(hold)],
    ])

    board, controller_setup = ASSUMED["board SPI delay"], ASSUMED["controller setup"]
    update = CTRL_PERIOD + MISO_AFTER_FIRST_FLOP
    skew_late = clock["spi_miso"][1] - clock["spi_sck"][0]
    valid = sck_high + update + skew_late + miso_high + board
    setup = SCK_PERIOD - valid - controller_setup
    skew_early = clock["spi_miso"][0] - clock["spi_sck"][1]
    change = sck_low + MISO_AFTER_FIRST_FLOP + skew_early + miso_low
    hold = change - ASSUMED["controller hold"]
    shortest = valid + controller_setup
    lines += table("SPI, MISO at the controller", ["MISO at the controller's rising edge", "ns", "Source"], [
        ["SCK period", str(SCK_PERIOD), "controller"],
        [f"SCK pad to the first synchronizer flop, {span(sck_low, sck_high, 'ns')}", nanoseconds(-sck_high),
         "routed"],
        [f"Latest MISO register update after that flop ({CTRL_PERIOD} + {MISO_AFTER_FIRST_FLOP})", f"-{update}",
         "synchronizer and edge detect"],
        ["ctrl clock at the MISO register less at the SCK flop, at most", nanoseconds(-skew_late), "routed"],
        [f"MISO register to pad, {span(miso_low, miso_high, 'ns')}", nanoseconds(-miso_high), "routed"],
        ["Board delay, SCK out and MISO back", f"-{board}", "assumed"],
        ["Controller setup", f"-{controller_setup}", "assumed"],
        ["Setup margin", nanoseconds(setup), verdict(setup)],
        [f"Earliest MISO change after the sampling edge ({nanoseconds(sck_low)} + {MISO_AFTER_FIRST_FLOP} + "
         f"{nanoseconds(skew_early)} + {nanoseconds(miso_low)})", nanoseconds(change), "synchronizer, routed"],
        ["Controller hold", f"-{ASSUMED['controller hold']}", "assumed"],
        ["Hold margin", nanoseconds(hold), verdict(hold)],
        ["Shortest SCK period at which the slice still meets setup", nanoseconds(shortest),
         f"{1000 / shortest:.1f} MHz"],
    ])
    return lines


def oscillator(table, pads, reference, pll):
    pll_input = pads.find("osc_clk", "clock", "EHXPLLL.CLKI")
    fabric = pads.find("osc_clk", "clock", "TRELLIS_FF.CLK")
    io_cells = [row for row in pads.rows if row["pin"] == "osc_clk" and row["direction"] == "clock"
                and row["kind"] in (f"{cell}.CLK" for cell in IO_CELLS)]
    divider, feedback, output = pll["CLKI_DIV"], pll["CLKFB_DIV"], pll["feedback divider"]
    phase_detector = reference / divider
    vco = phase_detector * feedback * output
    for name, value, (low, high) in (("phase detector", phase_detector, PHASE_DETECTOR_MHZ),
                                     ("VCO", vco, VCO_MHZ)):
        if not low <= value <= high:
            raise InputError(f"budget: the PLL's {name} at {value:.2f} MHz is outside {low} to {high} MHz")
    low, high = ASSUMED["oscillator duty cycle"]
    rows = [
        ["Frequency", f"{reference:.0f} MHz +/-{ASSUMED['oscillator tolerance ppm']} ppm", "assumed, pin file"],
        ["Jitter", f"{ASSUMED['oscillator jitter']} ps peak to peak", "assumed"],
        ["Duty cycle", f"{low} to {high} %", "assumed"],
        [f"Phase detector, CLKI_DIV {divider}", f"{phase_detector:.2f} MHz",
         f"range {PHASE_DETECTOR_MHZ[0]} to {PHASE_DETECTOR_MHZ[1]} MHz, ECP5 figure"],
        [f"VCO, CLKFB_DIV {feedback} on {pll['FEEDBK_PATH']} at divider {output}", f"{vco:.2f} MHz",
         f"range {VCO_MHZ[0]} to {VCO_MHZ[1]} MHz as used by the Trellis PLL tool, not checked against the data "
         f"sheet"],
        ["Lock time", f"{ASSUMED['PLL lock time us']} us at most", "assumed"],
        ["Host bridge reference, which times the receive link's clock",
         f"+/-{ASSUMED['host reference tolerance ppm']} ppm", "assumed"],
        ["Receive clock against the PLL clocks, at most",
         f"{ASSUMED['oscillator tolerance ppm'] + ASSUMED['host reference tolerance ppm']} ppm", "the two above"],
        ["Pad to the PLL's CLKI, dedicated path", f"{span(*(value / 1000 for value in pll_input['pad']), 'ns')} ns",
         "routed"],
        [f"Pad to the {fabric['count']} flip-flops of the oscillator clock",
         f"{span(*(value / 1000 for value in fabric['pad']), 'ns')} ns",
         "routed, without the DCCA's own delay"],
    ]
    for row in io_cells:
        rows.append([f"Pad to the {row['count']} registers in I/O cells",
                     f"{span(*(value / 1000 for value in row['pad']), 'ns')} ns",
                     "routed, without the DCCA's own delay"])
    return table("Oscillator", ["Oscillator and PLL", "Figure", "Source"], rows)


def sideband(table, delays, pads, crossing):
    cells, path = delays["cells"], delays["path"]
    link_reset = pads.find("sb_link_reset_n", "in")
    outputs = [pads.find("sb_rx_trained", "out"), pads.find("sb_link_up", "out")]
    for row in [link_reset] + outputs:
        if row["clock"] is None:
            raise InputError(f"budget: pin {row['pin']} has no clock at its register")
    in_low, in_high = (value / 1000 for value in link_reset["pad"])
    setup = first_flop_setup(cells, link_reset, path)
    skew = max(row["clock"][1] for row in outputs) / 1000 - link_reset["clock"][0] / 1000
    out_high = max(row["pad"][1] for row in outputs) / 1000
    logic = OSC_PERIOD * (1 + 1 + LINK_RESET_ASSERT + 1)
    total = in_high + setup + logic + skew + out_high
    margin = SIDEBAND_BOUND - total
    where = "in its I/O cell" if link_reset["kind"] in IO_CELLS else "in the fabric"
    out_where = "in their I/O cells" if all(row["kind"] in IO_CELLS for row in outputs) else "in the fabric"
    out_spans = ", ".join(f"{row['pin']} {span(*(value / 1000 for value in row['pad']), 'ns')}" for row in outputs)
    lines = table("Sideband, sb_link_reset_n falling to sb_rx_trained and sb_link_up falling",
                  ["Step", "ns", "Source"], [
                      [f"sb_link_reset_n pad to the first synchronizer flop, {where} "
                       f"({span(in_low, in_high, 'ns')})", nanoseconds(in_high), "routed"],
                      ["Setup of that flop", nanoseconds(setup), "Trellis timing data"],
                      ["Wait for the oscillator edge that takes it", str(OSC_PERIOD), "one period"],
                      ["Second synchronizer flop", str(OSC_PERIOD), "one period"],
                      [f"{LINK_RESET_ASSERT} equal samples, the last of which asserts the link reset",
                       str(OSC_PERIOD * LINK_RESET_ASSERT), "supervisor filter"],
                      ["sb_rx_trained and sb_link_up registers", str(OSC_PERIOD), "one period"],
                      ["Oscillator clock at the output registers less at the first flop, at most",
                       nanoseconds(skew), "routed"],
                      [f"Register to pad, {out_where} ({out_spans})", nanoseconds(out_high), "routed"],
                      ["Latest fall at the pins", nanoseconds(total), ""],
                      ["Bound given in the Sideband section", str(SIDEBAND_BOUND), ""],
                      ["Margin", nanoseconds(margin), verdict(margin)],
                  ])

    board = pads.find("sb_board_reset_n", "in")
    irq = pads.find("sb_irq_n", "out")
    fabric = pads.find("osc_clk", "clock", "TRELLIS_FF.CLK")
    if irq["clock"] is None:
        raise InputError("budget: pin sb_irq_n has no clock at its register")
    fabric_skew = (fabric["pad"][1] - fabric["pad"][0]) / 1000
    irq_setup = max(setup_hold(cells, "SLOGICB", pin, "CLK", path)[0] for pin in ("M0", "DI0")) / 1000
    irq_low, irq_high = (value / 1000 for value in irq["pad"])
    interrupt = crossing + irq_setup + OSC_PERIOD + 2 * OSC_PERIOD + fabric_skew + irq_high
    taken_low = OSC_PERIOD * (LINK_RESET_ASSERT + 1)
    taken_high = OSC_PERIOD * (LINK_RESET_RELEASE + 1)
    host = ASSUMED["host link reset low"]
    lines += table("Sideband, pulses and the interrupt", ["Figure", "ns", "Source"], [
        ["sb_board_reset_n pad to both flops of its reset synchronizer",
         span(*(value / 1000 for value in board["pad"]), "ns"), "routed"],
        ["Shortest sb_link_reset_n low that is always taken", str(taken_low),
         f"supervisor filter, {LINK_RESET_ASSERT} samples"],
        ["sb_link_reset_n low from the host bridge", f"{host:,} at least", "assumed"],
        ["Host bridge's low over the shortest that is always taken", str(host - taken_low),
         verdict(host - taken_low)],
        ["Shortest sb_link_reset_n high that always releases it", str(taken_high),
         f"supervisor filter, {LINK_RESET_RELEASE} samples"],
        ["IRQ register to the first oscillator flop, the longest crossing path", nanoseconds(crossing),
         "routed crossing"],
        ["Setup of that flop, wait for its edge, and two more flops",
         nanoseconds(irq_setup + 3 * OSC_PERIOD), "Trellis timing data, three periods"],
        ["Oscillator clock spread over the fabric flip-flops", nanoseconds(fabric_skew), "routed"],
        [f"sb_irq_n register to pad ({span(irq_low, irq_high, 'ns')})", nanoseconds(irq_high), "routed"],
        ["IRQ register change to sb_irq_n pulled low at the pin", nanoseconds(interrupt), ""],
        ["Margin against the Sideband section's 100 ns", nanoseconds(SIDEBAND_BOUND - interrupt),
         verdict(SIDEBAND_BOUND - interrupt)],
        ["sb_irq_n release to a high level at the controller", "not known", "board pull-up and load"],
    ])
    return lines, margin


def irq_crossing(rows):
    """Longest routed path of the register crossing from ctrl into the oscillator domain, in ns."""
    found = [row for row in rows if row[2] == "watch.register_crossing" and row[0] == "clk_ctrl"
             and row[1] == "clk_osc"]
    if not found:
        raise InputError("budget: no crossing group watch.register_crossing from clk_ctrl to clk_osc")
    try:
        return max(float(row[6]) for row in found)
    except ValueError:
        raise InputError(f"budget: unparsed crossing delay {found[0][6]}")


def budgets(heading, table, rows, crossing_rows, delays, reference, pll):
    """The lines of each interface's file, by file name, and the sideband margin in ns."""
    pads = Pads(rows)
    files = {
        "budget_receive.rst": heading("Receive link budget") + receive(table, delays, pads),
        "budget_transmit.rst": heading("Transmit link budget") + transmit(table, delays, pads),
        "budget_spi.rst": heading("SPI budget") + spi(table, pads),
        "budget_oscillator.rst": heading("Oscillator budget") + oscillator(table, pads, reference, pll),
    }
    lines, margin = sideband(table, delays, pads, irq_crossing(crossing_rows))
    files["budget_sideband.rst"] = heading("Sideband budget") + lines
    return files, margin

