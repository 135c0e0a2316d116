#!/usr/bin/env python3
# Targets that the sign-off command does not measure, against the project's own reports

import argparse
import json
import os
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", type=pathlib.Path, required=True)
parser.add_argument("--config", type=pathlib.Path, required=True)
parser.add_argument("--signoff", type=pathlib.Path, required=True)
parser.add_argument("--output", type=pathlib.Path, required=True)
arguments = parser.parse_args()

NOT_MEASURED = "not measured"
rows = []
failed = False


def read(path):
    try:
        return path.read_text()
    except OSError:
        return None


# The first verdict line whose text matches, as (passed, match)
def verdict(text, pattern):
    for line in (text or "").splitlines():
        found = re.match(r"(ok|PASS|FAIL)\s+(.*)$", line)
        if found:
            match = re.search(pattern, found.group(2))
            if match:
                return found.group(1) != "FAIL", match
    return None, None


def add(target, required, source, measured, ok=None):
    global failed
    if measured is None:
        measured = NOT_MEASURED
        failed = True
    elif ok is False:
        measured += " (FAIL)"
        failed = True
    rows.append((target, required, measured, os.path.relpath(source)))


# Floorplan
floorplan_path = arguments.reports / "check_floorplan.txt"
floorplan = read(floorplan_path)
ok, match = verdict(floorplan, r"utilization ([\d.]+)%")
add("Utilization (cells over core less SRAM keep-outs)", "45%", floorplan_path,
    match and f"{match.group(1)}%", ok)
ok, match = verdict(floorplan, r"core height over width ([\d.]+)")
add("Outline, height over width", "near 3:2", floorplan_path, match and match.group(1), ok)
ok, match = verdict(floorplan, r"core ([\d.]+) x ([\d.]+) um")
if match:
    width, height = float(match.group(1)), float(match.group(2))
    edge = f"{'west' if height > width else 'south'} ({max(width, height):.0f} um)"
else:
    edge = None
add("Outline, long edge", "west", floorplan_path, edge, ok)
ok, match = verdict(floorplan, r"west pins on (\S+) .* order")
add("Wide buses", "west edge, pin order of the FFT block", floorplan_path,
    match and f"west edge on {match.group(1)}, documented order", ok)
ok, match = verdict(floorplan, r"south pins on (\S+) .* order")
add("Clock, reset and scan pins", "south edge", floorplan_path,
    match and f"south edge on {match.group(1)}, documented order", ok)

# The check's own total, so that a failing line that no row above reads still fails the table
total = re.search(r"^floorplan check: (\d+) failed$", floorplan or "", re.MULTILINE)
checked = re.findall(r"^(ok|FAIL) ", floorplan or "", re.MULTILINE)
failing = checked.count("FAIL")
add("Floorplan and scan check, every rule", "every rule met", floorplan_path,
    total and f"{failing} of {len(checked)} failing", bool(total) and int(total.group(1)) == 0 and failing == 0)

# Routing layers
config = read(arguments.config)
layers = {}
for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
    found = re.search(rf"^export {name} = (\S+)$", config or "", re.MULTILINE)
    if found:
        layers[name] = found.group(1)
if len(layers) == 3:
    measured = (f"signals {layers['MIN_ROUTING_LAYER']} to {layers['MAX_ROUTING_LAYER']}, "
                f"clocks {layers['MIN_CLK_ROUTING_LAYER']} to {layers['MAX_ROUTING_LAYER']}")
    ok = layers["MAX_ROUTING_LAYER"] in ("met1", "met2", "met3", "met4")
else:
    measured, ok = None, None
add("Signal routing layers", "li1 to met4", arguments.config, measured, ok)

# Spares
spares_path = arguments.reports / "check_spares.txt"
spares = read(spares_path)
ok, match = verdict(spares, r"is ([\d.]+)% of")
add("Spare cell area", "2 to 4% of cell area", spares_path, match and f"{match.group(1)}%", ok)
ok, match = verdict(spares, r"(\d+) of (\d+) squares of rows hold")
add("Spare kit in every 100 um square of rows", "NAND2, NOR2, INV, MUX2, scan flop", spares_path,
    match and f"{match.group(1)} of {match.group(2)} squares", ok)

# Clock tree, one report per corner
for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
    clock_path = arguments.reports / f"clock_report_{corner}.txt"
    clock = read(clock_path) or ""
    values = {}
    for name, value in re.findall(r"^(Insertion delay \w+|Skew over all registers|SRAM \w+ clk0 from the mean) "
                                  r"\(ns\)\s+([-+\d.]+)$", clock, re.MULTILINE):
        values[name] = float(value)
    complete = "clock report: " in clock
    insertion = [values.get(f"Insertion delay {side}") for side in ("min", "mean", "max")]
    measured = None
    if complete and None not in insertion:
        measured = "{:.3f} / {:.3f} / {:.3f} ns".format(*insertion)
    add(f"Clock insertion delay min / mean / max, {corner}", "recorded, no limit", clock_path, measured)
    skew = values.get("Skew over all registers")
    add(f"Clock skew over all registers, {corner}", "recorded, no limit", clock_path,
        f"{skew:.3f} ns" if complete and skew is not None else None)
    offsets = [value for name, value in values.items() if name.startswith("SRAM ")]
    measured, ok = None, None
    if complete and len(offsets) == 9:
        measured = f"{min(offsets):+.3f} to {max(offsets):+.3f} ns"
        ok = not re.search(r"^FAIL .*clk0", clock, re.MULTILINE)
    add(f"SRAM clk0 against the register mean, {corner}", "within 0.5 ns", clock_path, measured, ok)
    holds = [float(value) for value in re.findall(r"^SRAM \w+ read hold slack \(ns\)\s+([-+\d.]+)$", clock,
                                                  re.MULTILINE)]
    measured, ok = None, None
    if complete and len(holds) == 9:
        measured = f"worst slack {min(holds):+.3f} ns"
        ok = not re.search(r"^FAIL .*read data hold", clock, re.MULTILINE)
    add(f"SRAM read data hold at the capture flops, {corner}", "dout0 held from the clk0 edge", clock_path,
        measured, ok)

# Latency figures of the sustained workload
signoff_text = read(arguments.signoff)
figures = {}
if signoff_text:
    try:
        figures = json.loads(signoff_text).get("figures") or {}
    except json.JSONDecodeError:
        figures = {}


def span(name):
    low, high = figures.get(f"bench_min_{name}"), figures.get(f"bench_max_{name}")
    if low is None or high is None:
        return None
    return f"{low:,.0f} to {high:,.0f} cycles"


add("A0 body latency", "exactly 10,240 cycles", arguments.signoff, span("body_latency_cycles"))
add("Delays ready, from the first body sample's entry", "before 10,240 cycles", arguments.signoff,
    span("delays_ready_cycles"))
add("Response, from a frame's last pilot", "within 42,000 cycles", arguments.signoff, span("response_cycles"))

# Table
header = ("Target", "Required", "Measured", "Source")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
rule = "   " + "  ".join("=" * width for width in widths)
lines = [".. table:: Targets against measured results", "", rule,
         "   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
for row in rows:
    lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
lines.append(rule)
table = "\n".join(lines) + "\n"
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(table)
print(table)
if failed:
    print("targets: some target is not measured or fails")
    sys.exit(1)
