#!/usr/bin/env python3
"""Copy a SPEF file without the D_NET sections of the nets named in a list file.

The ECO stage reads release 1.1's extraction for every net that it leaves alone. A net whose
pins it changed must not keep its old parasitics, so it takes the global route's estimate
instead, which read_spef leaves in place for nets that the file does not name.

usage: spef_without.py IN.spef NAMES.txt OUT.spef
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, names_file, target = sys.argv[1:]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    name_map = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, _, name = line.strip().partition(" ")
                name_map[index] = plain(name)
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"D_NET line not read: {line.strip()}")
                name = name_map.get(fields[1], plain(fields[1]))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if skipping:
        sys.exit("SPEF ends inside a D_NET section")
    missing = wanted - dropped
    print(f"spef_without: {len(dropped)} nets left out, {len(missing)} not in the file")


if __name__ == "__main__":
    main()
