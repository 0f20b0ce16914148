#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chains traced through a flat netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PORTS = ("clk", "cfg_clk")

# Cells that the shifted data passes in shift mode, by input and output pin.
# The AND gate is the output gate, whose other input is scan_en.
PASS_CELLS = (
    (re.compile(r"^(BUF|HB)"), ("A",), "Y", False),
    (re.compile(r"^(INV|CKINV)"), ("A",), "Y", True),
    (re.compile(r"^AND2"), ("A", "B"), "Y", False),
)
# A scan input hung on a flop whose output has a large fanout sits behind
# the placer's buffer tree of that net, ten cells deep for u_sequencer.start
PASS_DEPTH = 24

# Cells that carry a clock, by output and input pin
CLOCK_CELLS = (
    (re.compile(r"^(BUF|HB)"), "Y", "A"),
    (re.compile(r"^(INV|CKINV)"), "Y", "A"),
    (re.compile(r"^ICG"), "GCLK", "CLK"),
)
CLOCK_DEPTH = 64

SCAN_FLOP = re.compile(r"^SDF")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[().,;=\[\]{}:#~&|^+\-*/!?<>@])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token == ("symbol", ";"):
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def net_name(tokens):
    """A single net or bus bit, or None for constants and concatenations."""
    values = [value for _, value in tokens]
    if len(tokens) == 1 and tokens[0][0] == "name":
        return values[0]
    if (len(tokens) == 4 and tokens[0][0] == "name" and values[1] == "["
            and tokens[2][0] == "number" and values[3] == "]"):
        return f"{values[0]}[{values[2]}]"
    return None


def parse_instance(statement):
    """Cell, name and pin -> net of an instance with named pins."""
    if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name":
        return None
    if statement[2] != ("symbol", "(") or statement[-1] != ("symbol", ")"):
        return None
    cell, name = statement[0][1], statement[1][1]
    pins = {}
    body = statement[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ("symbol", ","):
            index += 1
            continue
        if body[index] != ("symbol", ".") or index + 2 >= len(body):
            raise NetlistError(f"instance {name}: pins are not connected by name")
        pin = body[index + 1][1]
        if body[index + 2] != ("symbol", "("):
            raise NetlistError(f"instance {name}: pin {pin} has no connection")
        depth = 0
        end = index + 2
        while True:
            if body[end] == ("symbol", "("):
                depth += 1
            elif body[end] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(body):
                raise NetlistError(f"instance {name}: unbalanced connection of pin {pin}")
        pins[pin] = net_name(body[index + 3:end])
        index = end + 1
    return cell, name, pins


def read_netlist(path, top):
    text = Path(path).read_text()
    instances = {}
    assigns = []
    in_top = False
    seen_top = False
    keywords = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}
    for statement in statements(tokenize(text)):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            if in_top:
                raise NetlistError(f"module {top} has no endmodule")
            in_top = len(statement) > 1 and statement[1][1] == top
            seen_top = seen_top or in_top
            continue
        if head == "endmodule":
            in_top = False
            # endmodule carries no semicolon, so the next statement follows it
            statement = statement[1:]
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                in_top = len(statement) > 1 and statement[1][1] == top
                seen_top = seen_top or in_top
                continue
        if not in_top or head in keywords:
            continue
        if head == "assign":
            equal = statement.index(("symbol", "="))
            left, right = net_name(statement[1:equal]), net_name(statement[equal + 1:])
            if left is not None and right is not None:
                assigns.append((left, right))
            continue
        instance = parse_instance(statement)
        if instance is None:
            raise NetlistError(f"cannot read the statement starting {head!r}")
        cell, name, pins = instance
        instances[name] = (cell, pins)
    if not seen_top:
        raise NetlistError(f"no module {top}")
    if not instances:
        raise NetlistError(f"module {top} has no instances")
    return instances, assigns


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Connectivity:
    def __init__(self, instances, assigns):
        self.instances = instances
        self.loads = defaultdict(list)
        self.drivers = {}
        self.assign_loads = defaultdict(list)
        self.assign_driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads[net].append((name, pin))
        for left, right in assigns:
            self.assign_loads[right].append(left)
            self.assign_driver[left] = right

    def forward(self, net, inverted, depth, found):
        """Scan inputs and chain ends reached from a net through pass cells."""
        if depth > PASS_DEPTH:
            return
        found.append((net, None, inverted))
        for name, pin in self.loads[net]:
            cell, pins = self.instances[name]
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    found.append((net, name, inverted))
                continue
            for pattern, inputs, output, inverting in PASS_CELLS:
                if pattern.match(cell) and pin in inputs and pins.get(output):
                    self.forward(pins[output], inverted ^ inverting, depth + 1, found)
                    break
        for left in self.assign_loads[net]:
            self.forward(left, inverted, depth + 1, found)

    def clock_root(self, net):
        for _ in range(CLOCK_DEPTH):
            if net in CLOCK_PORTS:
                return net
            if net in self.assign_driver:
                net = self.assign_driver[net]
                continue
            upstream = None
            for name, pin in self.loads.get(net, ()):
                cell, pins = self.instances[name]
                for pattern, output, clock_input in CLOCK_CELLS:
                    if pattern.match(cell) and pin == output:
                        upstream = pins.get(clock_input)
            if upstream is None:
                return None
            net = upstream
        return None


def trace_chain(connectivity, index):
    start, end = f"scan_in[{index}]", f"scan_out[{index}]"
    flops = []
    inversions = 0
    net = start
    on_chain = set()
    while True:
        found = []
        connectivity.forward(net, False, 0, found)
        next_flops = [(name, inverted) for _, name, inverted in found if name]
        ends = [inverted for reached, name, inverted in found if name is None and reached == end]
        if next_flops and ends:
            raise NetlistError(f"chain {index}: {net} reaches both {end} and a scan input")
        if len(next_flops) > 1:
            names = ", ".join(name for name, _ in next_flops[:4])
            raise NetlistError(f"chain {index}: {net} feeds {len(next_flops)} scan inputs ({names})")
        if ends:
            inversions += ends[0]
            return flops, inversions
        if not next_flops:
            where = flops[-1] if flops else start
            raise NetlistError(f"chain {index}: no scan input or {end} after {where}")
        name, inverted = next_flops[0]
        if name in on_chain:
            raise NetlistError(f"chain {index}: loops back to {name}")
        on_chain.add(name)
        flops.append(name)
        # SDFH holds the complement of its scan input at QN
        inversions += inverted + 1
        net = connectivity.instances[name][1].get("QN")
        if net is None:
            raise NetlistError(f"chain {index}: {name} has no QN net")


def chain_count(path):
    text = Path(path).read_text()
    match = re.search(r"\binput\s*\[\s*(\d+)\s*:\s*0\s*\]\s*scan_in\b", text)
    if not match:
        raise NetlistError("no scan_in input bus")
    return int(match.group(1)) + 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mdet")
    parser.add_argument("--plusargs", required=True, help="file of chain settings for the bench")
    args = parser.parse_args()

    try:
        instances, assigns = read_netlist(args.netlist, args.top)
        connectivity = Connectivity(instances, assigns)
        chains = []
        for index in range(chain_count(args.netlist)):
            flops, inversions = trace_chain(connectivity, index)
            clocks = {connectivity.clock_root(connectivity.instances[name][1].get("CLK"))
                      for name in flops}
            if len(clocks) != 1 or None in clocks:
                names = ", ".join(sorted(str(clock) for clock in clocks))
                raise NetlistError(f"chain {index}: flops clocked from {names}, not one clock port")
            chains.append((index, clocks.pop(), flops, inversions % 2))
    except (OSError, NetlistError) as error:
        print(f"scan_chains: {args.netlist}: {error}", file=sys.stderr)
        return 1

    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    chained = {name for _, _, flops, _ in chains for name in flops}
    off_chain = sorted(scan_flops - chained)

    print(f"{'Chain':<6} {'Clock':<8} {'Length':>6}  {'Output':<13} First flop")
    for index, clock, flops, inverting in chains:
        polarity = "inverted" if inverting else "true"
        print(f"{index:<6} {clock:<8} {len(flops):>6}  {polarity:<13} {flops[0]}")
    print(f"{len(chained)} of {len(scan_flops)} scan flops on {len(chains)} chains")
    for name in off_chain[:20]:
        print(f"off every chain: {name}")

    with open(args.plusargs, "w") as out:
        for index, clock, flops, inverting in chains:
            out.write(f"+chain{index}_length={len(flops)}\n")
            out.write(f"+chain{index}_inverted={inverting}\n")
            out.write(f"+chain{index}_clock={clock}\n")
        out.write(f"+chains={len(chains)}\n")

    if off_chain:
        print(f"scan_chains: {len(off_chain)} scan flops are on no chain", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
