#!/usr/bin/env python3
# deliberate test bug: the net that u_crd_steer.moving[3] drives gets 100 fF in
# the top's final.spef, as a long detour would give it, which puts the flop's paths
# through the credit steering logic over the fabric_clk period at SS
import pathlib
import sys
import re

from netlist import fail, pins

# the top's build folder, build/fts_top unless named
top = sys.argv[1] if len(sys.argv) > 1 else "build/fts_top"

netlist = pathlib.Path(top, "final.v").read_text()
flops = re.findall(r"^ SDF\S+ \\(u_crd_steer\.moving\[3\]\$\S*) ", netlist, re.M)
if len(flops) != 1:
    fail(f"{len(flops)} flops u_crd_steer.moving[3]")
net = pins(netlist, flops[0])["QN"].lstrip("\\")

path = pathlib.Path(top, "final.spef")
lines = path.read_text().splitlines(keepends=True)
names = {line.split()[1]: line.split()[0] for line in lines[:lines.index("*PORTS\n")] if line.startswith("*") and len(line.split()) == 2}
key = names.get(net) or fail(f"{net} is not in the name map of {path}")
start = next((index for index, line in enumerate(lines) if line.startswith(f"*D_NET {key} ")), None)
if start is None:
    fail(f"no *D_NET {key} ({net}) in {path}")
end = lines.index("*END\n", start)

# ground capacitances scaled to 0.1 pF in all, coupling left as extracted
section = ""
ground = []
for index in range(start + 1, end):
    words = lines[index].split()
    if words and words[0].startswith("*"):
        section = words[0]
    elif section == "*CAP" and len(words) == 3:
        ground.append(index)
total = sum(float(lines[index].split()[2]) for index in ground)
if total <= 0:
    fail(f"{net} has no ground capacitance in {path}")
for index in ground:
    number, node, value = lines[index].split()
    lines[index] = f"{number} {node} {float(value) * 0.1 / total:g}\n"
lines[start] = f"*D_NET {key} {float(lines[start].split()[2]) - total + 0.1:g}\n"
path.write_text("".join(lines))
