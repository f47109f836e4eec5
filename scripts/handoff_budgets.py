#!/usr/bin/env python3
import argparse
import os
import re
import sys

# INTERFACES
# The first pattern that matches a port names its interface.
INTERFACES = {
    "tpf_bank": [
        ("request", r"req\d_\w+(\[\d+\])?"),
        ("grant", r"grant_\w+(\[\d+\])?"),
        ("fill", r"fill_\w+(\[\d+\])?"),
        ("return", r"ret_\w+(\[\d+\])?"),
        ("BIST", r"bist_\w+(\[\d+\])?"),
        ("scan", r"test_mode|scan_en|scan_(in|out)\[\d+\]"),
        ("reset", r"rst_n"),
    ],
    "tpf": [
        ("traversal", r"tp\d_\w+(\[\d+\])?"),
        ("L2", r"l2_\w+(\[\d+\])?"),
        ("register port", r"reg_\w+(\[\d+\])?"),
        ("test", r"test_mode|scan_en|scan_(in|out)\[\d+\]|mbist_mode|bist_done|bist_fail"),
        ("reset", r"rst_n"),
    ],
}
DIRECTIONS = ("input", "output")

DELAY = re.compile(r"set_(input|output)_delay\s+(-?[\d.]+)\s+(.*?)\s*\[get_ports \{([^}]*)\}\]\s*")
OPTION = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]|-reference_pin \[get_pins \{([^}]*)\}\]|(-\w+)")


def fail(message):
    sys.exit(f"handoff_budgets: {message}")


def number(text):
    value = float(text)
    return f"{value:.0f}" if value == round(value) else f"{value:g}"


def read_ports(path):
    ports = {}
    with open(path) as listing:
        for line in listing:
            name, direction, role = line.split()
            if direction in DIRECTIONS and role == "data":
                ports[name] = direction
    if not ports:
        fail(f"no ports in {path}")
    return ports


def read_delays(path):
    """{(direction, port, clock): {'max': value, 'min': value, 'reference': pin}} as write_sdc gave them."""
    delays = {}
    with open(path) as sdc:
        for line in sdc:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.fullmatch(line.strip())
            if not match:
                fail(f"unparsed line in {path}: {line.strip()}")
            direction, value, options, ports = match.groups()
            clock = reference = None
            sides = []
            for option in OPTION.finditer(options):
                clock_name, pin, flag = option.groups()
                if clock_name:
                    clock = clock_name
                elif pin:
                    reference = pin
                elif flag in ("-max", "-min"):
                    sides.append(flag[1:])
                elif flag != "-add_delay":
                    fail(f"unexpected {flag} in {path}: {line.strip()}")
            leftover = OPTION.sub("", options).strip()
            if leftover or clock is None:
                fail(f"unparsed line in {path}: {line.strip()}")
            for port in ports.split():
                entry = delays.setdefault((direction, port, clock), {"reference": reference})
                if entry["reference"] != reference:
                    fail(f"{port} has two reference pins on {clock} in {path}")
                for side in sides or ("max", "min"):
                    if side in entry and entry[side] != value:
                        fail(f"{port} has two {side} delays on {clock} in {path}")
                    entry[side] = value
    return delays


def ranges(ports):
    """Port names with bus bits folded into ranges: scan_in[23:0]."""
    buses = {}
    words = []
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            if match.group(1) not in buses:
                buses[match.group(1)] = []
                words.append(match.group(1))
            buses[match.group(1)].append(int(match.group(2)))
        else:
            words.append(port)
    folded = []
    for word in words:
        if word not in buses:
            folded.append(word)
            continue
        bits = sorted(buses[word], reverse=True)
        start = bits[0]
        for index, bit in enumerate(bits):
            if index + 1 == len(bits) or bits[index + 1] != bit - 1:
                folded.append(f"{word}[{start}]" if start == bit else f"{word}[{start}:{bit}]")
                if index + 1 < len(bits):
                    start = bits[index + 1]
    return folded


def patterns(ports, all_ports):
    """Port patterns for get_ports: base[*] where the row holds the whole bus."""
    widths = {}
    for port in all_ports:
        match = re.fullmatch(r"(.+)\[\d+\]", port)
        if match:
            widths[match.group(1)] = widths.get(match.group(1), 0) + 1
    held = {}
    for port in ports:
        match = re.fullmatch(r"(.+)\[\d+\]", port)
        if match:
            held[match.group(1)] = held.get(match.group(1), 0) + 1
    words = []
    for port in ports:
        match = re.fullmatch(r"(.+)\[\d+\]", port)
        if match and held[match.group(1)] == widths[match.group(1)]:
            if f"{match.group(1)}[*]" not in words:
                words.append(f"{match.group(1)}[*]")
        else:
            words.append(port)
    return words


