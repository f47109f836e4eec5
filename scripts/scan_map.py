#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

LONGEST = 1000
SYNC_FIRST = "*/meta*"
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")


class ScanError(Exception):
    pass


# NETLIST READER

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port bits in order of declaration
        self.direction = {}        # port bit -> input/output
        self.ranges = {}           # vector name -> (msb, lsb)
        self.instances = {}        # name -> (cell, {pin bit: net})
        self.assigns = {}          # target net -> source net


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(module, tokens, position):
    """Bits of one expression from tokens[position], MSB first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = bits_of(module, tokens, position)
            bits += more
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        base = token.split("'")[1][0].lower()
        digits = token.split("'")[1][1:].replace("_", "")
        width = int(token.split("'")[0])
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))], position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path, modules):
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            statements.append(["endmodule"])
            current = []
        else:
            current.append(token)

    module = None
    for words in statements:
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = Module(name_of(words[1]))
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise ScanError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        elif head in ("input", "output", "inout", "wire"):
            position = 1
            span = None
            if words[1] == "[":
                span = (int(words[2]), int(words[4]))
                position = 6
            names = [name_of(word) for word in words[position:] if word != ","]
            for name in names:
                if span:
                    module.ranges[name] = span
                if head == "wire":
                    continue
                bits = [name]
                if span:
                    step = -1 if span[0] >= span[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                for bit in bits:
                    module.ports.append(bit)
                    module.direction[bit] = head
        elif head == "assign":
            equal = words.index("=")
            targets, _ = bits_of(module, words, 1)
            sources, _ = bits_of(module, words, equal + 1)
            if len(targets) != len(sources):
                raise ScanError(f"{path}: assign of unequal widths: {' '.join(words[:8])}")
            for target, source in zip(targets, sources):
                module.assigns[target] = source
        else:
            cell = name_of(head)
            instance = name_of(words[1])
            if words[2] != "(":
                raise ScanError(f"{path}: unparsed statement: {' '.join(words[:8])}")
            pins = {}
            position = 3
            while position < len(words) and words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != "." or words[position + 2] != "(":
                    raise ScanError(f"{path}: unparsed connection of {instance}: {' '.join(words[position:position + 6])}")
                pin = name_of(words[position + 1])
                position += 3
                bits = []
                if words[position] != ")":
                    bits, position = bits_of(module, words, position)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            module.instances[instance] = (cell, pins)
    return modules


# PIN DIRECTIONS

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def platform_lefs():
    root = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = sorted(glob.glob(os.path.join(root, "platforms/asap7/lef/*.lef")))
    if not paths:
        raise ScanError(f"no LEF under {root}/platforms/asap7/lef")
    return paths


class Design:
    def __init__(self, netlists, lefs=None):
        self.modules = {}
        self.files = {}
        for path in netlists:
            if not os.path.isfile(path):
                raise ScanError(f"missing netlist {path}")
            for name, module in read_netlist(path, {}).items():
                if name in self.modules:
                    raise ScanError(f"module {name} defined twice")
                self.modules[name] = module
                self.files[name] = os.path.abspath(path)
        self.cells = read_lef_directions(lefs if lefs is not None else platform_lefs())
        self.drivers = {}
        self.traced = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        if cell not in self.cells:
            raise ScanError(f"cell {cell} is neither in the LEFs nor among the netlists' modules")
        return self.cells[cell].get(pin)

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for port in module.ports:
                if module.direction[port] == "input":
                    drivers[port] = ("port", port)
            for target, source in module.assigns.items():
                drivers[target] = ("assign", source)
            for instance, (cell, pins) in module.instances.items():
                for pin, net in pins.items():
                    if self.direction(cell, pin) == "output":
                        if net in drivers:
                            raise ScanError(f"{module.name}: net {net} has two drivers")
                        drivers[net] = ("pin", instance, pin)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    # CHAIN TRACE
    # Walk back from an output port to the input port that feeds it, through
    # buffers, inverters, scan flops (QN to SI) and hardened blocks.
    def trace(self, module_name, output, prefix=""):
        key = (module_name, output)
        if key not in self.traced:
            self.traced[key] = self._trace(self.modules[module_name], output)
        steps, source, inversions = self.traced[key]
        return [(prefix + name, clock, origin) for name, clock, origin in steps], source, inversions

    def _trace(self, module, output):
        drivers = self.driver_map(module)
        net = output
        steps = []             # flops from scan_out back to scan_in
        inversions = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                raise ScanError(f"{module.name} {output}: tied to {net} behind {describe(steps)}")
            if net not in drivers:
                raise ScanError(f"{module.name} {output}: net {net} has no driver, behind {describe(steps)}")
            kind, *rest = drivers[net]
            if kind == "port":
                return list(reversed(steps)), rest[0], inversions
            if kind == "assign":
                net = rest[0]
                continue
            instance, pin = rest
            if (instance, pin) in seen:
                raise ScanError(f"{module.name} {output}: loop through {instance}")
            seen.add((instance, pin))
            cell, pins = module.instances[instance]
            if cell in self.modules:
                inner_steps, inner_source, inner_inversions = self.trace(cell, pin, instance + "/")
                steps += [(name, clock, (instance, origin)) for name, clock, origin in reversed(inner_steps)]
                inversions += inner_inversions
                net = pins.get(inner_source)
                if net is None:
                    raise ScanError(f"{module.name} {output}: {instance}/{inner_source} is open")
                continue
            if SCAN_FLOP.match(cell) and pin == "QN":
                steps.append((instance, self.clock_root(module, pins.get("CLK")), None))
                inversions += 1
                net = pins.get("SI")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inputs = [p for p in pins if self.direction(cell, p) == "input"]
                if len(inputs) != 1:
                    raise ScanError(f"{module.name} {output}: {cell} {instance} has {len(inputs)} inputs")
                inversions += 1 if INVERTER.match(cell) else 0
                net = pins[inputs[0]]
            else:
                raise ScanError(f"{module.name} {output}: passes {cell} {instance}/{pin}, behind {describe(steps)}")
            if net is None:
                raise ScanError(f"{module.name} {output}: input of {instance} is open")

    def clock_root(self, module, net):
        drivers = self.driver_map(module)
        for _ in range(256):
            if net is None or net not in drivers:
                raise ScanError(f"{module.name}: clock net {net} has no driver")
            kind, *rest = drivers[net]
            if kind == "port":
                return rest[0]
            if kind == "assign":
                net = rest[0]
                continue
            instance, pin = rest
            cell, pins = module.instances[instance]
            if GATE.match(cell):
                net = pins.get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inputs = [p for p in pins if self.direction(cell, p) == "input"]
                net = pins[inputs[0]]
            else:
                raise ScanError(f"{module.name}: clock passes {cell} {instance}")
        raise ScanError(f"{module.name}: clock tree deeper than 256 cells")

    def top_clock(self, module, origin, clock):
        """Clock port of the top that reaches a flop inside nested instances."""
        if origin is None:
            return clock
        instance, inner = origin
        inner_module = self.modules[module.instances[instance][0]]
        port = self.top_clock(inner_module, inner, clock)
        return self.clock_root(module, module.instances[instance][1].get(port))

    def scan_flops(self, module):
        return {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}


def describe(steps):
    return f"flop {steps[-1][0]}" if steps else "the output port"


# CHAIN MAP

def chain_map(design, top, longest=LONGEST, sync_first=SYNC_FIRST):
    """Rows per chain and a list of faults, which is empty for a sound design."""
    module = design.modules[top]
    outputs = [port for port in module.ports if re.fullmatch(r"scan_out\[\d+\]", port)]
    outputs.sort(key=lambda port: int(port[9:-1]))
    if not outputs:
        raise ScanError(f"{top} has no scan_out port")
    rows = []
    faults = []
    chained = {}
    for output in outputs:
        number = int(output[9:-1])
        expected_input = f"scan_in[{number}]"
        try:
            steps, source, inversions = design.trace(top, output)
        except ScanError as error:
            faults.append(f"chain {number}: broken: {error}")
            rows.append({"chain": number, "scan_in": expected_input, "scan_out": output, "broken": True})
            continue
        row = {"chain": number, "scan_in": source, "scan_out": output, "broken": False,
               "flops": len(steps), "inversions": inversions, "polarity": "inverted" if inversions % 2 else "true",
               "first": steps[0][0] if steps else "-", "last": steps[-1][0] if steps else "-"}
        clocks = sorted({design.top_clock(module, origin, clock) for _, clock, origin in steps})
        row["clock"] = ",".join(clocks) if clocks else "-"
        rows.append(row)
        for name, _, _ in steps:
            if name in chained:
                faults.append(f"chain {number}: {name} is on chain {chained[name]} too")
            chained[name] = number

        if source != expected_input:
            faults.append(f"chain {number}: starts at {source}, not {expected_input}")
        if not steps:
            faults.append(f"chain {number}: no flop between {source} and {output}")
        if len(steps) > longest:
            faults.append(f"chain {number}: {len(steps)} flops, over {longest}")
        if len(clocks) > 1:
            faults.append(f"chain {number}: mixes clocks {', '.join(clocks)}")
        if steps and fnmatch.fnmatchcase(steps[-1][0], sync_first):
            faults.append(f"chain {number}: ends on synchroniser stage {steps[-1][0]}")

    # Every scan flop, in every block, on exactly one chain
    def all_flops(module, prefix):
        names = {prefix + name for name in design.scan_flops(module)}
        for instance, (cell, _) in module.instances.items():
            if cell in design.modules:
                names |= all_flops(design.modules[cell], f"{prefix}{instance}/")
        return names

    if not any(row["broken"] for row in rows):
        missing = sorted(all_flops(module, "") - set(chained))
        if missing:
            faults.append(f"{len(missing)} scan flops on no chain, e.g. {', '.join(missing[:5])}")
    return rows, faults


def write_map(rows, faults, top, path, netlists):
    header = ["chain", "scan_in", "scan_out", "clock", "flops", "polarity", "first", "last"]
    lines = [f"# {top} scan chains, traced from {' and '.join(netlists)}", "\t".join(header)]
    for row in rows:
        if row["broken"]:
            lines.append("\t".join([str(row["chain"]), row["scan_in"], row["scan_out"], "-", "-", "broken", "-", "-"]))
        else:
            lines.append("\t".join(str(row[key]) for key in header))
    for fault in faults:
        lines.append(f"# FAULT {fault}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the chain map.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--longest", type=int, default=LONGEST)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        design = Design(options.netlists)
        if options.top not in design.modules:
            raise ScanError(f"no module {options.top} in {', '.join(options.netlists)}")
        rows, faults = chain_map(design, options.top, options.longest)
    except ScanError as error:
        print(f"scan_map: FAIL {error}")
        return 1

    # A failed map is kept aside for diagnosis, never in the hand-off
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    if faults:
        if os.path.exists(options.out):
            os.remove(options.out)
        write_map(rows, faults, options.top, options.out + ".failed", options.netlists)
    else:
        write_map(rows, faults, options.top, options.out, options.netlists)
    for row in rows:
        if row["broken"]:
            print(f"scan_map: chain {row['chain']:2} broken")
        else:
            print(f"scan_map: chain {row['chain']:2} {row['clock']:8} {row['flops']:5} flops {row['polarity']:8} "
                  f"{row['first']} .. {row['last']}")
    for fault in faults:
        print(f"scan_map: FAIL {fault}")
    total = sum(row.get("flops", 0) for row in rows)
    written = options.out + (".failed" if faults else "")
    print(f"scan_map: {options.top} {'FAIL' if faults else 'PASS'}, {len(rows)} chains, {total} flops, map in {written}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
