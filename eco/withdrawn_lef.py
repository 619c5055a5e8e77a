#!/usr/bin/env python3
"""Write the abstracts of the withdrawn cells alone, so that a layout from before the update can still be read."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from withdrawn_cells import NetlistError, read_withdrawn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("withdrawn", help="withdrawn.txt of the updated platform")
    parser.add_argument("lefs", nargs="+", help="installed cell LEFs")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    withdrawn = read_withdrawn(args.withdrawn)
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', '']
    found = set()
    for path in args.lefs:
        macro = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if macro is None and words[:1] == ["MACRO"]:
                macro = words[1] if len(words) == 2 else None
                if macro is None:
                    raise NetlistError(f"{path}:{number}: MACRO line not parsed")
            if macro in withdrawn:
                lines.append(line)
                found.add(macro)
            if macro is not None and words == ["END", macro]:
                macro = None
    missing = sorted(withdrawn - found)
    if missing:
        raise NetlistError(f"no abstract for {' '.join(missing[:5])}")
    lines.append("END LIBRARY")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"withdrawn_lef: {len(found)} abstracts written to {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"withdrawn_lef: {error}", file=sys.stderr)
        sys.exit(1)
