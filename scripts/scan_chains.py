#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced through a gate netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\],;.:=#]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Cells that pass a scan path on
SCAN_FLOP = re.compile(r"^SDF")

# Spare flops stand on no chain, with every input tied low, until a metal
# change uses them. The prefix is the layout flow's spare(prefix).
SPARE_PREFIX = "spare_"
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Steps of a chain beyond its own flops, one for each partition it passes
STEP_MARGIN = 64


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.loads = defaultdict(list)
        self.alias = {}
        self.read()

    def fail(self, what):
        raise NetlistError(f"{self.path}: {what}")

    def read(self):
        try:
            with open(self.path) as text:
                source = text.read()
        except OSError as error:
            self.fail(f"cannot read ({error.strerror})")
        source = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", source, flags=re.S)
        tokens = TOKEN.findall(source)
        if not tokens:
            self.fail("empty")

        statement = []
        modules = 0
        ended = False
        for token in tokens:
            if token == "endmodule" and not statement:
                ended = True
                continue
            if ended:
                self.fail(f"text after endmodule: '{token}'")
            statement.append(token)
            if token == ";":
                if statement[0] == "module":
                    modules += 1
                    if modules > 1:
                        self.fail("more than one module, a flat netlist expected")
                self.statement(statement)
                statement = []
        if statement or not ended:
            self.fail("ends inside a statement or without endmodule")
        if self.module is None:
            self.fail("no module")

    def statement(self, words):
        head = words[0]
        if head == "module":
            self.module = words[1]
            return
        if self.module is None:
            self.fail(f"'{' '.join(words[:6])}' before the module")
        if head in DECLARATIONS:
            self.declaration(words)
        elif head == "assign":
            self.assign(words)
        else:
            self.instance(words)

    def declaration(self, words):
        position = 1
        while words[position] in ("wire", "reg", "logic", "signed"):
            position += 1
        width = None
        if words[position] == "[":
            if words[position + 2] != ":" or words[position + 4] != "]":
                self.fail(f"cannot read the range of '{' '.join(words[:8])}'")
            width = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        for name in words[position:-1]:
            if name == ",":
                continue
            if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", name):
                self.fail(f"cannot read declaration '{' '.join(words[:8])}'")
            if width is not None:
                self.ranges[name] = width
            if words[0] in ("input", "output", "inout"):
                self.ports[name] = words[0]

    # Net bits of an expression, most significant first
    def bits(self, words, start, stop):
        if start >= stop:
            return []
        if words[start] == "{":
            if words[stop - 1] != "}":
                self.fail(f"cannot read '{' '.join(words[start:stop])}'")
            result = []
            depth = 0
            first = start + 1
            for index in range(start + 1, stop - 1):
                if words[index] == "{":
                    depth += 1
                elif words[index] == "}":
                    depth -= 1
                elif words[index] == "," and depth == 0:
                    result += self.bits(words, first, index)
                    first = index + 1
            return result + self.bits(words, first, stop - 1)
        name = words[start]
        if "'" in name:
            size, _, value = name.partition("'")
            digits = value.lstrip("sS")[1:].replace("_", "")
            if digits.lower() in ("0", "1") and int(size or 1) == 1:
                return [f"'{digits.lower()}"]
            if re.fullmatch(r"[0xzXZ?]+", digits) and digits.lower().strip("0") in ("", "x", "z"):
                return [f"'{digits[0].lower()}"] * int(size or 1)
            self.fail(f"constant '{name}' is not read")
        if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", name):
            self.fail(f"cannot read '{' '.join(words[start:stop])}'")
        if stop == start + 1:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if words[start + 1] == "[" and words[stop - 1] == "]":
            inside = words[start + 2:stop - 1]
            if len(inside) == 1:
                return [f"{name}[{int(inside[0])}]"]
            if len(inside) == 3 and inside[1] == ":":
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.fail(f"cannot read '{' '.join(words[start:stop])}'")

    def assign(self, words):
        if "=" not in words:
            self.fail(f"cannot read '{' '.join(words)}'")
        equal = words.index("=")
        left = self.bits(words, 1, equal)
        right = self.bits(words, equal + 1, len(words) - 1)
        if len(left) != len(right) or not left:
            self.fail(f"assign of unequal widths: '{' '.join(words)}'")
        for target, source in zip(left, right):
            self.join(target, source)

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[second] = first

    def instance(self, words):
        cell = words[0]
        position = 1
        if words[position] == "#":
            depth = 0
            position += 1
            while True:
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = words[position].lstrip("\\")
        if words[position + 1] != "(" or words[-2] != ")":
            self.fail(f"cannot read statement '{' '.join(words[:8])}'")
        pins = {}
        index = position + 2
        stop = len(words) - 2
        while index < stop:
            if words[index] != "." or words[index + 2] != "(":
                self.fail(f"{name}: only connections by name are read, not '{' '.join(words[index:index + 4])}'")
            pin = words[index + 1]
            depth = 0
            end = index + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.bits(words, index + 3, end)
            index = end + 1
            if index < stop:
                if words[index] != ",":
                    self.fail(f"{name}: cannot read '{' '.join(words[index:index + 4])}'")
                index += 1
        self.instances.append((cell, name, pins))

    # Loads of each net, once every assign is known
    def link(self):
        for number, (_, _, pins) in enumerate(self.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads[self.net(bit)].append((number, pin, position))

    def port_bits(self, name):
        if name not in self.ports:
            self.fail(f"no port {name}")
        return self.bits([name], 0, 1)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, length, parity, end, own, segments, passed, inversions):
        self.length = length
        self.parity = parity
        self.end = end
        self.own = own
        self.segments = segments
        self.passed = passed
        self.inversions = inversions


