#!/usr/bin/env python3
# Nets and spares that a respin changed, from two dumps of scripts/layout_dump.tcl
# scripts/layout_changes.py BEFORE AFTER prints the changed nets, one a line

import collections
import re
import sys

# Pins that join a flop to its clock leaf and scan chain, not to the function
TEST_PINS = ("CLK", "SCD", "SCE")


class Dump:
    def __init__(self, path):
        self.die = None
        self.core = None
        self.instances = {}
        self.ports = collections.defaultdict(list)
        self.nets = {}
        self.drivers = {}
        self.net_of = {}
        with open(path) as dump:
            for line in dump:
                fields = line.split()
                if fields[0] == "inst":
                    self.instances[fields[1]] = (fields[2], fields[3], tuple(map(float, fields[4:8])))
                elif fields[0] == "net":
                    pins = frozenset(pin.lstrip(">") for pin in fields[2:])
                    self.nets[fields[1]] = pins
                    self.drivers[fields[1]] = [pin[1:] for pin in fields[2:] if pin.startswith(">")]
                    for pin in pins:
                        self.net_of[pin] = fields[1]
                elif fields[0] == "port":
                    self.ports[fields[1]].append((fields[2], tuple(map(float, fields[3:7]))))
                elif fields[0] in ("die", "core"):
                    setattr(self, fields[0], tuple(map(float, fields[1:5])))
        if self.die is None or not self.instances or not self.nets:
            raise ValueError("%s: no die, instances or nets" % path)


def instance(pin):
    return pin.rsplit("/", 1)[0]


def is_spare(name):
    return name.startswith("spare_")


class Changes:
    def __init__(self, before, after):
        self.before = before
        self.after = after
        unchanged = set(before.nets.values())
        self.nets = sorted(name for name, pins in after.nets.items() if pins not in unchanged)

        # A pin is reconnected when its net in the respin holds a pin that its old net did not.
        self.new_neighbours = {}
        for name in self.nets:
            pins = after.nets[name]
            for pin in pins:
                old = before.nets.get(before.net_of.get(pin), frozenset())
                added = pins - old - {pin}
                if added:
                    self.new_neighbours[pin] = added

        self.spares = sorted({instance(pin) for pin in self.new_neighbours
                              if is_spare(instance(pin)) and pin.rsplit("/", 1)[1] not in TEST_PINS})

        self.pins = collections.defaultdict(list)
        for pin in after.net_of:
            self.pins[instance(pin)].append(pin)

    def reached(self, pin, units, depth=0):
        # Units behind a pin: the loads of an output, the driver of an input, looked for
        # through cells that carry no unit (repair and clock buffers). The reset reaches the
        # far spares through ten or more repair buffers.
        after = self.after
        net = after.net_of.get(pin)
        if net is None or depth > 40:
            return set()
        forward = pin in after.drivers[net]
        others = [other for other in after.nets[net] if other != pin] if forward else after.drivers[net]
        found = set()
        for other in others:
            name = instance(other).replace("\\", "")
            if other.startswith("port/"):
                found.add(other)
            elif other.rsplit("/", 1)[1] in TEST_PINS:
                continue
            elif is_spare(name):
                found.add(name)
            elif name in units:
                found.add(units[name])
            else:
                for cell_pin in self.pins[instance(other)]:
                    if (cell_pin in after.drivers[after.net_of[cell_pin]]) == forward:
                        found |= self.reached(cell_pin, units, depth + 1)
        return found

    def connections(self, spare, units):
        found = set()
        for pin in self.pins[spare]:
            if pin in self.new_neighbours and pin.rsplit("/", 1)[1] not in TEST_PINS:
                found |= self.reached(pin, units)
        found.discard(spare)
        return found


def spare_kind(name):
    return re.sub(r"^spare_|_\d+$", "", name)


if __name__ == "__main__":
    changes = Changes(Dump(sys.argv[1]), Dump(sys.argv[2]))
    print("\n".join(changes.nets))
