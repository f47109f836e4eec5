import argparse
import re
import sys

import odb

# MACRO NUMBERS
# tpf_bist packs the fail bits group by group, banks 0 to 3 and then the
# counter, four to a group, and reports the lowest failing bit as the macro.
BANK_SRAM = re.compile(r"u_sram/g_macro\[(\d)\]\.u_sram")
COUNTER_SRAM = re.compile(r"u_counter/g_pipe\[(\d)\]\.u_sram/u_sram")
BANK_INSTANCE = re.compile(r"u_bank(\d)")

# DEF orientations as matrices on (x, y)
ORIENTATIONS = {
    "R0": ((1, 0), (0, 1)),
    "R90": ((0, -1), (1, 0)),
    "R180": ((-1, 0), (0, -1)),
    "R270": ((0, 1), (-1, 0)),
    "MY": ((-1, 0), (0, 1)),
    "MX": ((1, 0), (0, -1)),
    "MXR90": ((0, 1), (1, 0)),
    "MYR90": ((0, -1), (-1, 0)),
}
NAMES = {matrix: name for name, matrix in ORIENTATIONS.items()}


def multiply(outer, inner):
    return tuple(tuple(sum(outer[row][k] * inner[k][column] for k in range(2)) for column in range(2))
                 for row in range(2))


def plain(name):
    return name.replace("\\", "")


def read_block(path):
    database = odb.dbDatabase.create()
    if not odb.read_db(database, path):
        sys.exit(f"handoff_macros: cannot read {path}")
    return database.getChip().getBlock()


def box(instance):
    bounds = instance.getBBox()
    return bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()


def clock(instance):
    pins = [term for term in instance.getITerms() if term.getMTerm().getSigType() == "CLOCK"]
    if len(pins) != 1:
        sys.exit(f"handoff_macros: {plain(instance.getName())} has {len(pins)} clock pins")
    net = pins[0].getNet()
    return pins[0].getMTerm().getName(), plain(net.getName()) if net else "-"


def place(bank, bounds):
    # The bank's own origin goes to the instance's origin, turned by its
    # orientation, and the SRAM's box turns with it.
    matrix = ORIENTATIONS[bank.getOrient()]
    origin_x, origin_y = bank.getOrigin()
    corners = []
    for x in (bounds[0], bounds[2]):
        for y in (bounds[1], bounds[3]):
            corners.append((matrix[0][0] * x + matrix[0][1] * y + origin_x,
                            matrix[1][0] * x + matrix[1][1] * y + origin_y))
    return min(x for x, _ in corners), min(y for _, y in corners)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read_block(args.top)
    bank = read_block(args.bank)
    micron = top.getDbUnitsPerMicron()
    if bank.getDbUnitsPerMicron() != micron:
        sys.exit("handoff_macros: the two databases differ in units")

    # BANK SRAMS
    inside = []
    for instance in bank.getInsts():
        if not instance.getMaster().isBlock():
            continue
        name = plain(instance.getName())
        match = BANK_SRAM.fullmatch(name)
        if not match:
            sys.exit(f"handoff_macros: no macro number for {name} in {bank.getName()}")
        inside.append((int(match.group(1)), name, instance))

    rows = []
    for instance in top.getInsts():
        master = instance.getMaster()
        if not master.isBlock():
            continue
        name = plain(instance.getName())
        if master.getName() == bank.getName():
            number = BANK_INSTANCE.fullmatch(name)
            if not number:
                sys.exit(f"handoff_macros: bank instance {name} has no bank number")
            turn = ORIENTATIONS[instance.getOrient()]
            for lane, sram_name, sram in inside:
                x, y = place(instance, box(sram))
                orientation = NAMES[multiply(turn, ORIENTATIONS[sram.getOrient()])]
                pin, net = clock(sram)
                rows.append((4 * int(number.group(1)) + lane, f"{name}/{sram_name}", bank.getName(),
                             sram.getMaster().getName(), x, y, orientation, f"{name}/{sram_name}/{pin}", net))
            continue
        match = COUNTER_SRAM.fullmatch(name)
        if not match:
            sys.exit(f"handoff_macros: no macro number for {name} in {top.getName()}")
        x, y = instance.getLocation()
        pin, net = clock(instance)
        rows.append((16 + int(match.group(1)), name, top.getName(), master.getName(), x, y,
                     instance.getOrient(), f"{name}/{pin}", net))

    # TABLE
    rows.sort()
    numbers = [row[0] for row in rows]
    if numbers != list(range(20)):
        sys.exit(f"handoff_macros: macro numbers {numbers}, expected 0 to 19 once each")
    with open(args.out, "w") as table:
        table.write("# Macro map\n\n")
        table.write(f"The twenty SRAMs of {top.getName()} by the number that the BIST and BIST_STATUS report. "
                    "Locations are the lower-left corner of the placed macro in the top's coordinates, "
                    "and the clock net is named in the macro's own level.\n\n")
        table.write("| Macro | Instance | Level | Master | X (um) | Y (um) | Orientation | Clock pin | Clock net |\n")
        table.write("|---|---|---|---|---|---|---|---|---|\n")
        for number, name, level, master, x, y, orientation, pin, net in rows:
            table.write(f"| {number} | {name} | {level} | {master} | {x / micron:.3f} | {y / micron:.3f} "
                        f"| {orientation} | {pin} | {net} |\n")
    print(f"handoff_macros: {len(rows)} macros in {args.out}")


main()
