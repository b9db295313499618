#!/usr/bin/env python3
"""Clock-domain crossings of a routed nextpnr-ecp5 design, each matched to its synchronizer and bounded in the
routed delays.

The reset paths of reset_paths.py are checked on the same netlist and listed after the crossings, and a failed
reset path fails this script as well.
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import threading
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import reset_paths  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TIMING_DB = Path("/usr/local/share/trellis/database/ECP5/timing")
DEVICES = {"lfe5u_85f": "--85k"}


class InputError(Exception):
    pass


# Synchronizer instances of slice_top, read from the RTL. A cdc_sync is "levels" when its bits are independent
# levels or toggles, "gray" when they carry a Gray count, and "qualified" when the bus settles before a flag that
# crosses on its own and is only read after that flag.
SYNCHRONIZERS = {
    "port.pin_crossing": ("cdc_sync", "levels"),
    "watch.osc_reset_sync": ("reset_sync", None),
    "watch.level_crossing": ("cdc_sync", "levels"),
    "watch.register_crossing": ("cdc_sync", "levels"),
    "watch.rx_monitor_reset_sync": ("reset_sync", None),
    "watch.activity_crossing": ("cdc_sync", "levels"),
    "watch.ctrl_reset_sync": ("reset_sync", None),
    "watch.core_reset_sync": ("reset_sync", None),
    "watch.rx_reset_sync": ("reset_sync", None),
    "watch.tx_reset_sync": ("reset_sync", None),
    "watch.clear_crossing[*].crossing": ("cdc_pulse", None),
    "watch.fault_crossing": ("cdc_sync", "levels"),
    "control.board_reset_sync": ("reset_sync", None),
    "control.core_counters": ("cdc_snapshot", None),
    "control.rx_counters": ("cdc_snapshot", None),
    "control.tx_counters": ("cdc_snapshot", None),
    "control.osc_counters": ("cdc_snapshot", None),
    "control.status_crossing": ("cdc_sync", "levels"),
    "control.epoch_crossing": ("cdc_snapshot", None),
    "control.lane_enable_crossing": ("cdc_sync", "levels"),
    "link.rx_link_reset_sync": ("reset_sync", None),
    "link.tx_link_reset_sync": ("reset_sync", None),
    "link.rx_fifo": ("cdc_fifo", None),
    "link.rx_report_crossing": ("cdc_sync", "levels"),
    "link.rx_cause_crossing": ("cdc_sync", "qualified"),
    "link.core_error_crossing": ("cdc_pulse", None),
    "link.core_cause_crossing": ("cdc_sync", "qualified"),
    "link.epoch_crossing": ("cdc_sync", "gray"),
    "link.status_crossing": ("cdc_sync", "qualified"),
    "link.grant_crossing": ("cdc_pulse", None),
    "link.tx_fifo": ("cdc_fifo", None),
    "link.count_write_reset_sync": ("reset_sync", None),
    "link.count_read_reset_sync": ("reset_sync", None),
    "link.rx_count_reset_sync": ("reset_sync", None),
    "link.tx_count_reset_sync": ("reset_sync", None),
    "link.packet_count_crossing": ("cdc_sync", "gray"),
}

# Synchronizers with the same clock and the same input. Synthesis merges each pair into one, under either name,
# so the one not found counts as present when a net of the other carries its hierarchical name.
MERGED = [("watch.rx_monitor_reset_sync", "link.rx_count_reset_sync")]

# Input pins registered in their I/O cells: the cell's flop is the synchronizer's first stage.
IO_INPUT_REGISTERS = {"sb_link_reset_n$tr_io$IOL": "watch.link_reset_n_pin"}

# The ECP5 edge-clock start sequence drives these clock cells and the gearing resets from the oscillator domain.
CLOCK_CONTROLS = [("clocks.tx_eclk_sync", "STOP"), ("clocks.tx_divider", "RST"), ("link.rx_eclk_sync", "STOP"),
                  ("link.rx_divider", "RST"), ("*$tr_io$IOL", "LSR")]

KIND_NAMES = {
    "levels": "two-flop",
    "toggle": "two-flop toggle handshake",
    "gray": "two-flop, Gray-coded",
    "qualified": "two-flop bus, read after its flag",
    "reset": "reset synchronizer",
    "snapshot": "request/acknowledge snapshot",
    "memory": "FIFO memory behind Gray pointers",
    "clock": "edge-clock start sequence",
}


def expected_parts():
    """(capture cell pattern, capture pins, launch cell pattern, kind, instance) of every synchronizer part."""
    parts = []

    def sync(path, kind, owner):
        parts.append((f"{path}.data_meta_TRELLIS_FF_Q*", ("DI", "M"), "*", kind, owner))

    # The flop cells take names from their own nets or their neighbours', and a synchronizer may build its last
    # stage several times (reset_sync_copies), so any hold flop under the instance counts.
    def reset(path, owner):
        parts.append((f"{path}.*hold_*", ("LSR",), "*", "reset", owner))

    for path, (module, kind) in SYNCHRONIZERS.items():
        if module == "cdc_sync":
            sync(path, kind, path)
        elif module == "reset_sync":
            reset(path, path)
        elif module in ("cdc_pulse", "cdc_snapshot"):
            sync(f"{path}.request_crossing", "toggle", path)
            sync(f"{path}.acknowledge_crossing", "toggle", path)
            reset(f"{path}.source_reset_sync", path)
            reset(f"{path}.target_reset_sync", path)
            if module == "cdc_snapshot":
                parts.append(("*", ("DI", "M", "CE"), f"{path}.hold_TRELLIS_FF_Q*", "snapshot", path))
        elif module == "cdc_fifo":
            sync(f"{path}.write_pointer_crossing", "gray", path)
            sync(f"{path}.read_pointer_crossing", "gray", path)
            sync(f"{path}.write_running_crossing", "levels", path)
            sync(f"{path}.read_running_crossing", "levels", path)
            reset(f"{path}.write_reset_sync", path)
            reset(f"{path}.read_reset_sync", path)
            parts.append(("*", None, f"{path}.memory*", "memory", path))
    for cell, pin in CLOCK_CONTROLS:
        parts.append((cell, (pin,), "*", "clock", cell))
    for cell, owner in IO_INPUT_REGISTERS.items():
        parts.append((cell, ("PADDI",), "*", "levels", owner))
    return parts


# Netlist

class Design:
    def __init__(self, routed):
        try:
            data = json.loads(Path(routed).read_text())
            module = next(iter(data["modules"].values()))
            self.settings = module.get("settings", {})
            self.cells = module["cells"]
            netnames = module["netnames"]
        except (OSError, ValueError, KeyError, StopIteration, AttributeError) as error:
            raise InputError(f"cannot read the routed design {routed}: {error}")
        self.driver = {}
        self.users = defaultdict(list)
        for name, cell in self.cells.items():
            try:
                for port, bits in cell["connections"].items():
                    direction = cell["port_directions"][port]
                    for bit in bits:
                        if not isinstance(bit, int):
                            continue
                        if direction == "output":
                            self.driver[bit] = (name, port)
                        else:
                            self.users[bit].append((name, port))
            except (KeyError, TypeError) as error:
                raise InputError(f"cell {name} of {routed} is malformed: {error}")
        self.names = {}
        self.sources = {}
        for name, net in netnames.items():
            hdlname = net.get("attributes", {}).get("hdlname")
            if isinstance(hdlname, str):
                self.sources[name] = hdlname.replace(" ", ".")
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    known = self.names.get(bit)
                    if known is None or name_rank(name) < name_rank(known):
                        self.names[bit] = name

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def net_name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def type(self, cell):
        return self.cells[cell]["type"]

    def parameter(self, cell, key, default=None):
        return self.cells[cell].get("parameters", {}).get(key, default)


def name_rank(name):
    return ("$" in name, name.count("TRELLIS") + name.count("LUT4"), len(name), name)


# Sequential behaviour of each cell type: the clock pin that captures an input or launches an output, None for a
# combinational pin, "pad" for a pin at the package boundary and "skip" for a pin outside the analysis.

DP16KD_PORT = re.compile(r"(ADA|DIA|CSA|DOA|CEA|OCEA|WEA|RSTA|ADB|DIB|CSB|DOB|CEB|OCEB|WEB|RSTB)")


def pin_clock(design, cell, port):
    kind = design.type(cell)
    if kind == "TRELLIS_FF":
        return "CLK" if port in ("DI", "M", "CE", "LSR", "Q") else "skip"
    if kind == "TRELLIS_COMB":
        if design.parameter(cell, "MODE") == "DPRAM" and port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            return "WCK"
        return "skip" if port == "WCK" else None
    if kind in ("TRELLIS_RAMW",):
        return None
    if kind == "DP16KD":
        match = DP16KD_PORT.match(port)
        if not match:
            return "skip"
        # At 36 bits the RAM is pseudo dual-port: port A writes all 36 data inputs, port B reads all outputs
        if wide_ram(design, cell):
            if port.startswith("DI"):
                return "CLKA"
            if port.startswith("DO"):
                return "CLKB"
        return "CLKA" if match.group(1).endswith("A") else "CLKB"
    if kind == "MULT18X18D":
        if any(design.net(cell, clock) is not None for clock in ("CLK0", "CLK1", "CLK2", "CLK3")):
            raise InputError(f"{cell}: registered MULT18X18D is not supported")
        return None
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port in ("DI", "INDD", "PADDI", "IOLDO", "IOLTO", "CLK", "ECLK"):
            return "pad" if port in ("DI", "INDD", "PADDI") else "skip"
        return "CLK"
    if kind == "TRELLIS_IO":
        return "pad"
    if kind == "EHXPLLL":
        return "async" if port == "LOCK" else "skip"
    if kind in ("CLKDIVF", "ECLKSYNCB"):
        return {"RST": "CLKI", "STOP": "ECLKI"}.get(port, "skip")
    if kind in ("DCCA", "TRELLIS_ECLKBUF"):
        return "skip"
    raise InputError(f"{cell}: cell type {kind} is not supported")


def wide_ram(design, cell):
    return int(str(design.parameter(cell, "DATA_WIDTH_A", "0")).strip() or 0, 2) == 36


BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}


def domain_of(design, bit):
    """Name of the clock on a net: the net, less the names that nextpnr gives to its global and edge buffers."""
    name = design.net_name(bit)
    name = name.removeprefix("$glbnet$")
    return re.sub(r"\$eclk\d+_\d+$", "", name)


def clock_period(design, bit, constraints):
    """Period in ns of the clock on a net, from the constraint on it or on the net that it buffers."""
    for _ in range(8):
        for name in (design.net_name(bit), domain_of(design, bit)):
            if name in constraints:
                return constraints[name]
        driver = design.driver.get(bit)
        if driver is None:
            return None
        cell, _ = driver
        kind = design.type(cell)
        if kind in BUFFERS or kind == "ECLKSYNCB":
            bit = design.net(cell, BUFFERS.get(kind, "ECLKI"))
        elif kind == "TRELLIS_IO":
            port = design.net(cell, "B")
            if port is not None and design.net_name(port) in constraints:
                return constraints[design.net_name(port)]
            return None
        else:
            return None
    return None


def read_constraints(log):
    constraints = {}
    try:
        text = Path(log).read_text(errors="replace")
    except OSError as error:
        raise InputError(f"cannot read the nextpnr log {log}: {error}")
    for name, megahertz in re.findall(r"constraining clock net '([^']+)' to ([0-9.]+) MHz", text):
        constraints[name] = 1000.0 / float(megahertz)
    if not constraints:
        raise InputError(f"no clock constraint in {log}")
    return constraints


# Delays

def cell_delays(speed, database=TIMING_DB):
    """(min, max) in ps of the arcs of each cell kind, from the Trellis timing database of the speed grade."""
    path = Path(database) / f"speed_{speed}" / "cells.json"
    try:
        cells = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the Trellis timing database {path}: {error}")

    def arcs(key, source=None):
        return arc_range(cells, key, source, path=path)

    lut = [arc_range(cells, "SLOGICB", source, path=path) for source in
           ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "M0", "M1", "FXA", "FXB")]
    return {
        "clock_to_q": arcs("SLOGICB", "CLK"),
        "logic": (min(low for low, _ in lut), max(high for _, high in lut)),
        "lut": arc_range(cells, "SLOGICB", "A0", "F0", path=path),
        "carry": arcs("SCCU2C"),
        "dpram": arcs("SDPRAME"),
        "ramw": arcs("SRAMWB"),
        "mult": arcs("MULT18X18D:REGS=NONE"),
        "ram_NOREG": arcs("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG", "CLKA"),
        "ram_OUTREG": arcs("DP16KD:REGMODE_A=OUTREG,REGMODE_B=OUTREG", "CLKA"),
        "iologic": arcs("IOLOGIC:MODE=IDDRX2F", "CLK"),
        "ireg": arcs("IOLOGIC:MODE=IREG", "CLK"),
        "oddr": arcs("IOLOGIC:MODE=ODDRX2F", "ECLK"),
        "cells": cells,
        "path": path,
    }


def arc_range(cells, key, source=None, target=None, path="the timing database"):
    """(min, max) in ps over the delay arcs of one cell kind, from the given pins only if any are named."""
    try:
        found = [entry for entry in cells[key] if entry["type"] == "IOPath" and
                 (source is None or entry["from_pin"] == source) and (target is None or entry["to_pin"] == target)]
    except KeyError as error:
        raise InputError(f"{path} has no {error}")
    if not found:
        raise InputError(f"{path} has no delay arc for {key} {source or ''} {target or ''}")
    return (min(min(entry["rising"][0], entry["falling"][0]) for entry in found),
            max(max(entry["rising"][2], entry["falling"][2]) for entry in found))


def combinational_delay(design, cell, delays):
    kind = design.type(cell)
    if kind == "TRELLIS_COMB":
        mode = design.parameter(cell, "MODE")
        return delays["carry"] if mode == "CCU2" else delays["dpram"] if mode == "DPRAM" else delays["logic"]
    return {"TRELLIS_RAMW": delays["ramw"], "MULT18X18D": delays["mult"]}[kind]


def launch_delay(design, cell, port, delays):
    kind = design.type(cell)
    if kind == "TRELLIS_FF":
        return delays["clock_to_q"]
    if kind == "TRELLIS_COMB":
        return delays["dpram"]
    if kind == "DP16KD":
        side = "A" if port.startswith("DOA") else "B"
        return delays["ram_" + str(design.parameter(cell, f"REGMODE_{side}", "NOREG")).strip()]
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return delays["iologic"] if design.net(cell, "ECLK") is not None else delays["ireg"]
    return (0, 0)


NEXTPNR_DUMP = """
import json, os
sinks = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    for user in net.users:
        sinks.append([user.cell.name, user.port, ctx.getNetinfoRouteDelay(net, user)])
