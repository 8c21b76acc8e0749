#!/usr/bin/env python3
"""Hold a placed database and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL DATABASE   (LEVEL is dcr_channel or pitcairn_dcr)
"""

import os
import pathlib
import re
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own interpreter
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("FAIL: openroad not found, so the database can't be read")
    os.execv(openroad, [openroad, "-python", "-exit", "-no_init", "-no_splash", __file__, *sys.argv[1:]])

sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402

# The routed partition must come out at 52%. The tree, hold buffers and
# routing repair add 5 to 8 points after placement, so a placed partition
# above 60% can't meet it; the top's strip is held to the same density.
PLACED_UTILIZATION_MAX = {"dcr_channel": 0.60, "pitcairn_dcr": 0.60}
SCAN_CHAINS = {"dcr_channel": (0, 8), "pitcairn_dcr": (32, 16)}
SCAN_CHAIN_MAX = 600
SUPPLY_PIN_LAYER = {"dcr_channel": "TopMetal1", "pitcairn_dcr": "TopMetal2"}
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate|antenna)")
FIRST_STAGE = re.compile(r"/stage\\?\[0\\?\]")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def um(value, dbu):
    return value / dbu


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def inside(point, box, margin=0.0):
    return box[0] + margin < point[0] < box[2] - margin and box[1] + margin < point[1] < box[3] - margin


def settings(level):
    values = {}
    for line in (ROOT / "flow" / level / "config.mk").read_text().splitlines():
        match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def check_settings(level):
    values = settings(level)
    check(values.get("MIN_ROUTING_LAYER") == "Metal2", "settings: MIN_ROUTING_LAYER is not Metal2")
    check(values.get("MAX_ROUTING_LAYER") == "Metal5", "settings: MAX_ROUTING_LAYER is not Metal5")
    check(set(values.get("CORNERS", "").split()) == {"slow", "fast"}, "settings: CORNERS is not slow and fast")
    check(int(values.get("CTS_CLUSTER_SIZE", "99")) <= 8, "settings: CTS_CLUSTER_SIZE above the fanout limit of 8")
    check("CTS_BUF_DISTANCE" in values, "settings: CTS_BUF_DISTANCE is not set")
    check(values.get("ABC_AREA") == "1", "settings: ABC_AREA is not 1")
    check(values.get("REMOVE_ABC_BUFFERS") == "1", "settings: REMOVE_ABC_BUFFERS is not 1")
    check(values.get("SYNTH_HIERARCHICAL") == "1", "settings: SYNTH_HIERARCHICAL is not 1")
    offset, count = SCAN_CHAINS[level]
    check(values.get("SCAN_CHAINS") == str(count), f"settings: SCAN_CHAINS is not {count}")
    check(values.get("SCAN_CHAIN_OFFSET") == str(offset), f"settings: SCAN_CHAIN_OFFSET is not {offset}")


def plan(level):
    if level == "dcr_channel":
        hard, soft = floorplan.channel_blockages()
        return (floorplan.CHANNEL_DIE, floorplan.CHANNEL_CORE, floorplan.channel_macros(),
                floorplan.channel_pins(), hard, soft)
    hard, soft = floorplan.top_blockages()
    return (floorplan.TOP_DIE, floorplan.TOP_CORE, floorplan.top_macros(), floorplan.top_pins(), hard, soft)


def box_um(rect, dbu):
    return (um(rect.xMin(), dbu), um(rect.yMin(), dbu), um(rect.xMax(), dbu), um(rect.yMax(), dbu))


def check_outline(block, die, core, dbu):
    die_box = box_um(block.getDieArea(), dbu)
    core_box = box_um(block.getCoreArea(), dbu)
    check(abs(die_box[2] - die[0]) < 0.01 and abs(die_box[3] - die[1]) < 0.01,
          f"outline: die is {die_box[2]:.2f} x {die_box[3]:.2f} um, planned {die[0]} x {die[1]}")
    check(all(abs(a - b) < 0.01 for a, b in zip(core_box, core)),
          f"outline: core is {core_box}, planned {core}")
    return core_box


