#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_map import BUFFER, INVERTER, Design, ScanError

# A test mux is a cell other than a buffer or inverter, on a path from a
# functional register or port to an SRAM pin or from a read-data pin to a
# functional load, with another input whose logic cone starts at BIST sources
# only: test ports and the registers of the BIST controller, the mbist_mode
# synchroniser and the SRAM collars. An input that also depends on functional
# state, such as a reset with its scan bypass, is functional.
TEST_PORT = re.compile(r"(bist_\w+|mbist_mode|test_mode|scan_en|scan_in)(\[\d+\])?")
TEST_OUTPUT = re.compile(r"(bist_\w+|scan_out)(\[\d+\])?")
TEST_REGISTER = re.compile(r"u_bist/|u_mode/u_mbist_sync/|(.*[/.])?u_sram/(collar_|check_|expect_|mismatch|bist_fail)")
CLOCK_PINS = ("clk", "CLK")
LIMIT = 1


class Cone:
    def __init__(self, design, top):
        self.design = design
        self.module = design.modules[top]
        self.drivers = design.driver_map(self.module)
        self.loads = {}
        for instance, (cell, pins) in self.module.instances.items():
            for pin, net in pins.items():
                if design.direction(cell, pin) == "input":
                    self.loads.setdefault(net, []).append(("pin", instance, pin))
        for target, source in self.module.assigns.items():
            self.loads.setdefault(source, []).append(("assign", target))
        for port in self.module.ports:
            if self.module.direction[port] == "output":
                self.loads.setdefault(port, []).append(("port", port))
        self.reached = {}
        self.depths = {}

    def cell(self, instance):
        return self.module.instances[instance]

    def boundary(self, cell, pins):
        return cell in self.design.modules or any(pin in pins for pin in CLOCK_PINS)

    def inputs(self, instance):
        cell, pins = self.cell(instance)
        return [(pin, net) for pin, net in pins.items() if self.design.direction(cell, pin) == "input"]

    def gate(self, net):
        """The logic cell that drives net, or None at a start point."""
        while net in self.drivers and self.drivers[net][0] == "assign":
            net = self.drivers[net][1]
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "port":
            return None
        cell, pins = self.cell(driver[1])
        return None if self.boundary(cell, pins) else driver[1]

    def origin(self, net):
        """func or test at a start point, None for a tie, an open net or logic."""
        while net in self.drivers and self.drivers[net][0] == "assign":
            net = self.drivers[net][1]
        driver = self.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return "test" if TEST_PORT.fullmatch(driver[1]) else "func"
        _, instance, pin = driver
        cell, pins = self.cell(instance)
        if cell in self.design.modules:
            return "test" if TEST_OUTPUT.fullmatch(pin) else "func"
        if self.boundary(cell, pins):
            return "test" if TEST_REGISTER.match(instance) else "func"
        return None

    # BACKWARD CONE
    def reach(self, net, active=()):
        """Kinds of start point in the logic cone of net."""
        if net in self.reached:
            return self.reached[net]
        kinds = set()
        origin = self.origin(net)
        if origin:
            kinds.add(origin)
        instance = self.gate(net)
        if instance is not None:
            if instance in active:
                raise ScanError(f"combinational loop through {instance}")
            for _, source in self.inputs(instance):
                kinds |= self.reach(source, active + (instance,))
        self.reached[net] = frozenset(kinds)
        return self.reached[net]

    def counts(self, instance, within=None):
        """Test-mux step through instance from each of its inputs."""
        cell, _ = self.cell(instance)
        inputs = self.inputs(instance)
        steps = {}
        for pin, net in inputs:
            if within is not None and net not in within:
                continue
            sides = [source for other, source in inputs if other != pin]
            test_side = any(self.reach(source) == {"test"} for source in sides)
            steps[pin] = 1 if test_side and not (BUFFER.match(cell) or INVERTER.match(cell)) else 0
        return steps

    def depth(self, net, start=None, within=None, memo=None, active=()):
        """Most test muxes on a path from a start net to net, with the cells, or None."""
        memo = self.depths if memo is None else memo
        if net in memo:
            return memo[net]
        best = None
        starts_here = net == start if start else self.origin(net) == "func"
        if starts_here:
            best = (0, ())
        instance = self.gate(net) if net != start else None
        if instance is not None:
            if instance in active:
                raise ScanError(f"combinational loop through {instance}")
            pins = dict(self.inputs(instance))
            for pin, step in self.counts(instance, within).items():
                found = self.depth(pins[pin], start, within, memo, active + (instance,))
                if found is None:
                    continue
                candidate = (found[0] + step, found[1] + ((instance,) if step else ()))
                if best is None or candidate[0] > best[0]:
                    best = candidate
        memo[net] = best
        return best

    # FORWARD CONE
    def fanout(self, net):
        """Nets in the logic fan-out of net and the loads where it stops."""
        cone = {net}
        ends = []
        queue = [net]
        while queue:
            current = queue.pop()
            for load in self.loads.get(current, []):
                if load[0] == "assign":
                    nets = [load[1]]
                elif load[0] == "port":
                    ends.append((current, load[1], not TEST_OUTPUT.fullmatch(load[1])))
                    continue
                else:
                    _, instance, pin = load
                    cell, pins = self.cell(instance)
                    if cell in self.design.modules:
                        ends.append((current, f"{instance}/{pin}", not TEST_PORT.fullmatch(pin)))
                        continue
                    if self.boundary(cell, pins):
                        ends.append((current, f"{instance}/{pin}", not TEST_REGISTER.match(instance)))
                        continue
                    nets = [n for p, n in pins.items() if self.design.direction(cell, p) == "output"]
                for following in nets:
                    if following not in cone:
                        cone.add(following)
                        queue.append(following)
        return cone, ends


