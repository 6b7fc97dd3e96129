#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist, or cut one in a copy."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
DIRECTION = re.compile(r"\b(input|output)\b(?:\s+(?:logic|wire|reg))?\s*(\[[^\]]*\])?\s*([^;,)\n]*)")

BUFFER_CELLS = re.compile(r"^(BUF|HB)")
INVERTER_CELLS = re.compile(r"^INV")
SCAN_FLOP_CELLS = re.compile(r"^SDF")


def output_names(body):
    names = set()
    for declaration in DIRECTION.finditer(body):
        if declaration.group(1) == "output":
            names.update(name for name in re.split(r"[,\s\\]+", declaration.group(3)) if re.fullmatch(r"\w+", name))
    return names


def read_directions(model_files):
    """Output pin names of every module in the model files, macro-made ones too."""
    outputs = {}
    for path in model_files:
        text = re.sub(r"(^|\s)//[^\n]*", " ", open(path).read())
        for match in re.finditer(r"`define\s+(\w+)\((\w+)\)\s*\\\s*module\s+\2\b(.*?)\bendmodule\b", text, re.S):
            names = output_names(match.group(3))
            for use in re.finditer(r"`" + match.group(1) + r"\((\w+)\)", text):
                outputs[use.group(1)] = names
        text = re.sub(r"`define.*?\bendmodule\b", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            outputs[match.group(1)] = output_names(match.group(2))
    return outputs


class Netlist:
    """Instances and single-bit connections of one flat module."""

    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        text = re.sub(r"(^|\s)//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            if token == ";":
                self._statement(statement)
                statement = []
            else:
                statement.append(token)

    def _reference(self, tokens, position):
        """One net reference at tokens[position]; returns (bits, next position)."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self._reference(tokens, position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            return [f"const:{value}"] * int(width), position + 1
        name = token.strip()
        position += 1
        if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
            index = tokens[position + 1]
            return [f"{name}[{index}]"], position + 3
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
        return [name], position

    def _statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "wire"):
            position = 1
            width = None
            if tokens[1] == "[":
                width = (int(tokens[2]), int(tokens[4]))
                position = 6
            for name in tokens[position:]:
                if name == ",":
                    continue
                name = name.strip()
                if width:
                    self.widths[name] = width
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            target, position = self._reference(tokens, 1)
            source, _ = self._reference(tokens, position + 1)
            self.assigns.extend(zip(target, source))
            return
        if head in ("module", "endmodule"):
            return
        master = head
        name = tokens[1].strip()
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 3] == ")":
                pins[pin] = []
                position += 4
            else:
                bits, position = self._reference(tokens, position + 3)
                pins[pin] = bits
                position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        self.instances[name] = (master, pins)


def port_bits(netlist, name, direction):
    if netlist.ports.get(name) != direction:
        return []
    if name in netlist.widths:
        msb, lsb = netlist.widths[name]
        return [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
    return [name]


def trace(netlist, outputs, chain_count):
    drivers = {}
    for name in netlist.ports:
        for bit in port_bits(netlist, name, "input"):
            drivers.setdefault(bit, []).append(("port", bit, None))
    for target, source in netlist.assigns:
        drivers.setdefault(target, []).append(("assign", source, None))
    for name, (master, pins) in netlist.instances.items():
        if master not in outputs:
            raise SystemExit(f"FAIL no model for cell {master} ({name})")
        for pin, bits in pins.items():
            if pin in outputs[master]:
                for bit in bits:
                    drivers.setdefault(bit, []).append(("cell", name, pin))

    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP_CELLS.match(master)}
    chained = set()
    chains = []
    failures = []
    for index in range(chain_count):
        net = f"scan_out[{index}]"
        start = f"scan_in[{index}]"
        flops = []
        inversions = 0
        error = None
        while net != start:
            found = drivers.get(net, [])
            if len(found) != 1:
                error = f"net {net} has {len(found)} drivers"
                break
            kind, source, pin = found[0]
            if kind == "port":
                error = f"net {net} comes from input port {source}"
                break
            if kind == "assign":
                net = source
                continue
            master, pins = netlist.instances[source]
            if SCAN_FLOP_CELLS.match(master) and pin == "QN":
                if source in chained:
                    error = f"flop {source} is already on a chain"
                    break
                chained.add(source)
                flops.append(source)
                inversions += 1
                following = "SI"
            elif BUFFER_CELLS.match(master):
                following = "A"
            elif INVERTER_CELLS.match(master):
                inversions += 1
                following = "A"
            else:
                error = f"net {net} is driven by {master} {source}.{pin}"
                break
            bits = pins.get(following, [])
            if len(bits) != 1 or bits[0].startswith("const:"):
                error = f"pin {following} of {source} is open or tied"
                break
            net = bits[0]
        if error:
            failures.append(f"FAIL chain {index}: {error}, {len(flops)} flops back from scan_out[{index}]")
        chains.append((index, flops, inversions, error is None))
    missing = len(scan_flops - chained)
    if missing:
        failures.append(f"FAIL {missing} of {len(scan_flops)} scan flops are on no chain")
    return chains, failures


def cut(path, flops, chain, output):
    """Leave open the SI pin of the middle flop of one chain."""
    position = len(flops) // 2
    victim = flops[position]
    text = open(path).read()
    instance = re.compile(r"\bSDF\w*\s+" + re.escape(victim) + r"(?=\s)[^;]*?\.SI\(([^()]*)\)")
    match = instance.search(text)
    if not match:
        raise SystemExit(f"cannot find the SI pin of {victim}")
    text = text[:match.start(1)] + text[match.end(1):]
    with open(output, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py: {path} with chain {chain} cut\n")
        handle.write(text)
    print(f"CUT chain {chain}: SI of {victim} left open, flop {position + 1} of {len(flops)} back from scan_out[{chain}]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["trace", "cut"])
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--info", help="chain table for the testbench (trace)")
    parser.add_argument("--chain", type=int, help="chain to cut (cut)")
    parser.add_argument("--output", help="netlist copy (cut)")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chains, failures = trace(netlist, read_directions(arguments.models), arguments.chains)
    if arguments.command == "cut":
        cut(arguments.netlist, chains[arguments.chain][1], arguments.chain, arguments.output)
        return 0

    with open(arguments.info, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py: flops and inversion parity a chain\n")
        for index, flops, inversions, _ in chains:
            handle.write(f"{len(flops):x} {inversions % 2:x}\n")
    for index, flops, inversions, complete in chains:
        state = "traced" if complete else "broken"
        print(f"CHAIN {index}: {len(flops)} flops, {inversions} inversions, {state}")
    for line in failures:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
