import argparse
import json
import re
import sys

import odb

KEEPOUT_SHARE = 0.2
CHANNEL = 60.0
ROW_HEIGHT = 2.72
LEGAL_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SCAN_CHAINS = 13
CORE_CHAINS = range(5, 13)
SPARE_REGIONS = ["correlator", "fft", "power_spectrum", "gain_controller", "snapshot_store", "register_file",
                 "apb_bridge"] + [f"lane{lane}" for lane in range(4)] + [f"lane{lane}_capture" for lane in range(4)]
SPARE_CELLS = {"tie": "conb_1", "inv": "inv_2", "nand2": "nand2_1", "nor2": "nor2_1", "a21oi": "a21oi_1",
               "o21ai": "o21ai_1", "xor2": "xor2_1", "mux2": "mux2_1", "buf": "buf_4", "flop_0": "dfrtp_1",
               "flop_1": "dfrtp_1"}
SPARE_SHARE = (0.01, 0.02)
SPARE_NAME = re.compile(r"spare_(\w+?)_(\d+)_(" + "|".join(SPARE_CELLS) + r")$")


def is_spare(inst):
    return SPARE_NAME.match(inst.getName()) is not None


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, box.xMin()), microns(block, box.yMin()),
            microns(block, box.xMax()), microns(block, box.yMax())]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_box(block, bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    return box_um(block, box), box.getTechLayer().getName()


def pin_side(die, box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# UTILIZATION
def check_utilization(report, block, plan, keepout):
    core = box_um(block, block.getCoreArea())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.isFiller() and not is_spare(inst):
            cells += area
    inside = [max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3])]
    keepout_area = max(0.0, inside[2] - inside[0]) * max(0.0, inside[3] - inside[1])
    available = (core[2] - core[0]) * (core[3] - core[1]) - keepout_area
    utilization = (cells + macros) / available
    target = plan["utilization_target"]
    bound = plan["binding_bound"]
    heights = plan["height_bounds_um"]
    die = box_um(block, block.getDieArea())
    report.item("die height from the highest bound", max(heights, key=heights.get) == bound
                and 0 <= die[3] - die[1] - heights[bound] < ROW_HEIGHT + 0.01,
                f"{die[3] - die[1]:.2f} um, bound by {bound} at {heights[bound]:.2f} um")

    # A macro bound leaves the core emptier than the target, by the generator's own estimate.
    if bound != "utilization":
        target = plan["utilization_expected"]
        report.item("expected utilization at most the target", target <= plan["utilization_target"],
                    f"{100 * target:.2f}% against {100 * plan['utilization_target']:.0f}%")
    report.item("utilization without the keep-out, spares aside", abs(utilization - target) <= 0.01,
                f"{100 * utilization:.2f}% against {100 * target:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
                f"core less keep-out {available:.0f} um2)")


# Wire segments of a routed net as (layer, box in microns); vias count on both layers.
def wire_segments(block, net):
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None:
                box = [microns(block, min(previous[0], point[0])), microns(block, min(previous[1], point[1])),
                       microns(block, max(previous[0], point[0])), microns(block, max(previous[1], point[1]))]
                yield decoder.getLayer().getName(), box
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and previous is not None:
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            box = [microns(block, previous[0]), microns(block, previous[1])] * 2
            yield via.getBottomLayer().getName(), box
            yield via.getTopLayer().getName(), box


# KEEP-OUT
def check_keepout(report, block, plan):
    die = box_um(block, block.getDieArea())
    side = KEEPOUT_SHARE * (die[3] - die[1])
    keepout = plan["keepout"]
    report.item("keep-out at the south-east corner, a fifth of the height",
                abs(keepout[2] - die[2]) < 0.01 and abs(keepout[1] - die[1]) < 0.01
                and abs((keepout[2] - keepout[0]) - side) < 0.5 and abs((keepout[3] - keepout[1]) - side) < 0.5,
                f"{keepout[2] - keepout[0]:.2f} um square, height {die[3] - die[1]:.2f} um")

    cells = [inst.getName() for inst in block.getInsts() if overlaps(box_um(block, inst.getBBox()), keepout)]
    report.item("keep-out free of cells", not cells, ", ".join(cells[:5]))

    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if overlaps(box_um(block, obstruction.getBBox()), keepout)
               and box_um(block, obstruction.getBBox()) == keepout}
    report.item("keep-out blocked for routing on li1 to met4", {"li1", "met1", "met2", "met3", "met4"} <= blocked,
                "blocked: " + " ".join(sorted(blocked)))
    hard = [blockage for blockage in block.getBlockages()
            if not blockage.isSoft() and box_um(block, blockage.getBBox()) == keepout]
    report.item("keep-out has a hard placement blockage", bool(hard))

    signal = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, box in wire_segments(block, net):
            if overlaps(box, keepout):
                signal.add(net.getName())
    report.item("keep-out free of signal routing", not signal, ", ".join(sorted(signal)[:5]))

    supply = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not overlaps(box_um(block, box), keepout):
                    continue
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getBottomLayer().getName()
                else:
                    layer = box.getTechLayer().getName()
                if layer != "met5":
                    supply.add(layer)
    report.item("keep-out free of supply shapes below met5", not supply, " ".join(sorted(supply)))
    return keepout


