#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from scan_map import ScanError, platform_lefs, read_netlist  # noqa: E402

FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# The Liberty describes the clock gate by a state table, which read_liberty
# leaves out, so the gate gets this latch model.
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def used_cells(netlists):
    modules = {}
    for path in netlists:
        if not os.path.isfile(path):
            raise ScanError(f"missing netlist {path}")
        read_netlist(path, modules)
    cells = set()
    for module in modules.values():
        cells |= {cell for cell, _ in module.instances.values()}
    return cells - set(modules)


def liberty_files(cells):
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    flavours = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if match:
            flavours.add(FLAVOURS[match.group(1)])
    paths = []
    for flavour in sorted(flavours):
        for family in FAMILIES:
            found = [name for name in os.listdir(library)
                     if re.fullmatch(rf"asap7sc7p5t_{family}_{flavour}_TT_nldm_\d+\.lib(\.gz)?", name)]
            if len(found) != 1:
                raise ScanError(f"expected one TT Liberty of {family} {flavour} in {library}, found {found}")
            paths.append(os.path.join(library, found[0]))
    return paths


def lef_macros():
    macros = {}
    for path in platform_lefs():
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": None, "pins": {}}
                elif macro and words[0] == "CLASS" and macros[macro]["class"] is None:
                    macros[macro]["class"] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {}
                elif macro and pin and words[0] in ("DIRECTION", "USE"):
                    macros[macro]["pins"][pin][words[0]] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return macros


# Outputs of a memory stub stay undriven: no memory output is on a chain.
def stub(name, pins):
    vectors = {}
    for pin, info in pins.items():
        if info.get("USE") in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = vectors.setdefault(base, {"direction": info.get("DIRECTION", "INPUT").lower(), "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module {name} ({', '.join(vectors)});"]
    for base, entry in vectors.items():
        span = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        lines.append(f"  {entry['direction']}{span} {base};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def split_modules(text):
    return {match.group(1): match.group(0) for match in
            re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, flags=re.S | re.M)}


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells a netlist uses.")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        cells = used_cells(options.netlists)
        work = os.path.dirname(os.path.abspath(options.out))
        os.makedirs(work, exist_ok=True)
        liberty_models = os.path.join(work, "liberty_cells.v")
        commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(cells)]
        commands.append(f"write_verilog -noattr {liberty_models}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
        if result.returncode != 0:
            raise ScanError(f"yosys failed: {result.stderr.strip()[-400:]}")
        with open(liberty_models) as handle:
            from_liberty = split_modules(handle.read())

        macros = lef_macros()
        models = []
        counts = {"liberty": 0, "gate": 0, "stub": 0, "empty": 0}
        for cell in sorted(cells):
            if re.match(r"ICG", cell):
                models.append(ICG_MODEL.format(name=cell))
                counts["gate"] += 1
            elif cell in from_liberty:
                models.append(from_liberty[cell] + "\n")
                counts["liberty"] += 1
            elif cell in macros and macros[cell]["class"] == "BLOCK":
                models.append(stub(cell, macros[cell]["pins"]))
                counts["stub"] += 1
            elif cell in macros and all(info.get("USE") in ("POWER", "GROUND") for info in macros[cell]["pins"].values()):
                models.append(f"module {cell} ();\nendmodule\n")
                counts["empty"] += 1
            else:
                raise ScanError(f"no model for cell {cell}")
    except ScanError as error:
        print(f"cell_models: FAIL {error}")
        return 1

    with open(options.out, "w") as handle:
        handle.write("// Generated by tests/scan/cell_models.py from the kit's Liberty and LEF.\n")
        handle.write("\n".join(models))
    print(f"cell_models: {len(cells)} cells, {counts['liberty']} from Liberty, {counts['gate']} clock gates, "
          f"{counts['stub']} memory stubs, {counts['empty']} without signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
