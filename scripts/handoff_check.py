import argparse
import os
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def table_rows(path):
    """Header cells and data rows of the one Markdown table in a file."""
    try:
        with open(path) as text:
            lines = [line.strip() for line in text if line.strip().startswith("|")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return [], []
    if len(lines) < 2 or not re.fullmatch(r"\|(---\|)+", lines[1]):
        fail(f"{path}: no table")
        return [], []
    split = [[cell.strip() for cell in line.strip("|").split("|")] for line in lines]
    header = split[0]
    rows = []
    for line, cells in zip(lines[2:], split[2:]):
        if len(cells) != len(header):
            fail(f"{path}: unparsed row {line}")
            continue
        rows.append(dict(zip(header, cells)))
    return header, rows


# MACRO MAP
# Numbers as tpf_bist counts its fail bits: banks 0 to 3, then the counter.
def macro_number(path):
    bank = re.fullmatch(r"u_bank(\d)/u_sram/g_macro\[(\d)\]\.u_sram", path)
    if bank:
        return 4 * int(bank.group(1)) + int(bank.group(2))
    counter = re.fullmatch(r"u_counter/g_pipe\[(\d)\]\.u_sram/u_sram", path)
    return 16 + int(counter.group(1)) if counter else None


def database_macros(top_path, bank_path):
    import odb

    def block(path):
        database = odb.dbDatabase.create()
        if not os.path.isfile(path) or not odb.read_db(database, path):
            fail(f"cannot read {path}")
            return None
        return database.getChip().getBlock()

    top = block(top_path)
    bank = block(bank_path)
    if top is None or bank is None:
        return {}
    micron = top.getDbUnitsPerMicron()

    def clock(instance):
        for term in instance.getITerms():
            if term.getMTerm().getSigType() == "CLOCK":
                return term.getMTerm().getName(), term.getNet().getName().replace("\\", "") if term.getNet() else "-"
        return "-", "-"

    found = {}
    bank_srams = [instance for instance in bank.getInsts() if instance.getMaster().isBlock()]
    for instance in top.getInsts():
        if not instance.getMaster().isBlock():
            continue
        name = instance.getName().replace("\\", "")
        if instance.getMaster().getName() != bank.getName():
            pin, net = clock(instance)
            x, y = instance.getLocation()
            found[name] = {"Level": top.getName(), "Master": instance.getMaster().getName(),
                           "X (um)": x / micron, "Y (um)": y / micron, "Orientation": instance.getOrient(),
                           "Clock pin": f"{name}/{pin}", "Clock net": net}
            continue
        placement = instance.getTransform()
        for sram in bank_srams:
            path = f"{name}/{sram.getName().replace(chr(92), '')}"
            bounds = sram.getBBox()
            corners = [odb.Point(bounds.xMin(), bounds.yMin()), odb.Point(bounds.xMax(), bounds.yMax())]
            for corner in corners:
                placement.apply(corner)
            turn = sram.getTransform()
            turn.concat(placement)
            pin, net = clock(sram)
            found[path] = {"Level": bank.getName(), "Master": sram.getMaster().getName(),
                           "X (um)": min(corner.x() for corner in corners) / micron,
                           "Y (um)": min(corner.y() for corner in corners) / micron,
                           "Orientation": turn.getOrient(), "Clock pin": f"{path}/{pin}", "Clock net": net}
    return found


def check_macros(map_path, top_path, bank_path):
    header, rows = table_rows(map_path)
    found = database_macros(top_path, bank_path)
    if not found:
        fail("no macros in the databases")
        return
    listed = {}
    for row in rows:
        if row.get("Instance") in listed:
            fail(f"map row for {row['Instance']}: listed twice")
        listed[row.get("Instance")] = row
    numbers = [row.get("Macro") for row in rows]
    for number in sorted(set(numbers)):
        if numbers.count(number) > 1:
            fail(f"macro {number}: {numbers.count(number)} rows in the map")
    for path, fields in sorted(found.items(), key=lambda item: (macro_number(item[0]) is None, macro_number(item[0]) or 0)):
        number = macro_number(path)
        if number is None:
            fail(f"macro {path}: no macro number for this instance path")
            continue
        row = listed.pop(path, None)
        if row is None:
            fail(f"macro {number} ({path}): no row in the map")
            continue
        if row["Macro"] != str(number):
            fail(f"macro {number} ({path}): numbered {row['Macro']} in the map")
        for field, expected in fields.items():
            if isinstance(expected, float):
                try:
                    same = abs(float(row[field]) - expected) < 0.0005
                except ValueError:
                    same = False
                expected = f"{expected:.3f}"
            else:
                same = row[field] == expected
            if not same:
                fail(f"macro {number} ({path}): {field} {row[field]} in the map, {expected} in the database")
    for path in listed:
        fail(f"map row for {path}: no such macro in the databases")
    print(f"macro map: {len(rows)} rows, {len(found)} macros in the databases")


# PORT BUDGETS
def applied(stem):
    """Data ports and {(direction, port, clock): {max, min, reference}} from one session's write_sdc."""
    ports = {}
    delays = {}
    try:
        with open(stem + ".ports") as listing:
            for line in listing:
                name, direction, role = line.split()
                if role == "data" and direction in ("input", "output"):
                    ports[name] = direction
        with open(stem + ".sdc") as sdc:
            for line in sdc:
                if not line.startswith(("set_input_delay", "set_output_delay")):
                    continue
                match = re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]"
                                     r"(?: -rise| -fall)?( -min| -max)?( -add_delay)?"
                                     r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]",
                                     line.strip())
                if not match:
                    fail(f"{stem}.sdc: unparsed line {line.strip()}")
                    continue
                direction, value, clock, side, _, reference, names = match.groups()
                for port in names.split():
                    entry = delays.setdefault((direction, port, clock), {"reference": reference or "-"})
                    for one in [side.strip(" -")] if side else ["max", "min"]:
                        entry[one] = float(value)
    except OSError as error:
        fail(f"cannot read the applied SDC: {error}")
    return ports, delays


