#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"([0-9]+(?:\.[0-9]+)?) % \(at most ([0-9]+(?:\.[0-9]+)?)\)")


def drops(path):
    """Worst static drop in percent per rail from one sign-off report, with a reason where it is missing."""
    try:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return {rail: f"no IR check in {path} ({error.__class__.__name__}: {error})" for rail in RAILS}
    found = {}
    for rail in RAILS:
        texts = [item.get("text", "") for item in items if item.get("name") == f"drop/{rail}"]
        match = DROP.match(texts[0]) if len(texts) == 1 else None
        if match:
            found[rail] = float(match.group(1))
        elif texts:
            found[rail] = f"unparsed drop/{rail} in {path}: {texts[0]!r}"
        else:
            found[rail] = f"no drop/{rail} in {path}"
    return found


def main():
    parser = argparse.ArgumentParser(description="Add the bank's and the top's static IR drop per rail.")
    parser.add_argument("--bank", required=True, help="the bank's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, required=True, help="percent per rail")
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    bank = drops(options.bank)
    top = drops(options.top)
    lines = [f"{'rail':5} {'bank %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}  result"]
    failures = []
    for rail in RAILS:
        missing = [value for value in (bank[rail], top[rail]) if isinstance(value, str)]
        if missing:
            failures += missing
            cells = [f"{value:8.4f}" if isinstance(value, float) else f"{'-':>8}" for value in (bank[rail], top[rail])]
            lines.append(f"{rail:5} {cells[0]} {cells[1]} {'-':>8} {options.limit:8.2f}  FAIL")
            continue
        total = bank[rail] + top[rail]
        verdict = "PASS" if total <= options.limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{rail} drop {total:.4f}% over {options.limit:.2f}%")
        lines.append(f"{rail:5} {bank[rail]:8.4f} {top[rail]:8.4f} {total:8.4f} {options.limit:8.2f}  {verdict}")
    lines.append(f"Worst static drop per rail from {options.bank} and {options.top}.")
    lines += [f"FAIL {failure}" for failure in dict.fromkeys(failures)]
    lines.append(f"{'FAIL' if failures else 'PASS'} IR drop over both levels")

    os.makedirs(os.path.dirname(os.path.abspath(options.table)), exist_ok=True)
    with open(options.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
