#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (MAX_CHANNEL, PARTITION_MASTER, PARTITION_RATIO, PARTITION_RATIO_TOLERANCE,
                             PARTITION_SIDES, PARTITION_UTILIZATION, TOP_SIDES, Report, Unreadable,
                             channel_gaps, check_sides, core_utilization, counted, is_block, read_def,
                             read_lef, unescape)

TOP_DESIGN = "d2d_adapter"
UTILIZATION_TOLERANCE = 2.0
PARTITION_LAYER = "M5"
TOP_SIGNAL_LAYER = "M7"
POWER_ONLY_LAYERS = ("M8", "M9")
MAX_SLVT_SHARE = 28.0
SLVT_SUFFIX = "_SL"
RAILS = ("VDD", "VSS")
IR_LIMITS = {"partition": 0.5, "top": 2.0}
IR_TOTAL = 2.5
SRAM_MASTER = "fakeram_256x64"
SRAM_MW = 3.0
SRAM_TOLERANCE = 0.01
COUNTING_RULE = "logic cells, without fill, tap, decap and macros"
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WIRE_OPTIONS = ("SHAPE", "MASK", "STYLE")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def read_tech(path):
    layers = []
    vias = {}
    via = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None:
                if words[1] == "ROUTING":
                    layers.append(layer)
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif words[0] == "LAYER" and via is not None:
                vias[via].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    if not layers or not vias:
        raise Unreadable(f"{path} has no routing layers or vias")
    return layers, vias


def read_wiring(path, routing_layers, tech_vias):
    vias = {name: layers & set(routing_layers) for name, layers in tech_vias.items()}
    nets = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            body.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(body)
            body = []
            if section == "VIAS":
                name, layers = via_layers(statement, routing_layers)
                vias[name] = layers
            else:
                name, use, layers = net_layers(statement, routing_layers, vias)
                nets[section][name] = (use, layers)
    if not nets["NETS"]:
        raise Unreadable(f"{path} has no routed nets")
    return nets


def via_layers(statement, routing_layers):
    words = statement.replace(";", " ").split()
    found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
    layers = {found.group(1), found.group(2)} if found else set()
    layers |= {words[i + 1] for i, word in enumerate(words) if word in ("RECT", "POLYGON")}
    layers &= set(routing_layers)
    if not layers:
        raise Unreadable(f"via {words[1]} has no metal layer")
    return words[1], layers


def net_layers(statement, routing_layers, vias):
    words = statement.replace(";", " ").split()
    name = unescape(words[1])
    use = "SIGNAL"
    layers = set()
    wiring = False
    index = 2

    def metal(word):
        if word not in routing_layers:
            raise Unreadable(f"net {name}: {word} is not a routing layer")
        layers.add(word)

    while index < len(words):
        word = words[index]
        if word == "(":
            index = words.index(")", index) + 1
            continue
        if word == "+":
            keyword = words[index + 1]
            if keyword == "USE":
                use = words[index + 2]
            elif keyword in ("RECT", "POLYGON"):
                metal(words[index + 2])
            elif keyword == "VIA":
                layers.update(vias[words[index + 2]])
            if wiring and keyword in WIRE_OPTIONS:
                index += 3
                continue
            wiring = keyword in WIRE_STARTS + ("SHIELD",)
            index += 3 if keyword == "SHIELD" else 2
            if wiring:
                metal(words[index])
                index += 1
            continue
        if not wiring:
            index += 1
            continue
        if word == "NEW":
            metal(words[index + 1])
            index += 2
        elif word in ("RECT", "VIRTUAL", "TAPER"):
            index += 1
        elif word in ("MASK", "TAPERRULE"):
            index += 2
        elif word == "DO":
            index += 7
        elif re.fullmatch(r"-?\d+", word):
            index += 1
        elif word in vias:
            layers.update(vias[word])
            index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTS else 1
        else:
            raise Unreadable(f"net {name}: unparsed word {word} in its wiring")
    return name, use, layers


def highest(layers, routing_layers):
    return max(layers, key=routing_layers.index) if layers else None


def check_layers(report, level, nets, routing_layers, limit):
    allowed = routing_layers[:routing_layers.index(limit) + 1]
    above = sorted((name for name, (use, layers) in nets["NETS"].items() if layers - set(allowed)))
    used = set().union(*(layers for _, layers in nets["NETS"].values()))
    top = highest(used, routing_layers)
    report.add(f"signal_layers {level}", not above,
               f"{len(nets['NETS'])} nets up to {top}, at most {limit}" if not above
               else f"{len(above)} of {len(nets['NETS'])} nets above {limit}, such as {above[0]} on "
                    + ", ".join(sorted(nets["NETS"][above[0]][1] - set(allowed))))