def expand(words, ports):
    names = []
    for word in words:
        bus = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", word)
        every = re.fullmatch(r"(.+)\[\*\]", word)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            names += [f"{bus.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        elif every:
            names += [port for port in ports if re.fullmatch(re.escape(every.group(1)) + r"\[\d+\]", port)]
        else:
            names.append(word)
    return names


def compare(label, listed, sessions):
    """listed: {(mode, direction, port, clock): (max, min, [reference at each corner])}."""
    count = 0
    corners = list(dict.fromkeys(corner for _, corner in sessions))
    for (mode, corner), (ports, delays) in sessions.items():
        position = corners.index(corner)
        for (direction, port, clock), entry in sorted(delays.items()):
            if port not in ports:
                continue
            count += 1
            key = (mode, direction, port, clock)
            if key not in listed:
                fail(f"{label}: {mode} {direction} {port} on {clock}: applied at {corner}, not listed")
                continue
            maximum, minimum, references = listed[key]
            for side, value in (("max", maximum), ("min", minimum)):
                if side not in entry:
                    fail(f"{label}: {mode} {direction} {port} on {clock}: no {side} delay applied at {corner}")
                elif abs(entry[side] - value) > 1e-6:
                    fail(f"{label}: {mode} {direction} {port} on {clock}: {side} {value:g} listed, "
                         f"{entry[side]:g} applied at {corner}")
            if references[position] != entry["reference"]:
                fail(f"{label}: {mode} {direction} {port} on {clock}: reference {references[position]} listed, "
                     f"{entry['reference']} applied at {corner}")
        delayed = {key[:2] for key in delays}
        for port, direction in ports.items():
            if (direction, port) not in delayed:
                fail(f"{label}: {mode} {direction} {port}: no delay applied at {corner}")
        for key in listed:
            if key[0] == mode and key[1:] not in delays:
                fail(f"{label}: {' '.join(key[:3])} on {key[3]}: listed, not applied at {corner}")
    for key in listed:
        if key[0] not in {mode for mode, _ in sessions}:
            fail(f"{label}: {' '.join(key[:3])} on {key[3]}: listed in an unknown mode")
    return count


def check_budgets(level, table, dumps, fragments, modes, corners):
    sessions = {}
    for mode in modes:
        for corner in corners:
            sessions[mode, corner] = applied(os.path.join(dumps, f"{mode}_{corner}"))
    ports = next(iter(sessions.values()))[0]

    # table
    header, rows = table_rows(table)
    columns = [f"Reference at {corner}" for corner in corners]
    for column in columns:
        if column not in header:
            fail(f"{level} table: no column '{column}'")
            return
    listed = {}
    for row in rows:
        try:
            maximum, minimum = float(row["Max (ps)"]), float(row["Min (ps)"])
        except (KeyError, ValueError):
            fail(f"{level} table: unparsed row {row}")
            continue
        for port in expand(row["Ports"].split(), ports):
            key = (row["Mode"], row["Direction"], port, row["Clock"])
            if key in listed:
                fail(f"{level} table: {' '.join(key)} listed twice")
            listed[key] = (maximum, minimum, [row[column] for column in columns])
    count = compare(f"{level} table", listed, sessions)

    # fragments
    for mode in modes:
        for corner in corners:
            name = f"{level}_budgets_{mode}_{corner}.sdc"
            fragment = {}
            try:
                with open(os.path.join(fragments, name)) as sdc:
                    lines = [line.strip() for line in sdc if line.strip() and not line.startswith("#")]
            except OSError:
                fail(f"{name}: missing")
                continue
            for line in lines:
                match = re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks (\S+)\]"
                                     r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? -(max|min) -add_delay"
                                     r" \[get_ports \{([^}]+)\}\]", line)
                if not match:
                    fail(f"{name}: unparsed line {line}")
                    continue
                direction, value, clock, reference, side, words = match.groups()
                for port in expand(words.split(), ports):
                    entry = fragment.setdefault((mode, direction, port, clock), [None, None, [reference or "-"]])
                    entry[0 if side == "max" else 1] = float(value)
            for key, entry in fragment.items():
                if None in entry[:2]:
                    fail(f"{name}: {' '.join(key)} lacks a max or min delay")
                    entry[:2] = [value if value is not None else float("nan") for value in entry[:2]]
            compare(name, {key: tuple(entry) for key, entry in fragment.items()},
                    {(mode, corner): sessions[mode, corner]})
    print(f"{level} budgets: {len(rows)} rows, {count} port delays applied in {len(modes)} modes at {len(corners)} corners")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--bank-odb", required=True)
    parser.add_argument("--budget", nargs=4, action="append", default=[],
                        metavar=("LEVEL", "TABLE", "DUMPS", "FRAGMENTS"))
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    args = parser.parse_args()

    check_macros(args.map, args.top_odb, args.bank_odb)
    for level, table, dumps, fragments in args.budget:
        check_budgets(level, table, dumps, fragments, args.modes.split(), args.corners.split())
    if failures:
        print(f"handoff_check: {len(failures)} failures")
        sys.exit(1)
    print("PASS hand-off maps and budgets match the databases and the applied SDC")


main()