# PINS
def check_pins(report, block, keepout):
    die = box_um(block, block.getDieArea())
    places = {}
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers |= {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            continue
        box, layer = pin_box(block, bterm)
        places[bterm.getName()] = (box, layer)
    report.item("supply pins on met5", supply_layers == {"met5"}, " ".join(sorted(supply_layers)))
    unplaced = [name for name, (box, layer) in places.items() if box is None]
    report.item("every port placed", not unplaced, " ".join(unplaced[:5]))
    if unplaced:
        return

    expected = {}
    for lane in range(4):
        for bit in range(24 * lane, 24 * lane + 24):
            expected[f"lane_data[{bit}]"] = "south"
        expected[f"lane_frame[{lane}]"] = "south"
        expected[f"lane_clk[{lane}]"] = "south"
    for name in places:
        if name.startswith("gain_"):
            expected[name] = "east"
        elif re.match(r"p(clk|resetn|sel|enable|write|addr|wdata|rdata|ready|slverr)", name) or name.startswith("scan_") \
                or name == "test_mode":
            expected[name] = "north"
        elif name in ("clk_core", "rst_n"):
            expected[name] = "west"
    missing = sorted(set(places) - set(expected))
    report.item("every port has a planned edge", not missing, " ".join(missing[:5]))
    wrong = [f"{name} on {pin_side(die, places[name][0])}" for name, side in expected.items()
             if name in places and pin_side(die, places[name][0]) != side]
    report.item("pins on their edges (lanes south, gain east, APB and scan north, core clock and reset west)",
                not wrong, ", ".join(wrong[:5]))
    layers = [f"{name} on {layer}" for name, (box, layer) in places.items()
              if layer != ("met2" if pin_side(die, box) in ("north", "south") else "met3")]
    report.item("pins on met2 (north, south) and met3 (east, west)", not layers, ", ".join(layers[:5]))

    def center_x(name):
        box = places[name][0]
        return (box[0] + box[2]) / 2

    spans = []
    for lane in range(4):
        names = [f"lane_data[{bit}]" for bit in range(24 * lane, 24 * lane + 24)]
        names += [f"lane_frame[{lane}]", f"lane_clk[{lane}]"]
        order = sorted(names, key=center_x)
        index = order.index(f"lane_clk[{lane}]")
        report.item(f"lane {lane} clock pin in the middle of its 26 pins", index in (12, 13), f"position {index} of 26")
        spans.append((min(map(center_x, names)), max(map(center_x, names))))
    report.item("lanes in band order from the west, groups apart",
                all(spans[lane][1] < spans[lane + 1][0] for lane in range(3)),
                " ".join(f"{low:.0f}-{high:.0f}" for low, high in spans))
    report.item("lane pins west of the keep-out", spans[3][1] < keepout[0],
                f"last lane pin at {spans[3][1]:.1f}, keep-out from {keepout[0]:.1f}")
    gain_low = min((places[name][0][1] for name in places if name.startswith("gain_")))
    report.item("gain pins north of the keep-out", gain_low > keepout[3],
                f"lowest at {gain_low:.1f}, keep-out to {keepout[3]:.1f}")


# MACROS
def check_macros(report, block, keepout):
    core = box_um(block, block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.item("seven SRAM macros", len(macros) == 7, f"{len(macros)} found")
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in LEGAL_ORIENTATIONS]
    report.item("macro orientations R0, MX, MY or R180", not wrong, ", ".join(wrong))
    names = sorted(boxes)
    overlapping = [f"{first} and {second}" for index, first in enumerate(names) for second in names[index + 1:]
                   if overlaps(boxes[first], boxes[second])]
    report.item("macros do not overlap", not overlapping, ", ".join(overlapping))

    narrow = []
    for name, box in boxes.items():
        obstacles = [other for other_name, other in boxes.items() if other_name != name] + [keepout]
        gaps = [box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3]]
        for other in obstacles:
            if other[1] < box[3] and box[1] < other[3]:
                if other[2] <= box[0]:
                    gaps[0] = min(gaps[0], box[0] - other[2])
                if other[0] >= box[2]:
                    gaps[1] = min(gaps[1], other[0] - box[2])
            if other[0] < box[2] and box[0] < other[2]:
                if other[3] <= box[1]:
                    gaps[2] = min(gaps[2], box[1] - other[3])
                if other[1] >= box[3]:
                    gaps[3] = min(gaps[3], other[1] - box[3])
        if min(gaps) < CHANNEL - 0.01:
            narrow.append(f"{name} {min(gaps):.1f} um")
    report.item(f"channels of at least {CHANNEL:.0f} um on every macro edge", not narrow, ", ".join(narrow))
    fixed = [inst.getName() for inst in macros if not inst.isFixed()]
    report.item("macros fixed", not fixed, ", ".join(fixed))


