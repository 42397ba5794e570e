#!/usr/bin/env python3
# deliberate test bug: fabric_clk and test_mode trade places on the south edge of
# build/fts_slice/final.def, so that each stands in the other's group
import pathlib
import re
import sys

path = pathlib.Path("build/fts_slice/final.def")
text = path.read_text()
places = {}
for pin in ("fabric_clk", "test_mode"):
    found = list(re.finditer(rf"^    - {pin} \+ NET [^;]*?\+ (FIXED|PLACED) (\( -?\d+ -?\d+ \))", text, re.M))
    if len(found) != 1:
        sys.exit(f"fault not planted: {len(found)} placed pins {pin} in {path}")
    places[pin] = found[0].span(2), found[0].group(2)
(first, first_point), (second, second_point) = sorted(places.values())
text = text[:first[0]] + second_point + text[first[1]:second[0]] + first_point + text[second[1]:]
path.write_text(text)
