#!/usr/bin/env python3
"""Bad copies of hand-off files, each of which a hand-off check must refuse."""

import argparse
import csv
import re
import sys

# one pin step of the top's pin grid
PIN_STEP = 0.144
# one placement site
SITE_WIDTH = 1.728


def pin_moved(source, target):
    with open(source, newline="") as handle:
        reader = csv.DictReader(handle)
        fields = reader.fieldnames
        rows = list(reader)
    moved = next(row for row in rows if row["edge"] in ("N", "S"))
    moved["x"] = f"{float(moved['x']) + PIN_STEP:.4f}"
    with open(target, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff_bad: {moved['name']} moved {PIN_STEP} um along the {moved['edge']} edge")


def lef_size(source, target):
    with open(source) as handle:
        text = handle.read()
    match = re.search(r"^(\s*SIZE\s+)([\d.]+)(\s+BY\s+[\d.]+\s*;)", text, re.M)
    if not match:
        sys.exit(f"handoff_bad: no SIZE in {source}")
    width = float(match.group(2)) + SITE_WIDTH
    text = text[:match.start()] + f"{match.group(1)}{width:g}{match.group(3)}" + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"handoff_bad: width {match.group(2)} became {width:g}")


def manifest_hashes(manifest):
    with open(manifest, newline="") as handle:
        return {row["file"]: row["sha256"] for row in csv.DictReader(handle)}


def record(manifest, folder, target, stale):
    """A record as the top's flow writes it, of the partition's views in folder."""
    hashes = manifest_hashes(manifest)
    lines = []
    for name in ("lane_module.lef", "lane_module_slow.lib", "lane_module_fast.lib"):
        digest = hashes[name]
        if stale and name.endswith(".lef"):
            digest = digest[:-1] + ("0" if digest[-1] != "0" else "1")
        lines.append(f"{digest}  build/{folder}/views/{name}\n")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"handoff_bad: record of {folder}" + (", with the LEF's hash changed" if stale else ""))


def clock_dropped(source, clock, target):
    """The SDC without the clock and every command that names it."""
    names = re.compile(r"(-name\s+|\[get_clocks \{[^}]*?)\b" + re.escape(clock) + r"\b|\s" + re.escape(clock) + r"$")
    kept = []
    dropped = 0
    command = []
    with open(source) as handle:
        for line in handle:
            command.append(line)
            if line.rstrip("\n").endswith("\\"):
                continue
            text = "".join(command).replace("\\\n", " ").rstrip()
            if names.search(text):
                dropped += 1
            else:
                kept.extend(command)
            command = []
    if not any(line.startswith(f"create_clock -name {clock} ") for line in open(source)):
        sys.exit(f"handoff_bad: no clock {clock} in {source}")
    with open(target, "w") as handle:
        handle.writelines(kept + command)
    print(f"handoff_bad: clock {clock} and {dropped - 1} commands that name it dropped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["pin-moved", "lef-size", "record-stale", "record-frozen", "clock-dropped"])
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()
    if args.case == "pin-moved":
        pin_moved(*args.inputs)
    elif args.case == "lef-size":
        lef_size(*args.inputs)
    elif args.case == "clock-dropped":
        clock_dropped(*args.inputs)
    else:
        record(*args.inputs, stale=args.case == "record-stale")


if __name__ == "__main__":
    main()
