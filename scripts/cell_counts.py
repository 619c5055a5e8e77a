#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

# kinds in the order of the table, each with its label and what it holds
KINDS = [
    ("logic", "logic", "synthesized gates, with the gates that timing repair remapped and the functional ECO's"),
    ("sequential", "sequential", "flip-flops, reset synchroniser flops and clock gates"),
    ("clock", "clock tree", "clock buffers and inverters, with the top's partition trunk and balance chain"),
    ("hold", "hold", "hold buffers"),
    ("repair", "repair", "buffers and inverters of slew, capacitance, long-wire and setup repair"),
    ("port", "port buffers", "one buffer for each switching port, ``scan_en`` and each forwarded clock"),
    ("repeater", "mesh repeaters", "buffers of the mesh link placed by the floorplan in channel 4"),
    ("tap", "taps", "tap and row-end cells"),
    ("tie", "ties", "tie cells"),
]
MACROS = [("sram", "SRAMs", "``fakeram_256x64``"), ("partition", "partitions", "``lane_module`` instances")]
FILL = ("fill", "fill", "fill and decap cells, not placed cells")

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")

# instance names given by the flow and the repairs
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clock_|cts_|delaybuf)")
PORT_NAME = re.compile(r"^(input\d+|output\d+|[A-Za-z0-9_]+_port[A-Za-z0-9_]*)$")
REPEATER_NAME = re.compile(r"^mesh_repeater_")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|fanout)\d+$")
REMAP_NAME = re.compile(r"^(remap|clone)\d+$")
SYNTH_NAME = re.compile(r"^(map_eco)?_\d+_$")


def kind_of(name, master, blocks):
    if master.startswith("fakeram"):
        return "sram"
    if master in blocks:
        return "partition"
    if not STANDARD_CELL.search(master):
        raise ValueError(f"{name}: master {master} is neither a standard cell, an SRAM nor a partition")
    if FILL_MASTER.match(master):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("TIE"):
        return "tie"
    if SEQUENTIAL.match(master):
        return "sequential"
    # a withdrawn cell that the kit update's ECO mapped to two takes its name and the suffix _eco for the second
    if name.endswith("_eco"):
        return kind_of(name[:-4], master, blocks)
    if CLOCK_NAME.match(name):
        return "clock"
    if PORT_NAME.match(name):
        return "port"
    if REPEATER_NAME.match(name):
        return "repeater"
    if HOLD_NAME.match(name):
        return "hold"
    if REPAIR_NAME.match(name):
        return "repair"
    if REMAP_NAME.match(name) or SYNTH_NAME.match(name):
        return "logic"
    raise ValueError(f"{name}: the name of this {master} fits no kind")


def read_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    declared = None
    found = []
    pending = ""
    with opener(path, "rt") as text:
        inside = False
        for line in text:
            stripped = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", stripped)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped == "END COMPONENTS":
                break
            pending = f"{pending} {stripped}".strip()
            if not pending.endswith(";"):
                continue
            match = re.match(r"- (\S+) (\S+)\s", pending)
            if not match:
                raise ValueError(f"{path}: unparsed component line: {pending[:120]}")
            if not re.search(r"\+ (PLACED|FIXED|COVER) \(", pending):
                raise ValueError(f"{path}: {match.group(1)} is not placed")
            found.append((match.group(1).replace("\\", ""), match.group(2)))
            pending = ""
        else:
            if inside:
                raise ValueError(f"{path}: COMPONENTS section has no end")
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(found) != declared:
        raise ValueError(f"{path}: {len(found)} components read, {declared} declared")
    return found


def count(path, blocks):
    counts = {kind: 0 for kind, _, _ in KINDS + MACROS + [FILL]}
    for name, master in read_components(path):
        counts[kind_of(name, master, blocks)] += 1
    return counts


def placed(counts):
    return sum(counts[kind] for kind, _, _ in KINDS)


def rows(levels):
    total = {}
    for kind, _, _ in KINDS + MACROS + [FILL]:
        total[kind] = sum(copies * counts[kind] for _, copies, counts in levels)
    table = []
    for kind, label, holds in KINDS:
        table.append((label, holds, [counts[kind] for _, _, counts in levels] + [total[kind]]))
    table.append(("placed cells", "all of the above",
                  [placed(counts) for _, _, counts in levels] + [placed(total)]))
    table.append(("placed cells without taps", "as sign-off counts them",
                  [placed(counts) - counts["tap"] for _, _, counts in levels] + [placed(total) - total["tap"]]))
    for kind, label, holds in MACROS + [FILL]:
        table.append((label, holds, [counts[kind] for _, _, counts in levels] + [total[kind]]))
    return table


def write_rst(out, levels, caption):
    heads = ["Kind", "Holds"] + [f"``{name}``, one copy" if copies > 1 else f"``{name}``" for name, copies, _ in levels]
    heads.append("block, " + " + ".join(f"{copies} x ``{name}``" if copies > 1 else f"``{name}``"
                                        for name, copies, _ in levels))
    out.write(f".. list-table:: {caption}\n" if caption else ".. list-table::\n")
    out.write("   :header-rows: 1\n\n")
    for index, cell in enumerate(heads):
        out.write(("   * - " if index == 0 else "     - ") + cell + "\n")
    for label, holds, values in rows(levels):
        out.write(f"   * - {label}\n     - {holds}\n")
        for value in values:
            out.write(f"     - {value:,}\n")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of routed DEFs by kind.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF[xCOPIES]")
    parser.add_argument("--block-master", action="append", default=[],
                        help="master of a hardened partition (default: each level's name)")
    parser.add_argument("--rst", help="write the counts as a list-table to this file")
    parser.add_argument("--caption", default="")
    args = parser.parse_args()

    specs = []
    for spec in args.levels:
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)=(.+?)(?:x(\d+))?$", spec)
        if not match:
            parser.error(f"cannot read {spec}, expected LEVEL=DEF or LEVEL=DEFxCOPIES")
        specs.append((match.group(1), match.group(2), int(match.group(3) or 1)))
    blocks = set(args.block_master) | {name for name, _, _ in specs}

    levels = []
    for name, path, copies in specs:
        try:
            counts = count(path, blocks)
        except (OSError, ValueError) as error:
            print(f"cell_counts: {error}", file=sys.stderr)
            return 1
        levels.append((name, copies, counts))
        print(f"{name}: {path}")

    width = max(len(label) for label, _, _ in rows(levels))
    heads = [f"{name} x{copies}" if copies > 1 else name for name, copies, _ in levels] + ["block"]
    print(" " * width + "".join(f"{head:>14}" for head in heads))
    for label, _, values in rows(levels):
        print(f"{label:<{width}}" + "".join(f"{value:>14,}" for value in values))

    if args.rst:
        with open(args.rst, "w") as out:
            write_rst(out, levels, args.caption)
    return 0


if __name__ == "__main__":
    sys.exit(main())
