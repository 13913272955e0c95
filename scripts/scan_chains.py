#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
FLAVOUR = re.compile(r"_(L|SL)$")

FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")


class NetlistError(Exception):
    pass


class Cell:
    __slots__ = ("kind", "name", "pins")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.aliases = []
        self.cells = []


def identifier(token):
    if token.startswith("\\"):
        plain = token[1:]
        return plain if SIMPLE_NAME.match(plain) else token
    return token


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(identifier(self.take()))
        self.skip_to(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = identifier(self.take())
            if span:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, kind):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        cell = Cell(identifier(kind), identifier(self.take()))
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = identifier(self.take())
            self.take("(")
            cell.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.cells.append(cell)

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            digits = int(value[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()])
            return [f"1'b{(digits >> k) & 1}" for k in reversed(range(int(width)))]
        name = identifier(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return [f"{name}[{k}]" for k in bit_range(msb, lsb)]
        if name in module.ranges:
            return [f"{name}[{k}]" for k in bit_range(*module.ranges[name])]
        return [name]


def model_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            name = re.match(r"\s*(\w+)", body).group(1)
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                for pin in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", names)):
                    if pin not in ("wire", "reg", "logic"):
                        pins[pin] = kind
            directions[name] = pins
    return directions


class Level:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.bits = {}
        for index, cell in enumerate(module.cells):
            pins = directions.get(FLAVOUR.sub("_R", cell.kind), {})
            for pin, nets in cell.pins.items():
                span = self.pin_range(cell, pin, len(nets))
                for position, net in enumerate(nets):
                    key = pin if span is None else f"{pin}[{span[position]}]"
                    net = self.find(net)
                    self.bits[(index, key)] = net
                    if pins.get(pin) == "output":
                        self.drivers[net] = (index, key)
                    else:
                        self.loads[net].append((index, key))
        self.inputs = {}
        self.outputs = {}
        for name, kind in module.directions.items():
            for bit in self.port_bits(name):
                (self.inputs if kind == "input" else self.outputs)[self.find(bit)] = bit

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def port_bits(self, name):
        if name in self.module.ranges:
            return [f"{name}[{k}]" for k in bit_range(*self.module.ranges[name])]
        return [name]

    def pin_range(self, cell, pin, width):
        span = self.blocks.get(cell.kind, {}).get(pin)
        if span is None:
            return None if width == 1 else list(range(width - 1, -1, -1))
        bits = bit_range(*span)
        if len(bits) != width:
            raise NetlistError(f"{cell.name} pin {pin} has {width} bits, {len(bits)} expected")
        return bits

    def net(self, index, key):
        return self.bits.get((index, key))

    def next_stops(self, net):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.outputs.get(net, "").startswith("scan_out["):
                stops.append(("port", self.outputs[net], parity))
            for index, key in self.loads.get(net, ()):
                kind = self.module.cells[index].kind
                if FLOP.match(kind) and key == "SI":
                    stops.append(("flop", index, parity))
                elif kind in self.blocks and key.startswith("scan_in["):
                    stops.append(("block", (index, key), parity))
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and key == "A":
                    output = self.net(index, "Y")
                    if output is not None:
                        pending.append((output, parity ^ bool(INVERTER.match(kind))))
        return stops

    def clock_root(self, net, memo):
        path = []
        while net not in memo:
            path.append(net)
            if net in self.inputs:
                root = self.inputs[net]
                break
            driver = self.drivers.get(net)
            if driver is None:
                root = None
                break
            index, key = driver
            kind = self.module.cells[index].kind
            if BUFFER.match(kind) or INVERTER.match(kind):
                net = self.net(index, "A")
            elif CLOCK_GATE.match(kind):
                net = self.net(index, "CLK")
            else:
                root = None
                break
        else:
            root = memo[net]
        for step in path:
            memo[step] = root
        return root


def trace(level, start, blocks, clock_memo, problems, label):
    cells = level.module.cells
    net = level.find(start)
    length = 0
    parity = 0
    visits = []
    clocks = set()
    seen = set()
    while True:
        stops = level.next_stops(net)
        if len(stops) != 1:
            what = "ends" if not stops else f"forks to {len(stops)} scan inputs"
            if not visits:
                last = start
            elif visits[-1][0] == "flop":
                last = cells[visits[-1][1]].name
            else:
                last = f"{cells[visits[-1][1]].name} {blocks[cells[visits[-1][1]].kind][visits[-1][2]]['end']}"
            problems.append(f"{label}: {what} after {last} ({length} flops)")
            return None
        kind, target, step = stops[0]
        parity ^= step
        if kind == "port":
            return {"end": target, "length": length, "parity": parity, "visits": visits, "clocks": clocks}
        if kind == "flop":
            if target in seen:
                problems.append(f"{label}: loops back to {cells[target].name}")
                return None
            seen.add(target)
            length += 1
            parity ^= 1
            visits.append(("flop", target))
            clock = level.net(target, "CLK")
            clocks.add(level.clock_root(clock, clock_memo) if clock else None)
            net = level.net(target, "QN")
        else:
            index, key = target
            if (index, key) in seen:
                problems.append(f"{label}: enters {cells[index].name} {key} twice")
                return None
            seen.add((index, key))
            inner = blocks[cells[index].kind][key]
            if inner is None:
                problems.append(f"{label}: passes the broken chain {key} of {cells[index].name}")
                return None
            length += inner["length"]
            parity ^= inner["parity"]
            visits.append(("block", index, key))
            clock = level.net(index, "clk")
            clocks.add(level.clock_root(clock, clock_memo) if clock else None)
            net = level.net(index, inner["end"])
        if net is None:
            problems.append(f"{label}: open output after {length} flops")
            return None


def chains_of(level, blocks, problems, name):
    module = level.module
    clock_memo = {}
    result = []
    for start in level.port_bits("scan_in"):
        index = start[start.index("[") + 1:-1]
        chain = trace(level, start, blocks, clock_memo, problems, f"{name} chain {index}")
        if chain and chain["end"] != f"scan_out[{index}]":
            problems.append(f"{name} chain {index}: leaves at {chain['end']}")
        if chain and (len(chain["clocks"]) != 1 or None in chain["clocks"]):
            problems.append(f"{name} chain {index}: clocks {sorted(map(str, chain['clocks']))}")
        result.append((int(index), chain))

    flops = {index for index, cell in enumerate(module.cells) if FLOP.match(cell.kind)}
    chained = {visit[1] for _, chain in result if chain for visit in chain["visits"] if visit[0] == "flop"}
    for index in sorted(flops - chained)[:10]:
        problems.append(f"{name}: scan flop {module.cells[index].name} is on no chain")
    if len(flops - chained) > 10:
        problems.append(f"{name}: {len(flops - chained)} scan flops are on no chain")
    return result, len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bindings", required=True)
    arguments = parser.parse_args()

    directions = model_directions(arguments.models)
    modules = {}
    for path in (arguments.block, arguments.top):
        with open(path) as source:
            modules.update(Parser(source.read()).modules())
    problems = []

    # block chains, port to port
    instantiated = {cell.kind for module in modules.values() for cell in module.cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {tops}")
    top = modules[tops[0]]
    ranges = {}
    blocks = {}
    for name, module in modules.items():
        if module is not top:
            ranges[name] = module.ranges
            directions[name] = module.directions
    for name in ranges:
        level = Level(modules[name], directions, {})
        chains, flops = chains_of(level, {}, problems, name)
        blocks[name] = {f"scan_in[{index}]": chain for index, chain in chains}
        print(f"{name}: {flops} scan flops on {len(chains)} chains")
        for index, chain in sorted(chains, key=lambda item: item[0]):
            if chain:
                print(f"  chain {index}: {chain['length']} flops, parity {chain['parity']}")

    # top chains through every block instance
    level = Level(top, directions, ranges)
    chains, flops = chains_of(level, blocks, problems, top.name)
    instances = sorted((index for index, cell in enumerate(top.cells) if cell.kind in blocks),
                       key=lambda index: [int(part) if part.isdigit() else part
                                          for part in re.split(r"(\d+)", top.cells[index].name)])
    used = defaultdict(int)
    for index, chain in chains:
        if not chain:
            continue
        passed = [visit[1] for visit in chain["visits"] if visit[0] == "block"]
        for visit in chain["visits"]:
            if visit[0] == "block":
                used[(visit[1], visit[2])] += 1
        if passed and passed != instances:
            order = " ".join(top.cells[item].name for item in passed)
            problems.append(f"{top.name} chain {index}: passes {order}, not every block once in order")
    for instance in instances:
        kind = top.cells[instance].kind
        for key in blocks[kind]:
            if used[(instance, key)] != 1:
                problems.append(f"{top.name}: {top.cells[instance].name} {key} is on {used[(instance, key)]} chains")

    print(f"{top.name}: {flops} scan flops on {len(chains)} chains")
    print(f"{'chain':>5}  {'clock':<6} {'top flops':>9} {'blocks':>6} {'length':>7} {'parity':>6}")
    rows = []
    for index, chain in sorted(chains, key=lambda item: item[0]):
        if not chain:
            continue
        own = sum(1 for visit in chain["visits"] if visit[0] == "flop")
        passed = sum(1 for visit in chain["visits"] if visit[0] == "block")
        clock = " ".join(sorted(map(str, chain["clocks"])))
        print(f"{index:>5}  {clock:<6} {own:>9} {passed:>6} {chain['length']:>7} {chain['parity']:>6}")
        rows.append(f"{index} {chain['length']} {chain['parity']} {clock}")

    # cell models, with the other threshold flavours bound to the regular ones
    kinds = {cell.kind for module in modules.values() for cell in module.cells}
    missing = sorted(kind for kind in kinds if kind not in modules and FLAVOUR.sub("_R", kind) not in directions)
    for kind in missing:
        problems.append(f"no simulation model for {kind}")
    bound = sorted(kind for kind in kinds if FLAVOUR.search(kind) and kind not in directions)

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    with open(arguments.chains, "w") as output:
        output.write("\n".join(rows) + "\n")
    with open(arguments.bindings, "w") as output:
        output.write(f"config {arguments.bench}_cells;\n")
        output.write(f"  design work.{arguments.bench};\n")
        output.write("  default liblist work;\n")
        for kind in bound:
            output.write(f"  cell {kind} use work.{FLAVOUR.sub('_R', kind)};\n")
        output.write("endconfig\n")
    print(f"{len(rows)} chains traced, {len(bound)} cell flavours bound to regular models")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
