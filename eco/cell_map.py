#!/usr/bin/env python3
"""Map every withdrawn cell to a kept cell, a kept cell with one input tied, or a pair of kept cells, of the same function."""

import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import (FLAVOURS, LIB_GROUPS, KitError, attribute, evaluate, own_text,
                        parse_liberty, read_text)

INTERNAL = "-"
CONSTANTS = ("0", "1")


class Cell:
    def __init__(self, name, area, inputs, output, function, capacitance):
        self.name, self.area, self.capacitance = name, area, capacitance
        self.inputs, self.output, self.function = inputs, output, function
        self.table = truth_table(inputs, function)


def truth_table(inputs, function):
    rows = 0
    for index, bits in enumerate(itertools.product((False, True), repeat=len(inputs))):
        if evaluate(function, dict(zip(inputs, bits))):
            rows |= 1 << index
    return rows


def output(cell, values):
    """The cell's output for input values given by pin name."""
    index = 0
    for pin in cell.inputs:
        index = index * 2 + values[pin]
    return (cell.table >> index) & 1


def table_of(target, parts):
    """Truth table, over the target's inputs, of cells joined as the pin maps say."""
    rows = 0
    for index, bits in enumerate(itertools.product((0, 1), repeat=len(target.inputs))):
        nets = {**dict(zip(target.inputs, bits)), "0": 0, "1": 1}
        for cell, mapping in parts:
            nets[mapping[cell.output]] = output(cell, {pin: nets[mapping[pin]] for pin in cell.inputs})
        if nets[target.output]:
            rows |= 1 << index
    return rows


def read_cells(paths):
    """Single-output combinational cells of the given Liberty files, by name."""
    cells = {}
    for path in paths:
        text = read_text(path)
        library = parse_liberty(text, path)
        for group in library.children:
            if group.kind != "cell":
                continue
            kinds = {child.kind for child in group.children}
            if kinds & {"ff", "latch", "statetable", "ff_bank", "latch_bank"}:
                continue
            # the kit writes some areas without a closing semicolon
            area = re.search(r"\barea\s*:\s*([-+0-9.eE]+)", own_text(text, group))
            inputs, outputs, capacitance = [], [], {}
            for pin in group.children:
                if pin.kind != "pin":
                    continue
                pin_text = own_text(text, pin)
                direction = attribute(pin_text, "direction")
                if direction == "input":
                    inputs.append(pin.name)
                    value = attribute(pin_text, "capacitance")
                    if value is None:
                        raise KitError(f"{path}: {group.name} pin {pin.name} has no capacitance")
                    capacitance[pin.name] = float(value)
                elif direction == "output":
                    outputs.append((pin.name, attribute(pin_text, "function")))
            if len(outputs) != 1 or not outputs[0][1] or area is None or not inputs:
                continue
            cells[group.name] = Cell(group.name, float(area.group(1)), inputs, outputs[0][0], outputs[0][1],
                                     capacitance)
    return cells


def singles(target, kept):
    count = len(target.inputs)
    for cell in kept:
        if len(cell.inputs) != count:
            continue
        for order in itertools.permutations(target.inputs):
            parts = [(cell, {**dict(zip(cell.inputs, order)), cell.output: target.output})]
            if table_of(target, parts) == target.table:
                yield cell.area, parts
                break


def load_rise(target, cell, mapping):
    """The largest and the summed rise of input capacitance over the target's pins."""
    rises = [cell.capacitance[pin] - target.capacitance[net] for pin, net in mapping.items()
             if net in target.capacitance]
    return max(rises), sum(rises)


def tied(target, kept):
    """A cell with one input more than the target, that input held at 0 or 1 by a tie cell."""
    count = len(target.inputs)
    for cell in kept:
        if len(cell.inputs) != count + 1:
            continue
        # Of the pin orders that give the function, the one that adds least load to any net is taken. The
        # first order found put the net on the target's lightest pin onto the cell's heaviest, which raised
        # the current of the drivers that feed many such pins.
        options = []
        for held in cell.inputs:
            others = [pin for pin in cell.inputs if pin != held]
            for value in CONSTANTS:
                for order in itertools.permutations(target.inputs):
                    mapping = {**dict(zip(others, order)), held: value}
                    parts = [(cell, {**mapping, cell.output: target.output})]
                    if table_of(target, parts) == target.table:
                        options.append((load_rise(target, cell, mapping), parts))
        if options:
            yield cell.area, min(options, key=lambda option: option[0])[1]


