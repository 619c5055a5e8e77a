#!/usr/bin/env python3
"""Compare hand-off views across the ECO, and against what the top read."""

import argparse
import csv
import json
import re
import sys

# differences shown before the rest are counted
SHOWN = 12


class ReadError(Exception):
    pass


def report(name, differences, passed):
    if not differences:
        print(f"PASS {name}: {passed}")
        return 0
    for line in differences[:SHOWN]:
        print(f"FAIL {name}: {line}")
    if len(differences) > SHOWN:
        print(f"FAIL {name}: and {len(differences) - SHOWN} more")
    return 1


# abstracts

def read_lef(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    section = None
    units = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = {"name": words[1], "pins": {}, "obs": [], "fields": {}}
                    macros[words[1]] = macro
                elif keyword == "DATABASE" and words[1] == "MICRONS":
                    units = words[2]
                continue
            if keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
                section = None
                continue
            if section is None:
                if keyword == "PIN":
                    pin = {"fields": {}, "shapes": []}
                    macro["pins"][words[1]] = pin
                    section = "pin"
                    layer = None
                elif keyword == "OBS":
                    section = "obs"
                    layer = None
                elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                    macro["fields"][keyword] = " ".join(w for w in words[1:] if w != ";")
                elif keyword == "PROPERTY":
                    macro["fields"]["PROPERTY " + words[1]] = " ".join(words[2:])
                else:
                    raise ReadError(f"{path}:{number}: unexpected {keyword} in MACRO {macro['name']}")
                continue
            shapes = pin["shapes"] if section == "pin" else macro["obs"]
            if keyword == "END" and section == "pin" and len(words) > 1:
                section = None
            elif keyword == "END" and section == "obs":
                section = None
            elif keyword in ("PORT", "END"):
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise ReadError(f"{path}:{number}: {keyword} without a layer")
                values = [w for w in words[1:] if w != ";"]
                shapes.append((layer, keyword, tuple(f"{float(v):.4f}" for v in values)))
            elif section == "pin" and (keyword in ("DIRECTION", "USE", "SHAPE") or keyword.startswith("ANTENNA")):
                pin["fields"][keyword] = " ".join(w for w in words[1:] if w != ";")
            else:
                raise ReadError(f"{path}:{number}: unexpected {keyword} in {section}")
    if macro is not None:
        raise ReadError(f"{path}: MACRO {macro['name']} has no END")
    if not macros:
        raise ReadError(f"{path}: no MACRO")
    return units, macros


def compare_lef(before_path, after_path):
    units_before, before = read_lef(before_path)
    units_after, after = read_lef(after_path)
    differences = []
    if units_before != units_after:
        differences.append(f"database units {units_before} became {units_after}")
    for name in sorted(set(before) | set(after)):
        if name not in after:
            differences.append(f"MACRO {name} removed")
            continue
        if name not in before:
            differences.append(f"MACRO {name} added")
            continue
        old, new = before[name], after[name]
        for field in sorted(set(old["fields"]) | set(new["fields"])):
            if old["fields"].get(field) != new["fields"].get(field):
                differences.append(f"{name} {field} {old['fields'].get(field)} became {new['fields'].get(field)}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in new["pins"]:
                differences.append(f"{name} pin {pin} removed")
            elif pin not in old["pins"]:
                differences.append(f"{name} pin {pin} added")
            else:
                a, b = old["pins"][pin], new["pins"][pin]
                for field in sorted(set(a["fields"]) | set(b["fields"])):
                    if a["fields"].get(field) != b["fields"].get(field):
                        differences.append(f"{name} pin {pin} {field} {a['fields'].get(field)} "
                                           f"became {b['fields'].get(field)}")
                if sorted(a["shapes"]) != sorted(b["shapes"]):
                    differences.append(f"{name} pin {pin} shapes {shape_text(a['shapes'])} "
                                       f"became {shape_text(b['shapes'])}")
        if sorted(old["obs"]) != sorted(new["obs"]):
            differences.append(f"{name} obstructions differ ({len(old['obs'])} shapes, then {len(new['obs'])})")
    pins = sum(len(m["pins"]) for m in after.values())
    sizes = ", ".join(f"{n} {m['fields'].get('SIZE')}" for n, m in sorted(after.items()))
    return differences, f"{sizes}, {pins} pins and obstructions equal"


def shape_text(shapes):
    text = "; ".join(f"{layer} {' '.join(values)}" for layer, _, values in sorted(shapes)[:2])
    return text + (" ..." if len(shapes) > 2 else "")


# pin order

PIN_FIELDS = ["edge", "order", "name", "direction", "use", "layer", "x", "y", "width", "height", "shapes"]


def read_pins(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != PIN_FIELDS:
            raise ReadError(f"{path}: columns {reader.fieldnames}, not {PIN_FIELDS}")
        rows = list(reader)
    names = [row["name"] for row in rows]
    if len(set(names)) != len(names):
        raise ReadError(f"{path}: a pin is listed twice")
    if not rows:
        raise ReadError(f"{path}: no pins")
    return rows


def compare_pins(before_path, after_path):
    before = read_pins(before_path)
    after = read_pins(after_path)
    old = {row["name"]: row for row in before}
    new = {row["name"]: row for row in after}
    differences = []
    for name in old:
        if name not in new:
            differences.append(f"{name} removed")
    for row in after:
        name = row["name"]
        if name not in old:
            differences.append(f"{name} added")
            continue
        changed = [f"{field} {old[name][field]} became {row[field]}" for field in PIN_FIELDS
                   if field != "name" and old[name][field] != row[field]]
        if changed:
            differences.append(f"{name}: " + ", ".join(changed))
    if not differences and [r["name"] for r in before] != [r["name"] for r in after]:
        differences.append("same pins and places, listed in another order")
    edges = {}
    for row in after:
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    counts = ", ".join(f"{edge} {count}" for edge, count in edges.items())
    return differences, f"{len(after)} pins ({counts}) in the same order and places"


# views that the top read

# where a file of the partition's folder goes in the hand-off
def handoff_name(partition, role):
    fixed = {
        "views/%s.lef" % partition: "%s.lef" % partition,
        "views/%s.gds" % partition: "%s.gds" % partition,
        "final.gds": "%s.gds" % partition,
        "final.v": "%s.v" % partition,
    }
    if role in fixed:
        return fixed[role]
    match = re.fullmatch(r"views/%s_(slow|typical|fast)\.lib" % re.escape(partition), role)
    if match:
        return f"{partition}_{match.group(1)}.lib"
    match = re.fullmatch(r"signoff/parasitics/(SS|TT|FF)\.spef", role)
    if match:
        return f"{partition}_{match.group(1)}.spef"
    return None


# a record is a list of sha256sum lines, or a sign-off report, whose inputs hold every file that the run read
def read_records(paths):
    entries = []
    for path in paths:
        if path.endswith(".json"):
            with open(path) as handle:
                inputs = json.load(handle).get("inputs")
            if not isinstance(inputs, dict) or not inputs:
                raise ReadError(f"{path}: no inputs")
            for name, digest in sorted(inputs.items()):
                if not re.fullmatch(r"[0-9a-f]{64}", str(digest)):
                    raise ReadError(f"{path}: input {name} has no sha256")
                entries.append((path, digest, name))
            continue
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)\n?", line)
                if match:
                    entries.append((path, match.group(1), match.group(2)))
                elif re.match(r"[0-9a-f]{64}", line):
                    raise ReadError(f"{path}:{number}: unparsed hash line")
    return entries


def read_manifest(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "file" not in rows[0] or "sha256" not in rows[0]:
        raise ReadError(f"{path}: no manifest rows with file and sha256")
    return {row["file"]: row["sha256"] for row in rows}


def compare_consumed(manifest_path, partition, folder, records):
    manifest = read_manifest(manifest_path)
    differences = []
    checked = []
    # a sign-off report lists every file that its run read, sources among them, so these are only counted
    unlisted = {}
    for record, digest, path in read_records(records):
        parts = path.split("/")
        levels = [i for i, part in enumerate(parts[:-1]) if part == partition or part.startswith(partition + "_")]
        if not levels:
            continue
        level = levels[-1]
        role = "/".join(parts[level + 1:])
        name = handoff_name(partition, role)
        if name is None:
            if record.endswith(".json"):
                unlisted[record] = unlisted.get(record, 0) + 1
            else:
                print(f"note: {path} in {record} has no hand-off file")
            continue
        if parts[level] != folder:
            differences.append(f"{record} names {path}, from {parts[level]} and not {folder}")
            continue
        if name not in manifest:
            differences.append(f"{record} names {path}, and the hand-off has no {name}")
            continue
        if manifest[name] != digest:
            differences.append(f"{path} was read with sha256 {digest}, the hand-off's {name} has {manifest[name]}")
            continue
        checked.append(name)
    for record, count in unlisted.items():
        print(f"note: {count} inputs of the partition in {record} have no hand-off file")
    lef = f"{partition}.lef"
    if not differences and (lef not in checked or not any(n.endswith(".lib") for n in checked)):
        differences.append(f"the records name no {lef} and Liberty view of {folder}")
    return differences, f"{len(checked)} files as read ({', '.join(sorted(set(checked)))})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="abstracts before and after")
    lef.add_argument("name")
    lef.add_argument("before")
    lef.add_argument("after")
    pins = commands.add_parser("pins", help="pin order tables before and after")
    pins.add_argument("name")
    pins.add_argument("before")
    pins.add_argument("after")
    consumed = commands.add_parser("consumed", help="the partition's hand-off against the top's input records")
    consumed.add_argument("name")
    consumed.add_argument("manifest")
    consumed.add_argument("--partition", required=True)
    consumed.add_argument("--folder", required=True, help="the partition's build folder that the top must read")
    consumed.add_argument("records", nargs="+")
    args = parser.parse_args()
    try:
        if args.command == "lef":
            differences, passed = compare_lef(args.before, args.after)
        elif args.command == "pins":
            differences, passed = compare_pins(args.before, args.after)
        else:
            differences, passed = compare_consumed(args.manifest, args.partition, args.folder, args.records)
    except (OSError, ValueError, KeyError, IndexError, ReadError) as error:
        print(f"ERROR {args.name}: {error}")
        return 2
    return report(args.name, differences, passed)


if __name__ == "__main__":
    sys.exit(main())
