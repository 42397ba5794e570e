#!/usr/bin/env python3
# chain files of one level from its final netlist, held to the flow's scan_chains.txt
import argparse
import pathlib
import re
import sys

CHAINS = 8
SLICE_MODULE = "fts_slice"

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["fts_slice", "fts_top"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True, help="the level's scan_chains.txt")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the standard cells")
parser.add_argument("--slice-netlist", help="the slice's final netlist, for the top")
parser.add_argument("--slice-report", help="the slice's scan_chains.txt, for the top")
parser.add_argument("--out", required=True)
args = parser.parse_args()

problems = []


def problem(text):
    problems.append(text)
    print(f"FAIL {text}", file=sys.stderr)


def stop(text):
    sys.exit(f"chain_file: {text}")


# pin directions
def lef_directions(paths):
    directions = {}
    for path in paths:
        cell = pin = None
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cell, pin = words[1], None
                directions.setdefault(cell, {})
            elif len(words) >= 2 and words[0] == "PIN" and cell:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1].lower()
    if not directions:
        stop(f"no MACRO in {' '.join(paths)}")
    return directions


# netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}.,;:]|\S")


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            stop(f"{self.path}: expected {expected or 'more text'} at token {self.position}, found {token}")
        self.position += 1
        return token

    def parse(self):
        self.take("module")
        self.module = plain(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            else:
                self.instance(token)
        if len(self.tokens) > self.position:
            stop(f"{self.path}: more than one module")

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = list(range(high, low - 1, -1) if high >= low else range(high, low + 1))
        while True:
            name = plain(self.take())
            if bits is not None:
                self.widths[name] = bits
            if kind != "wire":
                for bit in ([f"{name}[{b}]" for b in bits] if bits is not None else [name]):
                    self.ports[bit] = kind
            if self.take() == ";":
                return

    # an expression as a list of single-bit nets, most significant first
    def expression(self):
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets += self.expression()
                if self.take() == "}":
                    return nets
        if "'" in token:
            return [f"constant {token}"] * int(token.split("'")[0])
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)]
        if name in self.widths:
            return [f"{name}[{b}]" for b in self.widths[name]]
        return [name]

    def instance(self, cell):
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


# tracing
class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))

    def direction(self, cell, pin):
        if cell not in self.directions:
            return None
        return self.directions[cell].get(pin, self.directions[cell].get(re.sub(r"\[\d+\]$", "", pin)))

    def single_input(self, name):
        cell, pins = self.netlist.instances[name]
        inputs = [pin for pin in pins if self.direction(cell, pin) == "input"]
        return pins[inputs[0]] if len(inputs) == 1 else None

    # elements from scan_in to scan_out as (kind, instance, cell, inversions ahead of it)
    def chain(self, chain):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        for port, kind in ((scan_in, "input"), (scan_out, "output")):
            if self.netlist.ports.get(port) != kind:
                stop(f"{self.netlist.path}: no {kind} port {port}")
        steps = []
        seen = set()
        net = scan_out
        while net != scan_in:
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                what = "no driver" if not drivers else f"{len(drivers)} drivers"
                if net in self.netlist.ports:
                    what += f" (reaches port {net})"
                raise ValueError(f"net {net} has {what}")
            name, pin = drivers[0]
            if name in seen:
                raise ValueError(f"{name} is reached twice")
            seen.add(name)
            cell, pins = self.netlist.instances[name]
            if cell not in self.directions and cell != SLICE_MODULE:
                raise ValueError(f"{name} is a {cell}, which no LEF describes")
            if cell.startswith(("BUF", "HB")):
                steps.append(("buffer", name, cell))
                net = self.single_input(name)
            elif cell.startswith("INV"):
                steps.append(("inverter", name, cell))
                net = self.single_input(name)
            elif cell.startswith("SDF") and pin == "QN":
                steps.append(("flop", name, cell))
                net = pins.get("SI")
            elif cell.startswith("DLL") and pin == "Q":
                steps.append(("latch", name, cell))
                net = pins.get("D")
            elif cell == SLICE_MODULE and pin == scan_out:
                steps.append(("slice", name, cell))
                net = pins.get(scan_in)
            else:
                raise ValueError(f"{name}/{pin} ({cell}) drives the chain")
            if net is None or net.startswith("constant"):
                raise ValueError(f"{name} ({cell}) has no chain input connected")
        steps.reverse()
        return steps


