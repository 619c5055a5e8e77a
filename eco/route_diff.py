#!/usr/bin/env python3
"""Compare the signal wiring of two DEFs: the nets added, removed and routed again, and the layers and cut
layers that the new wiring of those nets uses."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LAYER = re.compile(r"\b(M\d+)\b")
VIA = re.compile(r"\b(VIA\d+)\b")


def read_nets(path):
    nets = {}
    inside = False
    name = None
    body = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            body = [stripped]
        else:
            body.append(stripped)
        if stripped.endswith(";"):
            text = " ".join(body)
            split = text.find("+ ROUTED")
            pins = text[:split] if split >= 0 else text
            wires = text[split:] if split >= 0 else ""
            nets[name] = (pins, wires)
    if not nets:
        sys.exit(f"route_diff: no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = read_nets(args.before)
    after = read_nets(args.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rerouted = sorted(name for name in set(after) & set(before) if after[name][1] != before[name][1])
    layers = Counter()
    vias = Counter()
    for name in added + rerouted:
        wires = after[name][1]
        for layer in set(LAYER.findall(wires)):
            layers[layer] += 1
        for via in set(VIA.findall(wires)):
            vias[via] += 1
    print(f"route_diff: {len(added)} nets added, {len(removed)} removed, {len(rerouted)} routed again "
          f"of {len(before)}")
    key = lambda item: int(re.sub(r"\D", "", item[0]))
    print("route_diff: nets with wiring on " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items(), key=key)))
    print("route_diff: nets with cuts of " + ", ".join(f"{via} {count}" for via, count in sorted(vias.items(), key=key)))


if __name__ == "__main__":
    main()
