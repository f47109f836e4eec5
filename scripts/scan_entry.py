#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_map import BUFFER, INVERTER, Design, ScanError  # noqa: E402

# The SDC of the top declares setup from the scan_in ports false in modes func and
# mbist. This check is the proof for it: with scan_en at 0, no register or
# output of either level can see a scan_in port.

SCAN_FLOP = re.compile(r"^SDF[HL]")
SCAN_PORT = re.compile(r"scan_in\[(\d+)\]")
BANK = "tpf_bank"
DEEPEST = 256


class Level:
    def __init__(self, design, top):
        self.design = design
        self.top = top
        self.module = design.modules[top]
        self.drivers = design.driver_map(self.module)
        self.outputs = {port for port in self.module.ports if self.module.direction[port] != "input"}
        self.loads = {}
        for target, source in self.module.assigns.items():
            self.loads.setdefault(source, []).append(("assign", target))
        for instance, (cell, pins) in self.module.instances.items():
            for pin, net in pins.items():
                if design.direction(cell, pin) != "output":
                    self.loads.setdefault(net, []).append(("pin", instance, pin))
        self.sources = {}

    def repeater(self, cell):
        return BUFFER.match(cell) or INVERTER.match(cell)

    # FORWARD FROM A PORT
    def forward(self, port, banks):
        """Scan entry pins that port reaches through repeaters, and every other load."""
        ends = []
        faults = []
        queue = [port]
        seen = {port}
        while queue:
            net = queue.pop()
            if net in self.outputs:
                faults.append(f"reaches output port {net}")
            for kind, *load in self.loads.get(net, []):
                if kind == "assign":
                    following = load
                else:
                    instance, pin = load
                    cell, pins = self.module.instances[instance]
                    if (SCAN_FLOP.match(cell) and pin == "SI") or (banks and cell == BANK and SCAN_PORT.fullmatch(pin)):
                        ends.append((instance, pin))
                        continue
                    if not self.repeater(cell) or self.design.direction(cell, pin) != "input":
                        faults.append(f"reaches {instance}/{pin} ({cell})")
                        continue
                    following = [other for name, other in pins.items() if self.design.direction(cell, name) == "output"]
                for other in following:
                    if other not in seen:
                        seen.add(other)
                        queue.append(other)
        return ends, faults

    # BACK TO A SOURCE
    def source(self, net):
        """Port or cell pin behind net through repeaters, and the inversions on the way."""
        start = net
        if start in self.sources:
            return self.sources[start]
        inversions = 0
        for _ in range(DEEPEST):
            kind, *rest = self.drivers.get(net, ("open",))
            if kind == "port":
                found = rest[0]
                break
            if kind == "assign":
                net = rest[0]
                continue
            if kind == "open":
                found = f"undriven net {net}"
                break
            instance, pin = rest
            cell, pins = self.module.instances[instance]
            inputs = [other for other in pins if self.design.direction(cell, other) == "input"]
            if not self.repeater(cell) or len(inputs) != 1:
                found = f"{instance}/{pin} ({cell})"
                break
            inversions += 1 if INVERTER.match(cell) else 0
            net = pins[inputs[0]]
        else:
            found = f"a chain of over {DEEPEST} repeaters"
        self.sources[start] = (found, inversions)
        return found, inversions

    def enable_fault(self, instance, pin):
        net = self.module.instances[instance][1].get(pin)
        if net is None:
            return f"{instance}/{pin} is open"
        found, inversions = self.source(net)
        if found != "scan_en":
            return f"{instance}/{pin} comes from {found}, not from scan_en"
        if inversions % 2:
            return f"{instance}/{pin} sees scan_en through {inversions} inversions"
        return None


def port_order(port):
    return int(SCAN_PORT.fullmatch(port).group(1))


def check(design, top, banks):
    """Report lines and faults of one level."""
    level = Level(design, top)
    module = level.module
    ports = sorted((port for port in module.ports if SCAN_PORT.fullmatch(port) and module.direction[port] == "input"), key=port_order)
    lines = []
    faults = []
    if not ports:
        faults.append(f"{top}: no scan_in port")

    # SCAN_IN FAN-OUT
    enables = set()
    flop_count = bank_count = 0
    for port in ports:
        ends, port_faults = level.forward(port, banks)
        faults += [f"{top} {port} {fault}" for fault in port_faults]
        if not ends and not port_faults:
            faults.append(f"{top} {port} has no loads")
        flops = [f"{instance}/{pin}" for instance, pin in ends if pin == "SI"]
        entries = [f"{instance}/{pin}" for instance, pin in ends if pin != "SI"]
        flop_count += len(flops)
        bank_count += len(entries)
        enables |= {(instance, "SE" if pin == "SI" else "scan_en") for instance, pin in ends}
        lines.append(f"{top} {port}: {len(flops)} SI, {len(entries)} bank scan_in, at {' '.join(flops + entries)}")

    # SCAN ENABLES
    # The scan_en pin of every bank is checked, because the bank proof assumes it.
    if banks:
        enables |= {(instance, "scan_en") for instance, (cell, _) in module.instances.items() if cell == BANK}
    for instance, pin in sorted(enables):
        fault = level.enable_fault(instance, pin)
        if fault:
            faults.append(f"{top} {fault}")

    # OTHER FEEDS OF BANK SCAN_IN
    if banks:
        for instance, (cell, pins) in sorted(module.instances.items()):
            if cell != BANK:
                continue
            for pin in sorted((pin for pin in pins if SCAN_PORT.fullmatch(pin)), key=port_order):
                found, _ = level.source(pins[pin])
                if not SCAN_PORT.fullmatch(found):
                    lines.append(f"INFO {top} {instance}/{pin} is fed from {found}")

    verdict = "FAIL" if faults else "PASS"
    summary = f"{verdict} {top}: {len(ports)} scan_in ports, {flop_count} SI pins, {len(enables)} enable pins checked"
    if banks:
        summary += f", {bank_count} bank scan_in pins"
    return lines, faults, summary


def main():
    parser = argparse.ArgumentParser(description="Prove that the scan_in ports reach only scan inputs gated by scan_en.")
    parser.add_argument("--bank", required=True, help="final netlist of tpf_bank")
    parser.add_argument("--top", required=True, help="final netlist of tpf")
    options = parser.parse_args()

    failed = False
    for top, netlists, banks in ((BANK, [options.bank], False), ("tpf", [options.top, options.bank], True)):
        try:
            design = Design(netlists)
            if top not in design.modules:
                raise ScanError(f"no module {top} in {netlists[0]}")
            lines, faults, summary = check(design, top, banks)
        except (ScanError, OSError) as error:
            lines, faults, summary = [], [], f"FAIL {top}: {error}"
        except (KeyError, ValueError, IndexError) as error:
            lines, faults, summary = [], [], f"FAIL {top}: netlist not understood, {type(error).__name__} {error}"
        failed |= bool(faults) or summary.startswith("FAIL")
        for line in lines + [f"FAIL {fault}" for fault in faults] + [summary]:
            print(f"scan-entry: {line}")
    print(f"scan-entry: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