def read_report(path):
    chains = {}
    current = None
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        header = re.fullmatch(r"chain (\d+) length (\d+) parity ([01])", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                stop(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"length": int(header.group(2)), "parity": int(header.group(3)), "names": []}
        elif line.strip() and current is not None and line.startswith("  ") and len(line.split()) == 1:
            chains[current]["names"].append(line.strip())
        elif line.strip():
            stop(f"{path}:{number}: cannot read '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        stop(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# flops and latches of one chain, with the inversions from scan_in to each element's input
def elements(steps, expand_slice):
    listed = []
    inversions = 0
    for kind, name, cell in steps:
        if kind == "slice":
            inner, inner_inversions = expand_slice(name)
            listed.append(("segment", name, cell, inversions, sum(1 for e in inner if e[0] == "flop")))
            listed += [(e[0], f"{name}/{e[1]}", e[2], (inversions + e[3]) % 2) + tuple(e[4:]) for e in inner]
            inversions += inner_inversions
            continue
        if kind in ("flop", "latch"):
            listed.append((kind, name, cell, inversions % 2))
        if kind in ("flop", "inverter"):
            inversions += 1
    return listed, inversions % 2


def main():
    directions = lef_directions(args.lef)
    netlist = Netlist(args.netlist)
    if netlist.module != args.level:
        stop(f"{args.netlist} holds module {netlist.module}, not {args.level}")
    report = read_report(args.report)
    sources = [args.netlist]

    # the top takes the slice's pin directions and chains from the slice's own netlist
    slice_chains = {}
    if args.level == "fts_top":
        if not args.slice_netlist or not args.slice_report:
            stop("the top needs --slice-netlist and --slice-report")
        slice_netlist = Netlist(args.slice_netlist)
        if slice_netlist.module != SLICE_MODULE:
            stop(f"{args.slice_netlist} holds module {slice_netlist.module}, not {SLICE_MODULE}")
        directions[SLICE_MODULE] = dict(slice_netlist.ports)
        slice_tracer = Tracer(slice_netlist, directions)
        slice_report = read_report(args.slice_report)
        sources.append(args.slice_netlist)
        for chain in range(CHAINS):
            try:
                slice_chains[chain] = elements(slice_tracer.chain(chain), None)
            except ValueError as error:
                problem(f"{SLICE_MODULE} chain {chain}: {error}")
                continue
            flops = [e[1] for e in slice_chains[chain][0] if e[0] == "flop"]
            if len(flops) != slice_report[chain]["length"]:
                length = slice_report[chain]["length"]
                problem(f"{SLICE_MODULE} chain {chain}: {len(flops)} flops traced, {length} in {args.slice_report}")

    tracer = Tracer(netlist, directions)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF")}
    chained = set()
    out = pathlib.Path(args.out)
    files = {}
    for chain in range(CHAINS):
        try:
            steps = tracer.chain(chain)
        except ValueError as error:
            problem(f"{args.level} chain {chain}: {error}")
            continue

        def expand(name, chain=chain):
            if chain not in slice_chains:
                raise ValueError(f"slice chain {chain} was not traced")
            return slice_chains[chain]

        try:
            listed, parity = elements(steps, expand)
        except ValueError as error:
            problem(f"{args.level} chain {chain}: {error}")
            continue
        flops = [e for e in listed if e[0] == "flop"]
        own = [e for e in flops if "/" not in e[1]]
        chained.update(e[1] for e in own)
        latches = sum(1 for e in listed if e[0] == "latch")
        segments = [e for e in listed if e[0] == "segment"]
        expected = report[chain]
        if len(flops) != expected["length"]:
            problem(f"{args.level} chain {chain}: {len(flops)} flops traced, {expected['length']} in {args.report}")
            continue
        if parity != expected["parity"]:
            problem(f"{args.level} chain {chain}: parity {parity} traced, {expected['parity']} in {args.report}")
        names = [e[1] for e in flops]
        if names != expected["names"]:
            first = next(i for i, pair in enumerate(zip(names, expected["names"])) if pair[0] != pair[1])
            listed_name = expected["names"][first]
            problem(f"{args.level} chain {chain}: flop {first + 1} is {names[first]}, {listed_name} in {args.report}")
        order = [e[1] for e in segments]
        if order != sorted(order, key=lambda name: int(re.sub(r"\D", "", name))):
            problem(f"{args.level} chain {chain}: slices in order {' '.join(order)}")

        latch_count = f"{latches} lockup latch{'es' if latches > 1 else ''}"
        lines = [
            f"# generated by scripts/chain_file.py from {' and '.join(sources)}; do not edit",
            f"# {args.level} chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(flops)} flops, {latch_count},"
            f" parity {parity}",
            "# flop: position from scan_in, inversions from scan_in to SI modulo 2, cell, instance",
            "# latch: inversions from scan_in to D modulo 2, cell, instance",
            f"scan_in scan_in[{chain}]",
        ]
        position = 0
        if segments:
            lines.append(f"segment {args.level} {len(own)} flops")
        for kind, name, cell, inversion, *rest in listed:
            if kind == "segment":
                lines.append(f"segment {name} {rest[0]} flops")
            elif kind == "flop":
                position += 1
                lines.append(f"flop {position} {inversion} {cell} {name}")
            else:
                lines.append(f"latch {inversion} {cell} {name}")
        lines.append(f"scan_out scan_out[{chain}] parity {parity}")
        files[chain] = "\n".join(lines) + "\n"
        summary = f"{len(own)} own" + (f" + {len(segments)} x {segments[0][4]} slice" if segments else "")
        print(f"{args.level} chain {chain}: {len(flops)} flops ({summary}), {latch_count}, parity {parity}")

    missing = scan_flops - chained
    if missing:
        problem(f"{args.level}: {len(missing)} scan flops are in no chain, among them {sorted(missing)[0]}")

    # files of an earlier run are removed, so that none of them passes for this netlist's
    if problems:
        for chain in range(CHAINS):
            (out / f"chain{chain}.txt").unlink(missing_ok=True)
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        print(f"chain_file: {args.level}: {count}, no chain file written", file=sys.stderr)
        sys.exit(1)
    out.mkdir(parents=True, exist_ok=True)
    for chain, text in files.items():
        (out / f"chain{chain}.txt").write_text(text)
    print(f"chain_file: {args.level}: {CHAINS} chain files in {out}")


main()
