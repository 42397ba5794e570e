#!/usr/bin/env python3
# deliberate test bug: one flop of the top's own segment of scan chain 3 is bypassed in
# the top's final.v, the next flop's SI taking the bypassed flop's SI net, so that the
# chain is one flop shorter than the top's scan_chains.txt says
import pathlib
import sys

from netlist import connect, fail, pins

# the top's build folder, build/fts_top unless named
top = sys.argv[1] if len(sys.argv) > 1 else "build/fts_top"

path = pathlib.Path(top, "final.v")
lines = pathlib.Path(top, "scan_chains.txt").read_text().splitlines()
start = next(index for index, line in enumerate(lines) if line.startswith("chain 3 "))
bypassed, following = (line.strip() for line in lines[start + 101:start + 103])
if "/" in bypassed + following:
    fail(f"flops 101 and 102 of chain 3 are not both the top's own: {bypassed}, {following}")

text = path.read_text()
if pins(text, following)["SI"] != pins(text, bypassed)["QN"]:
    fail(f"{following} does not take its SI from {bypassed}")
path.write_text(connect(text, following, "SI", pins(text, bypassed)["SI"]))
