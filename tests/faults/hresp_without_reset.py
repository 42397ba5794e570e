#!/usr/bin/env python3
# deliberate test bug: the AHB-Lite error response flop of the top's final.v loses its
# D connection, so that it keeps its power-up value through reset and hresp is unknown
import pathlib
import sys
import re

from netlist import connect, fail

# the top's build folder, build/fts_top unless named
top = sys.argv[1] if len(sys.argv) > 1 else "build/fts_top"

path = pathlib.Path(top, "final.v")
text = path.read_text()
names = re.findall(r"^ SDF\S+ \\(u_ahb\.response_error\$\S*) ", text, re.M)
if len(names) != 1:
    fail(f"{len(names)} response_error flops in {path}")
path.write_text(connect(text, names[0], "D", ""))