def check_macros(block, macros, core, dbu):
    planned = {name: (x, y, orient) for name, x, y, orient in macros}
    placed = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        box = box_um(inst.getBBox(), dbu)
        placed.append((name, box))
        if not check(name in planned, f"macros: {name} is not in the floorplan"):
            continue
        x, y, orient = planned.pop(name)
        check(inst.getOrient() in ("R0", "MX"), f"macros: {name} is {inst.getOrient()}, only R0 and MX keep its supply stripes upright")
        check(inst.getOrient() == orient, f"macros: {name} is {inst.getOrient()}, planned {orient}")
        check(abs(box[0] - x) < 0.01 and abs(box[1] - y) < 0.01,
              f"macros: {name} at ({box[0]:.3f}, {box[1]:.3f}), planned ({x}, {y})")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macros: {name} is {inst.getPlacementStatus()}, not fixed")
        check(core[0] - 1e-6 <= box[0] and core[1] - 1e-6 <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
              f"macros: {name} leaves the core")
        location = inst.getLocation()
        check(location[0] % 5 == 0 and location[1] % 5 == 0, f"macros: {name} is off the 0.005 um grid")
    check(not planned, f"macros: missing {sorted(planned)}")
    for index, (name, box) in enumerate(placed):
        for other, other_box in placed[index + 1:]:
            check(not overlap(box, other_box), f"macros: {name} overlaps {other}")
    return [box for _, box in placed]


