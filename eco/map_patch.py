#!/usr/bin/env python3
"""Find the registers whose next-state logic the patched RTL changes, and write their new logic as an edit of
the routed partition.

The released and the patched RTL are synthesized alike. A register, clock gate enable, macro input or output
port whose logic cone differs in structure between the two is changed, and so is a register that only the
patched RTL has. The edit takes each changed end's cone from the patched synthesis. Its leaves are registers,
macros, ports and constants, whose names the routed layout keeps, so the new cells join the layout by those
names alone.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.S | re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", re.S | re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class PatchError(Exception):
    pass


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        for macro, body in MACRO.findall(Path(lef).read_text()):
            pins = {}
            for pin, pin_body in LEF_PIN.findall(body):
                match = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if match:
                    pins[pin] = match.group(1)
            directions[macro] = pins
    if not directions:
        raise PatchError("no cell in the LEF files")
    return directions


def net_name(text):
    text = text.strip()
    if text in ("1'b0", "1'b1", "1'h0", "1'h1"):
        return "const:" + text[-1]
    if text.startswith("\\"):
        return text[1:].strip()
    if not text:
        return None
    return text


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        self.path = path
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in directions:
                raise PatchError(f"{path}: no LEF for {master}")
            name = name[1:].strip() if name.startswith("\\") else name.strip()
            pins = {}
            for bus, connection in PIN.findall(body):
                connection = connection.strip()
                if connection.startswith("{"):
                    # a macro's bus, most significant bit first
                    bits = connection[1:-1].split(",")
                    connections = [(f"{bus}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    connections = [(bus, connection)]
                for pin, net in connections:
                    net = net_name(net)
                    if net is None:
                        continue
                    if re.fullmatch(r"\w+\[\d+:\d+\]", net):
                        raise PatchError(f"{path}: {name}.{pin}: bus connection not handled: {net}")
                    direction = directions[master].get(pin)
                    if direction is None:
                        raise PatchError(f"{path}: {master} has no pin {pin}")
                    pins[pin] = (net, direction)
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise PatchError(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (master, pins)
        if not self.cells:
            raise PatchError(f"{path}: no instance")

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def ends(self):
        """Every register, clock gate and macro input, and every output port, by name."""
        ends = {}
        for name, (master, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, (net, direction) in pins.items():
                if direction == "INPUT" and pin not in ("CLK", "clk"):
                    ends[f"{name}/{pin}"] = net
        for port in self.outputs:
            ends[port] = port
        return ends

    def leaf(self, net):
        if net.startswith("const:"):
            return net
        if net in self.inputs:
            return "port:" + net
        if net not in self.driver:
            raise PatchError(f"{self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        if self.sequential(name):
            return f"cell:{name}/{pin}"
        return None

    def signature(self, net, memo, table):
        """A number for the structure behind a net, equal for equal structures in any netlist read with the
        same table. Buffers are looked through and inverter pairs cancel, so that a resized buffer tree on a
        shared net such as the reset changes no signature."""
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            key = ("leaf", leaf)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            inputs = [(input_pin, input_net) for input_pin, (input_net, direction) in sorted(pins.items())
                      if direction == "INPUT"]
            if BUFFER.match(master):
                memo[net] = self.signature(inputs[0][1], memo, table)
                return memo[net]
            if INVERTER.match(master):
                inner = self.signature(inputs[0][1], memo, table)
                if table["inverse"].get(inner) is not None:
                    memo[net] = table["inverse"][inner]
                    return memo[net]
                key = ("not", inner)
            else:
                key = (master.split("_ASAP7")[0], pin,
                       tuple((input_pin, self.signature(input_net, memo, table)) for input_pin, input_net in inputs))
        number = table["numbers"].setdefault(key, len(table["numbers"]))
        if key[0] == "not":
            table["inverse"][number] = key[1]
        memo[net] = number
        return number

    def support(self, net, memo):
        """The leaves behind a net, buffers and inverters looked through."""
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            memo[net] = frozenset([leaf])
            return memo[net]
        name, _ = self.driver[net]
        result = frozenset()
        for input_net, direction in self.cells[name][1].values():
            if direction == "INPUT":
                result = result | self.support(input_net, memo)
        memo[net] = result
        return result

    def cone(self, net, cells):
        """Combinational cells behind a net, up to its leaves."""
        if self.leaf(net) is not None:
            return
        name, _ = self.driver[net]
        if name in cells:
            return
        cells.add(name)
        for input_net, direction in self.cells[name][1].values():
            if direction == "INPUT":
                self.cone(input_net, cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the released RTL's synthesis")
    parser.add_argument("patched", help="the patched RTL's synthesis")
    parser.add_argument("layout", help="the routed partition's netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True, help="the edit, one line a register, cell or changed end")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    reference = Netlist(args.reference, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)
    sys.setrecursionlimit(100000)

    table = {"numbers": {}, "inverse": {}}
    reference_memo = {}
    patched_memo = {}
    reference_ends = reference.ends()
    # Synthesis maps unrelated logic a little differently once the RTL changes, so an end is taken as changed
    # only where its leaves differ as well as its structure. The equivalence of the patched layout with the
    # patched RTL is proved afterwards, which catches an end that this misses.
    reference_support = {}
    patched_support = {}
    changed = []
    restructured = 0
    for end, net in sorted(patched.ends().items()):
        if end not in reference_ends:
            changed.append(end)
        elif (reference.signature(reference_ends[end], reference_memo, table)
              != patched.signature(net, patched_memo, table)):
            if reference.support(reference_ends[end], reference_support) != patched.support(net, patched_support):
                changed.append(end)
            else:
                restructured += 1
    removed = sorted(set(reference_ends) - set(patched.ends()))
    if removed:
        raise PatchError(f"ends that the patched RTL no longer has: {', '.join(removed[:5])}")
    if not changed:
        raise PatchError("the patched synthesis changes no register, macro input or output")

    # the new registers, and the cones of every changed end
    new_registers = sorted({end.split("/")[0] for end in changed if end.split("/")[0] not in layout.cells
                            and "/" in end})
    for name in new_registers:
        master = patched.cells[name][0]
        if not master.startswith("DFFHQN"):
            raise PatchError(f"new register {name} is a {master}, and only DFFHQN registers are handled")
    cells = set()
    for end in changed:
        net = patched.ends()[end]
        patched.cone(net, cells)

    # every leaf of the cones must be in the layout under the same name
    def where(net):
        leaf = patched.leaf(net)
        if leaf is None:
            return f"new:{net}"
        if leaf.startswith("const:"):
            return leaf
        if leaf.startswith("port:"):
            if leaf[5:] not in layout.inputs:
                raise PatchError(f"port {leaf[5:]} is not an input of the layout")
            return leaf
        name, pin = leaf[5:].rsplit("/", 1)
        if name in new_registers:
            return f"new:{net}"
        if name not in layout.cells:
            raise PatchError(f"leaf {name} is not in the layout")
        if pin not in layout.cells[name][1]:
            raise PatchError(f"leaf {name} has no pin {pin} in the layout")
        return f"pin:{name}/{pin}"

    # one line an edit, tab-separated, each connection PIN=KIND:VALUE
    lines = []
    for name in new_registers:
        master, pins = patched.cells[name]
        lines.append(["register", name, master, f"D={where(pins['D'][0])}", f"QN=new:{pins['QN'][0]}"])
    for name in sorted(cells):
        master, pins = patched.cells[name]
        lines.append(["cell", name, master] + [
            f"{pin}={where(net) if direction == 'INPUT' else 'new:' + net}" for pin, (net, direction) in sorted(pins.items())])
    for end in changed:
        if "/" not in end:
            raise PatchError(f"output port {end} changed, and ports are not handled")
        name, pin = end.rsplit("/", 1)
        if name not in new_registers:
            lines.append(["end", name, pin, where(patched.ends()[end])])
    for line in lines:
        if any("\t" in field or "\n" in field for field in line):
            raise PatchError(f"a name holds a tab or a new line: {line[1]}")
    Path(args.output).write_text("".join("\t".join(line) + "\n" for line in lines))
    print(f"map_patch: {len(changed)} changed ends, {len(new_registers)} new registers, "
          f"{len(cells)} cells in their cones; {restructured} ends mapped differently on the same leaves are kept")
    for end in changed:
        print(f"  changed {end}")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, OSError) as error:
        print(f"map_patch: {error}", file=sys.stderr)
        sys.exit(1)