def bus_index(bits, name):
    return {bit: int(bit[len(name) + 1:-1]) for bit in bits}


def pin_net(netlist, number, pin, position=0):
    cell, name, pins = netlist.instances[number]
    if pin not in pins or len(pins[pin]) <= position:
        netlist.fail(f"{name} ({cell}) has no pin {pin} connected")
    return netlist.net(pins[pin][position])


def stops(netlist, net, outputs, partitions):
    found = []
    seen = set()
    pending = [(net, 0, 0)]
    while pending:
        net, parity, cells = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], parity, cells))
        for number, pin, position in netlist.loads.get(net, []):
            cell, name, pins = netlist.instances[number]
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    found.append(("flop", number, parity, cells))
            elif cell in partitions:
                if pin == "scan_in":
                    width = len(pins["scan_in"])
                    found.append(("partition", (number, width - 1 - position), parity, cells))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and pins.get("Y"):
                inverts = bool(INVERTER.match(cell))
                pending.append((netlist.net(pins["Y"][0]), parity ^ inverts, cells + 1))
    return found


def describe(netlist, stop):
    kind, where = stop[:2]
    if kind == "flop":
        return netlist.instances[where][1]
    if kind == "partition":
        return f"{netlist.instances[where[0]][1]}/scan_in[{where[1]}]"
    return f"scan_out[{where}]"