with open(os.environ["ROUTE_DELAYS"], "w") as output:
    json.dump(sinks, output)
"""


def route_delays(routed, cache_folder):
    """Routed delay in ps of every sink pin, as nextpnr reports it for the design reloaded from its routed JSON."""
    routed = Path(routed)
    try:
        status = routed.stat()
        settings = next(iter(json.loads(routed.read_text())["modules"].values()))["settings"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise InputError(f"cannot read the routed design {routed}: {error}")
    device = DEVICES.get(settings.get("arch.type"))
    if device is None:
        raise InputError(f"{routed}: device {settings.get('arch.type')} is not supported")
    key = hashlib.sha256(f"{routed.resolve()}:{status.st_size}:{status.st_mtime_ns}".encode()).hexdigest()[:16]
    cache = Path(cache_folder) / f"route_delays_{key}.json"
    if not cache.exists():
        cache.parent.mkdir(parents=True, exist_ok=True)
        with tempfile.TemporaryDirectory() as scratch:
            script = Path(scratch) / "dump.py"
            script.write_text(NEXTPNR_DUMP)
            output = Path(scratch) / "delays.json"
            command = ["nextpnr-ecp5", device, "--package", settings.get("arch.package", ""), "--speed",
                       settings.get("arch.speed", ""), "--json", str(routed), "--run", str(script)]
            try:
                result = subprocess.run(command, capture_output=True, text=True,
                                        env={**os.environ, "ROUTE_DELAYS": str(output)})
            except OSError as error:
                raise InputError(f"cannot run nextpnr-ecp5: {error}")
            if result.returncode != 0 or not output.exists():
                raise InputError("nextpnr-ecp5 could not report the routed delays:\n" + result.stderr[-2000:])
            output.replace(cache)
    return load_delays(cache)


def load_delays(path):
    try:
        sinks = json.loads(Path(path).read_text())
        return {(cell, port): int(delay) for cell, port, delay in sinks}
    except (OSError, ValueError, TypeError) as error:
        raise InputError(f"cannot read the routed delays {path}: {error}")


# Crossings

class Arrivals:
    """Launch clock -> (min ps, max ps, launch pins) at the driver of each net, found by walking back through the
    combinational cells. The period of every launch clock met goes into periods."""

    def __init__(self, design, routes, delays, constraints, periods):
        self.design, self.routes, self.delays = design, routes, delays
        self.constraints, self.periods = constraints, periods
        self.known = {}

    def route(self, cell, port):
        delay = self.routes.get((cell, port))
        if delay is None:
            raise InputError(f"no routed delay for {cell}.{port}")
        return delay

    def at(self, bit):
        design = self.design
        if bit in self.known:
            return self.known[bit]
        self.known[bit] = {}
        driver = design.driver.get(bit)
        if driver is None:
            return self.known[bit]
        cell, port = driver
        clock = pin_clock(design, cell, port)
        memory_read = design.type(cell) == "TRELLIS_COMB" and design.parameter(cell, "MODE") == "DPRAM"
        if memory_read:
            clock = "WCK"
        result = {}
        if clock == "pad":
            if design.type(cell) == "TRELLIS_IO":
                pad = design.net(cell, "B")
                result[f"pad {design.net_name(pad)}"] = (0, 0, {(cell, port)})
        elif clock == "async":
            result[f"{cell}.{port}"] = (0, 0, {(cell, port)})
        elif clock not in (None, "skip"):
            clock_bit = design.net(cell, clock)
            if clock_bit is not None:
                low, high = launch_delay(design, cell, port, self.delays)
                domain = domain_of(design, clock_bit)
                result[domain] = (low, high, {(cell, port)})
                self.periods.setdefault(domain, clock_period(design, clock_bit, self.constraints))
        if clock is None or memory_read:
            low_cell, high_cell = combinational_delay(design, cell, self.delays)
            for input_port, bits in design.cells[cell]["connections"].items():
                if design.cells[cell]["port_directions"][input_port] != "input" or not bits:
                    continue
                if pin_clock(design, cell, input_port) is not None or bits[0] not in design.driver:
                    continue
                wire = self.route(cell, input_port)
                for domain, (low, high, launches) in self.at(bits[0]).items():
                    low, high = low + wire + low_cell, high + wire + high_cell
                    if domain in result:
                        known_low, known_high, known = result[domain]
                        result[domain] = (min(low, known_low), max(high, known_high), known | launches)
                    else:
                        result[domain] = (low, high, set(launches))
        self.known[bit] = result
        return result


def analyse(design, routes, delays, constraints, periods):
    """Every capture pin reached from another clock, with its launch points and the delay range of each. The
    period of every clock seen goes into periods."""
    arrivals = Arrivals(design, routes, delays, constraints, periods)
    arrival, route = arrivals.at, arrivals.route

    crossings = []
    for cell in design.cells:
        for port, bits in design.cells[cell]["connections"].items():
            if design.cells[cell]["port_directions"][port] != "input" or not bits or not isinstance(bits[0], int):
                continue
            clock = pin_clock(design, cell, port)
            gearing = design.type(cell) in ("IOLOGIC", "SIOLOGIC") and design.net(cell, "ECLK") is not None
            if clock == "pad" and port == "PADDI" and not gearing and design.net(cell, "INFF") is not None:
                clock = "CLK"
            if clock in (None, "skip", "pad", "async"):
                continue
            clock_bit = design.net(cell, clock)
            if clock_bit is None:
                continue
            capture = domain_of(design, clock_bit)
            periods.setdefault(capture, clock_period(design, clock_bit, constraints))
            for domain, (low, high, launches) in arrival(bits[0]).items():
                if domain == capture:
                    continue
                if gearing and domain.startswith("pad "):
                    continue
                wire = route(cell, port)
                crossings.append({"cell": cell, "port": port, "capture": capture, "launch": domain,
                                  "low": low + wire, "high": high + wire, "launches": sorted(launches),
                                  "period": clock_period(design, clock_bit, constraints)})
    crossings += memory_crossings(design, constraints)
    return crossings


def memory_crossings(design, constraints):
    """Block RAMs written on one clock and read on another: the crossing is inside the RAM."""
    found = []
    for cell in design.cells:
        if design.type(cell) != "DP16KD":
            continue
        clocks = {side: design.net(cell, f"CLK{side}") for side in "AB"}
        if None in clocks.values() or domain_of(design, clocks["A"]) == domain_of(design, clocks["B"]):
            continue
        if wide_ram(design, cell):
            writers = ["A"]
        else:
            writers = [side for side in "AB" if any(driven(design, design.net(cell, f"DI{side}{index}"))
                                                     for index in range(18))]
        if len(writers) != 1:
            raise InputError(f"{cell}: a block RAM on two clocks must be written from exactly one port")
        write, read = writers[0], "B" if writers[0] == "A" else "A"
        found.append({"cell": cell, "port": f"CLK{read}", "capture": domain_of(design, clocks[read]),
                      "launch": domain_of(design, clocks[write]), "low": None, "high": None,
                      "launches": [(cell, f"DO{read}0")],
                      "period": clock_period(design, clocks[read], constraints)})
    return found


def matches(name, pattern):
    """Whole-name match in which only * is a wildcard, so that generate indices stay literal."""
    return re.fullmatch(".*".join(re.escape(piece) for piece in pattern.split("*")), name) is not None


def driven(design, bit):
    driver = design.driver.get(bit)
    return driver is not None and not driver[0].startswith("$PACKER_")


def classify(crossings, parts, design):
    """Attach each crossing to the synchronizer part that expects it, or leave it unexpected."""
    for crossing in crossings:
        crossing["part"] = None
        for capture_pattern, pins, launch_pattern, kind, owner in parts:
            if pins is not None and crossing["port"] not in pins:
                continue
            if not matches(crossing["cell"], capture_pattern) and not second_stage(design, crossing["cell"], kind,
                                                                                  capture_pattern):
                continue
            if not all(matches(launch, launch_pattern) for launch, _ in crossing["launches"]):
                continue
            crossing["part"] = (kind, owner)
            break
    return crossings


def second_stage(design, cell, kind, capture_pattern):
    """A reset synchronizer's second flop, which synthesis may name after another net on its output, is known by
    the first flop's net on its data input."""
    if kind != "reset" or not capture_pattern.endswith(".*hold_*") or design.type(cell) != "TRELLIS_FF":
        return False
    first = capture_pattern[:-len(".*hold_*")] + ".hold_meta"
    for port in ("M", "DI"):
        bit = design.net(cell, port)
        if bit is not None and design.net_name(bit) == first:
            return True
    return False


