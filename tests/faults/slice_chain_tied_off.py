#!/usr/bin/env python3
# deliberate test bug: the SI pin of flop 200 of the slice's scan chain 5 is tied low in
# build/fts_slice/final.v, which cuts the chain in two
import pathlib

from netlist import connect

path = pathlib.Path("build/fts_slice/final.v")
lines = pathlib.Path("build/fts_slice/scan_chains.txt").read_text().splitlines()
start = next(index for index, line in enumerate(lines) if line.startswith("chain 5 "))
path.write_text(connect(path.read_text(), lines[start + 200].strip(), "SI", "1'b0"))
