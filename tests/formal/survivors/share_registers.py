#!/usr/bin/env python3
"""Share the registers that a miter asserts equal between its two copies.

The mutant's own flip-flop of each pair feeds only the miter's comparison, and its other
readers take the RTL's. Up to the first cycle in which a comparison fails, this model and
the original have the same traces, so a proof or a failure carries over, while the solver
sees one datapath. A register named alone is shared without a comparison: the miter must
then show that its readers use it only where both copies agree.
"""

import json
import re
import sys

model_path, output_path = sys.argv[1:3]
model = json.load(open(model_path))
names = []
for argument in sys.argv[3:]:
    if argument.endswith(".svh"):
        names += re.findall(r"\b(u_\w+)\.([\w.]+) == (u_\w+)\.\2\b", open(argument).read())
    else:
        names.append(("u_rtl", argument, "u_mutant"))
if not names:
    sys.exit("no register pairs")

top_name = [name for name, module in model["modules"].items() if module["attributes"].get("top")]
module = model["modules"][top_name[0]]
nets = module["netnames"]
cells = module["cells"]

# bits driven by a flip-flop or latch output
register_types = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$dlatch", "$ff"}
register_bits = set()
for cell in cells.values():
    if cell["type"] in register_types:
        register_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

# mutant bit to RTL bit
shared = {}
for rtl_instance, name, mutant_instance in names:
    rtl = nets[f"{rtl_instance}.{name}"]["bits"]
    mutant = nets[f"{mutant_instance}.{name}"]["bits"]
    if len(rtl) != len(mutant):
        sys.exit(f"{name}: widths differ")
    for rtl_bit, mutant_bit in zip(rtl, mutant):
        if rtl_bit == mutant_bit:
            continue
        if mutant_bit not in register_bits or rtl_bit not in register_bits:
            sys.exit(f"{name}: not a register")
        shared[mutant_bit] = rtl_bit

# The miter's own cells keep reading the mutant's flip-flops.
miter_source = re.compile(r"_miter\.sv|_state\.svh")
rewired = 0
for cell in cells.values():
    source = cell["attributes"].get("src", "")
    if cell["type"] == "$check" and not miter_source.search(source):
        sys.exit(f"check without a miter source: {source}")
    if miter_source.search(source):
        continue
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) != "input":
            continue
        new_bits = [shared.get(bit, bit) for bit in bits]
        if new_bits != bits:
            cell["connections"][port] = new_bits
            rewired += 1

json.dump(model, open(output_path, "w"))
print(f"{len(names)} registers shared, {len(shared)} bits, {rewired} ports rewired")
