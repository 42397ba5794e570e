#!/usr/bin/env python3
# deliberate test bug: two pins of a final DEF trade places on their edge
# usage: swapped_pins.py DEF PIN PIN
#   build/fts_top/final.def cmd0_valid cmd7_valid: each stands in the other's column of the top
#   build/fts_slice/final.def fabric_clk test_mode: each stands in the other's group of the slice
import pathlib
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swapped_pins.py DEF PIN PIN")
path = pathlib.Path(sys.argv[1])
text = path.read_text()
places = {}
for pin in sys.argv[2:]:
    found = list(re.finditer(rf"^    - {re.escape(pin)} \+ NET [^;]*?\+ (FIXED|PLACED) (\( -?\d+ -?\d+ \))", text, re.M))
    if len(found) != 1:
        sys.exit(f"fault not planted: {len(found)} placed pins {pin} in {path}")
    places[pin] = found[0].span(2), found[0].group(2)
(first, first_point), (second, second_point) = sorted(places.values())
text = text[:first[0]] + second_point + text[first[1]:second[0]] + first_point + text[second[1]:]
path.write_text(text)