def bit_order(pin):
    base, _, index = pin.partition("[")
    return base, int(index.rstrip("]") or 0)


def master_pins(design, master, direction):
    pins = [pin for pin, kind in design.cells.get(master, {}).items() if kind == direction]
    return sorted(pins, key=bit_order)


def check(design, top, masters, expected):
    cone = Cone(design, top)
    rows = []
    failures = []
    notes = []
    macros = [(name, cell) for name, (cell, _) in sorted(cone.module.instances.items()) if cell in masters]
    if len(macros) != expected:
        failures.append(f"{top}: {len(macros)} instances of {', '.join(masters)}, {expected} expected")

    for name, master in macros:
        _, pins = cone.cell(name)
        earlier = len(failures)
        inputs = master_pins(design, master, "input")
        outputs = master_pins(design, master, "output")
        if not inputs or not outputs:
            failures.append(f"{name}: no pins of {master} in the LEFs")

        # INPUT PINS
        deepest = 0
        functional_inputs = 0
        for pin in inputs:
            net = pins.get(pin)
            if net is None:
                failures.append(f"{name} {pin}: open")
                continue
            sources = cone.reach(net)
            if pin not in CLOCK_PINS and "test" not in sources:
                failures.append(f"{name} {pin}: no BIST source in its cone")
            found = cone.depth(net)
            if found is None:
                if sources:
                    notes.append(f"{name} {pin}: constant outside BIST")
                else:
                    failures.append(f"{name} {pin}: driven by no register or port")
                continue
            functional_inputs += 1
            deepest = max(deepest, found[0])
            if found[0] > LIMIT:
                failures.append(f"{name} {pin}: {found[0]} test-mux levels ({', '.join(found[1])})")

        # READ DATA
        read_muxes = 0
        functional_outputs = 0
        for pin in outputs:
            net = pins.get(pin)
            if net is None:
                failures.append(f"{name} {pin}: open")
                continue
            within, ends = cone.fanout(net)
            functional = [end for end in ends if end[2]]
            memo = {}
            if not functional:
                notes.append(f"{name} {pin}: no functional load")
                continue
            functional_outputs += 1
            for end_net, load, _ in functional:
                found = cone.depth(end_net, net, within, memo)
                count = found[0] if found else 0
                read_muxes = max(read_muxes, count)
                if count:
                    failures.append(f"{name} {pin}: {count} test-mux levels before {load} ({', '.join(found[1])})")
                    break

        if not functional_inputs or not functional_outputs:
            failures.append(f"{name}: {functional_inputs} inputs from functional logic, {functional_outputs} read pins to it")
        result = "FAIL" if len(failures) > earlier else "PASS"
        rows.append((name, master, len(inputs), deepest, len(outputs), read_muxes, result))
    return rows, failures, notes


def main():
    parser = argparse.ArgumentParser(description="Count the test muxes at the SRAM pins of one level.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", required=True, help="SRAM master, repeatable")
    parser.add_argument("--count", type=int, required=True, help="SRAM instances expected")
    parser.add_argument("--table", required=True)
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
    options = parser.parse_args()

    try:
        design = Design(options.netlists)
        if options.top not in design.modules:
            raise ScanError(f"no module {options.top} in {', '.join(options.netlists)}")
        sys.setrecursionlimit(100000)
        rows, failures, notes = check(design, options.top, options.macro, options.count)
    except (ScanError, OSError, KeyError, ValueError) as error:
        print(f"FAIL test muxes of {options.top}: {error}")
        return 1

    header = ("macro", "master", "inputs", "deepest", "read pins", "read muxes", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.append(f"Test muxes at most {LIMIT} on each input and none on read data, from {options.netlists[0]}.")
    lines += [f"INFO {note}" for note in notes]
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures or not rows else "PASS"
    lines.append(f"{verdict} test muxes of {options.top}: {len(rows)} SRAMs")
    os.makedirs(os.path.dirname(os.path.abspath(options.table)), exist_ok=True)
    with open(options.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
