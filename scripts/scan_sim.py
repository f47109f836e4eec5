#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
from scan_map import LONGEST, TOKEN, Design, ScanError, chain_map  # noqa: E402

WINDOW = 64
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 3600


# FAULT INJECTION

def find_instance(text, name):
    written = re.escape("\\" + name) + r"\s" if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name)
    matches = list(re.finditer(r"(?<=\s)" + written + r"\s*\(", text))
    if len(matches) != 1:
        raise ScanError(f"instance {name} found {len(matches)} times")
    return matches[0].end()


def pin_span(text, start, pin):
    """Span of the expression on PIN of the instance whose connections start at START."""
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start)
    end_of_instance = text.index(";", start)
    if not match or match.start() > end_of_instance:
        raise ScanError(f"no pin {pin} near offset {start}")
    position = match.end()
    depth = 0
    for token in TOKEN.finditer(text, position):
        if token.group() == "(":
            depth += 1
        elif token.group() == ")":
            if depth == 0:
                return position, token.start()
            depth -= 1
    raise ScanError(f"unterminated pin {pin}")


def inject(design, sources, steps, fault):
    """Edit the netlist that holds a chain's flop: cut its SI, or swap SI with the next flop's."""
    kind, chain, index = fault
    if index + (1 if kind == "swap" else 0) >= len(steps):
        raise ScanError(f"chain {chain} has only {len(steps)} flops")
    picked = steps[index:index + (2 if kind == "swap" else 1)]

    # A flop inside a block is edited in the block's netlist
    places = []
    for name, _, origin in picked:
        module, local = design.top, name
        while origin:
            instance, origin = origin
            module = design.modules[module].instances[instance][0]
            local = local[len(instance) + 1:]
        places.append((design.files[module], local))
    if len({path for path, _ in places}) != 1:
        raise ScanError(f"flops of chain {chain} at {index} lie in different netlists")
    path = places[0][0]
    text = sources[path]
    spans = [pin_span(text, find_instance(text, local), "SI") for _, local in places]
    if kind == "cut":
        start, end = spans[0]
        text = text[:start] + text[end:]
    else:
        (first_start, first_end), (second_start, second_end) = sorted(spans)
        first, second = text[first_start:first_end], text[second_start:second_end]
        text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
    sources[path] = text
    return f"{kind} at chain {chain} flop {index}: {' and '.join(name for name, _, _ in picked)} in {os.path.basename(path)}"


# SIMULATOR BUILD AND RUN

def run(command, log, timeout, cwd=None):
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise ScanError(f"{command[0]} not found")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().strip().splitlines()[-5:]
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}: " + " | ".join(tail))
    return time.time() - started


def build(simulator, top, sources, models, work, chains, cycles, threads):
    if simulator == "verilator":
        # The C++ is compiled without optimisation: the run is a few thousand
        # cycles, and an optimised build of this size takes several times longer.
        command = ["verilator", "--cc", "--exe", "--build", "-j", str(threads), "--prefix", "Vscan",
                   "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "-Mdir", os.path.join(work, "obj"), "-o", "scan_tb",
                   models, *sources, os.path.join(ROOT, "tests/scan/scan_tb.cpp")]
        seconds = run(command, os.path.join(work, "build.log"), BUILD_TIMEOUT)
        return [os.path.join(work, "obj", "scan_tb")], seconds
    image = os.path.join(work, "scan_tb.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_tb", "-P", f"scan_tb.CYCLES={cycles}",
               "-P", f"scan_tb.CHAINS={chains}", models, *sources, os.path.join(ROOT, "tests/scan/scan_tb.v")]
    seconds = run(command, os.path.join(work, "build.log"), BUILD_TIMEOUT)
    return ["vvp", "-n", image], seconds


