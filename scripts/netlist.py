# Flat gate-level netlists and the pin directions of the kit cells

import glob
import os
import re


def liberty_files():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref")
    files = [os.path.join(kit, "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")]
    files += sorted(glob.glob(os.path.join(kit, "sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib")))
    return files


def read_directions(paths):
    directions = {}
    cell = None
    pin = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$]+)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in paths:
        with open(path) as liberty:
            for line in liberty:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


IDENTIFIER = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)(\s*\[\s*\d+\s*\])?")
CONSTANT = re.compile(r"\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+")
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
RANGE = r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"


def net_names(expression):
    names = []
    for match in IDENTIFIER.finditer(CONSTANT.sub(" ", expression)):
        if match.group(1):
            names.append(match.group(1))
        else:
            names.append(match.group(2) + (re.sub(r"\s", "", match.group(3)) if match.group(3) else ""))
    return names


def bits(name, high, low):
    if high is None:
        return [name]
    first, last = sorted((int(high), int(low)))
    return ["%s[%d]" % (name, bit) for bit in range(first, last + 1)]


class Netlist:
    def __init__(self, path, directions):
        self.modules = 0
        self.ports = {}
        self.wires = set()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.readers = {}
        self.assigns = []
        self.unparsed = []
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            body = statement.strip()
            if body.startswith("endmodule"):
                body = body[len("endmodule"):].strip()
            if body:
                self.parse(body, directions)

    def parse(self, body, directions):
        head = body.split(None, 1)[0]
        if head == "module":
            self.modules += 1
            return
        if head in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s+(?:wire\s+)?" + RANGE + r"(.+)", body, re.S)
            for name in match.group(4).replace(",", " ").split():
                for net in bits(name.lstrip("\\"), match.group(2), match.group(3)):
                    self.ports[net] = head
                    self.wires.add(net)
                    table = self.drivers if head == "input" else self.readers
                    table.setdefault(net, []).append(("port", net))
            return
        if head == "wire":
            match = re.match(r"wire\s+" + RANGE + r"(.+)", body, re.S)
            for name in match.group(3).replace(",", " ").split():
                self.wires.update(bits(name.lstrip("\\"), match.group(1), match.group(2)))
            return
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)", body, re.S)
            index = len(self.assigns)
            self.assigns.append((net_names(match.group(1)), net_names(match.group(2))))
            for net in self.assigns[index][0]:
                self.drivers.setdefault(net, []).append(("assign", index))
            for net in self.assigns[index][1]:
                self.readers.setdefault(net, []).append(("assign", index))
            return
        match = INSTANCE.match(body)
        if match and match.group(1) not in directions and not match.group(3).strip():
            # tap and other physical cells without signal pins
            return
        if not match or match.group(1) not in directions:
            self.unparsed.append(body.splitlines()[0][:100])
            return
        cell, instance = match.group(1), match.group(2).lstrip("\\")
        self.cells[instance] = cell
        self.pins[instance] = {}
        for pin, expression in CONNECTION.findall(match.group(3)):
            direction = directions[cell].get(pin)
            if direction is None:
                self.unparsed.append("%s %s pin %s" % (cell, instance, pin))
                continue
            nets = net_names(expression)
            self.pins[instance][pin] = nets
            table = self.drivers if direction == "output" else self.readers
            for net in nets:
                table.setdefault(net, []).append((instance, pin))
