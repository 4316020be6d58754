#!/usr/bin/env python3
# ===========================================================================
# flatten_netlist.py : hardened blocks expanded into the parent netlist
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
CONSTANT = re.compile(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)")
SELECT = re.compile(r"^(\w+)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$")


def plain(name):
    return name.strip().lstrip("\\").strip()


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# ---------------------------------------------------------------------------
# Module text
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name, body):
        self.ports = []
        self.widths = {}
        self.cells = []
        self.assigns = []
        for statement in body.split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in re.findall(r"\\\S+|\w+", names):
                    name = plain(name)
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        self.ports.append((kind, name))
                continue
            if statement.split()[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=", 1)
                self.assigns.append((left.strip(), right.strip()))
                continue
            cell = CELL.match(statement)
            if cell is None:
                raise ValueError(f"{name}: cannot read statement {statement.strip()[:80]}")
            master, instance, pins = cell.groups()
            self.cells.append((master, plain(instance), PIN.findall(pins)))

    def bits(self, expression):
        """Bit nets of a connection, most significant first, in plain names."""
        result = []
        for item in re.findall(r"\\\S+|[^\s{},]+(?:\s*\[[^\]]*\])?", expression):
            constant = CONSTANT.fullmatch(item)
            if constant:
                count, base, digits = constant.groups()
                value = int(digits.replace("_", ""), 16 if base == "h" else 2)
                result += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(count)))]
                continue
            select = SELECT.match(item)
            if select and select.group(1) in self.widths:
                name, high, low = select.groups()
                indices = bit_range(int(high), int(low if low is not None else high))
                result += [f"{name}[{index}]" for index in indices]
                continue
            name = plain(item)
            if name in self.widths:
                result += [f"{name}[{index}]" for index in bit_range(*self.widths[name])]
            else:
                result.append(name)
        return result

    def port_bits(self, name):
        if name in self.widths:
            return [f"{name}[{index}]" for index in bit_range(*self.widths[name])]
        return [name]


def read_modules(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    return {match.group(1): Module(match.group(1), match.group(3)) for match in MODULE.finditer(text)}


def connection(nets, selects):
    names = [net if net.startswith("1'b") or net in selects else escape(net) for net in nets]
    return names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"


# ---------------------------------------------------------------------------
# Expansion
# ---------------------------------------------------------------------------

def expand(module, blocks, prefix, ports, wires, cells, assigns):
    """Cells of one instance, its nets renamed by prefix or bound to the parent."""
    def net(bit):
        if bit.startswith("1'b"):
            return bit
        if bit in ports:
            return ports[bit]
        renamed = prefix + bit
        wires.add(renamed)
        return renamed

    for left, right in module.assigns:
        for target, source in zip(module.bits(left), module.bits(right)):
            assigns.append((net(target), net(source)))

    for master, instance, pins in module.cells:
        if master in blocks:
            block = blocks[master]
            bound = {}
            for pin, expression in pins:
                for bit, parent in zip(block.port_bits(pin), module.bits(expression)):
                    bound[bit] = net(parent)
            expand(block, blocks, prefix + instance + "/", bound, wires, cells, assigns)
            continue
        cells.append((master, prefix + instance, [(pin, [net(bit) for bit in module.bits(expression)])
                                                  for pin, expression in pins]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the top module")
    parser.add_argument("blocks", nargs="+", help="netlists of the hardened blocks it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top = read_modules(args.netlist)[args.top]
    blocks = {}
    for path in args.blocks:
        blocks.update(read_modules(path))
    used = {master for master, _, _ in top.cells if master in blocks}
    if not used:
        sys.exit(f"{args.top} instantiates none of {', '.join(sorted(blocks))}")

    # Port nets keep their names, every other net and instance gets a prefix
    ports = {bit: bit for _, name in top.ports for bit in top.port_bits(name)}
    wires, cells, assigns = set(), [], []
    expand(top, blocks, "", ports, wires, cells, assigns)
    wires -= set(ports)
    selects = {bit for bit in ports if "[" in bit}

    lines = [f"// Generated by scripts/flatten_netlist.py from {args.netlist} and {' '.join(args.blocks)}"]
    lines.append(f"module {args.top} ({', '.join(name for _, name in top.ports)});")
    for kind, name in top.ports:
        width = " [{}:{}]".format(*top.widths[name]) if name in top.widths else ""
        lines.append(f" {kind}{width} {escape(name)};")
    lines += [f" wire {escape(name)};" for name in sorted(wires)]
    for target, source in assigns:
        lines.append(f" assign {connection([target], selects)} = {connection([source], selects)};")
    for master, instance, pins in cells:
        text = ", ".join(f".{pin}({connection(nets, selects)})" if nets else f".{pin}()" for pin, nets in pins)
        lines.append(f" {master} {escape(instance)} ({text});")
    lines.append("endmodule")

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{sum(1 for master, _, _ in top.cells if master == name)} x {name}" for name in sorted(used))
    print(f"{args.top}: {counts} expanded, {len(cells)} cells written to {output}")


if __name__ == "__main__":
    main()