def groups(crossings, design):
    merged = {}
    for crossing in crossings:
        part = crossing["part"] or ("unexpected", crossing["cell"])
        key = (part, crossing["launch"], crossing["capture"])
        group = merged.setdefault(key, {"kind": part[0], "owner": part[1], "launch": crossing["launch"],
                                        "capture": crossing["capture"], "pins": [], "signals": set(),
                                        "period": crossing["period"], "low": None, "high": None})
        group["pins"].append(crossing)
        for launch, port in crossing["launches"]:
            bit = design.net(launch, port)
            group["signals"].add(design.net_name(bit) if bit is not None else launch)
        if crossing["high"] is not None:
            group["low"] = crossing["low"] if group["low"] is None else min(group["low"], crossing["low"])
            group["high"] = crossing["high"] if group["high"] is None else max(group["high"], crossing["high"])
    return list(merged.values())


def judge(group, periods):
    """(passed, bound text) of one group against the rule of its synchronizer."""
    kind = group["kind"]
    if kind == "unexpected":
        return False, "no synchronizer expects it"
    capture_period = group["period"]
    if kind == "memory":
        if group["high"] is None:
            return True, "inside the block RAM, read three or more read cycles after the pointer crosses"
        if capture_period is None:
            return False, "clock period unknown"
        return group["high"] / 1000 <= 2 * capture_period, f"{group['high'] / 1000:.2f} <= 2 x {capture_period:.2f}"
    launch_period = periods.get(group["launch"])
    high = group["high"] / 1000
    if kind == "gray":
        if capture_period is None or launch_period is None:
            return False, "clock period unknown"
        faster = min(capture_period, launch_period)
        skew = (group["high"] - min(pin["low"] for pin in group["pins"])) / 1000
        return high <= faster and skew <= faster, f"delay and skew {high:.2f}, {skew:.2f} <= {faster:.2f}"
    if kind == "snapshot":
        if capture_period is None:
            return False, "clock period unknown"
        return high <= 2 * capture_period, f"{high:.2f} <= 2 x {capture_period:.2f}"
    if kind in ("qualified", "clock"):
        if launch_period is None:
            return False, "launch clock period unknown"
        return high <= launch_period, f"{high:.2f} <= {launch_period:.2f} (launch)"
    if capture_period is None:
        return False, "clock period unknown"
    return high <= capture_period, f"{high:.2f} <= {capture_period:.2f}"


