#!/usr/bin/env python3
# deliberate test bug: the fail flag of state macro 3's BIST collar in build/fts_slice/final.v
# is held at pass, as if its compare never saw a mismatch, so that the run with a planted
# fault in that macro must end with its FAIL bit clear
import pathlib
import re

from netlist import cell, connect, driver, fail, pins

path = pathlib.Path("build/fts_slice/final.v")
text = path.read_text()
names = re.findall(r"^ SDF\S+ \\(g_state\[3\]\.u_collar\.bist_fail\$\S*) ", text, re.M)
if len(names) != 1:
    fail(f"{len(names)} fail flags of g_state[3] in {path}")

# the flag's polarity at the port, through the output buffer and inverters
net = "bist_fail[3]"
inversions = 0
while True:
    name, pin = driver(text, net)
    if name == names[0]:
        break
    kind = cell(text, name)
    if not kind.startswith(("BUF", "INV")):
        fail(f"bist_fail[3] is not driven from {names[0]} through buffers and inverters")
    inversions += kind.startswith("INV")
    net = pins(text, name)["A"]
if pin != "QN":
    fail(f"{names[0]} drives bist_fail[3] from {pin}")

# the port shows the stored value when the QN output reaches it inverted
path.write_text(connect(text, names[0], "D", "1'b0" if inversions % 2 else "1'b1"))
