#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from pin_order import ORIENTATIONS, Failure, group_of, place_pins, read_def

EDGES = {"N": "north", "S": "south", "E": "east", "W": "west"}


def boxes(pin):
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        (x, y), orientation = port["place"]
        for layer, low, high in port["shapes"]:
            (x1, y1), (x2, y2) = ORIENTATIONS[orientation](*low), ORIENTATIONS[orientation](*high)
            yield layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}"


def supply_lines(design):
    dbu = design["dbu"]
    lines = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = list(boxes(pin))
        if not shapes:
            raise Failure(f"supply pin {pin['name']} has no placed shape")
        layers = "/".join(sorted({shape[0] for shape in shapes}))
        widths = sorted({(shape[3] - shape[1]) / dbu for shape in shapes})
        lefts = sorted({shape[1] for shape in shapes})
        pitches = sorted({(second - first) / dbu for first, second in zip(lefts, lefts[1:])})
        lines.append(f"{pin['name']:<4} {layers:<6} {len(shapes):>4} shapes  widths {', '.join(f'{w:.3f}' for w in widths)}  "
                     f"x {span([s[1] / dbu for s in shapes] + [s[3] / dbu for s in shapes])}  "
                     f"y {span([s[2] / dbu for s in shapes] + [s[4] / dbu for s in shapes])}  "
                     f"pitches {', '.join(f'{p:.3f}' for p in pitches) or 'none'}")
    return lines


def placement_lines(top, slice_design):
    dbu = top["dbu"]
    width = (slice_design["die"][2] - slice_design["die"][0]) / slice_design["dbu"]
    height = (slice_design["die"][3] - slice_design["die"][1]) / slice_design["dbu"]
    placed = sorted((name, x / dbu, y / dbu, orientation)
                    for name, master, (x, y), orientation in top["components"] if master == slice_design["name"])
    if len(placed) != 8:
        raise Failure(f"{len(placed)} instances of {slice_design['name']} placed, not 8")
    columns = sorted({round(x, 3) for _, x, _, _ in placed})
    rows = sorted({round(y, 3) for _, _, y, _ in placed})
    if len(rows) != 2:
        raise Failure(f"the slices stand in {len(rows)} rows, not 2")
    lines = [f"{slice_design['name']} {width:.3f} x {height:.3f} um, {len(placed)} instances",
             f"{'instance':<10} {'column':<7} {'row':<6} {'origin (um)':<18} orientation"]
    for name, x, y, orientation in placed:
        row = "north" if round(y, 3) == rows[1] else "south"
        lines.append(f"{name:<10} {columns.index(round(x, 3)):<7} {row:<6} {f'{x:.3f}, {y:.3f}':<18} {orientation}")
    die_bottom, die_top = top["die"][1] / dbu, top["die"][3] / dbu
    lines.append(f"south band {rows[0] - die_bottom:.3f} um from the die edge to the south row")
    lines.append(f"north band {die_top - rows[1] - height:.3f} um from the north row to the die edge")
    return lines


def edge_lines(design, pins):
    dbu = design["dbu"]
    shapes = {pin["name"]: list(boxes(pin)) for pin in design["pins"]}
    lines = [f"{'edge':<6} {'pins':>5}  {'layers':<8} {'size (um)':<16} from and to (um)"]
    for side in "NESW":
        edge = [pin for pin in pins if pin["side"] == side]
        if not edge:
            lines.append(f"{EDGES[side]:<6} {0:>5}")
            continue
        along = "x" if side in "NS" else "y"
        sizes = Counter()
        for pin in edge:
            _, x1, y1, x2, y2 = shapes[pin["name"]][0]
            sizes[f"{(x2 - x1) / dbu:.3f} x {(y2 - y1) / dbu:.3f}"] += 1
        layers = "/".join(sorted({pin["layer"] for pin in edge}))
        lines.append(f"{EDGES[side]:<6} {len(edge):>5}  {layers:<8} {', '.join(sizes):<16} {span([pin[along] for pin in edge])}")
    return lines


def bus_lines(pins, side):
    along = "x" if side in "NS" else "y"
    buses = {}
    for pin in sorted((pin for pin in pins if pin["side"] == side), key=lambda pin: pin[along]):
        buses.setdefault(re.sub(r"\[\d+\]$", "", pin["name"]), []).append(pin[along])
    lines = [f"{EDGES[side]} edge, in order"]
    for bus, places in buses.items():
        lines.append(f"  {bus:<14} {len(places):>4}  {span(places)}")
    return lines


def group_lines(pins):
    # interface groups of the south edge, as pin_order.py checks them
    groups = {}
    for pin in pins:
        if pin["side"] != "S":
            continue
        group = group_of(pin["name"])
        match = re.fullmatch(r"(cmd|enq|crd)([0-9]+)", group or "")
        if match:
            number = int(match.group(2))
            group = f"group {number // 2 if match.group(1) == 'cmd' else number}"
        groups.setdefault(group or "other", []).append(pin["x"])
    lines = [f"{'south edge group':<17} {'pins':>5}  from and to (um)"]
    for group, places in sorted(groups.items(), key=lambda item: min(item[1])):
        lines.append(f"{group:<17} {len(places):>5}  {span(places)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Die, pins and block placement of a level, from its final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--slice-def", help="final DEF of fts_slice, for the slices placed in fts_top")
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
        pins = place_pins(design)
        dbu = design["dbu"]
        left, bottom, right, top = design["die"]
        width, height = (right - left) / dbu, (top - bottom) / dbu
        lines = [f"source: {args.def_file}",
                 f"die {width:.3f} x {height:.3f} um, {width * height:.0f} um2",
                 ""]
        if args.slice_def:
            lines += placement_lines(design, read_def(args.slice_def)) + [""]
        lines += ["supply pins"] + supply_lines(design) + [""]
        lines += [f"signal pins, {len(pins)}, positions at the pin centres"] + edge_lines(design, pins) + [""]
        for side in "NESW":
            if any(pin["side"] == side for pin in pins):
                lines += bus_lines(pins, side) + [""]
        if design["name"] == "fts_top":
            lines += group_lines(pins)
        print("\n".join(lines).rstrip())
    except (Failure, OSError) as error:
        print(f"pins: {error}", file=sys.stderr)
        return 1
    except (IndexError, KeyError, ValueError) as error:
        print(f"pins: {args.def_file} does not parse as DEF ({type(error).__name__}: {error})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
