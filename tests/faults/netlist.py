# deliberate test bugs: helpers of the scripts here that damage a copy's built netlists
import re
import sys

PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(text):
    sys.exit(f"fault not planted: {text}")


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w$]", name) else name


# span of one instance statement, found by its plain name
def statement(text, name):
    matches = [match.start() for match in re.finditer(rf"^ \S+ {re.escape(escaped(name))} *\(", text, re.M)]
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {name}")
    end = text.index(";", matches[0])
    return matches[0], end + 1


def pins(text, name):
    start, end = statement(text, name)
    return {pin: net.strip() for pin, net in PIN.findall(text[start:end])}


def connect(text, name, pin, net):
    start, end = statement(text, name)
    if net.startswith("\\"):
        net += " "
    body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        fail(f"{name} has {count} pins {pin}")
    return text[:start] + body + text[end:]


# instance name and output pin that drive a net, for cells whose outputs are Y, Q or QN
def driver(text, net):
    found = []
    for match in re.finditer(rf"\.(Y|Q|QN)\({re.escape(net)} ?\)", text):
        begin = text.rfind(";", 0, match.start()) + 1
        head = re.match(r"\s*\S+ (\\\S+ |\S+) *\(", text[begin:match.start()])
        found.append((head.group(1).strip().lstrip("\\"), match.group(1)))
    if len(found) != 1:
        fail(f"{len(found)} drivers of {net}")
    return found[0]


def cell(text, name):
    start, _ = statement(text, name)
    return text[start:].split(None, 1)[0]
