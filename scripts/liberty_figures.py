#!/usr/bin/env python3
"""Main figures of the block's timing models: scripts/liberty_figures.py LIB..."""
import re
import sys

LOAD_PF = 0.010


def groups(text):
    """Pin name and timing groups of each pin, from the model's plain layout"""
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        yield pin.group(1), re.findall(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), re.S)


def values(timing, table):
    match = re.search(table + r"\([^)]*\)\s*\{(.*?)\}", timing, re.S)
    if not match:
        return None
    index = re.search(r'index_1\("([^"]+)"\)', match.group(1))
    numbers = [float(value) for value in re.search(r'values\("([^"]+)"\)', match.group(1)).group(1).split(",")]
    if index:
        return [float(value) for value in index.group(1).split(",")], numbers
    return None, numbers


def at_load(table):
    index, numbers = table
    for (low, high), (first, second) in zip(zip(index, index[1:]), zip(numbers, numbers[1:])):
        if low <= LOAD_PF <= high:
            return first + (second - first) * (LOAD_PF - low) / (high - low)
    raise ValueError("load outside the table")


def figures(path):
    text = open(path).read()
    insertion = {}
    setup = []
    hold = []
    outputs = []
    for pin, timings in groups(text):
        for timing in timings:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                insertion[kind] = values(timing, "cell_rise")[1][0]
            elif kind in ("setup_rising", "hold_rising"):
                worst = max(max(values(timing, name)[1]) for name in ("rise_constraint", "fall_constraint"))
                (setup if kind == "setup_rising" else hold).append((worst, pin))
            elif kind == "rising_edge":
                outputs += [(at_load(values(timing, name)), pin) for name in ("cell_rise", "cell_fall")]
    if len(insertion) != 2 or not setup or not hold or not outputs:
        raise SystemExit("liberty_figures: %s lacks a clock tree path, a setup, a hold or an output arc" % path)
    largest_setup = max(setup)
    largest_hold = max(hold)
    return ("%.2f, %.2f" % (insertion["min_clock_tree_path"], insertion["max_clock_tree_path"]),
            "%.2f (%s)" % largest_setup, "%.2f (%s)" % largest_hold,
            "%.2f to %.2f (%s)" % (min(outputs)[0], *max(outputs)))


for path in sys.argv[1:]:
    print(path, *figures(path), sep="  |  ")
