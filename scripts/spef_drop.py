#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list, one name a line."""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop.py IN.spef NAMES OUT.spef")
    source, names, target = sys.argv[1:]
    with open(names) as file:
        drop = {plain(line.strip()) for line in file if line.strip()}

    index = {}
    dropped = 0
    skipping = False
    section = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                skipping = plain(index.get(key, key)) in drop
                dropped += skipping
            elif section == "map" and line.startswith("*"):
                key, _, name = line.partition(" ")
                if key[1:].isdigit():
                    index[key] = name.strip()
                else:
                    section = None
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    if dropped != len(drop):
        missing = len(drop) - dropped
        print(f"spef_drop: {dropped} nets dropped, {missing} named nets were not in {source}")
    else:
        print(f"spef_drop: {dropped} nets dropped")


if __name__ == "__main__":
    main()
