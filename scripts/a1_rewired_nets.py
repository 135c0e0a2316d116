#!/usr/bin/env python3
# A1's exception list against the nets that A1 rewires:
#   scripts/a1_rewired_nets.py A0_DEF A1_DEF [CONFIG VIA_RETURN_REPORT]
#
# A net is rewired when the pins that it connects in A1's routed DEF differ from those that it
# connects in A0's, when A0 has no net of its name, or when A1 has none of an A0 net's name. Wiring is not compared: only the
# connections of the NETS section are read. Without CONFIG the script prints the rewired nets,
# one a line, in the form that the sign-off's frozen check prints names (no DEF escapes).
# With CONFIG and the report of eco/via_return.py, it fails unless the frozen.except list of
# that sign-off configuration names rewired nets only, and names exactly the nets that the
# report gives as differing from A0 at their contacts. The exception can then cover no net
# that the change leaves alone, and can't drift from the layout that it describes.

import re
import sys
import tomllib

failures = 0


def verdict(passed, text):
    global failures
    print(("PASS " if passed else "FAIL ") + text)
    if not passed:
        failures += 1


def connections(path):
    """Net name -> frozenset of (instance, pin) from the NETS section of a DEF."""
    nets = {}
    in_nets = False
    name = None
    pins = set()
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                if re.match(r"^NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                if name is not None:
                    raise ValueError("%s: net %s has no end" % (path, name))
                name = start.group(1).replace("\\", "")
                pins = set()
            if name is None:
                raise ValueError("%s: unparsed line in NETS: %s" % (path, line.rstrip()))
            # Connections come before the first '+' of a net.
            head = line.split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if re.fullmatch(r"-?\d+", instance) or instance == "*":
                    continue
                pins.add((instance.replace("\\", ""), pin))
            if line.rstrip().endswith(";"):
                nets[name] = frozenset(pins)
                name = None
    if not in_nets:
        raise ValueError("%s: no NETS section" % path)
    if name is not None:
        raise ValueError("%s: NETS ends inside net %s" % (path, name))
    return nets


def main():
    if len(sys.argv) not in (3, 5):
        print("usage: a1_rewired_nets.py A0_DEF A1_DEF [CONFIG VIA_RETURN_REPORT]")
        print("a1_rewired_nets: FAIL, wrong arguments")
        return 1
    before = connections(sys.argv[1])
    after = connections(sys.argv[2])
    rewired = sorted(name for name, pins in after.items() if before.get(name) != pins)
    rewired += sorted(name for name in before if name not in after)
    if len(sys.argv) == 3:
        for name in rewired:
            print(name)
        return 0
    verdict(len(before) > 0 and len(after) > 0,
            "DEFs read: %d nets in A0, %d in A1" % (len(before), len(after)))
    with open(sys.argv[3], "rb") as stream:
        config = tomllib.load(stream)
    listed = config.get("frozen", {}).get("except")
    verdict(isinstance(listed, list), "%s has a frozen.except list" % sys.argv[3])
    listed = set(listed or [])
    foreign = sorted(listed - set(rewired))
    verdict(not foreign, "every listed net is rewired (%d listed, %d not rewired%s)"
            % (len(listed), len(foreign), ": " + " ".join(foreign[:5]) if foreign else ""))
    differing = set()
    summary = False
    with open(sys.argv[4]) as stream:
        for line in stream:
            if line.startswith("differs "):
                differing.add(line.split()[1].replace("\\", ""))
            summary = summary or "nets differ from A0 at their contacts" in line
    verdict(summary, "%s has its summary line" % sys.argv[4])
    missing = sorted(differing - listed)
    extra = sorted(listed - differing)
    verdict(not missing and not extra,
            "the list is the report's %d nets that differ at their contacts (%d not listed%s, "
            "%d listed but not in the report%s)"
            % (len(differing), len(missing), ": " + " ".join(missing[:5]) if missing else "",
               len(extra), ": " + " ".join(extra[:5]) if extra else ""))
    print("a1_rewired_nets: " + ("FAIL, %d failing" % failures if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print("a1_rewired_nets: FAIL, %s" % error)
        sys.exit(1)
