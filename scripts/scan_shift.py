#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : scan chain trace and shift simulation
# ===========================================================================

import argparse
import itertools
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_cells import write_cell_library

PERIOD_NS = 10.0
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def net_name(text):
    return text.strip().lstrip("\\").strip()


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if match is None:
            raise ValueError(f"module {top} not found in {path}")
        body = match.group(1)

        self.ports = {}
        self.cells = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        aliases = []
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                name = net_name(statement.split("]")[-1] if width else " ".join(words[1:]))
                bits = abs(int(width.group(1)) - int(width.group(2))) + 1 if width else 1
                self.ports[name] = (words[0], bits)
                continue
            if words[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=")
                aliases.append((net_name(left), net_name(right)))
                continue
            if words[0] in ("wire", "module") or "(" not in statement:
                continue
            cell = STATEMENT.match(statement)
            if cell is None:
                continue
            master, instance, pins = cell.group(1), net_name(cell.group(2)), cell.group(3)
            connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
            self.cells[instance] = (master, connections)
            for pin, net in connections.items():
                (self.drivers if pin in OUTPUT_PINS else self.loads)[net].append((instance, pin))

        # An assign joins the port to its driving net
        self.aliases = aliases
        for left, right in aliases:
            self.loads[right].append((left, "assign"))

    def master(self, instance):
        return self.cells[instance][0] if instance in self.cells else ""

    def pin(self, instance, name):
        return self.cells[instance][1].get(name)


def is_scan_flop(master):
    return master.startswith("SDFH")


def next_stages(netlist, net, scan_out):
    """Scan flops and the chain end reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append(("port", scan_out, parity))
        for instance, pin in netlist.loads.get(current, []):
            if pin == "assign":
                pending.append((instance, parity))
                continue
            master = netlist.master(instance)
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", instance, parity))
            elif pin == "A" and master.startswith(("BUF", "HB")):
                pending.append((netlist.pin(instance, "Y"), parity))
            elif pin == "A" and master.startswith("INV"):
                pending.append((netlist.pin(instance, "Y"), parity ^ 1))
    return found


def trace_chain(netlist, chain):
    """Flops of one chain from scan_in to scan_out, and the inversion along it."""
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    flops = []
    parity = 0
    net = scan_in
    members = set()
    while True:
        stages = next_stages(netlist, net, scan_out)
        if len(stages) != 1:
            where = flops[-1] if flops else scan_in
            if not stages:
                return flops, parity, f"chain {chain} ends after {where} without reaching {scan_out}"
            names = ", ".join(name for _, name, _ in stages[:4])
            return flops, parity, f"chain {chain} forks after {where} into {names}"
        kind, name, inversion = stages[0]
        parity ^= inversion
        if kind == "port":
            return flops, parity, None
        if name in members:
            return flops, parity, f"chain {chain} loops back to {name}"
        members.add(name)
        flops.append(name)
        parity ^= 1
        net = netlist.pin(name, "QN")


# ---------------------------------------------------------------------------
# Shift bench
# ---------------------------------------------------------------------------

def bench_header(netlist, top):
    inputs = {name: bits for name, (direction, bits) in netlist.ports.items() if direction == "input"}
    lines = [
        "// Generated by scripts/scan_shift.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
    ]
    for name, bits in inputs.items():
        value = "1'b1" if name == "scan_en" else "'0"
        lines.append(f"  logic [{bits - 1}:0] {name} = {value};")
    lines.append(f"  wire [{inputs['scan_in'] - 1}:0] scan_out;")
    connections = ", ".join(f".{name}({name})" for name in inputs)
    lines.append(f"  {top} dut ({connections}, .scan_out(scan_out));")
    return lines


def stream_literal(rng, bits):
    pattern = "".join(rng.choice("01") for _ in range(bits))
    return f"{bits}'h{int(pattern[::-1], 2):x}"


def write_bench(path, netlist, top, chains, seed):
    longest = max(length for _, length, _ in chains)
    lines = bench_header(netlist, top)
    lines.append(f"  logic [{2 * longest - 1}:0] stream;")
    lines.append("  int mismatches;")
    lines.append("  int unknown;")
    lines.append("  initial begin")
    rng = random.Random(seed)
    for chain, (clock, length, parity) in enumerate(chains):
        lines.append(f"    // chain {chain}")
        lines.append(f"    stream = {stream_literal(rng, 2 * length)};")
        lines.append("    mismatches = 0;")
        lines.append("    unknown = 0;")
        lines.append(f"    for (int cycle = 0; cycle < {2 * length}; cycle++) begin")
        lines.append(f"      scan_in[{chain}] = stream[cycle];")
        lines.append(f"      #{PERIOD_NS / 2} {clock} = 1'b1;")
        lines.append(f"      #{PERIOD_NS / 2} {clock} = 1'b0;")
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append(f"        if ($isunknown(scan_out[{chain}])) unknown++;")
        lines.append(f"        else if (scan_out[{chain}] !== (stream[cycle + 1 - {length}] ^ 1'b{parity})) mismatches++;")
        lines.append("      end")
        lines.append("    end")
        lines.append(f'    $display("SHIFT chain {chain} {clock} length {length} compared {length} mismatches %0d unknown %0d", mismatches, unknown);')
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_parallel_bench(path, netlist, top, chains, seed):
    """Every chain of one clock shifts at once, each with its own stream."""
    groups = defaultdict(list)
    for chain, (clock, _, _) in enumerate(chains):
        groups[clock].append(chain)
    lines = bench_header(netlist, top)
    for clock, members in groups.items():
        cycles = 2 * max(chains[chain][1] for chain in members)
        for chain in members:
            lines.append(f"  logic [{cycles - 1}:0] stream_{chain};")
            lines.append(f"  int compared_{chain} = 0;")
            lines.append(f"  int mismatches_{chain} = 0;")
            lines.append(f"  int unknown_{chain} = 0;")
    lines.append("  initial begin")
    rng = random.Random(seed)
    for clock, members in groups.items():
        cycles = 2 * max(chains[chain][1] for chain in members)
        lines.append(f"    // chains on {clock}")
        for chain in members:
            lines.append(f"    stream_{chain} = {stream_literal(rng, cycles)};")
        lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        for chain in members:
            lines.append(f"      scan_in[{chain}] = stream_{chain}[cycle];")
        lines.append(f"      #{PERIOD_NS / 2} {clock} = 1'b1;")
        lines.append(f"      #{PERIOD_NS / 2} {clock} = 1'b0;")
        for chain in members:
            _, length, parity = chains[chain]
            lines.append(f"      if (cycle >= {length}) begin")
            lines.append(f"        compared_{chain}++;")
            lines.append(f"        if ($isunknown(scan_out[{chain}])) unknown_{chain}++;")
            lines.append(f"        else if (scan_out[{chain}] !== (stream_{chain}[cycle + 1 - {length}] ^ 1'b{parity})) mismatches_{chain}++;")
            lines.append("      end")
        lines.append("    end")
        for chain in members:
            length = chains[chain][1]
            lines.append(f'    $display("SHIFT chain {chain} {clock} length {length} compared %0d mismatches %0d unknown %0d",'
                         f" compared_{chain}, mismatches_{chain}, unknown_{chain});")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Shift cone
# ---------------------------------------------------------------------------

def write_cone(path, netlist, top, chains):
    """Copy of the netlist that holds only the cells feeding a scan path.

    The cone is traced back from every scan output and from the SI, SE and
    clock pins of every scan flop, with the D pins of scan flops left open.
    While SE is high the flop ignores D, so the shift is unchanged, and a
    flop whose SE is low loads an open input and fails the compare."""
    driver = {}
    for net, pins in netlist.drivers.items():
        for instance, _ in pins:
            driver[net] = instance
    aliases = dict(netlist.aliases)

    kept = set()
    assigns = set()
    seen = set()
    pending = [f"scan_out[{chain}]" for chain in range(len(chains))]
    for instance, (master, pins) in netlist.cells.items():
        if is_scan_flop(master):
            kept.add(instance)
            pending += [pins.get(name) for name in ("SI", "SE", "CLK")]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in aliases:
            assigns.add((net, aliases[net]))
            pending.append(aliases[net])
        source = driver.get(net)
        if source is None or source in kept:
            continue
        kept.add(source)
        pending += [connected for pin, connected in netlist.cells[source][1].items() if pin not in OUTPUT_PINS]

    vectors = {name for name, (_, bits) in netlist.ports.items() if bits > 1}

    def written(net):
        if not net or net.startswith("{") or re.fullmatch(r"\w+", net):
            return net
        if re.fullmatch(r"\w+\[\d+\]", net) and net.split("[")[0] in vectors:
            return net
        return "\\" + net + " "

    lines = ["// Generated by scripts/scan_shift.py"]
    lines.append(f"module {top} ({', '.join(netlist.ports)});")
    for name, (direction, bits) in netlist.ports.items():
        lines.append(f" {direction} [{bits - 1}:0] {name};" if bits > 1 else f" {direction} {name};")
    nets = set()
    for instance in kept:
        nets.update(net for net in netlist.cells[instance][1].values() if net and not net.startswith("{"))
    nets = {net for net in nets if net.split("[")[0] not in netlist.ports or written(net) != net}
    lines += [f" wire {written(net)};" for net in sorted(nets)]
    lines += [f" assign {written(left)} = {written(right)};" for left, right in sorted(assigns)]
    for instance in sorted(kept):
        master, pins = netlist.cells[instance]
        cut = is_scan_flop(master)
        text = ", ".join(f".{pin}()" if cut and pin == "D" else f".{pin}({written(net)})" for pin, net in pins.items())
        lines.append(f" {master} {written(instance)} ({text});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(kept)


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

STATE_MODULES = """
module altos_dff_state (output logic q, input v, input clk, input d, input xcr);
  always_ff @(posedge clk) q <= d;
endmodule

module altos_latch_state (output logic q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule
"""


def write_two_state_cells(source, target):
    """Kit models for Verilator, with flop and latch tables as processes.

    Verilator updates a table primitive at once, so a flop whose clock comes
    through more buffers than its neighbour's takes the new value, and the
    10 ps output delay that prevents this costs a coroutine per flop. The
    plain flop and latch tables are therefore replaced by non-blocking
    processes, and the tables that only flag unknown clocks are dropped."""
    text = Path(source).read_text()
    text = re.sub(r"^\s*altos_dff_err \([^;]*\);\n", "", text, flags=re.M)
    number = itertools.count()
    text = re.sub(r"^(\s*)(altos_dff|altos_latch) \(",
                  lambda match: f"{match.group(1)}{match.group(2)}_state u_state_{next(number)} (", text, flags=re.M)
    text = text.replace("buf #(0.01) (", "buf (")
    Path(target).write_text(text.replace("scripts/kit_cells.py", "scripts/kit_cells.py and scripts/scan_shift.py", 1)
                            + STATE_MODULES)
    return Path(target)


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout} s\n")
            return None


def simulate(work, sources, simulator, threads):
    if simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), "-j", str(threads),
                 "--build-jobs", str(threads), "-o", "scan_shift_tb"]
        image = work / "obj/scan_shift_tb"
        execute = [str(image)]
    else:
        image = work / "scan_shift.vvp"
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)]
        execute = ["vvp", "-n", str(image)]
    image.unlink(missing_ok=True)
    if run(build + [str(source) for source in sources], work / "build.log", 1800) != 0 or not image.exists():
        return None
    if run(execute, work / "shift.log", 1800) != 0:
        return None
    return (work / "shift.log").read_text().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, in chain order, comma separated")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="icarus")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--name", default="scan_shift")
    parser.add_argument("--parallel", action="store_true", help="shift every chain of one clock at the same time")
    parser.add_argument("--cone", action="store_true", help="simulate only the cells that feed the scan paths")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    args = parser.parse_args()

    work = Path(args.build)
    work.mkdir(parents=True, exist_ok=True)
    clocks = args.clocks.split(",")
    problems = []

    # Chains from the netlist
    start = time.time()
    netlist = Netlist(args.netlist, args.top)
    if netlist.ports.get("scan_in", ("", 0))[1] != len(clocks):
        problems.append(f"{args.top} has {netlist.ports.get('scan_in', ('', 0))[1]} scan inputs, {len(clocks)} chains given")
    chains = []
    chained = set()
    for chain, clock in enumerate(clocks):
        flops, parity, error = trace_chain(netlist, chain)
        if error:
            problems.append(error)
        chained.update(flops)
        if not flops and not error:
            problems.append(f"chain {chain} holds no flops")
        chains.append((clock, len(flops), parity))
        print(f"  chain {chain}  {clock:<10} {len(flops):6d} flops  {'inverting' if parity else 'non-inverting'}")
    unchained = [name for name, (master, _) in netlist.cells.items() if is_scan_flop(master) and name not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    print(f"  trace: {time.time() - start:.0f} s")

    # Shift through every chain
    if not problems:
        start = time.time()
        bench = work / "scan_shift_tb.sv"
        if args.parallel:
            write_parallel_bench(bench, netlist, args.top, chains, args.seed)
        else:
            write_bench(bench, netlist, args.top, chains, args.seed)
        design = Path(args.netlist)
        if args.cone:
            design = work / f"{args.top}_cone.v"
            count = write_cone(design, netlist, args.top, chains)
            print(f"  cone: {count} of {len(netlist.cells)} cells")
        cells = write_cell_library(work / "asap7_cells.v")
        if args.simulator == "verilator":
            cells = write_two_state_cells(cells, work / "asap7_cells_two_state.v")
        sources = [cells, design] + [Path(model) for model in args.model] + [bench]
        lines = simulate(work, sources, args.simulator, args.threads)
        print(f"  {args.simulator}: {time.time() - start:.0f} s")
        if lines is None or "SHIFT DONE" not in lines:
            problems.append(f"the shift simulation did not finish (see {work})")
        else:
            for line in lines:
                if line.startswith("SHIFT chain"):
                    print("  " + line)
                    words = line.split()
                    if int(words[words.index("mismatches") + 1]) or int(words[words.index("unknown") + 1]):
                        problems.append(f"chain {words[2]} shifts wrongly: {' '.join(words[3:])}")

    lengths = "/".join(str(length) for _, length, _ in chains)
    if problems:
        for problem in problems:
            print(f"  FAIL  {problem}")
        print(f"FAIL {args.name} {args.top}: {problems[0]} (chain lengths {lengths})")
        return 1
    print(f"PASS {args.name} {args.top}: {len(chains)} chains of {lengths} flops shift at {PERIOD_NS:g} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL scan_shift cannot run: {error}")
        sys.exit(2)