def order(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(INTERFACES))
    parser.add_argument("--sdc", required=True, help="the level's own SDC, as named in the table")
    parser.add_argument("--dumps", required=True, help="MODE_CORNER.sdc and .ports from handoff_budgets.tcl")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--fragments", required=True)
    args = parser.parse_args()
    modes = args.modes.split()
    corners = args.corners.split()

    # APPLIED DELAYS
    delays = {}
    ports = None
    for mode in modes:
        for corner in corners:
            stem = os.path.join(args.dumps, f"{mode}_{corner}")
            listed = read_ports(stem + ".ports")
            if ports is not None and listed != ports:
                fail(f"{stem}.ports lists other ports than the first session")
            ports = listed
            delays[mode, corner] = read_delays(stem + ".sdc")

    interfaces = {}
    for port in ports:
        for interface, pattern in INTERFACES[args.level]:
            if re.fullmatch(pattern, port):
                interfaces[port] = interface
                break
        else:
            fail(f"port {port} is in no interface")

    # ROWS
    # Ports of one interface share a row where clock, delays and reference
    # pins agree at every corner.
    rows = []
    for mode in modes:
        for interface, _ in INTERFACES[args.level]:
            for direction in DIRECTIONS:
                signatures = {}
                for port in sorted((port for port in ports if interfaces[port] == interface
                                    and ports[port] == direction), key=order):
                    clocks = sorted({key[2] for corner in corners for key in delays[mode, corner]
                                     if key[:2] == (direction, port)})
                    if not clocks:
                        fail(f"no {direction} delay on {port} in {mode}")
                    for clock in clocks:
                        found = [delays[mode, corner].get((direction, port, clock)) for corner in corners]
                        for corner, entry in zip(corners, found):
                            if entry is None or "max" not in entry or "min" not in entry:
                                fail(f"{port} lacks a {clock} delay in {mode} at {corner}")
                        if len({(entry["max"], entry["min"]) for entry in found}) > 1:
                            fail(f"{port} has other delays on {clock} at other corners in {mode}")
                        key = (clock, found[0]["max"], found[0]["min"],
                               tuple(entry["reference"] or "-" for entry in found))
                        signatures.setdefault(key, []).append(port)
                for (clock, maximum, minimum, references), members in signatures.items():
                    rows.append((mode, interface, direction, members, clock, maximum, minimum, references))

    # TABLE
    with open(args.table, "w") as table:
        table.write(f"# {args.level} port budgets\n\n")
        table.write(f"The input and output delays of every port of {args.level}, as {args.sdc} applies them "
                    "on the routed level with the sign-off extraction, in one session for each mode and corner. "
                    "Each delay counts from its reference pin, the clock pin of the register nearest the "
                    "mean clock arrival at that corner. Delays are in ps.\n\n")
        references = " | ".join(f"Reference at {corner}" for corner in corners)
        table.write(f"| Mode | Interface | Direction | Ports | Clock | Max (ps) | Min (ps) | {references} |\n")
        table.write("|---" * (7 + len(corners)) + "|\n")
        for mode, interface, direction, members, clock, maximum, minimum, pins in rows:
            cells = [mode, interface, direction, " ".join(ranges(members)), clock,
                     number(maximum), number(minimum), *pins]
            if any("|" in cell for cell in cells):
                fail(f"a name in {mode} {interface} holds '|'")
            table.write("| " + " | ".join(cells) + " |\n")

    # SDC FRAGMENTS
    os.makedirs(args.fragments, exist_ok=True)
    for mode in modes:
        for position, corner in enumerate(corners):
            path = os.path.join(args.fragments, f"{args.level}_budgets_{mode}_{corner}.sdc")
            with open(path, "w") as fragment:
                heading = None
                for row_mode, interface, direction, members, clock, maximum, minimum, pins in rows:
                    if row_mode != mode:
                        continue
                    if interface != heading:
                        fragment.write(f"{'' if heading is None else chr(10)}# {interface.upper()}\n")
                        heading = interface
                    reference = "" if pins[position] == "-" else f" -reference_pin [get_pins {{{pins[position]}}}]"
                    targets = " ".join(patterns(members, ports))
                    for side, value in (("max", maximum), ("min", minimum)):
                        fragment.write(f"set_{direction}_delay {number(value)} -clock [get_clocks {clock}]"
                                       f"{reference} -{side} -add_delay [get_ports {{{targets}}}]\n")
    print(f"handoff_budgets: {len(rows)} rows for {args.level} in {args.table}")


main()
