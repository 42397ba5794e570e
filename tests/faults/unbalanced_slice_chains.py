#!/usr/bin/env python3
# deliberate test bug: build/fts_slice/scan_chains.txt is rewritten as if stitching had moved
# 30 flops from chain 4 to the end of chain 5, so that the chains differ by 16 %
import pathlib
import re
import sys

path = pathlib.Path("build/fts_slice/scan_chains.txt")
chains = {}
for line in path.read_text().splitlines():
    header = re.fullmatch(r"chain (\d+) length (\d+) parity ([01])", line)
    if header:
        current = int(header.group(1))
        chains[current] = {"parity": int(header.group(3)), "names": []}
    elif line.strip():
        chains[current]["names"].append(line.strip())
if len(chains.get(4, {}).get("names", [])) < 100:
    sys.exit(f"fault not planted: {path} has no chain 4 to take flops from")

moved = chains[4]["names"][-30:]
del chains[4]["names"][-30:]
chains[5]["names"] += moved
text = ""
for chain, entry in sorted(chains.items()):
    text += f"chain {chain} length {len(entry['names'])} parity {entry['parity']}\n"
    text += "".join(f"  {name}\n" for name in entry["names"])
path.write_text(text)
