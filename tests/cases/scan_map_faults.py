#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_map import LONGEST, Design, ScanError, chain_map  # noqa: E402
from scan_sim import find_instance, inject, pin_span  # noqa: E402


def written(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def replace_pin(text, flop, pin, expression):
    start, end = pin_span(text, find_instance(text, flop), pin)
    return text[:start] + expression + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Feed scan_map netlists with broken chains; each must be rejected.")
    parser.add_argument("--top", default="tpf")
    parser.add_argument("--work", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        design = Design(options.netlists)
        design.top = options.top
        rows, faults = chain_map(design, options.top)
        if faults:
            raise ScanError(f"the intact netlists already fail: {faults[0]}")

        # Two chains of the top's own flops on one clock
        own = {}
        for row in rows:
            steps, _, _ = design.trace(options.top, row["scan_out"])
            if all(origin is None for _, _, origin in steps):
                own.setdefault(row["clock"], []).append((row["chain"], steps))
        pairs = [(clock, chains) for clock, chains in own.items() if len(chains) >= 2]
        if not pairs:
            raise ScanError("no clock has two chains of the top's own flops")
        clock, ((first, first_steps), (second, second_steps)) = pairs[0][0], pairs[0][1][:2]
        if len(first_steps) + len(second_steps) <= LONGEST:
            raise ScanError(f"chains {first} and {second} are too short to join beyond {LONGEST} flops")
        other_clock = next((other for other in own if other != clock), None)
        if other_clock is None:
            raise ScanError("the top has flops on one clock only")
        path = design.files[options.top]
        with open(path) as handle:
            intact = handle.read()
    except ScanError as error:
        print(f"scan_map_faults: FAIL {error}")
        return 1

    # CASES
    # Each is the intact top netlist with one edit, and the message it must raise.
    cases = {}
    sources = {path: intact}
    inject(design, sources, first_steps, ("cut", first, 10))
    cases["cut"] = (sources[path], f"chain {first}: broken")

    head = second_steps[0][0]
    tail = first_steps[-1][0]
    output = intact[slice(*pin_span(intact, find_instance(intact, tail), "QN"))]
    cases["joined"] = (replace_pin(intact, head, "SI", output), f"chain {second}: {len(first_steps) + len(second_steps)} flops, over {LONGEST}")

    cases["clocks"] = (replace_pin(intact, first_steps[10][0], "CLK", other_clock), f"chain {first}: mixes clocks")

    pattern = re.compile(r"(?<=\s)" + re.escape(written(tail)))
    if len(pattern.findall(intact)) != 1:
        print(f"scan_map_faults: FAIL {tail} not found once in {path}")
        return 1
    cases["synchroniser"] = (pattern.sub(lambda _: written(tail + "/meta"), intact),
                             f"chain {first}: ends on synchroniser stage {tail}/meta")

    # RUNS
    missed = 0
    os.makedirs(options.work, exist_ok=True)
    for name, (text, expected) in cases.items():
        broken = os.path.join(options.work, f"{name}.v")
        with open(broken, "w") as handle:
            handle.write(text)
        netlists = [broken if os.path.abspath(netlist) == path else netlist for netlist in options.netlists]
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/scan_map.py"), "--top", options.top,
                                 "--out", os.path.join(options.work, f"{name}.map"), *netlists],
                                capture_output=True, text=True)
        with open(os.path.join(options.work, f"{name}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if expected in line]
        if result.returncode != 0 and lines:
            print(f"scan_map_faults: {name}: rejected, {lines[0].strip()}")
        else:
            print(f"scan_map_faults: {name}: MISSED, exit {result.returncode}, no line with '{expected}'")
            missed += 1
    print(f"scan_map_faults: {'FAIL' if missed else 'PASS'}, {len(cases) - missed} of {len(cases)} broken netlists rejected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