# Each chain from its scan_in bit to a scan_out bit, with the partitions'
# chains, traced before, taking the place of their instances
def trace_level(netlist, partitions):
    netlist.link()
    inputs = netlist.port_bits("scan_in")
    outputs = {netlist.net(bit): index for bit, index in bus_index(netlist.port_bits("scan_out"), "scan_out").items()}
    flops = {number for number, (cell, name, _) in enumerate(netlist.instances)
             if SCAN_FLOP.match(cell) and not name.startswith(SPARE_PREFIX)}
    step_limit = len(flops) + STEP_MARGIN

    chains = {}
    faults = []
    owner = {}
    entered = Counter()
    for bit, chain in sorted(bus_index(inputs, "scan_in").items(), key=lambda item: item[1]):
        members = []
        segments = []
        inversions = []
        parity = 0
        length = 0
        passed = 0
        net = netlist.net(bit)
        last = f"scan_in[{chain}]"
        end = None
        for _ in range(step_limit):
            found = stops(netlist, net, outputs, partitions)
            if len(found) != 1:
                what = "ends nowhere" if not found else "forks to " + ", ".join(describe(netlist, stop) for stop in found[:4])
                faults.append(f"chain {chain}: after {last} the path {what}")
                break
            kind, where, hop, cells = found[0]
            parity ^= hop
            passed += cells
            if kind == "port":
                end = where
                break
            if kind == "flop":
                if where in owner:
                    faults.append(f"chain {chain}: {netlist.instances[where][1]} is reached again, from chain {owner[where]}")
                    break
                owner[where] = chain
                members.append(where)
                inversions.append(parity)
                last = netlist.instances[where][1]
                length += 1
                pins = netlist.instances[where][2]
                if "QN" in pins:
                    parity ^= 1
                    net = pin_net(netlist, where, "QN")
                else:
                    net = pin_net(netlist, where, "Q")
                continue
            number, inner = where
            cell, name, pins = netlist.instances[number]
            segment = partitions[cell].get(inner)
            if segment is None:
                faults.append(f"chain {chain}: {name}/scan_in[{inner}] starts no chain of {cell}")
                break
            entered[(number, inner)] += 1
            if entered[(number, inner)] > 1:
                faults.append(f"chain {chain}: {name}/scan_in[{inner}] is entered twice")
                break
            segments.append((name, inner, segment.length))
            inversions += [parity ^ inner_parity for inner_parity in segment.inversions]
            length += segment.length
            parity ^= segment.parity
            net = pin_net(netlist, number, "scan_out", len(pins["scan_out"]) - 1 - segment.end)
            last = f"{name}/scan_out[{segment.end}]"
        else:
            faults.append(f"chain {chain}: no end after {step_limit} steps, a loop")
        if end is None:
            continue
        if end != chain:
            faults.append(f"chain {chain}: leaves at scan_out[{end}]")
        if parity:
            faults.append(f"chain {chain}: passes data inverted")
        own = [netlist.instances[number][1] for number in members]
        chains[chain] = Chain(length, parity, end, own, segments, passed, inversions)

    # Coverage of flops and partition chains
    missing = sorted(netlist.instances[number][1] for number in flops - set(owner))
    if missing:
        faults.append(f"scan flops on no chain: {len(missing)}, such as {', '.join(missing[:3])}")
    for number, (cell, name, pins) in enumerate(netlist.instances):
        if cell in partitions:
            unused = sorted(set(partitions[cell]) - {inner for (owner_number, inner) in entered if owner_number == number})
            if unused:
                faults.append(f"{name}: chains {unused} of {cell} are on no chain of {netlist.module}")
    return chains, faults


# ----------------------------------------------------------------------------
# Plain flops
# ----------------------------------------------------------------------------

# Only the flops that the level's pattern names stay out of scan, and each
# of those must be a plain flop.
def check_plain(netlist, pattern):
    plain = sorted(name for cell, name, _ in netlist.instances if PLAIN_FLOP.match(cell))
    faults = []
    if pattern is None:
        if plain:
            faults.append(f"plain flops: {len(plain)}, such as {', '.join(plain[:3])}")
        return plain, faults
    named = re.compile(pattern)
    stray = [name for name in plain if not named.search(name)]
    if stray:
        faults.append(f"plain flops that {pattern} does not name: {len(stray)}, such as {', '.join(stray[:3])}")
    scanned = sorted(name for cell, name, _ in netlist.instances if SCAN_FLOP.match(cell) and named.search(name))
    if scanned:
        faults.append(f"scan flops that {pattern} names: {len(scanned)}, such as {', '.join(scanned[:3])}")
    if not plain:
        faults.append(f"no plain flop, {pattern} names none")
    return plain, faults


# ----------------------------------------------------------------------------
# Placed chain list
# ----------------------------------------------------------------------------

def read_listing(path):
    chains = defaultdict(list)
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2 or not fields[0].isdigit():
                    raise NetlistError(f"{path}:{number}: cannot read '{line.rstrip()}'")
                chains[int(fields[0])].append(fields[1].replace("\\", ""))
    except OSError as error:
        raise NetlistError(f"{path}: cannot read ({error.strerror})")
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


