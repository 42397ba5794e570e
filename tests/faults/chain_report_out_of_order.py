#!/usr/bin/env python3
# deliberate test bug: flops 50 and 51 of the top's chain 1 trade places in
# build/fts_top/scan_chains.txt, which then lists the chain in an order that the netlist does not have
import pathlib
import sys

path = pathlib.Path("build/fts_top/scan_chains.txt")
lines = path.read_text().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if line.startswith("chain 1 "))
first, second = start + 50, start + 51
if any(line.startswith("chain ") or "/" in line for line in lines[first:second + 1]):
    sys.exit("fault not planted: flops 50 and 51 of chain 1 are not both the top's own")
lines[first], lines[second] = lines[second], lines[first]
path.write_text("".join(lines))