def presence(design, seen, expected):
    """(missing, merged) among the expected synchronizers: merged pairs a synchronizer with the one it went into."""
    def found(owner):
        return any(matches(name, owner) for name in seen)

    missing, merged = [], []
    for owner in expected:
        if found(owner):
            continue
        twins = [b if a == owner else a for a, b in MERGED if owner in (a, b)]
        into = next((twin for twin in twins if found(twin) and
                     any(net.startswith(twin + ".") and source.startswith(owner + ".")
                         for net, source in design.sources.items())), None)
        if into:
            merged.append((owner, into))
        else:
            missing.append(owner)
    return sorted(missing), sorted(merged)


def report(groups_found, periods, missing, merged):
    lines = ["| Source | Destination | Synchronizer | Type | Signals | Pins | Max ns | Min ns | Bound | Result |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    failures = 0
    order = sorted(groups_found, key=lambda group: (group["kind"] != "unexpected", group["launch"],
                                                    group["capture"], group["owner"]))
    for group in order:
        passed, bound = judge(group, periods)
        failures += not passed
        signals = sorted(group["signals"])
        shown = ", ".join(signals[:3]) + (f" and {len(signals) - 3} more" if len(signals) > 3 else "")
        high = "-" if group["high"] is None else f"{group['high'] / 1000:.2f}"
        low = "-" if group["low"] is None else f"{group['low'] / 1000:.2f}"
        kind = KIND_NAMES.get(group["kind"], "none")
        lines.append(f"| {group['launch']} | {group['capture']} | {group['owner']} | {kind} | {shown} | "
                     f"{len(group['pins'])} | {high} | {low} | {bound} | {'pass' if passed else 'FAIL'} |")
    if merged:
        lines += ["", "Merged by synthesis with an identical synchronizer: " +
                  ", ".join(f"{owner} into {into}" for owner, into in merged)]
    if missing:
        lines += ["", f"Expected but not in the netlist: {', '.join(missing)}"]
    return lines, failures


def run(arguments):
    design = Design(arguments.routed)
    log = Path(arguments.log) if arguments.log else Path(arguments.routed).with_name("nextpnr.log")
    constraints = read_constraints(log)
    speed = design.settings.get("arch.speed", "").strip()
    if not speed:
        raise InputError(f"{arguments.routed} names no speed grade")
    delays = cell_delays(speed, arguments.timing_db)
    routes = load_delays(arguments.delays) if arguments.delays else route_delays(arguments.routed, arguments.cache)
    periods = {}
    crossings = classify(analyse(design, routes, delays, constraints, periods), expected_parts(), design)
    seen = {crossing["part"][1] for crossing in crossings if crossing["part"]}
    expected = list(SYNCHRONIZERS)
    if arguments.expect:
        expected = [name.strip() for name in arguments.expect.split(",") if name.strip()]
        unknown = [name for name in expected if name not in SYNCHRONIZERS]
        if unknown or not expected:
            raise InputError(f"--expect names no synchronizer of the list: {', '.join(unknown) or 'empty'}")
    missing, merged = presence(design, seen, expected)
    found = groups(crossings, design)
    lines, failures = report(found, periods, missing, merged)
    header = [f"Crossings of {arguments.routed}, routed delays from nextpnr-ecp5 "
              f"({arguments.delays or 'reloaded design'}), cell delays from {delays['path']}", ""]
    try:
        reset_code, reset_lines, reset_summary = reset_paths.run(arguments.routed)
    except reset_paths.InputError as error:
        raise InputError(f"reset paths: {error}")
    text = "\n".join(header + lines + ["", ""] + reset_lines + ["", reset_summary]) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    print(text, end="")
    unexpected = sum(group["kind"] == "unexpected" for group in found)
    for owner in missing:
        print(f"crossings: FAIL, expected synchronizer {owner} is not in the netlist")
    print(f"crossings: {len(found)} groups, {unexpected} unexpected, {failures} failed, {len(missing)} missing")
    return 1 if failures or missing or reset_code else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--log", help="nextpnr log with the clock constraints, by default beside the routed JSON")
    parser.add_argument("--delays", help="routed sink delays already extracted, instead of reloading the design")
    parser.add_argument("--cache", default=str(ROOT / "build" / "crossings"), help="folder for extracted delays")
    parser.add_argument("--timing-db", default=str(TIMING_DB), help="Trellis ECP5 timing database folder")
    parser.add_argument("--out", help="also write the table here")
    parser.add_argument("--expect", help="comma-separated synchronizers that must be present, instead of all of "
                        "them, for a netlist of part of the design")
    arguments = parser.parse_args()
    return run_deep(lambda: run(arguments), "crossings")


def run_deep(body, name):
    """Run body on a thread with a deep stack, because the arrival walk recurses once per logic level. A bad
    input gives exit code 2."""
    threading.stack_size(512 * 1024 * 1024)
    sys.setrecursionlimit(1_000_000)
    outcome = {}

    def guarded():
        try:
            outcome["code"] = body()
        except InputError as error:
            print(f"{name}: {error}", file=sys.stderr)
            outcome["code"] = 2

    worker = threading.Thread(target=guarded)
    worker.start()
    worker.join()
    return outcome.get("code", 2)


if __name__ == "__main__":
    sys.exit(main())
