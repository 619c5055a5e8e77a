#!/usr/bin/env python3
"""Write the scan chain list of the partition after the ECO: each register that the edit added, after the
register whose link it took over."""

import argparse
import re
import sys
from pathlib import Path

ADDED = re.compile(r"^register added: (\S+) \(.*\), clock \S+, scan chain after (\S+) and before (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="the chain list of the layout before the ECO")
    parser.add_argument("edit", help="the edit's own report")
    parser.add_argument("output")
    args = parser.parse_args()

    added = [ADDED.match(line).groups() for line in Path(args.edit).read_text().splitlines()
             if line.startswith("register added:")]
    if any(match is None for match in added):
        sys.exit("map_chains: a line of added registers not parsed")
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("chain "):
            chains.append([line.split(), []])
        elif line.startswith("  ") and chains:
            chains[-1][1].append(line.strip())
        elif line.strip():
            sys.exit(f"map_chains: line not parsed: {line}")
    for name, after, before in added:
        places = [(chain, index) for chain in chains for index, flop in enumerate(chain[1]) if flop == after]
        if len(places) != 1:
            sys.exit(f"map_chains: {after} is in {len(places)} chains")
        chain, index = places[0]
        if index + 1 >= len(chain[1]) or chain[1][index + 1] != before:
            sys.exit(f"map_chains: {before} does not follow {after} in chain {chain[0][1]}")
        chain[1].insert(index + 1, name)
        chain[0][3] = str(len(chain[1]))
        print(f"map_chains: {name} joins chain {chain[0][1]} ({chain[0][2]}) after {after}, "
              f"{len(chain[1])} registers")
    with open(args.output, "w") as output:
        for header, flops in chains:
            output.write(" ".join(header) + "\n")
            output.writelines(f"  {flop}\n" for flop in flops)


if __name__ == "__main__":
    main()
