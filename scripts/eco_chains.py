#!/usr/bin/env python3
"""Top chain report of a revision: the base top's, with the revision's engine chain lengths where the netlist puts them."""

import argparse
import os
import re
import sys

HEADER = ["chain", "flops", "first", "last", "domain"]
BUFFER = re.compile(r"^(BUF|INV|HB\d)\w*$")
SCAN_FLOP = re.compile(r"^SDF\w*$")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
NET = re.compile(r"^(?:\\(\S+)|(\w+(?:\[\d+\])?))$")
SLICE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")
PORT = re.compile(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(scan_in|scan_out)\s*;")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class InputError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read chain report {path}: {error.strerror}")
    if not lines or lines[0].split() != HEADER:
        raise InputError(f"{path}: not a chain report (first line {lines[:1]})")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        chain = int(words[0])
        if chain in chains:
            raise InputError(f"{path}:{number}: chain {chain} twice")
        chains[chain] = {"length": int(words[1]), "first": words[2], "last": words[3], "domain": words[4]}
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise InputError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains


def read_scan_ports(path):
    """Bit numbers of the block's scan ports, in the order of a concatenation."""
    ranges = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = PORT.match(line)
                if match:
                    high, low = int(match.group(2)), int(match.group(3))
                    step = -1 if high >= low else 1
                    ranges[match.group(4)] = list(range(high, low + step, step))
                elif ranges.keys() == {"scan_in", "scan_out"} or line.strip() == "endmodule":
                    break
    except OSError as error:
        raise InputError(f"cannot read block netlist {path}: {error.strerror}")
    if ranges.keys() != {"scan_in", "scan_out"} or ranges["scan_in"] != ranges["scan_out"]:
        raise InputError(f"{path}: no scan_in and scan_out buses of the same range ({ranges})")
    return ranges["scan_in"]


