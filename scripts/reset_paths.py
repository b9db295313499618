#!/usr/bin/env python3
"""Paths from an asynchronously asserted reset into flops that a different reset clears, in a packed or routed
nextpnr-ecp5 netlist.

A flop Y cleared by its own reset R_Y fails when the logic in front of its data and enable pins reaches a reset R
of Y's clock domain, as the net itself or through the output of a flop that R clears asynchronously, and R can
assert while R_Y does not. R_Y is the net on Y's LSR pin, asynchronous or synchronous, or else the reset nets in
the logic in front of Y, where synthesis folded a synchronous reset into the LUTs. Whether R can assert alone is
decided from the reset roots, the flops and pads found by walking back from a reset through logic and through the
asynchronous set of reset synchronizer flops. R is implied by R_Y when its roots are a subset of R_Y's. A reset
whose roots are all flops of Y's clock with no asynchronous set or reset asserts synchronously and is not judged.
Flops with no reset at all are not judged either, because they hold data that flops with a reset qualify. Exit
code 1 means a failed group, 2 a netlist that could not be read or classified.
"""

import argparse
import json
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path


class InputError(Exception):
    pass


# Cell kinds of a packed nextpnr-ecp5 netlist

FLOP_PINS = {"CLK", "LSR", "CE", "DI", "M", "Q"}
RAM_WRITE_PINS = {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WCK"}
COMB_MODES = {"LOGIC", "CCU2", "DPRAM", "RAMW_BLOCK"}
BUFFERS = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO")}
MULT_CLOCKS = ("CLK0", "CLK1", "CLK2", "CLK3")
IO_REGISTER_OUTPUTS = re.compile(r"INFF|RXDATA\d+")
IO_PAD_OUTPUTS = {"INDD", "CFLAG", "IOLDO", "IOLTO"}
# Cells whose outputs start no path through logic: pads, block RAM outputs, clocks and the PLL lock
LEAVES = {"TRELLIS_IO", "DP16KD", "EHXPLLL", "CLKDIVF", "ECLKSYNCB"}
KNOWN = {"TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D", "IOLOGIC", "SIOLOGIC", *BUFFERS, *LEAVES}

FF_DEFAULTS = {"SRMODE": "LSR_OVER_CE", "REGSET": "RESET", "LSRMUX": "LSR", "CLKMUX": "CLK", "CEMUX": "CE",
               "GSR": "DISABLED"}
FF_VALUES = {"SRMODE": {"LSR_OVER_CE", "ASYNC"}, "REGSET": {"RESET", "SET"}, "LSRMUX": {"LSR", "INV"},
             "CLKMUX": {"CLK", "INV"}, "CEMUX": {"CE", "INV", "1", "0"}, "GSR": {"ENABLED", "DISABLED"}}


def name_rank(name):
    return ("$" in name, name.count("TRELLIS") + name.count("LUT4"), len(name), name)


class Flop:
    """A register whose output a path can start from: a fabric flop or an input register of an I/O cell."""

    def __init__(self, cell, kind, clock, reset, sets):
        self.cell, self.kind, self.clock, self.reset, self.sets = cell, kind, clock, reset, sets


class Netlist:
    def __init__(self, path):
        try:
            data = json.loads(Path(path).read_text())
            modules = data["modules"]
            tops = [module for module in modules.values()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0 ") != ""]
            if len(modules) == 1:
                module = next(iter(modules.values()))
            elif len(tops) == 1:
                module = tops[0]
            else:
                raise InputError(f"{path} has {len(modules)} modules and no single top")
            self.cells = module["cells"]
            netnames = module["netnames"]
            ports = module["ports"]
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            raise InputError(f"cannot read the netlist {path}: {error}")
        if not all(isinstance(section, dict) for section in (self.cells, netnames, ports)) or not self.cells:
            raise InputError(f"{path}: the cells, netnames or ports section is not a table, or there are no cells")

        self.inputs = {}
        for port, entry in ports.items():
            try:
                direction, bits = entry["direction"], entry["bits"]
            except (KeyError, TypeError) as error:
                raise InputError(f"{path}: port {port} is malformed: {error}")
            if direction in ("input", "inout"):
                for bit in bits:
                    if isinstance(bit, int):
                        self.inputs[bit] = port

        self.driver = {}
        for name, cell in self.cells.items():
            try:
                kind = cell["type"]
                connections = cell["connections"]
                directions = cell["port_directions"]
                if not isinstance(cell.get("parameters", {}), dict):
                    raise TypeError("parameters is not a table")
                for port, bits in connections.items():
                    direction = directions[port]
                    if direction not in ("input", "output", "inout"):
                        raise InputError(f"cell {name}: port {port} has direction {direction}")
                    for bit in bits:
                        if isinstance(bit, bool) or not isinstance(bit, (int, str)):
                            raise InputError(f"cell {name}: port {port} has a bit {bit!r}")
                        if isinstance(bit, str) and bit not in ("0", "1", "x", "z"):
                            raise InputError(f"cell {name}: port {port} has a bit {bit!r}")
                        if direction == "output" and isinstance(bit, int):
                            if bit in self.driver:
                                raise InputError(f"net {bit} has two drivers, {self.driver[bit][0]} and {name}")
                            self.driver[bit] = (name, port)
            except (KeyError, TypeError, AttributeError) as error:
                raise InputError(f"cell {name} of {path} is malformed: {error}")
            if kind not in KNOWN:
                raise InputError(f"cell {name}: cell type {kind} is not supported, and only a netlist that "
                                 "nextpnr-ecp5 has packed can be read")

        self.names = {}
        hdl_names = {}
        for name, net in netnames.items():
            try:
                bits = net["bits"]
                hdlname = net.get("attributes", {}).get("hdlname")
            except (KeyError, TypeError, AttributeError) as error:
                raise InputError(f"{path}: net {name} is malformed: {error}")
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    shown = f"{name}[{index}]" if len(bits) > 1 else name
                    known = self.names.get(bit)
                    if known is None or name_rank(shown) < name_rank(known):
                        self.names[bit] = shown
                        hdl_names[bit] = hdlname.replace(" ", ".") if isinstance(hdlname, str) and len(bits) == 1 \
                            else None
        self.hdl_names = hdl_names
        self.clock_names = {}

        self.flops = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_FF":
                self.flops[name] = self.fabric_flop(name)
            elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                flop = self.io_register(name)
                if flop:
                    self.flops[name] = flop

    # Pins and parameters

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) > 1:
            raise InputError(f"cell {cell}: port {port} has {len(bits)} bits")
        return bits[0] if bits and isinstance(bits[0], int) else None

    def parameter(self, cell, key, default=None):
        value = self.cells[cell].get("parameters", {}).get(key, default)
        return value.strip() if isinstance(value, str) else value

    def net_name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def base(self, bit):
        """The net behind the global and edge clock buffers, and the best name met on the way."""
        chain = [bit]
        for _ in range(16):
            driver = self.driver.get(bit)
            source = None
            if driver is not None and self.cells[driver[0]]["type"] in BUFFERS:
                source = self.net(driver[0], BUFFERS[self.cells[driver[0]]["type"]][0])
            if source is None:
                names = [self.net_name(item) for item in chain]
                if bit in self.clock_names:
                    names.append(self.clock_names[bit])
                self.clock_names[bit] = min(names, key=name_rank)
                return bit
            bit = source
            chain.append(bit)
        raise InputError(f"net {self.net_name(bit)} is behind more than 16 buffers")

    def clock_name(self, bit):
        return self.clock_names.get(bit, self.net_name(bit))

    def fabric_flop(self, name):
        settings = {}
        for key, default in FF_DEFAULTS.items():
            value = self.parameter(name, key, default)
            if value not in FF_VALUES[key]:
                raise InputError(f"flop {name}: {key} {value!r} is not understood")
            settings[key] = value
        unknown = set(self.cells[name]["connections"]) - FLOP_PINS
        if unknown:
            raise InputError(f"flop {name}: unknown pins {', '.join(sorted(unknown))}")
        clock = self.net(name, "CLK")
        if clock is None:
            raise InputError(f"flop {name} has no clock")
        lsr = self.net(name, "LSR")
        reset = None
        if lsr is not None and settings["SRMODE"] == "ASYNC":
            reset = (self.base(lsr), settings["LSRMUX"] == "INV")
        return Flop(name, "TRELLIS_FF", self.base(clock), reset, settings["REGSET"] == "SET")

    def io_register(self, name):
        """The input register of an I/O cell, when one of its outputs is used. The gearing's reset is taken as
        asynchronous, and so is an input flop's when the cell says ASYNC."""
        outputs = [port for port, bits in self.cells[name]["connections"].items()
                   if self.cells[name]["port_directions"][port] == "output" and any(isinstance(b, int) for b in bits)]
        registered = [port for port in outputs if IO_REGISTER_OUTPUTS.fullmatch(port)]
        unknown = [port for port in outputs if port not in registered and port not in IO_PAD_OUTPUTS]
        if unknown:
            raise InputError(f"I/O cell {name}: outputs {', '.join(unknown)} are not understood")
        if not registered:
            return None
        clock = self.net(name, "CLK")
        if clock is None:
            raise InputError(f"I/O cell {name} has a registered output and no clock")
        lsr = self.net(name, "LSR")
        asynchronous = self.cells[name]["type"] == "IOLOGIC" or self.parameter(name, "SRMODE") == "ASYNC"
        used = self.parameter(name, "LSRIMUX", "LSRMUX") == "LSRMUX"
        inverted = self.parameter(name, "LSRMUX", "LSR") == "INV"
        reset = (self.base(lsr), inverted) if lsr is not None and asynchronous and used else None
        return Flop(name, self.cells[name]["type"], self.base(clock), reset, False)

    # What drives a net

    def source(self, bit):
        """(kind, cell, inputs): kind is "logic" with the input nets of the cell, "flop" for a register output, or
        "leaf" for a pad, a RAM output, a clock, the PLL lock or an undriven net, which start nothing further."""
        driver = self.driver.get(bit)
        if driver is None:
            return ("leaf", None, ())
        cell, port = driver
        kind = self.cells[cell]["type"]
        connections = self.cells[cell]["connections"]
        directions = self.cells[cell]["port_directions"]

        def inputs(excluded=()):
            return tuple(b for pin, bits in connections.items() if directions[pin] == "input" and pin not in excluded
                         for b in bits if isinstance(b, int))

        if kind == "TRELLIS_FF":
            if port != "Q":
                raise InputError(f"flop {cell} drives a net from pin {port}")
            return ("flop", cell, ())
        if kind == "TRELLIS_COMB":
            mode = self.parameter(cell, "MODE", "LOGIC")
            if mode not in COMB_MODES:
                raise InputError(f"cell {cell}: TRELLIS_COMB mode {mode} is not supported")
            if mode != "DPRAM" and any(connections.get(pin) for pin in RAM_WRITE_PINS):
                raise InputError(f"cell {cell}: RAM write pins used in mode {mode}")
            return ("logic", cell, inputs(RAM_WRITE_PINS))
        if kind == "TRELLIS_RAMW":
            return ("logic", cell, inputs())
        if kind in BUFFERS:
            return ("logic", cell, inputs(("CE",)))
        if kind == "MULT18X18D":
            if any(self.net(cell, clock) is not None for clock in MULT_CLOCKS):
                raise InputError(f"{cell}: registered MULT18X18D is not supported")
            return ("logic", cell, inputs())
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if IO_REGISTER_OUTPUTS.fullmatch(port):
                return ("flop", cell, ())
            return ("leaf", cell, ())
        return ("leaf", cell, ())

    def flop_name(self, cell):
        """A flop by the hierarchical name of its output net, or by its cell name when that net has none."""
        flop = self.flops[cell]
        outputs = ["Q"] if flop.kind == "TRELLIS_FF" else sorted(
            port for port in self.cells[cell]["connections"] if IO_REGISTER_OUTPUTS.fullmatch(port))
        for port in outputs:
            bit = self.net(cell, port)
            if bit is not None and bit in self.names and not self.names[bit].startswith("$"):
                return self.names[bit]
        return cell

    def root_name(self, root):
        kind, item = root
        if kind == "flop":
            return f"{item} ({self.source_line(item)})"
        if kind == "pad":
            return f"pad {item}"
        if kind == "undriven":
            return f"undriven {self.net_name(item)}"
        return f"{self.cells[item]['type']} {item}"

    def reset_name(self, reset):
        """A reset net by its name, and by its name in the RTL when synthesis merged it into a twin."""
        bit, inverted = reset
        name = self.net_name(bit)
        hdl = self.hdl_names.get(bit)
        if hdl and hdl != name:
            name += f" (also {hdl})"
        return name + (" inverted" if inverted else "")

    def source_line(self, cell):
        """The RTL file and line that made a cell, from the src attribute that yosys keeps."""
        source = str(self.cells[cell].get("attributes", {}).get("src", ""))
        for place in source.split("|"):
            if place and "/share/yosys/" not in place:
                return re.sub(r"(:\d+)\.\d+(-\d+\.\d+)?$", r"\1", place)
        return "RTL line unknown"

    def driver_text(self, reset):
        bit = reset[0]
        driver = self.driver.get(bit)
        if driver is None:
            return f"port {self.inputs[bit]}" if bit in self.inputs else "no driver"
        cell = driver[0]
        if cell in self.flops:
            flop = self.flops[cell]
            how = "no asynchronous set or reset"
            if flop.reset:
                how = f"asynchronously {'set' if flop.sets else 'reset'} by {self.reset_name(flop.reset)}"
            return f"{cell} ({flop.kind}, {how})"
        return f"{cell} ({self.cells[cell]['type']})"


# Walks

def walk(netlist, starts, children, own, memo):
    """Union over the nets reached from starts through children of own(net), memoized per net, without
    recursion. A loop through logic cannot be classified."""
    active = set()
    for start in starts:
        if start in memo:
            continue
        stack = [(start, False)]
        while stack:
            bit, done = stack.pop()
            if done:
                active.discard(bit)
                found = set(own(bit))
                for child in children(bit):
                    found |= memo[child]
                memo[bit] = frozenset(found)
                continue
            if bit in memo:
                continue
            if bit in active:
                raise InputError(f"combinational loop through {netlist.net_name(bit)}")
            active.add(bit)
            stack.append((bit, True))
            for child in children(bit):
                if child not in memo:
                    if child in active:
                        raise InputError(f"combinational loop through {netlist.net_name(child)}")
                    stack.append((child, False))
    return memo


class Check:
    def __init__(self, netlist):
        self.netlist = netlist
        self.sources = {}
        self.root_memo = {}
        self.cone_memo = {}
        # Reset net -> (inverted, clock) of every flop it clears asynchronously, and the output of every reset
        # synchronizer with its own clock
        self.resets = defaultdict(set)
        for flop in netlist.flops.values():
            if flop.reset:
                self.resets[flop.reset[0]].add((flop.reset[1], flop.clock))
        for cell, flop in netlist.flops.items():
            if self.synchronizer(cell) and netlist.net(cell, "Q") is not None:
                self.resets[netlist.net(cell, "Q")].add((False, flop.clock))

    def source(self, bit):
        if bit not in self.sources:
            self.sources[bit] = self.netlist.source(bit)
        return self.sources[bit]

    # Roots

    def constant(self, bit):
        if bit is None:
            return True
        driver = self.netlist.driver.get(bit)
        if driver is None or self.netlist.cells[driver[0]]["type"] != "TRELLIS_COMB":
            return False
        return self.source(bit)[2] == ()

    def synchronizer(self, cell, depth=0):
        """A flop set by S that only S can set: its data is a constant or the output of another such flop set by
        the same net, as in a reset synchronizer. Any other flop set by S can also be set by its own logic."""
        flop = self.netlist.flops[cell]
        if flop.kind != "TRELLIS_FF" or not flop.reset or not flop.sets or depth > 8:
            return False
        for pin in ("DI", "M"):
            bit = self.netlist.net(cell, pin)
            if self.constant(bit):
                continue
            kind, previous, _ = self.source(bit)
            if kind != "flop" or self.netlist.flops[previous].reset != flop.reset or \
                    not self.synchronizer(previous, depth + 1):
                return False
        return True

    def root_children(self, bit):
        kind, cell, inputs = self.source(bit)
        if kind == "logic":
            return inputs
        if kind == "flop":
            flop = self.netlist.flops[cell]
            if flop.kind == "TRELLIS_FF" and flop.reset and flop.sets:
                return (flop.reset[0],)
        return ()

    def root_own(self, bit):
        kind, cell, _ = self.source(bit)
        if kind == "flop":
            return () if self.synchronizer(cell) else (("flop", cell),)
        if kind == "leaf":
            if cell is None:
                return (("pad", self.netlist.inputs[bit]),) if bit in self.netlist.inputs else (("undriven", bit),)
            if self.netlist.cells[cell]["type"] == "TRELLIS_IO":
                pad = self.netlist.net(cell, "B")
                return (("pad", self.netlist.net_name(pad) if pad is not None else cell),)
            return (("cell", cell),)
        return ()

    def roots(self, reset):
        bit = reset[0]
        walk(self.netlist, [bit], self.root_children, self.root_own, self.root_memo)
        return self.root_memo[bit]

    def synchronous(self, reset, clock):
        """Every root is a flop of the clock with no asynchronous set or reset."""
        roots = self.roots(reset)
        if not roots:
            return False
        for kind, item in roots:
            if kind != "flop":
                return False
            flop = self.netlist.flops[item]
            if flop.kind != "TRELLIS_FF" or flop.reset or flop.clock != clock:
                return False
        return True

    # Cones

    def cone_children(self, bit):
        kind, _, inputs = self.source(bit)
        return inputs if kind == "logic" else ()

    def cone_own(self, bit):
        """(how, reset, clock) of what reaches this net: "net" when it is a reset net, "flop" when a flop that
        the reset clears drives it. A synchronizer flop whose output is a reset of its own clock counts as that
        reset only, because the two have the same roots."""
        found = [("net", (bit, inverted), clock) for inverted, clock in self.resets.get(bit, ())]
        kind, cell, _ = self.source(bit)
        if kind == "flop":
            flop = self.netlist.flops[cell]
            if flop.reset and not (flop.sets and any(clock == flop.clock for _, clock in self.resets.get(bit, ()))):
                found.append(("flop", flop.reset, flop.clock))
        return found

    def cone(self, bits):
        walk(self.netlist, bits, self.cone_children, self.cone_own, self.cone_memo)
        found = set()
        for bit in bits:
            found |= self.cone_memo[bit]
        return found

    def launches(self, bits, reset, clock):
        """Flops that the reset clears whose outputs reach bits, and whether the reset net itself does."""
        flops, direct, seen, stack = set(), False, set(), list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            entries = self.cone_memo.get(bit, ())
            if ("net", reset, clock) not in entries and ("flop", reset, clock) not in entries:
                continue
            own = self.cone_own(bit)
            if ("net", reset, clock) in own:
                direct = True
            if ("flop", reset, clock) in own:
                flops.add(self.source(bit)[1])
            stack.extend(self.cone_children(bit))
        return flops, direct


def capture_inputs(netlist, cell, with_reset):
    pins = ["DI", "M", "CE"] + (["LSR"] if with_reset else [])
    return [bit for bit in (netlist.net(cell, pin) for pin in pins) if bit is not None]


def own_resets(netlist, check, cell, flop):
    """(how, resets, capture inputs) of a fabric flop: cleared asynchronously on LSR, synchronously on LSR from a
    reset net, or by a reset net in the logic in front of it, where synthesis folded a synchronous reset. Flops
    with none of these hold data and are not judged."""
    if flop.reset:
        return "asynchronous", (flop.reset,), capture_inputs(netlist, cell, False)
    lsr = netlist.net(cell, "LSR")
    if lsr is not None and netlist.base(lsr) in check.resets:
        inverted = netlist.parameter(cell, "LSRMUX", "LSR") == "INV"
        return "synchronous", ((netlist.base(lsr), inverted),), capture_inputs(netlist, cell, False)
    inputs = capture_inputs(netlist, cell, True)
    folded = tuple(sorted({reset for how, reset, clock in check.cone(inputs) if how == "net" and clock == flop.clock}))
    return ("in its logic", folded, inputs) if folded else (None, (), inputs)


HOW = ("asynchronous", "synchronous", "in its logic")
HOW_TEXT = {"asynchronous": "asynchronously", "synchronous": "synchronously on LSR", "in its logic": "in logic"}


def judge(netlist):
    """(check, failures, counts): failures maps (R, clock) to a list of (flop, how, own resets) that R reaches
    while their own resets may not be asserted."""
    check = Check(netlist)
    failures = defaultdict(list)
    counts = {"unjudged": 0, "implied": 0, "clocked": 0, "io": 0, **{how: 0 for how in HOW}}
    for cell, flop in sorted(netlist.flops.items()):
        if flop.kind != "TRELLIS_FF":
            counts["io"] += 1
            continue
        how, own, inputs = own_resets(netlist, check, cell, flop)
        if how is None:
            counts["unjudged"] += 1
            continue
        counts[how] += 1
        own_roots = frozenset().union(*(check.roots(reset) for reset in own))
        candidates = {reset for kind, reset, clock in check.cone(inputs) if clock == flop.clock
                      and reset not in own and (kind == "flop" or how != "in its logic")}
        for reset in sorted(candidates):
            if check.synchronous(reset, flop.clock):
                counts["clocked"] += 1
            elif check.roots(reset) <= own_roots:
                counts["implied"] += 1
            else:
                failures[(reset, flop.clock)].append((cell, how, own, inputs))
    return check, failures, counts


# Report

def compress(names):
    """Bits of one bus on one line: a[0], a[1], a[2], b become a[0-2], b."""
    buses = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses[match[1]].append(int(match[2]))
        else:
            buses[name].append(None)
    shown = []
    for bus, indices in sorted(buses.items()):
        if None in indices:
            shown.append(bus)
        ranges = []
        for number in sorted(index for index in indices if index is not None):
            if ranges and number == ranges[-1][1] + 1:
                ranges[-1][1] = number
            else:
                ranges.append([number, number])
        if ranges:
            shown.append(bus + "[" + ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges)
                         + "]")
    return shown


