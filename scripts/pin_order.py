#!/usr/bin/env python3
import argparse
import bisect
import csv
import fnmatch
import re
import sys

SIDES = "NESW"

# DEF orientations as maps of a pin shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";") and not token.startswith("("):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise Failure(f"unexpected point syntax near {' '.join(tokens[index:index + 4])}")
    return int(float(tokens[index + 1])), int(float(tokens[index + 2]))


def parse_pin(tokens):
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index + 2]
            index += 3
            continue
        if keyword == "PORT" or port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                index += 2
                continue
        if keyword == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] != "(":
                index += 2
            low = point(tokens, index)
            high = point(tokens, index + 4)
            port["shapes"].append((layer, low, high))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            port["place"] = (point(tokens, index + 2), tokens[index + 6])
            index += 7
        else:
            index += 2
    return pin


def read_def(path):
    design = {"path": path, "name": None, "dbu": None, "die": None, "pins": [], "components": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(float(word)) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    body = []
                continue
            if words[:2] == ["END", section]:
                for tokens in statements(body):
                    if not tokens or tokens[0] != "-":
                        continue
                    if section == "PINS":
                        design["pins"].append(parse_pin(tokens))
                    else:
                        for index in range(3, len(tokens) - 5):
                            if tokens[index - 1] == "+" and tokens[index] in ("PLACED", "FIXED"):
                                design["components"].append(
                                    (tokens[1], tokens[2], point(tokens, index + 1), tokens[index + 5]))
                                break
                if section == "PINS":
                    break
                section = None
                continue
            body.append(line)
    for key, statement in (("name", "DESIGN"), ("dbu", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise Failure(f"{path}: no {statement} statement")
    if not design["pins"]:
        raise Failure(f"{path}: no pins")
    return design


def place_pins(design):
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = design["die"]
    placed = []
    problems = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = []
        for port in pin["ports"]:
            if port["place"] is None:
                continue
            (x, y), orientation = port["place"]
            transform = ORIENTATIONS[orientation]
            for layer, low, high in port["shapes"]:
                (x1, y1), (x2, y2) = transform(*low), transform(*high)
                shapes.append((layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
        if not shapes:
            problems.append(f"{pin['name']} is not placed")
            continue
        left = min(shape[1] for shape in shapes)
        bottom = min(shape[2] for shape in shapes)
        right = max(shape[3] for shape in shapes)
        top = max(shape[4] for shape in shapes)
        sides = [side for side, touches in
                 (("N", top >= die_top), ("E", right >= die_right), ("S", bottom <= die_bottom), ("W", left <= die_left))
                 if touches]
        if len(sides) != 1:
            where = "on no die edge" if not sides else "in a corner"
            problems.append(f"{pin['name']} stands {where}")
            continue
        placed.append({
            "name": pin["name"],
            "direction": pin["direction"].lower(),
            "side": sides[0],
            "layer": "/".join(sorted({shape[0] for shape in shapes})),
            "x": (left + right) / 2 / dbu,
            "y": (bottom + top) / 2 / dbu,
        })
    if problems:
        raise Failure(f"{design['path']}: " + "; ".join(problems))

    for side in SIDES:
        along = "x" if side in "NS" else "y"
        edge = sorted((pin for pin in placed if pin["side"] == side), key=lambda pin: pin[along])
        for order, pin in enumerate(edge, 1):
            pin["order"] = order
        for first, second in zip(edge, edge[1:]):
            if first[along] == second[along]:
                raise Failure(f"{first['name']} and {second['name']} share {along} = {first[along]:.3f} um on the {side} edge")
    return sorted(placed, key=lambda pin: (SIDES.index(pin["side"]), pin["order"]))


def write_table(pins, path, source):
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/pin_order.py from {source}; do not edit\n")
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "side", "order", "layer", "x_um", "y_um"])
        for pin in pins:
            writer.writerow([pin["name"], pin["direction"], pin["side"], pin["order"], pin["layer"],
                             f"{pin['x']:.3f}", f"{pin['y']:.3f}"])


def group_of(name):
    if name == "fabric_rst_n":
        return name
    match = re.match(r"(cmd|enq|crd)([0-9]+)_", name)
    return match.group(1) + match.group(2) if match else None


def longest_ordered(ranks):
    # indices of a longest non-decreasing run through ranks; the pins outside it are the misplaced ones
    tails, tail_index, previous = [], [], [-1] * len(ranks)
    for index, rank in enumerate(ranks):
        position = bisect.bisect_right(tails, rank)
        if position == len(tails):
            tails.append(rank)
            tail_index.append(index)
        else:
            tails[position] = rank
            tail_index[position] = index
        previous[index] = tail_index[position - 1] if position > 0 else -1
    kept = set()
    index = tail_index[-1] if tail_index else -1
    while index >= 0:
        kept.add(index)
        index = previous[index]
    return kept


def check_south_edge(pins, top, slice_design):
    # group j above column j: cmd(2j), enq(j), cmd(2j+1) and crd(j), with the fabric reset between groups 1 and 2
    expected = []
    for column in range(4):
        expected += [f"cmd{2 * column}", f"enq{column}", f"cmd{2 * column + 1}", f"crd{column}"]
        if column == 1:
            expected.append("fabric_rst_n")
    groups = [group for group in expected if group != "fabric_rst_n"]
    column_of = {group: index // 4 for index, group in enumerate(groups)}

    south = [pin for pin in pins if pin["side"] == "S"]
    misses = []
    for pin in south:
        if group_of(pin["name"]) not in expected:
            misses.append(f"{pin['name']} at x = {pin['x']:.3f} um belongs to no south group")
    for group in expected:
        if not any(group_of(pin["name"]) == group for pin in south):
            misses.append(f"no pin of {group} on the south edge")
    for pin in pins:
        if pin["side"] != "S" and group_of(pin["name"]) in expected:
            misses.append(f"{pin['name']} stands on the {pin['side']} edge")

    grouped = [pin for pin in south if group_of(pin["name"]) in expected]
    ranks = [expected.index(group_of(pin["name"])) for pin in grouped]
    kept = longest_ordered(ranks)
    for index, pin in enumerate(grouped):
        if index not in kept:
            before = grouped[index - 1]["name"] if index > 0 else "the west end"
            after = grouped[index + 1]["name"] if index + 1 < len(grouped) else "the east end"
            misses.append(f"{pin['name']} (order {pin['order']}, x = {pin['x']:.3f} um) is out of order, between {before} and {after}")

    # columns from the placed slices, each as wide as the slice's die
    slice_left, _, slice_right, _ = slice_design["die"]
    slice_width = (slice_right - slice_left) / slice_design["dbu"]
    slice_height = (slice_design["die"][3] - slice_design["die"][1]) / slice_design["dbu"]
    spans = {}
    for _, master, (x, _), orientation in top["components"]:
        if master != slice_design["name"]:
            continue
        width = slice_width if orientation in ("N", "S", "FN", "FS") else slice_height
        left = x / top["dbu"]
        spans.setdefault(round(left, 3), (left, left + width))
    columns = [spans[key] for key in sorted(spans)]
    if len(columns) != 4:
        misses.append(f"{len(columns)} columns of {slice_design['name']} found, 4 expected")
    else:
        for pin in grouped:
            group = group_of(pin["name"])
            if group == "fabric_rst_n":
                continue
            left, right = columns[column_of[group]]
            if not left <= pin["x"] <= right:
                misses.append(f"{pin['name']} at x = {pin['x']:.3f} um is outside column {column_of[group]} "
                              f"({left:.3f} to {right:.3f} um)")
    return misses


def slice_port_order(settings):
    # the group order of the slice's south edge, as its floorplan places the ports
    with open(settings) as handle:
        match = re.search(r"^set port_order \{([^}]*)\}", handle.read(), re.M)
    if not match or not match.group(1).split():
        raise Failure(f"{settings}: no port_order list")
    return match.group(1).split()


def check_slice_edge(pins, port_order):
    # every port on the south edge, in the group order west to east; each bus in one run, bits ascending
    misses = []
    for pin in pins:
        if pin["side"] != "S":
            misses.append(f"{pin['name']} stands on the {pin['side']} edge")
    south = [pin for pin in pins if pin["side"] == "S"]
    ranked = []
    for pin in south:
        base = re.sub(r"\[[0-9]+\]$", "", pin["name"])
        group = next((index for index, pattern in enumerate(port_order) if fnmatch.fnmatchcase(base, pattern)), None)
        if group is None:
            misses.append(f"{pin['name']} belongs to no group of the port order")
            continue
        bit = re.search(r"\[([0-9]+)\]$", pin["name"])
        ranked.append((pin, group, base, int(bit.group(1)) if bit else 0))
    kept = longest_ordered([group for _, group, _, _ in ranked])
    for index, (pin, group, _, _) in enumerate(ranked):
        if index not in kept:
            before = ranked[index - 1][0]["name"] if index > 0 else "the west end"
            after = ranked[index + 1][0]["name"] if index + 1 < len(ranked) else "the east end"
            misses.append(f"{pin['name']} (group {port_order[group]}, order {pin['order']}, x = {pin['x']:.3f} um) "
                          f"is out of order, between {before} and {after}")
    runs = []
    for pin, _, base, bit in ranked:
        if runs and runs[-1][0] == base:
            runs[-1][1].append((bit, pin))
        else:
            runs.append((base, [(bit, pin)]))
    seen = set()
    for base, bits in runs:
        if base in seen:
            misses.append(f"{base} is split along the edge (again at {bits[0][1]['name']}, x = {bits[0][1]['x']:.3f} um)")
        seen.add(base)
        for (first, _), (second, pin) in zip(bits, bits[1:]):
            if second <= first:
                misses.append(f"{pin['name']} follows bit {first} of {base}: bits do not ascend west to east")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Pins of a level as built, with side, layer, position and order along the edge; "
                                     "checks the slice's south edge against its port order and the top's against its groups.")
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("output", help="CSV to write")
    parser.add_argument("--slice-def", help="final DEF of fts_slice, which places the columns of fts_top")
    parser.add_argument("--slice-settings", default="flow/fts_slice/settings.tcl",
                        help="the slice's floorplan settings, whose port_order gives its south edge's group order")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        pins = place_pins(design)
        write_table(pins, args.output, args.def_file)
        counts = ", ".join(f"{side} {sum(pin['side'] == side for pin in pins)}" for side in SIDES)
        print(f"{design['name']}: {len(pins)} signal pins ({counts}) in {args.output}")

        if design["name"] == "fts_slice":
            port_order = slice_port_order(args.slice_settings)
            misses = check_slice_edge(pins, port_order)
            if misses:
                for miss in misses:
                    print(f"MISS  {miss}")
                print(f"south edge of fts_slice: {len(misses)} misses")
                return 1
            print(f"south edge of fts_slice: {len(pins)} pins in the {len(port_order)} groups of the port order "
                  f"west to east, each bus in one run with its bits ascending")
        elif design["name"] == "fts_top":
            if not args.slice_def:
                raise Failure("fts_top needs --slice-def for the columns of its south edge")
            misses = check_south_edge(pins, design, read_def(args.slice_def))
            if misses:
                for miss in misses:
                    print(f"MISS  {miss}")
                print(f"south edge of fts_top: {len(misses)} misses")
                return 1
            reset = next(pin for pin in pins if pin["name"] == "fabric_rst_n")
            middle = (design["die"][0] + design["die"][2]) / 2 / design["dbu"]
            print(f"south edge of fts_top: groups 0 to 3 in order above their columns, "
                  f"fabric_rst_n between groups 1 and 2 at x = {reset['x']:.3f} um (die middle {middle:.3f} um)")
        else:
            raise Failure(f"{design['name']} is neither fts_slice nor fts_top, so its pin order has no plan")
    except (Failure, OSError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1
    except (IndexError, KeyError, ValueError) as error:
        print(f"pin_order: {args.def_file} does not parse as DEF ({type(error).__name__}: {error})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