# ROUTING LAYERS
def check_layers(report, block, config):
    settings = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*=\s*(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    report.item("flow routes signals on met1 to met4",
                settings.get("MIN_ROUTING_LAYER") == "met1" and settings.get("MAX_ROUTING_LAYER") == "met4",
                f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    used = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, box in wire_segments(block, net):
            used.add(layer)
    outside = sorted(used - SIGNAL_LAYERS - {"li1"})
    report.item("signal wires only on met1 to met4", not outside,
                "no signal wires yet" if not used else "used: " + " ".join(sorted(used)))


# SCAN CHAINS
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.search(r"__(clk)?buf_|__dlygate|__dlymetal|__clkdlybuf", inst.getMaster().getName()) is not None


def clock_root(iterm):
    inverted = 0
    net = iterm.getNet()
    while net is not None:
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName(), inverted
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if re.search(r"__(clk)?inv_", master):
            inverted ^= 1
            net = inst.findITerm("A").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        elif re.search(r"__s?dlclkp_", master):
            net = inst.findITerm("CLK").getNet()
        else:
            break
    return None, inverted


def loads_through_buffers(net):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
            else:
                yield iterm
        for bterm in current.getBTerms():
            yield bterm


def flop_clock(inst):
    pin = inst.findITerm("CLK")
    falling = 0
    if pin is None:
        pin = inst.findITerm("CLK_N")
        falling = 1
    port, inverted = clock_root(pin)
    return port, falling ^ inverted


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    plain = [inst.getName() for inst in block.getInsts()
             if re.search(r"__e?df", inst.getMaster().getName()) and not is_spare(inst)]
    report.item("every flop is a scan flop, spares aside", not plain, f"{len(plain)} plain flops, {len(flops)} scan flops")

    scan_en = block.findBTerm("scan_en").getNet()
    enabled = {iterm.getInst().getName() for iterm in loads_through_buffers(scan_en)
               if isinstance(iterm, odb.dbITerm) and iterm.getMTerm().getName() == "SCE"}
    missing = [inst.getName() for inst in flops if inst.getName() not in enabled]
    report.item("scan_en reaches every SCE", not missing, f"{len(missing)} flops without it")

    visited = set()
    lengths = {}
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        members = []
        ended = False
        while net is not None:
            targets = [load for load in loads_through_buffers(net)
                       if (isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SCD")
                       or (isinstance(load, odb.dbBTerm) and load.getName().startswith("scan_out"))]
            if len(targets) != 1:
                break
            target = targets[0]
            if isinstance(target, odb.dbBTerm):
                ended = target.getName() == f"scan_out[{chain}]"
                break
            inst = target.getInst()
            if inst.getName() in visited:
                break
            visited.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        lengths[chain] = len(members)
        clocks = [flop_clock(inst) for inst in members]
        roots = {port for port, falling in clocks}
        report.item(f"scan chain {chain} from scan_in to scan_out", ended and bool(members),
                    f"{len(members)} flops, clock {' '.join(sorted(str(root) for root in roots))}")
        expected = f"lane_clk[{chain}]" if chain < 4 else "pclk" if chain == 4 else "clk_core"
        report.item(f"scan chain {chain} on {expected} only", roots == {expected})
        if chain < 4:
            edges = [falling for port, falling in clocks]
            first_rising = edges.index(0) if 0 in edges else len(edges)
            report.item(f"scan chain {chain} falling-edge flops first", 1 not in edges[first_rising:],
                        f"{sum(edges)} falling, {len(edges) - sum(edges)} rising")
        if members:
            report.item(f"scan chain {chain} does not end on a synchronizer's first stage",
                        re.search(r"/meta(\$|$)", members[-1].getName()) is None, members[-1].getName())
    report.item("every scan flop on a chain", len(visited) == len(flops), f"{len(visited)} of {len(flops)}")
    core = [lengths[chain] for chain in CORE_CHAINS]
    report.item("core chains of equal length", max(core) - min(core) <= 1, " ".join(map(str, core)))


# SPARE CELLS
def check_spares(report, block):
    groups = {}
    spare_area = 0.0
    logic_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        match = SPARE_NAME.match(inst.getName())
        if match:
            groups.setdefault((match.group(1), int(match.group(2))), {})[match.group(3)] = inst
            spare_area += area
        else:
            logic_area += area
    counts = {region: sum(1 for name, index in groups if name == region) for region in SPARE_REGIONS}
    empty = [region for region, count in counts.items() if count == 0]
    strays = sorted({name for name, index in groups if name not in SPARE_REGIONS})
    report.item("spare groups in every unit region and lane fence", not empty and not strays,
                " ".join(f"{region} {count}" for region, count in counts.items())
                + (f"; unknown regions {' '.join(strays)}" if strays else ""))
    share = spare_area / logic_area if logic_area else 0.0
    report.item(f"spare cells {100 * SPARE_SHARE[0]:.0f} to {100 * SPARE_SHARE[1]:.0f}% of the standard-cell area",
                SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                f"{len(groups)} groups, {spare_area:.0f} um2 against {logic_area:.0f} um2 of other cells, "
                f"{100 * share:.2f}%")

    incomplete = []
    untied = []
    loaded = []
    touch = []
    clocks = []
    fences = []
    for (region, index), cells in sorted(groups.items()):
        label = f"spare_{region}_{index}"
        wrong = [suffix for suffix, cell in SPARE_CELLS.items()
                 if suffix not in cells or not cells[suffix].getMaster().getName().endswith("__" + cell)]
        if wrong:
            incomplete.append(f"{label} ({' '.join(wrong)})")
            continue
        tie = cells["tie"]
        tie_nets = {iterm.getNet().getId() for iterm in tie.getITerms()
                    if iterm.isOutputSignal() and iterm.getNet() is not None}
        for suffix, inst in cells.items():
            flop = inst.findITerm("Q") is not None
            if inst.isDoNotTouch() == flop:
                touch.append(inst.getName())
            if fences_of(region) and (inst.getGroup() is None or inst.getGroup().getName() != region):
                fences.append(inst.getName())
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK"):
                    continue
                net = iterm.getNet()
                if iterm.isInputSignal():
                    if iterm.getMTerm().getName() == "CLK":
                        port, inverted = clock_root(iterm)
                        if port is None or inverted:
                            clocks.append(inst.getName())
                    elif net is None or net.getId() not in tie_nets:
                        untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                elif iterm.isOutputSignal() and suffix != "tie" and net is not None:
                    loaded.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        for net in [tie.findITerm("LO").getNet(), tie.findITerm("HI").getNet()]:
            if net is None or not net.isDoNotTouch() \
                    or any(not is_spare(iterm.getInst()) for iterm in net.getITerms()):
                untied.append(f"{label} tie net {net.getName() if net else 'missing'}")
    report.item("every spare group has its eleven cells", not incomplete, ", ".join(incomplete[:5]))
    report.item("spare inputs tied to their group's tie cell, clocks from a clock port",
                not untied and not clocks, ", ".join((untied + clocks)[:5]))
    report.item("spare outputs open", not loaded, ", ".join(loaded[:5]))
    report.item("spare gates and tie cells dont_touch, spare flops free", not touch, ", ".join(touch[:5]))
    report.item("lane fence spares inside their fence", not fences, ", ".join(fences[:5]))


def fences_of(region):
    return region.endswith("_capture")


# FAULT INPUTS
def plant(block, fault):
    if fault == "rotated-macro":
        inst = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R90")
        inst.setPlacementStatus("FIRM")
    elif fault == "untied-spare":
        inst = next(inst for inst in block.getInsts() if inst.getName().endswith("_nand2") and is_spare(inst))
        pin = inst.findITerm("B")
        net = pin.getNet()
        net.setDoNotTouch(False)
        inst.setDoNotTouch(False)
        pin.disconnect()
        inst.setDoNotTouch(True)
        net.setDoNotTouch(True)
    elif fault == "moved-pin":
        bterm = block.findBTerm("lane_clk[0]")
        pin = bterm.getBPins()[0]
        box = pin.getBoxes()[0]
        layer, corners = box.getTechLayer(), [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, corners[0] - 20000, corners[1], corners[2] - 20000, corners[3])
        pin.setPlacementStatus("FIRM")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--plant", choices=["rotated-macro", "moved-pin", "untied-spare"])
    parser.add_argument("--write")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    if arguments.plant:
        plant(block, arguments.plant)
        odb.write_db(database, arguments.write)
        return 0

    with open(arguments.plan) as handle:
        plan = json.load(handle)
    report = Report()
    keepout = check_keepout(report, block, plan)
    check_utilization(report, block, plan, keepout)
    check_pins(report, block, keepout)
    check_macros(report, block, keepout)
    check_layers(report, block, arguments.config)
    check_scan(report, block)
    check_spares(report, block)
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