def read_response(path, cycles, chains):
    """Bits of scan_out a cycle, None where the simulator shows X or Z."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip().lower()
            if re.fullmatch(r"[01xz]{%d}" % chains, line):
                words.append([{"0": 0, "1": 1}.get(line[-1 - chain]) for chain in range(chains)])
            elif re.fullmatch(r"[0-9a-f]+", line):
                words.append([int(line, 16) >> chain & 1 for chain in range(chains)])
            else:
                raise ScanError(f"{path}: unparsed line {line[:40]}")
    if len(words) != cycles:
        raise ScanError(f"{path} holds {len(words)} of {cycles} cycles")
    return words


# CHECK

def shifts(pattern, response, chain, length, inverted):
    for cycle in range(length, len(pattern)):
        if response[cycle][chain] != (pattern[cycle - length] >> chain & 1) ^ inverted:
            return False
    return True


def measured(pattern, response, chain):
    for length in range(0, len(pattern) - WINDOW + 1):
        for inverted in (1, 0):
            if shifts(pattern, response, chain, length, inverted):
                return length, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of the gate-level netlists.")
    parser.add_argument("--top", default="tpf")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault", action="append", default=[],
                        help="cut:CHAIN:FLOP opens that flop's SI, swap:CHAIN:FLOP exchanges its SI with the next flop's")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    started = time.time()
    try:
        faults = []
        for fault in options.fault:
            match = re.fullmatch(r"(cut|swap):(\d+):(\d+)", fault)
            if not match:
                raise ScanError(f"unknown fault {fault}")
            faults.append((match.group(1), int(match.group(2)), int(match.group(3))))

        # Expected length and polarity, traced from the intact netlists
        design = Design(options.netlists)
        if options.top not in design.modules:
            raise ScanError(f"no module {options.top} in the netlists")
        design.top = options.top
        rows, map_faults = chain_map(design, options.top)
        for fault in map_faults:
            print(f"scan_sim: map: {fault}")
        chains = len(rows)
        if chains > 64:
            raise ScanError(f"{chains} chains, the testbench takes 64")

        if os.path.isdir(options.work):
            shutil.rmtree(options.work)
        os.makedirs(options.work)
        sources = {}
        for path in options.netlists:
            with open(path) as handle:
                sources[os.path.abspath(path)] = handle.read()
        for kind, chain, index in faults:
            steps, _, _ = design.trace(options.top, f"scan_out[{chain}]")
            print(f"scan_sim: injected {inject(design, sources, steps, (kind, chain, index))}")
        simulated = []
        for number, (path, text) in enumerate(sources.items()):
            copy = os.path.join(options.work, f"netlist{number}_{os.path.basename(path)}")
            with open(copy, "w") as handle:
                handle.write(text)
            simulated.append(copy)

        models = os.path.join(options.work, "cells.v")
        run([sys.executable, os.path.join(ROOT, "tests/scan/cell_models.py"), "--out", models, *simulated],
            os.path.join(options.work, "cell_models.log"), 600)

        lengths = [row["flops"] for row in rows if not row["broken"]]
        cycles = 2 * max(lengths + [LONGEST if not lengths else 0]) + WINDOW
        generator = random.Random(options.seed)
        pattern = [generator.getrandbits(chains) for _ in range(cycles)]
        pattern_path = os.path.join(options.work, "pattern.hex")
        with open(pattern_path, "w") as handle:
            handle.write("".join(f"{word:x}\n" for word in pattern))

        simulation, build_seconds = build(options.simulator, options.top, simulated, models, options.work,
                                          chains, cycles, options.threads)
        response_path = os.path.join(options.work, "response.hex")
        if options.simulator == "verilator":
            simulation += [pattern_path, response_path]
        else:
            simulation += [f"+pattern={pattern_path}", f"+response={response_path}"]
        run_seconds = run(simulation, os.path.join(options.work, "run.log"), RUN_TIMEOUT)
        response = read_response(response_path, cycles, chains)
    except ScanError as error:
        print(f"scan_sim: FAIL {error}")
        return 1

    failed = 0
    for row in rows:
        chain = row["chain"]
        if row["broken"]:
            print(f"scan_sim: chain {chain:2} length    - polarity -        FAIL broken in the netlist")
            failed += 1
            continue
        length, inverted = row["flops"], row["polarity"] == "inverted"
        verdict = "PASS"
        note = ""
        if not shifts(pattern, response, chain, length, inverted):
            verdict = "FAIL"
            found = measured(pattern, response, chain)
            if found:
                note = f" shifts as length {found[0]}, {'inverted' if found[1] else 'true'}"
            else:
                note = " pattern never seen at scan_out"
            failed += 1
        print(f"scan_sim: chain {chain:2} length {length:4} polarity {row['polarity']:8} {verdict}{note}")

    print(f"scan_sim: {cycles} cycles, build {build_seconds:.0f} s, run {run_seconds:.1f} s, "
          f"total {time.time() - started:.0f} s ({options.simulator})")
    print(f"scan_sim: {'FAIL' if failed else 'PASS'} {chains - failed} of {chains} chains shift")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
