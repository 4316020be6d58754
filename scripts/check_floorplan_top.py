# ===========================================================================
# check_floorplan_top.py : top floorplan, routing layers and scan ports
# ===========================================================================

# Run inside OpenROAD's Python, which provides odb:
#   openroad -no_init -no_splash -exit -python scripts/check_floorplan_top.py \
#     --settings flow/top/settings.tcl --db DATABASE.odb [--stage placed|routed]

import argparse
import os
import re
import sys

import odb

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The top floorplan of Floorplan, sections 1 to 5, the ports of
# Minicoy-TTAG Interface, section 1, and the chains of Minicoy-TTAG
# Implementation Plan, section 5
TILE_MASTER = "ttag_tile"
TILE_COUNT = 8
NORTH_ORIENT = "R0"
SOUTH_ORIENT = "MX"
TILE_CHANNEL_LIMIT_UM = 10.0

RAM_MASTER = "fakeram_256x128"
RAM_COLUMNS = 3
RAM_ROWS = 2

TOP_ROUTING_LAYER = "M7"
POWER_LAYERS = ("M8", "M9")
SUPPLY_NETS = ("VDD", "VSS")

SCAN_CHAINS = 18
TOP_CHAINS = 2
TILE_CHAINS = 2

# Port groups by interface, first match wins: edge, and the span of that
# edge the floorplan gives them
PORT_GROUPS = [
    ("jet_in_", "west", "spine"),
    ("trig_out_", "east", "spine"),
    ("l1a_", "north", "west strip"),
    ("ro_", "north", "west strip"),
    ("clk", "south", "first SRAM channel"),
    ("rst_n", "south", None),
    ("ring_", "south", None),
    ("scan_", "south", None),
]

# Tile pins on its short edges, all others face the spine
TILE_SIDE_PINS = ("ring_in", "ring_out")

PIN_TOLERANCE_UM = 1.0
CHANNEL_TOLERANCE_UM = 0.2
ALIGN_TOLERANCE_UM = 0.2
EDGE_TOLERANCE_UM = 0.05

BUFFER_CELLS = ("BUF", "HB")
SCAN_FLOP = "SDFH"

failures = []
checked = []