# The placed list is the stitching order. Later stages add buffers and
# inverters between flops but must not move a flop to another place.
def compare_listing(chains, listing, path):
    faults = []
    if sorted(listing) != sorted(chains):
        faults.append(f"{path} lists chains {sorted(listing)}, the netlist has {sorted(chains)}")
    for chain in sorted(set(listing) & set(chains)):
        traced = chains[chain].own
        listed = listing[chain]
        if traced == listed:
            continue
        where = next((index for index, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
        got = traced[where] if where < len(traced) else "the chain's end"
        expected = listed[where] if where < len(listed) else "the chain's end"
        faults.append(f"chain {chain}: flop {where} is {got} in the netlist, {expected} in {path} "
                      f"({len(traced)} against {len(listed)} own flops)")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def trace(path, listing, partitions, label, plain_patterns):
    netlist = Netlist(path)
    chains, faults = trace_level(netlist, partitions)
    if listing:
        faults += compare_listing(chains, read_listing(listing), listing)
    plain, plain_faults = check_plain(netlist, plain_patterns.get(netlist.module))
    faults += plain_faults
    for fault in faults:
        print(f"FAIL  {label}: {fault}", file=sys.stderr)
    return netlist, chains, plain, not faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain list that placement wrote, for comparison")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST[,CHAINS]",
                        help="a partition whose netlist is linked under the level")
    parser.add_argument("--plain", action="append", default=[], metavar="MODULE=REGEX",
                        help="instance names of the flops of MODULE that stay out of scan")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--ones", required=True, help="inversions ahead of each flop, for a load of ones")
    args = parser.parse_args()

    ok = True
    partitions = {}
    part_macros = {}
    part_plain = {}
    plain_patterns = {}
    try:
        for entry in args.plain:
            module, _, pattern = entry.partition("=")
            if not module or not pattern:
                raise NetlistError(f"--plain {entry}: MODULE=REGEX expected")
            try:
                re.compile(pattern)
            except re.error as error:
                raise NetlistError(f"--plain {entry}: {error}")
            plain_patterns[module] = pattern
        for entry in args.partition:
            module, _, paths = entry.partition("=")
            netlist_path, _, listing = paths.partition(",")
            if not module or not netlist_path:
                raise NetlistError(f"--partition {entry}: MODULE=NETLIST[,CHAINS] expected")
            part, chains, plain, part_ok = trace(netlist_path, listing, {}, netlist_path, plain_patterns)
            if part.module != module:
                raise NetlistError(f"{netlist_path}: module {part.module}, {module} expected")
            ok = ok and part_ok
            partitions[module] = chains
            part_macros[module] = sum(1 for cell, _, _ in part.instances if not STANDARD_CELL.search(cell))
            part_plain[module] = len(plain)
        netlist, chains, plain, level_ok = trace(args.netlist, args.chains, partitions, args.netlist, plain_patterns)
        ok = ok and level_ok
    except NetlistError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1

    # Table
    for module, part_chains in partitions.items():
        copies = sum(1 for cell, _, _ in netlist.instances if cell == module)
        print(f"{module}: {len(part_chains)} chains, {part_plain[module]} plain flops, {copies} instances")
    print(f"{netlist.module}: {len(plain)} plain flops")
    print(f"{'chain':<7}{'own':>7}{'partitions':>12}{'length':>8}{'buffers':>9}  segments")
    for chain, found in sorted(chains.items()):
        own = len(found.own)
        print(f"{chain:<7}{own:>7}{found.length - own:>12}{found.length:>8}{found.passed:>9}  "
              + " ".join(f"{name}:{inner}" for name, inner, _ in found.segments))
    if not chains:
        print("FAIL  no chain traced", file=sys.stderr)
        ok = False
    if not ok:
        return 1

    # Macros of the level and of every partition instance, each watched in shift
    macros = 0
    for cell, _, _ in netlist.instances:
        if cell in partitions:
            macros += part_macros[cell]
        elif not STANDARD_CELL.search(cell):
            macros += 1
    print(f"macros: {macros}")

    with open(args.ones, "w") as out:
        for chain, found in sorted(chains.items()):
            out.write(f"{chain} {''.join(str(parity) for parity in found.inversions)}\n")

    with open(args.plusargs, "w") as out:
        out.write(f"+scan_chains={len(chains)}\n")
        out.write(f"+scan_macros={macros}\n")
        out.write(f"+scan_ones={args.ones}\n")
        for chain, found in sorted(chains.items()):
            out.write(f"+scan_length{chain}={found.length}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
