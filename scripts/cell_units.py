# Unit of each cell in the flat synthesized netlist
#
# Registers and clock gates keep their hierarchical names (u_gain_solver.result_re[14]...),
# but the mapped logic is named _123456_. Such a cell takes the unit of the RTL file that
# its output net came from, where only one unit uses that file, and otherwise the unit that
# most of its loads belong to (or, failing loads, its drivers), repeated until nothing
# changes. The top level is called channel_estimator.

import collections
import re

from netlist import Netlist, liberty_files, read_directions

TOP = "channel_estimator"
AUTOMATIC = re.compile(r"^_\d+_$")
ATTRIBUTES = r"((?:\(\*[^*]*\*\)\s*)+)"


def unit_of_name(name):
    if AUTOMATIC.match(name):
        return None
    if "." in name:
        return name.split(".", 1)[0]
    return TOP


def rtl_files(source):
    return [part.split(":", 1)[0] for part in source.split("|") if part.startswith("rtl/")]


def source_attributes(text):
    cells = {}
    for match in re.finditer(ATTRIBUTES + r"(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\(", text):
        source = re.search(r'src = "([^"]*)"', match.group(1))
        if source:
            cells[match.group(3).lstrip("\\")] = source.group(1)
    wires = {}
    for match in re.finditer(ATTRIBUTES + r"wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|[\w$]+)\s*;", text):
        source = re.search(r'src = "([^"]*)"', match.group(1))
        if source:
            wires[match.group(2).lstrip("\\")] = source.group(1)
    return cells, wires


class SynthesizedUnits:
    def __init__(self, path):
        self.directions = read_directions(liberty_files())
        self.netlist = Netlist(path, self.directions)
        if self.netlist.unparsed:
            raise ValueError("%s: %d statements not parsed, first: %s" % (
                path, len(self.netlist.unparsed), self.netlist.unparsed[0]))
        with open(path) as netlist:
            self.cell_sources, self.wire_sources = source_attributes(netlist.read())
        self.macros = {name for name, cell in self.netlist.cells.items() if cell.startswith("sky130_sram_")}
        self.wrappers = {unit_of_name(name) for name in self.macros}
        self.units = {}
        self.method = collections.Counter()
        self.assign()

    def outputs(self, name):
        cell = self.netlist.cells[name]
        return [net for pin, nets in self.netlist.pins[name].items()
                if self.directions[cell].get(pin) == "output" for net in nets]

    def inputs(self, name):
        cell = self.netlist.cells[name]
        return [net for pin, nets in self.netlist.pins[name].items()
                if self.directions[cell].get(pin) != "output" for net in nets]

    def assign(self):
        # Files used by one unit only, from the named cells
        users = collections.defaultdict(set)
        for name, source in self.cell_sources.items():
            unit = unit_of_name(name)
            if unit:
                for path in rtl_files(source):
                    users[path].add(unit)
        self.file_units = {path: units.pop() for path, units in users.items() if len(units) == 1}

        # Names, then the source of the output nets
        pending = []
        for name in self.netlist.cells:
            if name in self.macros:
                continue
            unit = unit_of_name(name)
            if unit:
                self.units[name] = unit
                self.method["name"] += 1
                continue
            found = set()
            for net in self.outputs(name):
                found.add(unit_of_name(net) if "." in net else None)
                source = self.wire_sources.get(re.sub(r"\[\d+\]$", "", net), "")
                found.update(self.file_units.get(path) for path in rtl_files(source))
            found.discard(None)
            if len(found) == 1:
                self.units[name] = found.pop()
                self.method["output net source"] += 1
            else:
                pending.append(name)

        # Loads, then drivers
        while pending:
            found = {}
            for name in pending:
                votes = collections.Counter(self.units[reader] for net in self.outputs(name)
                                            for reader, _ in self.netlist.readers.get(net, []) if reader in self.units)
                if not votes:
                    votes = collections.Counter(self.units[driver] for net in self.inputs(name)
                                                for driver, _ in self.netlist.drivers.get(net, []) if driver in self.units)
                if votes:
                    found[name] = max(sorted(votes), key=votes.get)
            if not found:
                break
            self.units.update(found)
            self.method["loads or drivers"] += len(found)
            pending = [name for name in pending if name not in found]

        # Tie cells and anything else that reaches only macros and ports
        for name in pending:
            self.units[name] = TOP
            self.method["top level, nothing to follow"] += 1