def pairs(target, kept):
    """A first cell whose output drives one input of a second; every input of the target is used once."""
    count = len(target.inputs)
    by_inputs = {}
    for cell in kept:
        by_inputs.setdefault(len(cell.inputs), []).append(cell)
    for first_count in range(1, count + 1):
        second_count = count - first_count + 1
        for first in by_inputs.get(first_count, []):
            for second in by_inputs.get(second_count, []):
                found = False
                for order in itertools.permutations(target.inputs):
                    first_map = {**dict(zip(first.inputs, order[:first_count])), first.output: INTERNAL}
                    for joined in second.inputs:
                        others = [pin for pin in second.inputs if pin != joined]
                        second_map = {**dict(zip(others, order[first_count:])), joined: INTERNAL,
                                      second.output: target.output}
                        parts = [(first, first_map), (second, second_map)]
                        if table_of(target, parts) == target.table:
                            yield first.area + second.area, parts
                            found = True
                            break
                    if found:
                        break


def smallest_of_each_function(cells):
    """Among cells of one function and pin list, the smallest, so that the search meets each function once."""
    best = {}
    for cell in cells:
        key = (tuple(cell.inputs), cell.table)
        if key not in best or cell.area < best[key].area:
            best[key] = cell
    return list(best.values())


def choose(target, kept):
    options = list(singles(target, kept))
    if not options:
        # the ties are shared by the cells around them, so their area is left out
        options = list(tied(target, kept)) + list(pairs(target, smallest_of_each_function(kept)))
    if not options:
        return None
    return min(options, key=lambda option: (option[0], [cell.name for cell, mapping in option[1]]))


def read_withdrawn(path):
    withdrawn = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, flavour, rule = line.split("\t")
        withdrawn[name] = (flavour, rule)
    if not withdrawn:
        raise KitError(f"{path}: no withdrawn cell")
    return withdrawn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("withdrawn", help="withdrawn.txt of the updated platform")
    parser.add_argument("--platform", type=Path, required=True, help="installed ASAP7 platform")
    parser.add_argument("--dont-use", action="append", default=[], help="cell pattern, * as wildcard")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    withdrawn = read_withdrawn(args.withdrawn)
    lines = ["# withdrawn cell, then each replacement cell with its pins as new=old ('-' is the net between the two,"
             " 0 and 1 a tie cell)"]
    report = []
    for flavour, vt in FLAVOURS.items():
        paths = [args.platform / "lib/NLDM" / ("asap7sc7p5t_" + pattern.format(vt=vt, corner="FF"))
                 for pattern in LIB_GROUPS]
        cells = read_cells(paths)
        barred = re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in args.dont_use) or "$^")
        kept = [cell for name, cell in cells.items() if name not in withdrawn and not barred.fullmatch(name)]
        for name in sorted(cell for cell, (cell_flavour, rule) in withdrawn.items() if cell_flavour == flavour):
            if name not in cells:
                raise KitError(f"withdrawn cell {name} not found in the {flavour} Liberty")
            target = cells[name]
            option = choose(target, kept)
            if option is None:
                raise KitError(f"no kept cell or pair of cells has the function of {name}")
            parts = []
            for cell, mapping in option[1]:
                pins = ",".join(f"{pin}={mapping[pin]}" for pin in cell.inputs + [cell.output])
                parts.append(f"{cell.name}\t{pins}")
            lines.append(name + "\t" + "\t".join(parts))
            cells_text = " + ".join(cell.name for cell, mapping in option[1])
            report.append(f"{name} -> {cells_text} (area {target.area:.4f} -> {option[0]:.4f})")

    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(report))
    print(f"cell map: {len(report)} withdrawn cells mapped, written to {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print(f"cell_map: {error}", file=sys.stderr)
        sys.exit(1)