def report(passed, label, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {label:<34} {detail}")
    checked.append(label)
    if not passed:
        failures.append(label)


def info(label, detail):
    print(f"INFO  {label:<34} {detail}")


def first(items, count=4):
    """A few items of a list of faults, or nothing when it is empty."""
    items = list(items)
    if not items:
        return ""
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ": " + ", ".join(str(item) for item in items[:count]) + more


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_settings(path):
    """Plain 'set NAME VALUE' lines, with braces for lists."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[name] = value
    return settings


def setting_um(settings, name):
    value = settings.get(name)
    if value is None:
        raise ValueError(f"{name} is not set in the settings")
    return float(value)


def read_rtl_ports(path):
    """Port bits of the top module, from its ANSI header."""
    text = open(path).read()
    header = re.search(r"module\s+ttag_top\b.*?\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError(f"no ttag_top header in {path}")
    ports = {}
    declaration = r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$"
    for line in header.group(1).splitlines():
        line = line.split("//")[0]
        if not line.strip():
            continue
        match = re.match(declaration, line)
        if match is None:
            raise ValueError(f"unparsed port line in {path}: {line.strip()}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = (direction, [name])
        else:
            bits = range(int(low), int(high) + 1)
            ports[name] = (direction, [f"{name}[{bit}]" for bit in bits])
    if not ports:
        raise ValueError(f"no ports in {path}")
    return ports


def load(path):
    # read_db aborts the whole session on a missing file
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"no block in {path}")
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def check_settings(settings):
    layer = settings.get("top_routing_layer")
    report(layer == TOP_ROUTING_LAYER, "setting top_routing_layer", f"{layer} (target {TOP_ROUTING_LAYER})")

    channel = setting_um(settings, "tile_channel")
    report(0 < channel <= TILE_CHANNEL_LIMIT_UM, "setting tile_channel",
           f"{channel} um (at most {TILE_CHANNEL_LIMIT_UM} um)")

    master = settings.get("ram_master_name")
    report(master == RAM_MASTER, "setting ram_master_name", f"{master} (target {RAM_MASTER})")

    chains = settings.get("scan_chains")
    report(chains == ["clk", "0", "ring_clk", "1"], "setting scan_chains",
           f"{' '.join(chains or [])} (target clk 0 ring_clk 1)")


# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

def tile_index(inst):
    match = re.search(r"u_tile(\d+)$", inst.getName())
    return None if match is None else int(match.group(1))


def facing_edge(block, inst, sides):
    """Signal pins of a macro that are not on the given edge."""
    box = inst.getBBox()
    tolerance = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    elsewhere = []
    total = 0
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if iterm.getSigType() in ("POWER", "GROUND") or name in sides.get("skip", ()):
            continue
        pin = iterm.getBBox()
        edge = sides["edge"]
        on_edge = {
            "north": abs(pin.yMax() - box.yMax()) <= tolerance,
            "south": abs(pin.yMin() - box.yMin()) <= tolerance,
            "east": abs(pin.xMax() - box.xMax()) <= tolerance,
            "west": abs(pin.xMin() - box.xMin()) <= tolerance,
        }[edge]
        total += 1
        if not on_edge:
            elsewhere.append(name)
    return total, elsewhere


def check_tiles(block, settings):
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
    indices = sorted(tile_index(inst) for inst in tiles if tile_index(inst) is not None)
    report(len(tiles) == TILE_COUNT and indices == list(range(TILE_COUNT)), "tile count",
           f"{len(tiles)} of {TILE_MASTER}, indices {indices}")
    if len(tiles) != TILE_COUNT or indices != list(range(TILE_COUNT)):
        return None

    by_index = {tile_index(inst): inst for inst in tiles}
    north = [by_index[i] for i in range(TILE_COUNT // 2)]
    south = [by_index[i] for i in range(TILE_COUNT // 2, TILE_COUNT)]

    unfixed = [inst.getName() for inst in tiles if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    report(not unfixed, "tiles fixed", f"{len(unfixed)} not fixed{first(unfixed)}")

    # Rows: tiles 0 to 3 north and 4 to 7 south, each west to east
    faults = []
    north_floor = min(inst.getBBox().yMin() for inst in north)
    south_ceiling = max(inst.getBBox().yMax() for inst in south)
    if north_floor <= south_ceiling:
        faults.append("north row not above the south row")
    align = ALIGN_TOLERANCE_UM * block.getDbUnitsPerMicron()
    for row in (north, south):
        xs = [inst.getBBox().xMin() for inst in row]
        if xs != sorted(xs):
            faults.append(f"{row[0].getName()} row not west to east")
        if max(inst.getBBox().yMin() for inst in row) - min(inst.getBBox().yMin() for inst in row) > align:
            faults.append(f"{row[0].getName()} row not level")
    for upper, lower in zip(north, south):
        if abs(upper.getBBox().xMin() - lower.getBBox().xMin()) > align:
            faults.append(f"{upper.getName()} and {lower.getName()} not in one column")
    report(not faults, "tiles in two rows of four",
           f"north u_tile0 to u_tile3, south u_tile4 to u_tile7, west to east{first(faults)}")

    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in north if inst.getOrient() != NORTH_ORIENT]
    wrong += [f"{inst.getName()} {inst.getOrient()}" for inst in south if inst.getOrient() != SOUTH_ORIENT]
    seen = [" ".join(sorted(set(inst.getOrient() for inst in row))) for row in (north, south)]
    report(not wrong, "tile orientation",
           f"north {seen[0]}, south {seen[1]} (target {NORTH_ORIENT}, {SOUTH_ORIENT}){first(wrong)}")

    turned = []
    pins = 0
    for row, edge in ((north, "south"), (south, "north")):
        for inst in row:
            total, elsewhere = facing_edge(block, inst, {"edge": edge, "skip": TILE_SIDE_PINS})
            pins += total
            if elsewhere:
                turned.append(f"{inst.getName()} {len(elsewhere)} pins off its {edge} edge")
    report(pins > 0 and not turned, "tile pins face the spine", f"{pins} pins{first(turned, 2)}")

    # Channels between neighbours in a row
    limit = TILE_CHANNEL_LIMIT_UM
    planned = setting_um(settings, "tile_channel")
    gaps = []
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            gaps.append(um(block, east.getBBox().xMin() - west.getBBox().xMax()))
    bad = [gap for gap in gaps if gap < 0 or gap > limit or abs(gap - planned) > CHANNEL_TOLERANCE_UM]
    report(not bad, "tile channels",
           f"{min(gaps):.3f} to {max(gaps):.3f} um (setting {planned} um, at most {limit} um)")

    info("spine height", f"{um(block, north_floor - south_ceiling):.3f} um "
         f"(setting {settings.get('spine_height')} um)")
    return {
        "tiles_x0": min(inst.getBBox().xMin() for inst in tiles),
        "spine_y0": south_ceiling,
        "spine_y1": north_floor,
    }


# ---------------------------------------------------------------------------
# SRAMs and their channel keep-outs
# ---------------------------------------------------------------------------

def ram_position(inst):
    match = re.search(r"g_bank\[(\d+)\]\.g_macro\[(\d+)\]", inst.getName().replace("\\", ""))
    return None if match is None else (int(match.group(1)), int(match.group(2)))


def clusters(values, tolerance):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] <= tolerance:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def check_rams(block, settings, geometry):
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == RAM_MASTER]
    count = RAM_COLUMNS * RAM_ROWS
    report(len(rams) == count, "SRAM count", f"{len(rams)} of {RAM_MASTER}")
    if len(rams) != count:
        return None

    align = ALIGN_TOLERANCE_UM * block.getDbUnitsPerMicron()
    columns = clusters([inst.getBBox().xMin() for inst in rams], align)
    rows = clusters([inst.getBBox().yMin() for inst in rams], align)
    core = block.getCoreArea()
    faults = []
    if len(columns) != RAM_COLUMNS or any(len(column) != RAM_ROWS for column in columns):
        faults.append(f"{len(columns)} columns")
    if len(rows) != RAM_ROWS or any(len(row) != RAM_COLUMNS for row in rows):
        faults.append(f"{len(rows)} rows")
    if um(block, min(inst.getBBox().xMin() for inst in rams) - core.xMin()) > PIN_TOLERANCE_UM:
        faults.append("not on the west edge of the core")
    rams_x1 = max(inst.getBBox().xMax() for inst in rams)
    if geometry is not None and rams_x1 >= geometry["tiles_x0"]:
        faults.append("not west of the tiles")

    # Bank 0 north and bank 1 south, macro m in column m
    if not faults:
        column_starts = [column[0] for column in columns]
        for inst in rams:
            position = ram_position(inst)
            if position is None:
                faults.append(f"{inst.getName()} has no bank and macro")
                continue
            bank, macro = position
            box = inst.getBBox()
            column = min(range(RAM_COLUMNS), key=lambda c: abs(column_starts[c] - box.xMin()))
            north = box.yMin() > rows[0][-1]
            if column != macro or north != (bank == 0):
                faults.append(f"bank {bank} macro {macro} in column {column}, {'north' if north else 'south'}")
    report(not faults, "SRAMs in three columns by two rows",
           f"{len(columns)} columns, {len(rows)} rows, bank 0 north{first(faults)}")

    # The macro's pins are on its own west edge, so it is mirrored to face east
    pins = 0
    turned = []
    for inst in rams:
        total, elsewhere = facing_edge(block, inst, {"edge": "east"})
        pins += total
        if elsewhere:
            turned.append(f"{inst.getName()} {inst.getOrient()} {len(elsewhere)} pins off its east edge")
    orients = sorted(set(inst.getOrient() for inst in rams))
    report(pins > 0 and not turned, "SRAM pins face east",
           f"{pins} pins, orientation {' '.join(orients)}{first(turned, 2)}")

    unfixed = [inst.getName() for inst in rams if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    report(not unfixed, "SRAMs fixed", f"{len(unfixed)} not fixed{first(unfixed)}")

    east_edges = sorted(set(max(inst.getBBox().xMax() for inst in rams
                                if abs(inst.getBBox().xMin() - column[0]) <= align) for column in columns))
    return {"rams_x1": rams_x1, "channel_x0": east_edges}


def check_keepouts(block, settings, ram_geometry):
    channel = setting_um(settings, "ram_channel")
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    info("placement blockages", f"{len(block.getBlockages())}, {len(soft)} soft")
    if ram_geometry is None:
        report(False, "SRAM channel keep-outs", "no SRAM columns to hold them to")
        return

    core = block.getCoreArea()
    tolerance = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    align = ALIGN_TOLERANCE_UM * block.getDbUnitsPerMicron()
    missing = []
    found = []
    for x0 in ram_geometry["channel_x0"]:
        match = None
        for blockage in soft:
            box = blockage.getBBox()
            if abs(box.xMin() - x0) <= align and \
               abs(um(block, box.getDX()) - channel) <= EDGE_TOLERANCE_UM and \
               abs(box.yMin() - core.yMin()) <= tolerance and abs(box.yMax() - core.yMax()) <= tolerance:
                match = box
                break
        if match is None:
            missing.append(f"x {um(block, x0):.3f}")
        else:
            found.append(f"{um(block, match.xMin()):.3f}-{um(block, match.xMax()):.3f}")
    report(not missing, "SRAM channel keep-outs",
           f"{len(found)} soft, {channel} um wide, full core height, x {' '.join(found)}"
           f"{'' if not missing else ', missing at' + first(missing)}")


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

def pin_box(bterm):
    bpins = bterm.getBPins()
    if not bpins or not bpins[0].getBoxes():
        return None
    return bpins[0].getBoxes()[0]


def pin_sides(block, box):
    die = block.getDieArea()
    sides = []
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    return sides


def check_pins(block, settings, rtl_ports, tiles, rams):
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND")}
    bits = {bit: port for port, (_, names) in rtl_ports.items() for bit in names}
    missing = sorted(set(bits) - set(bterms))
    extra = sorted(set(bterms) - set(bits))
    report(not missing and not extra, "ports match the RTL",
           f"{len(bits)} bits in {len(rtl_ports)} ports{first(missing)}{first(extra)}")

    groups = {}
    for port in rtl_ports:
        group = next((entry for entry in PORT_GROUPS if port.startswith(entry[0])), None)
        groups[port] = group
    unassigned = sorted(port for port, group in groups.items() if group is None)
    report(not unassigned, "every port has an edge",
           f"{len(rtl_ports) - len(unassigned)} of {len(rtl_ports)}{first(unassigned)}")

    # Spans of the edges, from the placed macros
    spans = {}
    if tiles is not None and rams is not None:
        channel = setting_um(settings, "ram_channel")
        dbu = block.getDbUnitsPerMicron()
        strip_x0 = rams["rams_x1"] + channel * dbu
        first_channel = rams["channel_x0"][0]
        spans = {
            "spine": ("y", tiles["spine_y0"], tiles["spine_y1"]),
            "west strip": ("x", strip_x0, tiles["tiles_x0"]),
            "first SRAM channel": ("x", first_channel, first_channel + channel * dbu),
        }
    tolerance = PIN_TOLERANCE_UM * block.getDbUnitsPerMicron()

    wrong_side = []
    wrong_span = []
    sides_seen = {}
    for port, group in groups.items():
        if group is None:
            continue
        _, edge, span = group
        for bit in rtl_ports[port][1]:
            bterm = bterms.get(bit)
            if bterm is None:
                continue
            box = pin_box(bterm)
            if box is None:
                wrong_side.append(f"{bit} (no pin)")
                continue
            sides = pin_sides(block, box)
            sides_seen.setdefault(edge, set()).add(port)
            if edge not in sides:
                wrong_side.append(f"{bit} on {'/'.join(sides) or 'no edge'}")
            if span is None:
                continue
            if span not in spans:
                wrong_span.append(f"{bit} (no {span})")
                continue
            axis, low, high = spans[span]
            centre = (box.xMin() + box.xMax()) / 2 if axis == "x" else (box.yMin() + box.yMax()) / 2
            if not (low - tolerance <= centre <= high + tolerance):
                wrong_span.append(f"{bit} at {axis} {um(block, centre):.2f} outside the {span}")
    report(not wrong_side, "pin sides by interface",
           f"{len(wrong_side)} misplaced{first(wrong_side)}")
    for edge in ("west", "east", "north", "south"):
        info(f"ports for the {edge} edge", " ".join(sorted(sides_seen.get(edge, []))))
    report(not wrong_span, "pin spans", f"{len(wrong_span)} outside{first(wrong_span)}")

    clock = bterms.get("clk")
    box = None if clock is None else pin_box(clock)
    if box is None or "first SRAM channel" not in spans:
        report(False, "clock at the southwest corner", "no clk pin or no SRAM channel")
    else:
        x = um(block, (box.xMin() + box.xMax()) / 2)
        _, low, high = spans["first SRAM channel"]
        low, high = um(block, low), um(block, high)
        sides = pin_sides(block, box)
        report("south" in sides and low - PIN_TOLERANCE_UM <= x <= high + PIN_TOLERANCE_UM,
               "clock at the southwest corner",
               f"{'/'.join(sides)} edge, x {x:.3f} um, channel {low:.3f} to {high:.3f} um")


# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

def routing_level(layer):
    if layer is None:
        return 0
    if layer.getType() == "CUT":
        upper = layer.getUpperLayer()
        return 0 if upper is None else upper.getRoutingLevel()
    return layer.getRoutingLevel()


def wire_levels(wire):
    """Routing levels that a net's wire touches, vias by their top layer."""
    levels = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.TECH_VIA:
            levels.add(decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.VIA:
            levels.add(decoder.getVia().getTopLayer().getRoutingLevel())
        levels.add(routing_level(decoder.getLayer()))
    return levels


def sbox_level(sbox):
    if sbox.isVia():
        via = sbox.getTechVia() or sbox.getBlockVia()
        return via.getTopLayer().getRoutingLevel()
    return routing_level(sbox.getTechLayer())


def detect_stage(block, requested):
    wired = sum(1 for net in block.getNets()
                if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
    stage = requested if requested != "auto" else ("routed" if wired else "placed")
    info("database stage", f"{stage} ({requested}), {wired} signal nets with wires")
    if stage == "routed":
        report(wired > 0, "routed database has wires", f"{wired} signal nets")
    return stage


def check_layers(block, settings, stage):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_ROUTING_LAYER).getRoutingLevel()

    signal_top = block.getMaxRoutingLayer()
    clock_top = block.getMaxLayerForClock()
    report(0 < signal_top <= top and 0 < clock_top <= top, "routing layers of the database",
           f"signal to M{signal_top}, clock to M{clock_top} (at most {TOP_ROUTING_LAYER})")

    high_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            if any(routing_level(box.getTechLayer()) > top for box in bpin.getBoxes()):
                high_pins.append(bterm.getName())
    report(not high_pins, f"signal pins on {TOP_ROUTING_LAYER} and below",
           f"{len(high_pins)} above{first(high_pins)}")

    wired = 0
    high_wires = []
    high_guides = []
    high_special = []
    power_owners = {}
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                level = sbox_level(sbox)
                if level > top:
                    power_owners.setdefault(level, set()).add(net.getName())
                    if not supply:
                        high_special.append(net.getName())
        if supply:
            continue
        for guide in net.getGuides():
            if routing_level(guide.getLayer()) > top:
                high_guides.append(net.getName())
                break
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        if max(wire_levels(wire)) > top:
            high_wires.append(net.getName())

    report(not high_guides, f"signal guides to {TOP_ROUTING_LAYER}",
           f"{len(high_guides)} nets above{first(high_guides)}")
    report(not high_wires, f"signal wires to {TOP_ROUTING_LAYER}",
           f"{wired} nets with wires, {len(high_wires)} above{first(high_wires)}")
    report(not high_special, f"signal special wires to {TOP_ROUTING_LAYER}",
           f"{len(set(high_special))} nets above{first(sorted(set(high_special)))}")
    if stage == "placed" and wired:
        info("placed database", f"{wired} signal nets already have wires, checked as above")

    # M8 and M9 hold the supply straps and nothing else
    for name in POWER_LAYERS:
        level = tech.findLayer(name).getRoutingLevel()
        owners = power_owners.get(level, set())
        others = sorted(owners - set(SUPPLY_NETS))
        report(owners == set(SUPPLY_NETS), f"{name} carries only {'/'.join(SUPPLY_NETS)}",
               f"special wires of {' '.join(sorted(owners)) or 'no net'}{first(others)}")


# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFER_CELLS)


def scan_sinks(net):
    """Input pins behind a net, through buffers. Cells without an output,
    such as antenna diodes, are left out."""
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = inst.findITerm("Y")
                pending.append(None if output is None else output.getNet())
            elif any(other.isOutputSignal() for other in inst.getITerms()):
                sinks.append(iterm)
    return sinks


def scan_source(net):
    """The output pin behind a net, back through buffers."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not is_buffer(inst):
            return drivers[0]
        source = inst.findITerm("A")
        net = None if source is None else source.getNet()
    return None


def expected_tile_pin(chain):
    tile = (chain - TOP_CHAINS) // TILE_CHAINS
    return f"u_tile{tile}", f"[{(chain - TOP_CHAINS) % TILE_CHAINS}]"


def check_scan(block, rtl_ports):
    widths = {name: len(rtl_ports.get(name, (None, []))[1]) for name in ("scan_in", "scan_out")}
    inputs = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
    outputs = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())]
    report(len(inputs) == len(outputs) == SCAN_CHAINS == widths["scan_in"] == widths["scan_out"],
           "scan port count",
           f"{len(inputs)} scan_in, {len(outputs)} scan_out (RTL {widths['scan_in']}/{widths['scan_out']}, "
           f"target {SCAN_CHAINS})")

    faults = []
    broken = set()
    for chain in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
            faults.append(f"chain {chain} ports unconnected")
            broken.add(chain)
            continue

        sinks = scan_sinks(scan_in.getNet())
        source = scan_source(scan_out.getNet())
        if chain < TOP_CHAINS:
            head = [iterm for iterm in sinks if iterm.getMTerm().getName() == "SI"
                    and iterm.getInst().getMaster().getName().startswith(SCAN_FLOP)]
            tail = source is not None and source.getMTerm().getName() == "QN" and \
                source.getInst().getMaster().getName().startswith(SCAN_FLOP)
        else:
            tile, bit = expected_tile_pin(chain)
            head = [iterm for iterm in sinks if iterm.getInst().getName() == tile
                    and iterm.getMTerm().getName() == f"scan_in{bit}"]
            tail = source is not None and source.getInst().getName() == tile and \
                source.getMTerm().getName() == f"scan_out{bit}"
        if len(sinks) != 1 or len(head) != 1:
            names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in sinks]
            faults.append(f"scan_in[{chain}] reaches {' '.join(names[:2]) or 'nothing'}")
            broken.add(chain)
        if not tail:
            faults.append(f"scan_out[{chain}] not driven by its chain")
            broken.add(chain)
    report(not faults, "scan ports reach their chains",
           f"{SCAN_CHAINS - len(broken)} of {SCAN_CHAINS} chains{first(faults, 3)}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the top floorplan, routing layers and scan ports")
    parser.add_argument("--settings", required=True, help="the top flow's settings.tcl")
    parser.add_argument("--db", required=True, help="placed or routed top database")
    parser.add_argument("--stage", choices=("auto", "placed", "routed"), default="auto",
                        help="placed or routed, or auto: routed when a signal net has wires")
    parser.add_argument("--rtl", default="rtl/top/ttag_top.sv", help="the top's RTL, for its ports")
    arguments = parser.parse_args()

    name = os.path.basename(arguments.db)
    try:
        settings = read_settings(arguments.settings)
        rtl_ports = read_rtl_ports(arguments.rtl)
        block = load(arguments.db)
        print(f"INFO  {'database':<34} {arguments.db}")
        stage = detect_stage(block, arguments.stage)

        check_settings(settings)
        tiles = check_tiles(block, settings)
        rams = check_rams(block, settings, tiles)
        check_keepouts(block, settings, rams)
        check_pins(block, settings, rtl_ports, tiles, rams)
        check_layers(block, settings, stage)
        check_scan(block, rtl_ports)
    except Exception as error:
        print(f"FAIL  {'run':<34} {type(error).__name__}: {error}")
        print(f"FAIL check_floorplan_top {name}: could not run: {error}")
        sys.exit(2)

    if failures:
        print(f"FAIL check_floorplan_top {name} {stage}: {len(failures)} of {len(checked)} checks: "
              f"{', '.join(failures)}")
        sys.exit(1)
    print(f"PASS check_floorplan_top {name} {stage}: {len(checked)} checks")


main()
