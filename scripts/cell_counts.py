#!/usr/bin/env python3
# Cell counts by unit after synthesis and by kind in the final layout
# scripts/cell_counts.py --synthesized 1_2_yosys.v [--final DUMP] (DUMP from scripts/layout_dump.tcl)

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_units import TOP, SynthesizedUnits  # noqa: E402

REGISTER = re.compile(r"__s?e?dfxtp_\d+$")
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")
BUFFER = re.compile(r"__(clk)?buf_\d+$")

# Cells that the flow adds after synthesis, by the names that each step gives them
FLOW_KINDS = [
    ("clock tree", r"^(clkbuf_|clkload|delaybuf_|clock_root_buffer|clock_balance_buffer_)"),
    ("repair buffers", r"^(place|hold|wire|load_slew|rebuffer|max_cap|slew_buffer|clone|split)\d*"),
    ("port buffers", r"^(input|output)\d+$"),
    ("SRAM pin, scan enable and scan port buffers", r"^(sram_pin_buffer_|scan_enable_buffer|scan_in_buffer|scan_out_buffer)"),
    ("tie cells at SRAM pins", r"^u_\w+\.u_macro_\d+(_\d+)?$"),
    ("antenna buffers", r"^antenna_buffer_\d+$"),
]


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print()


def synthesized_table(units):
    counts = collections.defaultdict(collections.Counter)
    for name, unit in units.units.items():
        cell = units.netlist.cells[name]
        counts[unit]["cells"] += 1
        if REGISTER.search(cell):
            counts[unit]["registers"] += 1
        elif CLOCK_GATE.search(cell):
            counts[unit]["clock gates"] += 1
        elif BUFFER.search(cell):
            counts[unit]["buffers"] += 1
    order = sorted((unit for unit in counts if unit not in units.wrappers and unit != TOP),
                   key=lambda unit: -counts[unit]["cells"])
    order += sorted(units.wrappers) + [TOP]
    columns = ["cells", "registers", "clock gates", "buffers"]
    rows = [[unit] + ["{:,}".format(counts[unit][column]) for column in columns] for unit in order]
    total = collections.Counter()
    for unit in order:
        total.update(counts[unit])
    rows.append(["total"] + ["{:,}".format(total[column]) for column in columns])
    table("Synthesized cells by unit (SRAM macros not counted: %d)" % len(units.macros), ["unit"] + columns, rows)
    table("How the cells were given a unit", ["method", "cells"],
          [[method, "{:,}".format(count)] for method, count in units.method.most_common()])
    return total["cells"]


def final_table(units, path):
    kinds = collections.Counter()
    unknown = []
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] != "inst":
                continue
            name, master, kind = fields[1:4]
            name = name.replace("\\", "")
            if kind == "BLOCK":
                kinds["SRAM macros"] += 1
            elif kind == "CORE_SPACER" or "__decap_" in master or "__fill_" in master:
                kinds["fill and decap (not counted)"] += 1
            elif kind == "CORE_WELLTAP":
                kinds["taps"] += 1
            elif kind == "CORE_ANTENNACELL":
                kinds["antenna diodes"] += 1
            elif name.startswith("spare_"):
                kinds["spares"] += 1
            elif name in units.units:
                if REGISTER.search(master):
                    kinds["registers (scan flops)"] += 1
                elif CLOCK_GATE.search(master):
                    kinds["clock gates"] += 1
                else:
                    kinds["logic from synthesis"] += 1
            else:
                matches = [title for title, pattern in FLOW_KINDS if re.match(pattern, name)]
                if len(matches) == 1:
                    kinds[matches[0]] += 1
                else:
                    unknown.append(name)
    order = ["logic from synthesis", "registers (scan flops)", "clock gates", "clock tree", "repair buffers",
             "port buffers", "SRAM pin, scan enable and scan port buffers", "tie cells at SRAM pins",
             "antenna diodes", "antenna buffers", "taps", "spares"]
    rows = [[kind, "{:,}".format(kinds[kind])] for kind in order]
    rows.append(["total", "{:,}".format(sum(kinds[kind] for kind in order))])
    rows += [[kind, "{:,}".format(kinds[kind])] for kind in ("SRAM macros", "fill and decap (not counted)")]
    table("Final cells by kind (%s)" % path, ["kind", "cells"], rows)
    if unknown:
        print("FAIL %d cells of no known kind, first: %s" % (len(unknown), " ".join(unknown[:5])))
        return False
    return True


parser = argparse.ArgumentParser()
parser.add_argument("--synthesized", required=True)
parser.add_argument("--final")
arguments = parser.parse_args()

units = SynthesizedUnits(arguments.synthesized)
synthesized_table(units)
if arguments.final and not final_table(units, arguments.final):
    sys.exit(1)