def check_power_layers(report, level, nets, routing_layers, limit=None):
    if limit is not None:
        allowed = set(routing_layers[:routing_layers.index(limit) + 1])
        above = sorted(name for name, (use, layers) in nets["SPECIALNETS"].items() if layers - allowed)
        used = set().union(set(), *(layers for _, layers in nets["SPECIALNETS"].values()))
        report.add(f"special_net_layers {level}", bool(used) and not above,
                   f"{len(nets['SPECIALNETS'])} special nets up to {highest(used, routing_layers)}, at most {limit}"
                   if used and not above else
                   f"special nets {', '.join(above)} above {limit}" if above else "no special wiring")
        return
    carriers = {name: use for name, (use, layers) in nets["SPECIALNETS"].items()
                if layers & set(POWER_ONLY_LAYERS)}
    signal = sorted(name for name, use in carriers.items() if use not in ("POWER", "GROUND"))
    layers = " and ".join(POWER_ONLY_LAYERS)
    report.add(f"power_only_layers {level}", bool(carriers) and not signal,
               f"{layers} carry only {', '.join(sorted(carriers))} (power and ground)" if carriers and not signal
               else f"{', '.join(signal)} on {layers} not power or ground" if signal
               else f"no power wiring on {layers}")


def logic_cells(design, masters):
    cells = [c[0] for c in design["components"].values()
             if not is_block(masters, c[0]) and counted(masters, c[0])]
    return len(cells), sum(1 for master in cells if master.endswith(SLVT_SUFFIX))


def check_slvt(report, label, cells, slvt):
    if cells == 0:
        report.add(f"slvt_share {label}", False, "no logic cells counted")
        return
    share = 100.0 * slvt / cells
    report.add(f"slvt_share {label}", share <= MAX_SLVT_SHARE,
               f"{share:.1f}% ({slvt} of {cells} {COUNTING_RULE}), at most {MAX_SLVT_SHARE}%")


def check_partition(report, design, masters):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    ratio = width / height
    report.add("outline_ratio", abs(ratio - PARTITION_RATIO) <= PARTITION_RATIO_TOLERANCE,
               f"{width:.3f} x {height:.3f} um, width to height {ratio:.3f}, "
               f"{PARTITION_RATIO} within {PARTITION_RATIO_TOLERANCE} (10%)")
    utilization, core_area = core_utilization(design, masters)
    low, high = PARTITION_UTILIZATION - UTILIZATION_TOLERANCE, PARTITION_UTILIZATION + UTILIZATION_TOLERANCE
    report.add("utilization", low <= utilization <= high,
               f"{utilization:.1f}% of {core_area:.0f} um2 core (standard cells without fill, tap and decap, "
               f"and macros), {low:.0f} to {high:.0f}%")


def check_top(report, design, masters):
    gaps = channel_gaps(design, masters)
    if not gaps:
        report.add("channels", False, f"fewer than two {PARTITION_MASTER} instances")
        return
    widest = max(gaps)
    report.add("channels", widest[0] <= MAX_CHANNEL + 1e-6 and min(gaps)[0] >= 0,
               f"{len(gaps)} channels of {min(gaps)[0]:.3f} to {widest[0]:.3f} um "
               f"(widest {widest[1]} to {widest[2]}), at most {MAX_CHANNEL} um")


