#!/usr/bin/env python3
"""Routed delay from each pad of a routed nextpnr-ecp5 design to its first registers, and from the last registers
to each output pad, with the clock's own arrival at those registers."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import crossings  # noqa: E402
from crossings import InputError  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

INTERFACES = [("rx_", "receive link"), ("tx_", "transmit link"), ("spi_", "SPI port"), ("osc_", "oscillator"),
              ("sb_", "sideband")]

CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("DP16KD", "CLKA"), ("DP16KD", "CLKB"),
              ("IOLOGIC", "CLK"), ("IOLOGIC", "ECLK"), ("SIOLOGIC", "CLK"), ("DCCA", "CLKI"),
              ("ECLKSYNCB", "ECLKI"), ("TRELLIS_ECLKBUF", "ECLKI"), ("EHXPLLL", "CLKI"), ("CLKDIVF", "CLKI")}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
                 "CLKDIVF": ("CLKI", "CDIVX")}


# I/O cells: IOLOGIC on the left and right banks, SIOLOGIC on the top and bottom. Both take the pad's input at
# PADDI and drive the pad at IOLDO. With ECLK connected the cell is gearing, otherwise a plain register.
IO_CELLS = ("IOLOGIC", "SIOLOGIC")


def pin_clock(design, cell, port):
    if design.type(cell) in IO_CELLS:
        if port in ("DI", "INDD", "PADDI"):
            return "pad"
        return "skip" if port in ("IOLDO", "IOLTO", "CLK", "ECLK") else "CLK"
    return crossings.pin_clock(design, cell, port)


def geared(design, cell):
    return design.net(cell, "ECLK") is not None


def read_pins(lpf):
    try:
        text = Path(lpf).read_text()
    except OSError as error:
        raise InputError(f"cannot read the pin file {lpf}: {error}")
    pins = re.findall(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', text, re.MULTILINE)
    if not pins:
        raise InputError(f"no LOCATE line in {lpf}")
    return pins


def interface_of(pin):
    return next((name for prefix, name in INTERFACES if pin.startswith(prefix)), "other")


class Timing:
    def __init__(self, design, routes, delays):
        self.design, self.routes, self.delays = design, routes, delays
        self.arrivals = crossings.Arrivals(design, routes, delays, {}, {})

    def route(self, cell, port):
        return self.arrivals.route(cell, port)

    def pio(self, cell, source, target):
        kind = str(self.design.cells[cell].get("attributes", {}).get("IO_TYPE", "")).strip()
        return crossings.arc_range(self.delays["cells"], f"PIO:IOTYPE={kind}", source, target,
                                   path=str(self.delays["path"]))

    def clock_arrival(self, cell, port):
        """(ps from the clock's root to this clock pin, root) through the clock buffers, their own delay left out."""
        total = 0
        for _ in range(16):
            total += self.route(cell, port)
            driver = self.design.driver.get(self.design.net(cell, port))
            if driver is None:
                return total, "undriven"
            cell, output = driver
            kind = self.design.type(cell)
            if kind in CLOCK_BUFFERS and CLOCK_BUFFERS[kind][1] == output:
                port = CLOCK_BUFFERS[kind][0]
                continue
            if kind == "TRELLIS_IO":
                low, high = self.pio(cell, "PAD", "PADDI")
                return total + high, f"pad {self.design.net_name(self.design.net(cell, 'B'))}"
            return total, f"{cell}.{output}"
        raise InputError(f"clock path to {cell}.{port} does not end")

    def forward(self, bit, low, high, found, seen):
        """First registers and clock pins reached from a net, with the delay range to each."""
        if bit in seen:
            return
        seen.add(bit)
        design = self.design
        for cell, port in design.users.get(bit, []):
            wire = self.route(cell, port)
            kind = design.type(cell)
            if (kind, port) in CLOCK_PINS:
                if kind in CLOCK_BUFFERS and kind != "CLKDIVF":
                    output = design.net(cell, CLOCK_BUFFERS[kind][1])
                    if output is not None:
                        self.forward(output, low + wire, high + wire, found, seen)
                        continue
                found.append(("clock", cell, port, low + wire, high + wire))
                continue
            clock = pin_clock(design, cell, port)
            if clock is None:
                cell_low, cell_high = crossings.combinational_delay(design, cell, self.delays)
                for output, bits in design.cells[cell]["connections"].items():
                    if design.cells[cell]["port_directions"][output] == "output" and bits:
                        self.forward(bits[0], low + wire + cell_low, high + wire + cell_high, found, seen)
            elif clock == "skip":
                continue
            else:
                found.append(("data", cell, port, low + wire, high + wire))


def input_rows(timing, pin, cell):
    design = timing.design
    bit = design.net(cell, "O")
    if bit is None:
        raise InputError(f"input pin {pin} has no connection inside the device")
    low, high = timing.pio(cell, "PAD", "PADDI")
    found = []
    timing.forward(bit, low, high, found, set())
    if not found:
        raise InputError(f"input pin {pin} reaches no register and no clock pin")
    rows = []
    data = [entry for entry in found if entry[0] == "data"]
    clocks = [entry for entry in found if entry[0] == "clock"]
    if data:
        register_clocks = {}
        for _, register, port, _, _ in data:
            if design.type(register) in IO_CELLS:
                clock_port = "ECLK" if geared(design, register) else "CLK"
            else:
                clock_port = crossings.pin_clock(design, register, port)
            register_clocks[register] = timing.clock_arrival(register, clock_port)
        first = min(data, key=lambda entry: entry[3])
        last = max(data, key=lambda entry: entry[4])
        arrivals = [arrival for arrival, _ in register_clocks.values()]
        roots = sorted({root for _, root in register_clocks.values()})
        kind = design.type(first[1])
        note = ""
        if kind in IO_CELLS and geared(design, first[1]):
            note = f"DELAYF at {int(str(design.parameter(first[1], 'DELAY.DEL_VALUE', '0')).strip() or 0, 2)} " \
                   f"taps here, set by training"
        elif kind in IO_CELLS:
            note = "register in the I/O cell"
        rows.append({"direction": "in", "registers": f"{len(data)} ({short(first[1])})", "count": len(data),
                     "kind": kind, "clock_from": ", ".join(roots), "pad": [first[3], last[4]],
                     "clock": [min(arrivals), max(arrivals)], "note": note, "parts": {"buffer": [low, high]}})
    for kind in sorted({(design.type(entry[1]), entry[2]) for entry in clocks}):
        pins = [entry for entry in clocks if (design.type(entry[1]), entry[2]) == kind]
        first = min(pins, key=lambda entry: entry[3])
        last = max(pins, key=lambda entry: entry[4])
        rows.append({"direction": "clock", "registers": f"{len(pins)} {kind[0]}.{kind[1]}", "count": len(pins),
                     "kind": f"{kind[0]}.{kind[1]}", "clock_from": "-", "pad": [first[3], last[4]], "clock": None,
                     "note": "pad to clock pin, clock buffers' own delay left out", "parts": {"buffer": [low, high]}})
    return rows


def output_rows(timing, pin, cell):
    design = timing.design
    rows = []
    driver = timing.design.driver.get(design.net(cell, "IOLDO")) if design.net(cell, "IOLDO") is not None else None
    if driver is not None:
        iologic, _ = driver
        if design.type(iologic) not in IO_CELLS:
            raise InputError(f"output pin {pin} is driven at IOLDO by {iologic}, not by an I/O cell")
        pad_low, pad_high = timing.pio(cell, "PADDO", "PAD")
        wire = timing.route(cell, "IOLDO")
        if geared(design, iologic):
            launch_low, launch_high = timing.delays["oddr"]
            clock, root = timing.clock_arrival(iologic, "ECLK")
            registers, kind, note = f"gearing ({short(iologic)})", "gearing", "edge clock to pad"
        else:
            launch_low, launch_high = crossings.arc_range(timing.delays["cells"], "IOLOGIC:MODE=OREG", "CLK", "IOLDO",
                                                          path=str(timing.delays["path"]))
            clock, root = timing.clock_arrival(iologic, "CLK")
            registers, kind, note = f"1 ({short(iologic)})", design.type(iologic), "register in the I/O cell to pad"
        rows.append({"direction": "out", "registers": registers, "count": 1, "kind": kind, "clock_from": root,
                     "pad": [launch_low + wire + pad_low, launch_high + wire + pad_high], "clock": [clock, clock],
                     "note": note, "parts": {"launch": [launch_low, launch_high], "wire": wire,
                                             "buffer": [pad_low, pad_high]}})
        return rows
    for port, target in (("I", "PADDO"), ("T", "PADDT")):
        bit = design.net(cell, port)
        if bit is None:
            continue
        wire = timing.route(cell, port)
        pad_low, pad_high = timing.pio(cell, target, "PAD")
        arrivals = timing.arrivals.at(bit)
        if not arrivals:
            rows.append({"direction": "out", "registers": "constant", "count": 0, "kind": "constant",
                         "clock_from": "-", "pad": None, "clock": None, "note": f"{port} pin", "parts": {}})
        for domain, (low, high, launches) in sorted(arrivals.items()):
            clocks = [timing.clock_arrival(launch, "CLK") for launch, _ in launches
                      if design.type(launch) == "TRELLIS_FF"]
            roots = sorted({root for _, root in clocks})
            first = short(sorted(launches)[0][0])
            rows.append({"direction": "out" if port == "I" else "enable", "registers": f"{len(launches)} ({first})",
                         "count": len(launches), "kind": "TRELLIS_FF", "clock_from": ", ".join(roots) or domain,
                         "pad": [low + wire + pad_low, high + wire + pad_high],
                         "clock": [min(arrival for arrival, _ in clocks), max(arrival for arrival, _ in clocks)]
                         if clocks else None,
                         "note": "register to pad" if port == "I" else "output enable",
                         "parts": {"launch_and_route": [low + wire, high + wire], "buffer": [pad_low, pad_high]}})
    if not rows:
        raise InputError(f"output pin {pin} has no connection inside the device")
    return rows


def short(name):
    return name if len(name) <= 48 else name[:45] + "..."


def ns(low, high):
    low, high = f"{low / 1000:.2f}", f"{high / 1000:.2f}"
    return low if low == high else f"{low} to {high}"


def run(arguments):
    design = crossings.Design(arguments.routed)
    pins = read_pins(arguments.lpf)
    speed = design.settings.get("arch.speed", "").strip()
    if not speed:
        raise InputError(f"{arguments.routed} names no speed grade")
    delays = crossings.cell_delays(speed, arguments.timing_db)
    routes = crossings.load_delays(arguments.delays) if arguments.delays \
        else crossings.route_delays(arguments.routed, arguments.cache)
    timing = Timing(design, routes, delays)
    table = []
    for pin, site in pins:
        cell = f"{pin}$tr_io"
        if cell not in design.cells:
            raise InputError(f"pin {pin} of {arguments.lpf} has no pad in the design")
        direction = "out" if design.net(cell, "I") is not None or design.net(cell, "IOLDO") is not None else "in"
        rows = input_rows(timing, pin, cell) if direction == "in" else output_rows(timing, pin, cell)
        for row in rows:
            table.append({"interface": interface_of(pin), "pin": pin, "site": site, **row})
    lines = [f"Pad timing of {arguments.routed}, routed delays from nextpnr-ecp5 "
             f"({arguments.delays or 'reloaded design'}), cell and pad delays from {delays['path']}", "",
             "| Interface | Pin | Site | Direction | Registers | Clock from | Pad and route (ns) | "
             "Clock at register (ns) | Note |",
             "|---|---|---|---|---|---|---|---|---|"]
    for row in table:
        fields = [row["interface"], row["pin"], row["site"], row["direction"], row["registers"], row["clock_from"],
                  ns(*row["pad"]) if row["pad"] else "-", ns(*row["clock"]) if row["clock"] else "-",
                  row["note"] or "-"]
        lines.append("| " + " | ".join(str(field) for field in fields) + " |")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    if arguments.json:
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps({"routed": str(arguments.routed), "rows": table}, indent=1))
    print(text, end="")
    print(f"io_timing: {len(pins)} pins, {len(table)} rows")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "slice.lpf"), help="pin file")
    parser.add_argument("--delays", help="routed sink delays already extracted, instead of reloading the design")
    parser.add_argument("--cache", default=str(ROOT / "build" / "crossings"), help="folder for extracted delays")
    parser.add_argument("--timing-db", default=str(crossings.TIMING_DB), help="Trellis ECP5 timing database folder")
    parser.add_argument("--out", help="also write the table here")
    parser.add_argument("--json", help="also write the rows here with their figures in ps")
    arguments = parser.parse_args()
    return crossings.run_deep(lambda: run(arguments), "io_timing")


if __name__ == "__main__":
    sys.exit(main())