def check_keepouts(block, hard, soft, macro_boxes, dbu, legal):
    found = [(box_um(b.getBBox(), dbu), b.isSoft()) for b in block.getBlockages()]
    for box in hard:
        check(any(not is_soft and overlap(found_box, box) for found_box, is_soft in found),
              f"keep-outs: no hard blockage at {box}")
    hard_boxes = [box for box, is_soft in found if not is_soft] + macro_boxes
    soft_boxes = [box for box, is_soft in found if is_soft]
    check(len(soft_boxes) >= len(soft), f"keep-outs: {len(soft_boxes)} soft blockages, planned {len(soft)}")
    # Global placement leaves cells up to a site or two over an edge; legal
    # placement leaves none.
    margin = 0.0 if legal else 2.0
    intruders = 0
    soft_intruders = 0
    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        placed += 1
        box = box_um(inst.getBBox(), dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if legal:
            blocked = any(overlap(box, keepout) for keepout in hard_boxes)
        else:
            blocked = any(inside(centre, keepout, margin) for keepout in hard_boxes)
        if blocked:
            intruders += 1
            if intruders <= 5 and legal:
                failures.append(f"keep-outs: {inst.getName()} ({master.getName()}) lies in a keep-out")
        elif not BUFFER.match(master.getName()) and any(inside(centre, keepout, margin) for keepout in soft_boxes):
            soft_intruders += 1
    # Before legalization the placer still lets a few cells float over a
    # macro; up to 1% of them is normal there.
    allowed = 0 if legal else placed // 100
    if intruders and not legal:
        print(f"  note: {intruders} cells over keep-outs before legalization")
    check(intruders <= allowed, f"keep-outs: {intruders} cells in keep-outs")
    # The placer may leave logic in a buffer-only area when it has no room
    # elsewhere; a few are tolerated, many mean the floorplan is too tight.
    check(soft_intruders <= 50, f"keep-outs: {soft_intruders} logic cells in buffer-only areas")


def check_pins(block, pins, die, dbu, level):
    sides = {"north": lambda b: abs(b[3] - die[1]) < 0.01, "south": lambda b: abs(b[1]) < 0.01,
             "west": lambda b: abs(b[0]) < 0.01, "east": lambda b: abs(b[2] - die[0]) < 0.01}
    planned = {name: (x, y, side) for name, x, y, side in pins}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not check(name in planned, f"pins: {name} is not in the floorplan"):
            continue
        x, y, side = planned.pop(name)
        bpins = list(bterm.getBPins())
        if not check(bpins, f"pins: {name} is not placed"):
            continue
        box = box_um(bpins[0].getBBox(), dbu)
        layer = bpins[0].getBoxes()[0].getTechLayer().getName()
        check(sides[side](box), f"pins: {name} is not on the {side} edge")
        check(layer in SIGNAL_LAYERS, f"pins: {name} is on {layer}, outside Metal2 to Metal5")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        along = centre[0] if side in ("north", "south") else centre[1]
        target = x if side in ("north", "south") else y
        check(abs(along - target) < 1.0, f"pins: {name} at {along:.2f} um along the {side} edge, planned {target}")
    check(not planned, f"pins: {len(planned)} planned pins missing, such as {sorted(planned)[:3]}")

    if level == "pitcairn_dcr":
        # Front-end pins straight below the partitions' own
        for channel in range(4):
            inst = block.findInst(f"u_ch{channel}")
            if not check(inst is not None, f"pins: u_ch{channel} not found"):
                continue
            origin = inst.getLocation()
            for mterm in inst.getMaster().getMTerms():
                name = mterm.getName()
                if not name.startswith("fe_"):
                    continue
                port = block.findBTerm(f"fe{channel}_{name[3:]}")
                if not check(port is not None and list(port.getBPins()), f"pins: fe{channel}_{name[3:]} missing"):
                    continue
                box = box_um(list(port.getBPins())[0].getBBox(), dbu)
                inner = box_um(mterm.getBBox(), dbu)
                inner_x = um(origin[0], dbu) + (inner[0] + inner[2]) / 2
                check(abs((box[0] + box[2]) / 2 - inner_x) < 0.5,
                      f"pins: fe{channel}_{name[3:]} is not below u_ch{channel}/{name}")


def check_supplies(block, level, macro_boxes, dbu):
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if not check(net is not None and net.isSpecial(), f"grid: no special net {name}"):
            continue
        layers = set()
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
        check("Metal5" in layers or not macro_boxes, f"grid: {name} has no Metal5 straps over the SRAMs")
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        check(pin_layers == {SUPPLY_PIN_LAYER[level]},
              f"grid: {name} pins on {sorted(pin_layers)}, planned {SUPPLY_PIN_LAYER[level]}")
        top = {"dcr_channel": "TopMetal1", "pitcairn_dcr": "TopMetal2"}[level]
        check(top in layers, f"grid: {name} has no {top} straps")
    open_pins = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                open_pins += 1
                if open_pins <= 5:
                    failures.append(f"grid: {inst.getName()}/{iterm.getMTerm().getName()} is open")
    check(open_pins == 0, f"grid: {open_pins} supply pins open")
    if level == "pitcairn_dcr":
        check_row_feeds(block, dbu)


# A row is fed from the TopMetal1 straps that cross its rail. No point of a
# row where the top can place a cell may lie further than one strap pitch
# from a strap of each supply, or its drop runs along the Metal1 rail.
ROW_FEED_MAX = 50.4


def check_row_feeds(block, dbu):
    straps = {"VDD": [], "VSS": []}
    rails = {"VDD": set(), "VSS": set()}
    for name in straps:
        for wire in block.findNet(name).getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                box = box_um(shape, dbu)
                if layer == "TopMetal1":
                    straps[name].append(((box[0] + box[2]) / 2, box[1], box[3]))
                elif layer == "Metal1":
                    rails[name].add(round((box[1] + box[3]) / 2, 2))
    blocked = [box_um(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock()]
    blocked += [box_um(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    unfed = 0
    for row in block.getRows():
        x0, y0, x1, y1 = box_um(row.getBBox(), dbu)
        cuts = sorted((max(b[0], x0), min(b[2], x1)) for b in blocked
                      if b[1] < y1 - 1e-6 and b[3] > y0 + 1e-6 and b[0] < x1 and b[2] > x0)
        free, x = [], x0
        for start, end in cuts:
            if start > x + 1e-6:
                free.append((x, start))
            x = max(x, end)
        if x < x1 - 1e-6:
            free.append((x, x1))
        for name in straps:
            rail = [y for y in (round(y0, 2), round(y1, 2)) if y in rails[name]]
            for start, end in free:
                if not rail:
                    distance = float("inf")
                else:
                    xs = sorted(x for x, bottom, top in straps[name]
                                if bottom <= rail[0] + 0.01 and top >= rail[0] - 0.01 and start - ROW_FEED_MAX <= x <= end + ROW_FEED_MAX)
                    if not xs:
                        distance = float("inf")
                    else:
                        gaps = [(b - a) / 2 for a, b in zip(xs, xs[1:])]
                        distance = max([xs[0] - start, end - xs[-1], 0.0] + gaps)
                if distance > ROW_FEED_MAX:
                    unfed += 1
                    if unfed <= 5:
                        failures.append(f"grid: row at y = {y0:.2f} um, x = {start:.2f} to {end:.2f}, "
                                        f"is {distance:.1f} um from a {name} strap")
    check(unfed == 0, f"grid: {unfed} row segments without a strap of each supply within {ROW_FEED_MAX} um")


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
                break
        if driver is None:
            return None
        inst = driver.getInst()
        gate = inst.findITerm("GATE")
        source = inst.findITerm("CLK") if gate is not None else inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def loads(net):
    """Sink pins of a net, looking through buffers and inverters."""
    result = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if BUFFER.match(master):
            output = [pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal()]
            if output and output[0].getNet() is not None:
                result.extend(loads(output[0].getNet()))
        else:
            result.append(iterm)
    return result


def source_cell(net):
    """The cell that drives a net, looking back through buffers and inverters."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not BUFFER.match(inst.getMaster().getName()):
            return inst
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def check_chains(block, level):
    offset, count = SCAN_CHAINS[level]
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    enable = block.findBTerm("scan_en").getNet()
    enable_loads = {iterm.getInst().getName() for iterm in loads(enable) if iterm.getMTerm().getName() == "SCE"}
    missing = [name for name in scan_flops if name not in enable_loads]
    check(not missing, f"chains: {len(missing)} scan flops without scan_en, such as {missing[:3]}")

    seen = set()
    lengths = []
    for port in range(offset, offset + count):
        start = block.findBTerm(f"scan_in[{port}]")
        end = block.findBTerm(f"scan_out[{port}]")
        if not check(start is not None and end is not None, f"chains: scan_in[{port}] or scan_out[{port}] missing"):
            continue
        end_net = end.getNet()
        net = start.getNet()
        members = []
        while True:
            sinks = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "SCD"]
            if len(sinks) != 1:
                break
            inst = sinks[0].getInst()
            if inst.getName() in seen or inst in members:
                failures.append(f"chains: {inst.getName()} is on two chains or a loop")
                break
            members.append(inst)
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        # The chain ends on its port either straight from the last flop or
        # through the top's test_mode gate
        source = source_cell(end_net)
        reaches = net is not None and source is not None and (
            (members and source == members[-1]) or any(iterm.getInst() == source for iterm in loads(net)))
        check(reaches, f"chains: chain {port} does not reach scan_out[{port}]")
        check(members, f"chains: chain {port} is empty")
        if not members:
            continue
        seen.update(inst.getName() for inst in members)
        lengths.append(len(members))
        check(len(members) <= SCAN_CHAIN_MAX, f"chains: chain {port} has {len(members)} flops, over {SCAN_CHAIN_MAX}")
        domains = {clock_root(inst.findITerm("CLK")) for inst in members}
        check(len(domains) == 1 and None not in domains, f"chains: chain {port} mixes clocks {sorted(map(str, domains))}")
        check(not FIRST_STAGE.search(members[-1].getName()),
              f"chains: chain {port} ends on a synchronizer's first stage, {members[-1].getName()}")
    left = sorted(set(scan_flops) - seen)
    check(not left, f"chains: {len(left)} scan flops on no chain, such as {left[:3]}")
    plain = [inst.getName() for inst in block.getInsts()
             if inst.findITerm("CLK") is not None and inst.findITerm("D") is not None and inst.findITerm("SCD") is None]
    check(not plain, f"chains: {len(plain)} flops without scan, such as {plain[:3]}")
    return lengths


def utilization(block, core, dbu):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return cells, macros, core_area


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in SCAN_CHAINS:
        sys.exit(__doc__)
    level, path = sys.argv[1], sys.argv[2]
    if not os.path.exists(path):
        sys.exit(f"FAIL: {path} does not exist")

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die, core, macros, pins, hard, soft = plan(level)
    # Legal from detailed placement (3_5, 3_place) on
    stem = os.path.basename(path)
    legal = stem.startswith(("3_place", "3_5")) or stem[0] in "456"

    check_settings(level)
    core_box = check_outline(block, die, core, dbu)
    macro_boxes = check_macros(block, macros, core_box, dbu)
    check_keepouts(block, hard, soft, macro_boxes, dbu, legal)
    check_pins(block, pins, die, dbu, level)
    check_supplies(block, level, macro_boxes, dbu)
    lengths = check_chains(block, level)

    # The partition counts its SRAMs, as sign-off does; the top counts its
    # cells over the area that the partitions and SRAMs leave free.
    cells, macro_area, core_area = utilization(block, core_box, dbu)
    if level == "dcr_channel":
        used = (cells + macro_area) / core_area
    else:
        used = cells / (core_area - macro_area)
    check(used <= PLACED_UTILIZATION_MAX[level],
          f"utilization: {used:.1%} placed, over {PLACED_UTILIZATION_MAX[level]:.0%}")
    print(f"{level}: {path}")
    print(f"  utilization {used:.1%} (cells {cells:,.0f} um2, macros {macro_area:,.0f} um2, core {core_area:,.0f} um2)")
    if level == "dcr_channel":
        print(f"  core area for 52% at this cell area: {(cells + macro_area) / 0.52:,.0f} um2")
    if lengths:
        print(f"  scan chains {len(lengths)}, {min(lengths)} to {max(lengths)} flops")
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
