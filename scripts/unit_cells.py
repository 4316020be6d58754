# ===========================================================================
# unit_cells.py : cells, flops and SLVT per unit of a partition
# ===========================================================================

# Run under OpenROAD:
#   openroad -no_init -no_splash -exit -python scripts/unit_cells.py DB [--level tile|top]

import argparse
import re
import sys

from openroad import Design, Tech

from kit_cells import FLAVOURS
from vt_share import is_physical

LEVELS = {"tile": "ttag_tile", "top": "ttag_top"}
TILE_MASTER = "ttag_tile"
MACRO_PREFIX = "fakeram_"

# Kit families by function
FLOPS = ("DFFASRHQN", "DFFHQ", "DFFHQN", "DFFLQ", "DFFLQN", "SDFH", "SDFL", "DHL", "DLL")
CLOCK_GATES = ("ICG",)
INVERTERS = ("INV", "CKINVDC")
LOGIC = (
    "A2O1A1I", "A2O1A1O1I", "AND2", "AND3", "AND4", "AND5",
    "AO21", "AO211", "AO22", "AO221", "AO222", "AO31", "AO32", "AO322", "AO33", "AO331", "AO332", "AO333",
    "AOI21", "AOI211", "AOI22", "AOI221", "AOI222", "AOI31", "AOI311", "AOI32", "AOI321", "AOI322",
    "AOI33", "AOI331", "AOI332", "AOI333", "BUF", "FA", "HA", "HB1", "HB2", "HB3", "HB4", "MAJ", "MAJI",
    "NAND2", "NAND3", "NAND4", "NAND5", "NOR2", "NOR3", "NOR4", "NOR5", "O2A1O1I",
    "OA21", "OA211", "OA22", "OA221", "OA222", "OA31", "OA33", "OA331", "OA332", "OA333",
    "OAI21", "OAI211", "OAI22", "OAI221", "OAI222", "OAI31", "OAI311", "OAI32", "OAI321", "OAI322",
    "OAI33", "OAI331", "OAI332", "OAI333", "OR2", "OR3", "OR4", "OR5", "TIEHI", "TIELO", "XNOR2", "XOR2",
)
KIT_CELL = re.compile(r"^([A-Z0-9]+?)x[0-9p]\w*_ASAP7_75t_([A-Z]+)$")

COLUMNS = ("cells", "flops", "clock gates", "inverters behind flops", "SLVT", "blocks")


class Unclassified(Exception):
    pass


def kind_of(master):
    """Function of a standard cell: flop, gate, inverter or logic."""
    name = master.getName()
    match = KIT_CELL.match(name)
    if not match:
        raise Unclassified(f"master {name} is no kit cell")
    family, flavour = match.groups()
    if flavour not in FLAVOURS:
        raise Unclassified(f"master {name} has flavour {flavour}, not one of {', '.join(FLAVOURS)}")
    if family in FLOPS:
        return "flop"
    if family in CLOCK_GATES:
        return "gate"
    if family in INVERTERS:
        return "inverter"
    if family in LOGIC:
        return "logic"
    raise Unclassified(f"master {name} is of no known family ({family})")


# An escaped slash is part of a name, as in the clock tree's buffers
# (clkbuf_leaf_0_u_ring\/shift_clk), and belongs to the level itself
HIERARCHY = re.compile(r"(?<!\\)/")


def unit_of(inst, block_name):
    parts = HIERARCHY.split(inst.getName(), maxsplit=1)
    return parts[0] if len(parts) > 1 else block_name


def new_row():
    return dict.fromkeys(COLUMNS, 0)


# ---------------------------------------------------------------------------
# Counting
# ---------------------------------------------------------------------------