def flop_list(netlist, cells):
    """Flops by the RTL line that made them, with the names that synthesis kept for them."""
    lines = defaultdict(list)
    for cell in cells:
        lines[netlist.source_line(cell)].append(netlist.flop_name(cell))
    shown = []
    for line, names in sorted(lines.items()):
        shown.append(f"{line} ({len(names)}: {', '.join(compress(names))})")
    return "; ".join(shown)


def report(netlist, check, failures, counts, source):
    lines = [f"Reset paths of {source}", ""]
    order = sorted(failures, key=lambda key: (netlist.clock_name(key[1]), netlist.reset_name(key[0])))
    if order:
        lines += ["| Group | Reset | Clock | Driven by | Roots | Launching flops | Net used in logic | "
                  "Capturing flops | Result |", "|---|---|---|---|---|---|---|---|---|"]
    details = []
    for number, key in enumerate(order, 1):
        reset, clock = key
        captures = failures[key]
        roots = check.roots(reset)
        launch_flops, direct = check.launches([bit for *_, inputs in captures for bit in inputs], reset, clock)
        lines.append(f"| {number} | {netlist.reset_name(reset)} | {netlist.clock_name(clock)} | "
                     f"{netlist.driver_text(reset)} | {len(roots)} | {len(launch_flops)} | "
                     f"{'yes' if direct else 'no'} | {len(captures)} | FAIL |")
        details += ["", f"Group {number}: {netlist.reset_name(reset)} on {netlist.clock_name(clock)}", "",
                    f"- Driven by {netlist.driver_text(reset)}",
                    "- Roots: " + ", ".join(sorted(netlist.root_name(root) for root in roots))]
        if launch_flops:
            details.append(f"- Launching flops ({len(launch_flops)}): {flop_list(netlist, launch_flops)}")
        if direct:
            details.append("- The reset net itself is in the capturing flops' logic")
        by_reset = defaultdict(list)
        for cell, how, own, _ in captures:
            by_reset[(how, own)].append(cell)
        for (how, own), cells in sorted(by_reset.items(), key=lambda item: (HOW.index(item[0][0]), item[0][1])):
            own_roots = frozenset().union(*(check.roots(item) for item in own))
            missing = sorted(netlist.root_name(root) for root in roots - own_roots)
            details.append(f"- {len(cells)} capturing flops cleared {HOW_TEXT[how]} by "
                           f"{' or '.join(netlist.reset_name(item) for item in own)}, whose roots lack "
                           f"{', '.join(missing)}: {flop_list(netlist, cells)}")
    lines += details
    judged = sum(counts[how] for how in HOW)
    lines += ["", f"{judged} flops were judged: {counts['asynchronous']} cleared asynchronously, "
              f"{counts['synchronous']} synchronously from a reset net on their LSR pin and {counts['in its logic']} "
              f"by a reset net in their logic. {counts['unjudged']} flops with no reset were not judged, because "
              f"they hold data that flops with a reset qualify, and neither were {counts['io']} input registers "
              f"in I/O cells. {counts['implied']} paths came from a reset that the capturing flop's own reset "
              f"implies, and {counts['clocked']} from a reset that asserts synchronously."]
    groups = f"{len(order)} failed group" + ("" if len(order) == 1 else "s")
    summary = (f"reset paths: {groups}, {sum(len(cells) for cells in failures.values())} capturing flops in them, "
               f"{judged} flops judged, {counts['unjudged']} with no reset not judged")
    return lines, summary


def run(netlist_path, out=None):
    """(exit code, report lines, summary line) of one netlist. Raises InputError on a netlist it cannot judge."""
    netlist = Netlist(netlist_path)
    check, failures, counts = judge(netlist)
    lines, summary = report(netlist, check, failures, counts, netlist_path)
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text("\n".join(lines + ["", summary]) + "\n")
    return (1 if failures else 0), lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="JSON written by nextpnr-ecp5 --write, packed or routed")
    parser.add_argument("--out", help="also write the report here")
    arguments = parser.parse_args()
    try:
        code, lines, summary = run(arguments.netlist, arguments.out)
    except InputError as error:
        print(f"reset paths: {error}", file=sys.stderr)
        return 2
    except Exception:
        # A fault of the script itself must not read as a failed group
        traceback.print_exc()
        print("reset paths: the check stopped on an internal error", file=sys.stderr)
        return 2
    print("\n".join(lines + ["", summary]))
    return code


if __name__ == "__main__":
    sys.exit(main())