def ir_drops(path, design):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path) as source:
        report = json.load(source)
    if report.get("top") != design:
        raise Unreadable(f"{path} is the report of {report.get('top')}, not {design}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.match(r"\s*(-?[\d.]+) %", item.get("text", ""))
        if found is None:
            raise Unreadable(f"{path}: unparsed drop item {item.get('name')}: {item.get('text')}")
        drops[item["name"].split("/", 1)[1]] = float(found.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f"{path} has no static drop figure for {', '.join(missing)}")
    return drops


def check_ir(report, args):
    drops = {}
    for level, path, design in (("partition", args.partition_report, PARTITION_MASTER),
                                ("top", args.top_report, TOP_DESIGN)):
        try:
            drops[level] = ir_drops(path, design)
        except (Unreadable, OSError, ValueError, AttributeError) as fault:
            for rail in RAILS:
                report.add(f"ir_drop {level} {rail}", False, f"missing: {fault}")
            continue
        for rail in RAILS:
            report.add(f"ir_drop {level} {rail}", drops[level][rail] <= IR_LIMITS[level],
                       f"{drops[level][rail]:.3f}% of the supply, at most {IR_LIMITS[level]}%")
    for rail in RAILS:
        if len(drops) < 2:
            report.add(f"ir_drop total {rail}", False, "missing: needs the drop of both levels")
            continue
        total = drops["partition"][rail] + drops["top"][rail]
        report.add(f"ir_drop total {rail}", total <= IR_TOTAL,
                   f"{drops['partition'][rail]:.3f} + {drops['top'][rail]:.3f} = {total:.3f}% of the supply, "
                   f"at most {IR_TOTAL}%")


# sign-off adds the configuration's macro_mw to the power that the SRAM's view gives at the workload
def check_sram_power(report, config_path, partition_report):
    with open(config_path, "rb") as source:
        config = tomllib.load(source)
    added = config.get("power", {}).get("macro_mw", {}).get(SRAM_MASTER)
    if added is None:
        raise Unreadable(f"{config_path} gives no power.macro_mw.{SRAM_MASTER}")
    table = os.path.join(os.path.dirname(partition_report), "power", "instances.tsv")
    if not os.path.isfile(table):
        raise Unreadable(f"no file {table}")
    with open(table) as source:
        header = source.readline().rstrip("\n").split("\t")
        if "cell" not in header or "total_w" not in header:
            raise Unreadable(f"{table} has no cell or total_w column")
        cell, total = header.index("cell"), header.index("total_w")
        drawn = {}
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[cell] == SRAM_MASTER:
                drawn[fields[0]] = float(fields[total]) * 1000 + added
    if not drawn:
        raise Unreadable(f"{table} lists no {SRAM_MASTER}")
    worst = max(drawn, key=lambda name: abs(drawn[name] - SRAM_MW))
    report.add("sram_power", abs(drawn[worst] - SRAM_MW) <= SRAM_MW * SRAM_TOLERANCE,
               f"{len(drawn)} SRAMs at {min(drawn.values()):.3f} to {max(drawn.values()):.3f} mW "
               f"(view and {added} mW added), {SRAM_MW} mW within {SRAM_TOLERANCE:.0%}")


def run(report, label, step, *inputs):
    try:
        return step(*inputs)
    except (Unreadable, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as fault:
        report.add(f"readable {label}", False, f"the check could not run: {fault}")
        return None


def check_level(report, level, path, masters, tech, limit, sides):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    design = read_def(path, sections=("COMPONENTS", "PINS"))
    unknown = sorted({c[0] for c in design["components"].values()} - set(masters))
    if unknown:
        raise Unreadable(f"no LEF for {', '.join(unknown[:5])}")
    if level == "partition":
        check_partition(report, design, masters)
    else:
        check_top(report, design, masters)
    check_sides(report, design, [(f"{level} {rule}", pattern, side) for rule, pattern, side in sides])
    routing_layers, vias = tech
    nets = read_wiring(path, routing_layers, vias)
    check_layers(report, level, nets, routing_layers, limit)
    check_power_layers(report, level, nets, routing_layers, limit if level == "partition" else None)
    return design


def main():
    parser = argparse.ArgumentParser(description="targets of the routed lane_module and d2d_adapter")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for layers and vias")
    parser.add_argument("--lef", action="append", default=[], help="cell, SRAM and partition LEF files (repeat)")
    parser.add_argument("--partition-report", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition-config", required=True, help="the partition's sign-off configuration")
    args = parser.parse_args()

    report = Report()
    masters = tech = None
    missing = [path for path in [args.tech_lef] + args.lef if not os.path.isfile(path)]
    if missing or not args.lef:
        report.add("readable lef", False, f"missing {', '.join(missing) or 'cell LEF files'}")
    else:
        masters = run(report, "lef", read_lef, args.lef)
        tech = run(report, "tech_lef", read_tech, args.tech_lef)

    partition = top = None
    if masters and tech:
        partition = run(report, "partition", check_level, report, "partition", args.partition_def, masters, tech,
                        PARTITION_LAYER, PARTITION_SIDES)
        top = run(report, "top", check_level, report, "top", args.top_def, masters, tech,
                  TOP_SIGNAL_LAYER, TOP_SIDES)

    if partition is not None:
        cells, slvt = logic_cells(partition, masters)
        check_slvt(report, "partition", cells, slvt)
        if top is not None:
            copies = sum(1 for c in top["components"].values() if c[0] == PARTITION_MASTER)
            own_cells, own_slvt = logic_cells(top, masters)
            check_slvt(report, "top", own_cells, own_slvt)
            if copies:
                check_slvt(report, f"block ({copies} partitions and the top)",
                           copies * cells + own_cells, copies * slvt + own_slvt)
            else:
                report.add("slvt_share block", False, f"no {PARTITION_MASTER} instance in the top")
    if partition is None or top is None:
        report.add("slvt_share", False, "not counted: a DEF could not be read")

    check_ir(report, args)
    run(report, "sram_power", check_sram_power, report, args.partition_config, args.partition_report)

    status = report.finish()
    print("TARGETS FAIL" if status else "TARGETS PASS")
    sys.exit(status)


if __name__ == "__main__":
    main()