def count(block, level):
    block_name = block.getName()
    rows = {block_name: new_row()}
    excluded = {}
    kinds = {}
    tiles = []

    for inst in block.getInsts():
        master = inst.getMaster()
        unit = unit_of(inst, block_name)

        # Blocks: tiles and macros
        if not master.isCore():
            master_name = master.getName()
            if level == "top" and master_name == TILE_MASTER and unit == block_name:
                tiles.append(inst.getName())
                rows[inst.getName()] = new_row()
                rows[inst.getName()]["blocks"] = 1
            elif level == "top" and master_name.startswith(MACRO_PREFIX):
                rows.setdefault(unit, new_row())["blocks"] += 1
                excluded[master_name] = excluded.get(master_name, 0) + 1
            else:
                raise Unclassified(f"block {inst.getName()} ({master_name}) does not belong in a {level}")
            continue

        if is_physical(master):
            excluded[master.getName()] = excluded.get(master.getName(), 0) + 1
            continue

        kind = kind_of(master)
        kinds[inst.getId()] = kind
        row = rows.setdefault(unit, new_row())
        row["cells"] += 1
        if kind == "flop":
            row["flops"] += 1
        elif kind == "gate":
            row["clock gates"] += 1
        if master.getName().endswith("_SL"):
            row["SLVT"] += 1

    # Nets driven by a flop's inverted output
    flop_outputs = set()
    for inst in block.getInsts():
        if kinds.get(inst.getId()) != "flop":
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == "QN" and iterm.getNet() is not None:
                flop_outputs.add(iterm.getNet().getId())

    for inst in block.getInsts():
        if kinds.get(inst.getId()) != "inverter":
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None and net.getId() in flop_outputs:
                rows[unit_of(inst, block_name)]["inverters behind flops"] += 1

    return rows, excluded, tiles


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def print_table(block, level, path, rows, excluded, tiles):
    block_name = block.getName()
    total = new_row()
    for row in rows.values():
        for column in COLUMNS:
            total[column] += row[column]

    labels = [name.replace("\\", "") for name in rows]
    widths = [max(len(label) for label in labels + ["unit", "total"])] + [max(len(column), 7) for column in COLUMNS]
    header = ["unit", *COLUMNS]
    line = "  ".join(f"{text:<{widths[0]}}" if i == 0 else f"{text:>{widths[i]}}" for i, text in enumerate(header))
    rule = "  ".join("-" * width for width in widths)

    print(f"{block_name} ({level} level), {path}")
    print(rule)
    print(line)
    print(rule)
    order = [block_name] + sorted(name for name in rows if name != block_name)
    for name in order + ["total"]:
        row = total if name == "total" else rows[name]
        if name == "total":
            print(rule)
        cells = [f"{row[column]:,}" for column in COLUMNS]
        if name in tiles:
            cells = ["-"] * (len(COLUMNS) - 1) + [f"{row['blocks']:,}"]
        label = name.replace("\\", "")
        print("  ".join([f"{label:<{widths[0]}}"] + [f"{text:>{widths[i + 1]}}" for i, text in enumerate(cells)]))
    print(rule)

    print("not counted as cells: " + ", ".join(f"{number:,} {name}" for name, number in sorted(excluded.items())))
    if tiles:
        print(f"blocks: {len(tiles)} {TILE_MASTER} (counted at the tile level), "
              f"{total['blocks'] - len(tiles)} macros")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--level", choices=sorted(LEVELS))
    options = parser.parse_args()

    # odb.read_db aborts the process on a bad file, where Design raises.
    # The design needs its own reference to the technology.
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(options.database)
    except RuntimeError as error:
        print(f"FAIL unit_cells {options.database}: cannot read the database ({error})")
        return 2
    block = design.getBlock()
    if block is None:
        print(f"FAIL unit_cells {options.database}: no block in the database")
        return 2

    block_name = block.getName()
    level = options.level or {partition: name for name, partition in LEVELS.items()}.get(block_name)
    if level is None or LEVELS[level] != block_name:
        print(f"FAIL unit_cells {block_name}: block is not the {level or 'tile or top'} level")
        return 2

    try:
        rows, excluded, tiles = count(block, level)
    except Unclassified as error:
        print(f"FAIL unit_cells {block_name}: {error}")
        return 1

    total = print_table(block, level, options.database, rows, excluded, tiles)
    if total["cells"] == 0:
        print(f"FAIL unit_cells {block_name}: no standard cells in {options.database}")
        return 1
    units = len(rows) - 1 - len(tiles)
    print(f"PASS unit_cells {block_name}: {total['cells']} cells in {units} units and its own, "
          f"{total['flops']} flops, {total['inverters behind flops']} inverters behind flops, "
          f"{total['SLVT']} SLVT")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as stop:
        status = stop.code
        if status:
            print(f"FAIL unit_cells cannot run: bad arguments {' '.join(sys.argv[1:])}")
    except Exception as error:
        print(f"FAIL unit_cells cannot run: {error}")
        status = 2
    sys.exit(status)