def net_bits(text, where):
    """The nets of a pin's expression, most significant first."""
    text = text.strip()
    parts = [part.strip() for part in text[1:-1].split(",")] if text.startswith("{") and text.endswith("}") else [text]
    bits = []
    for part in parts:
        whole = NET.match(part)
        piece = SLICE.match(part)
        if whole:
            bits.append(whole.group(1) or whole.group(2))
        elif piece:
            name, high, low = piece.group(1), int(piece.group(2)), int(piece.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            raise InputError(f"{where}: unparsed connection '{part}'")
    return bits


class Netlist:
    """Scan paths of one module: buffers and inverters, scan flops, block instances and ports."""

    def __init__(self, path, block_master, block_bits):
        self.loads = {}
        self.driven = {}
        self.flops = []
        self.blocks = {}
        self.block_bits = block_bits
        self.read(path, block_master)

    def load(self, net, kind, name):
        self.loads.setdefault(net, []).append((kind, name))

    def instance(self, master, name, pins, where):
        if BUFFER.match(master):
            if set(pins) != {"A", "Y"}:
                raise InputError(f"{where}: {master} {name} has pins {sorted(pins)}, not A and Y")
            self.load(pins["A"][0], "buffer", name)
            self.driven[name] = pins["Y"][0]
        elif SCAN_FLOP.match(master):
            outputs = [pin for pin in ("QN", "Q") if pin in pins]
            if "SI" not in pins or len(outputs) != 1:
                raise InputError(f"{where}: scan flop {name} has pins {sorted(pins)}")
            self.load(pins["SI"][0], "flop", name)
            self.driven[name] = pins[outputs[0]][0]
            self.flops.append(name)
        elif master == self.block_master:
            if "scan_in" not in pins or "scan_out" not in pins:
                raise InputError(f"{where}: {name} has no scan_in or scan_out connection")
            scan_in, scan_out = pins["scan_in"], pins["scan_out"]
            if len(scan_in) != len(self.block_bits) or len(scan_out) != len(self.block_bits):
                raise InputError(f"{where}: {name} connects {len(scan_in)} scan inputs and {len(scan_out)} "
                                 f"scan outputs, the block has {len(self.block_bits)}")
            outputs = {}
            for bit, net_in, net_out in zip(self.block_bits, scan_in, scan_out):
                self.load(net_in, "block", (name, bit))
                outputs[bit] = net_out
            self.blocks[name] = outputs

    def read(self, path, block_master):
        self.block_master = block_master
        relevant = re.compile(rf"^\s*(?:(?:BUF|INV|HB\d|SDF)\w*|{re.escape(block_master)}|assign)\s")
        statement, skipping, in_module, first_line = [], False, False, 0
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read netlist {path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if not in_module:
                    in_module = stripped.startswith("module ")
                if not in_module or not stripped or stripped.startswith("//"):
                    continue
                if stripped == "endmodule":
                    break
                if skipping:
                    skipping = not stripped.endswith(";")
                    continue
                if not statement and not relevant.match(line):
                    skipping = not stripped.endswith(";")
                    continue
                if not statement:
                    first_line = number
                statement.append(stripped)
                if stripped.endswith(";"):
                    self.parse(" ".join(statement)[:-1].strip(), f"{path}:{first_line}")
                    statement = []
        if not in_module:
            raise InputError(f"{path}: no module")
        if statement or skipping:
            raise InputError(f"{path}:{first_line}: the module ends inside a statement")

    def parse(self, text, where):
        assign = ASSIGN.match(text)
        if assign:
            target, source = net_bits(assign.group(1), where), net_bits(assign.group(2), where)
            if len(target) != 1 or len(source) != 1:
                raise InputError(f"{where}: unparsed assign: {text[:80]}")
            self.load(source[0], "buffer", f"assign {target[0]}")
            self.driven[f"assign {target[0]}"] = target[0]
            return
        match = INSTANCE.match(text)
        if not match:
            raise InputError(f"{where}: unparsed statement: {text[:80]}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin in PIN.finditer(body):
            if pin.group(2):
                pins[pin.group(1)] = net_bits(pin.group(2), where)
        rest = PIN.sub("", body).replace(",", "").strip()
        if rest:
            raise InputError(f"{where}: unparsed connections of {name}: {rest[:80]}")
        self.instance(master, name, pins, where)

    def next_elements(self, net):
        """The scan inputs and ports that a net reaches through buffers and inverters."""
        found, seen, queue = [], {net}, [net]
        while queue:
            current = queue.pop()
            port = SCAN_OUT.match(current)
            if port:
                found.append(("port", int(port.group(1))))
            for kind, name in self.loads.get(current, ()):
                if kind != "buffer":
                    found.append((kind, name))
                elif self.driven[name] not in seen:
                    seen.add(self.driven[name])
                    queue.append(self.driven[name])
        return found

    def trace(self, chain):
        """The elements of a top chain from its scan_in port to its scan_out port."""
        elements, net, visited = [], f"scan_in[{chain}]", set()
        while True:
            found = self.next_elements(net)
            if len(found) != 1:
                reached = ", ".join(describe(element) for element in found[:4]) or "nothing"
                raise InputError(f"chain {chain}: net {net} reaches {len(found)} scan inputs or ports ({reached})")
            kind, name = found[0]
            if kind == "port":
                if name != chain:
                    raise InputError(f"chain {chain} leaves at scan_out[{name}]")
                return elements
            if name in visited:
                raise InputError(f"chain {chain} passes {describe(found[0])} twice")
            visited.add(name)
            elements.append(found[0])
            net = self.driven[name] if kind == "flop" else self.blocks[name[0]][name[1]]


def describe(element):
    kind, name = element
    if kind == "block":
        return f"{name[0]}/scan_in[{name[1]}]"
    if kind == "port":
        return f"scan_out[{name}]"
    return name


def plain(name):
    return name.replace("\\", "")


def derive(top, base, revision, netlist):
    """The revision's chains, and a table row for each."""
    if sorted(base) != sorted(revision):
        raise InputError(f"the base engine has chains {sorted(base)}, the revision {sorted(revision)}")
    for chain in base:
        if base[chain]["domain"] != revision[chain]["domain"]:
            raise InputError(f"engine chain {chain} is in {base[chain]['domain']} in the base, "
                             f"{revision[chain]['domain']} in the revision")
    for name, outputs in netlist.blocks.items():
        if sorted(outputs) != sorted(base):
            raise InputError(f"{name} has scan bits {sorted(outputs)}, the engine report chains {sorted(base)}")
    if not netlist.blocks:
        raise InputError("no engine instance in the netlist")

    derived, rows, passed = {}, [], {}
    for chain, entry in sorted(top.items()):
        elements = netlist.trace(chain)
        if not elements:
            raise InputError(f"top chain {chain} runs from its scan_in port to its scan_out port through no flop")
        flops = [name for kind, name in elements if kind == "flop"]
        inside = [name for kind, name in elements if kind == "block"]
        for block in inside:
            if block in passed:
                raise InputError(f"{block[0]}/scan_in[{block[1]}] lies on top chains {passed[block]} and {chain}")
            passed[block] = chain
            if base[block[1]]["domain"] != entry["domain"]:
                raise InputError(f"top chain {chain} ({entry['domain']}) passes engine chain {block[1]} "
                                 f"({base[block[1]]['domain']})")
        traced = len(flops) + sum(base[block[1]]["length"] for block in inside)
        if traced != entry["length"]:
            raise InputError(f"top chain {chain}: the report gives {entry['length']} flops, the netlist "
                             f"{len(flops)} of the top and {traced - len(flops)} in the engines, {traced} in all")
        for end, element in (("first", elements[0]), ("last", elements[-1])):
            if element[0] != "flop":
                raise InputError(f"top chain {chain} has an engine chain at its {end} end ({describe(element)}), "
                                 f"whose name in the report is not known")
            if plain(element[1]) != plain(entry[end]):
                raise InputError(f"top chain {chain}: the report's {end} flop is {entry[end]}, the netlist's {element[1]}")
        length = entry["length"] + sum(revision[block[1]]["length"] - base[block[1]]["length"] for block in inside)
        derived[chain] = dict(entry, length=length)
        rows.append((chain, entry["domain"], len(flops), inside, entry["length"], length))

    missing = sorted(set((name, bit) for name in netlist.blocks for bit in base) - set(passed))
    if missing:
        raise InputError(f"no top chain passes {', '.join(describe(('block', block)) for block in missing)}")
    chained = sum(row[2] for row in rows)
    if chained != len(netlist.flops):
        raise InputError(f"{len(netlist.flops)} scan flops in the netlist, {chained} on its chains")
    return derived, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--top-chains", required=True, help="the base top's scan_chains.rpt")
    parser.add_argument("--base-block-chains", required=True, help="the base engine's scan_chains.rpt")
    parser.add_argument("--block-chains", required=True, help="the revision engine's scan_chains.rpt")
    parser.add_argument("--block-netlist", required=True, help="the engine's netlist, for its scan ports")
    parser.add_argument("--block-master", default="lzms_engine")
    parser.add_argument("--out", required=True, help="the revision's top report")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        top = read_report(args.top_chains)
        base = read_report(args.base_block_chains)
        revision = read_report(args.block_chains)
        netlist = Netlist(args.netlist, args.block_master, read_scan_ports(args.block_netlist))
        derived, rows = derive(top, base, revision, netlist)
    except InputError as error:
        print(f"eco_chains: FAIL {error}")
        return 1

    print(f"top chains of {args.netlist}, with {len(netlist.blocks)} instances of {args.block_master}")
    print(f"engine chains: base {' '.join(str(base[c]['length']) for c in sorted(base))}, "
          f"revision {' '.join(str(revision[c]['length']) for c in sorted(revision))}")
    print(f"{'chain':>5} {'domain':<9} {'top':>5} {'base':>6} {'revision':>8}  engine chains")
    for chain, domain, own, inside, before, after in rows:
        passes = " ".join(f"{name}[{bit}]" for name, bit in inside) or "none"
        print(f"{chain:>5} {domain:<9} {own:>5} {before:>6} {after:>8}  {passes}")
    with open(args.out, "w") as handle:
        handle.write(" ".join(HEADER) + "\n")
        for chain, entry in sorted(derived.items()):
            handle.write(f"{chain} {entry['length']} {entry['first']} {entry['last']} {entry['domain']}\n")
    total = sum(entry["length"] for entry in derived.values())
    print(f"eco_chains: PASS ({len(derived)} chains, {total} flops, written to {args.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
