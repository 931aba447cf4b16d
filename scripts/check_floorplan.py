"""Floorplan and scan check of a placed block."""

import os
import re
import subprocess
import sys
import traceback

import odb

# Placed utilization may sit below the target by the growth still to come from the clock tree and hold
# repair, and never above it by more than one point.
UTILIZATION_BELOW = 5.0
UTILIZATION_ABOVE = 1.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BLOCK_LAYERS = {"pcl_part": ("M6", "M6"), "pcl_top": ("M7", "M9")}
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
CHAIN_SKEW = 0.03


class Check:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def report(self, name, passed, detail):
        self.count += 1
        if not passed:
            self.failures += 1
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def load(block_name, database):
    if not os.path.exists(database):
        raise FileNotFoundError(database)
    database_object = odb.dbDatabase.create()
    odb.read_db(database_object, database)
    block = database_object.getChip().getBlock()
    if block is None or len(block.getInsts()) == 0:
        raise RuntimeError(f"{database} holds no placed design")
    names = "utilization macro_halo bank_channel channel die_aspect scan_exclude"
    script = (f"source flow/{block_name}/setup.tcl\n"
              f"foreach name {{{names}}} {{ if {{[info exists $name]}} {{ puts \"$name\\t[set $name]\" }} }}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    return block, settings


def check_utilization(check, block, settings):
    core = block.getCoreArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(master.getWidth(), block) * microns(master.getHeight(), block)
    percent = 100.0 * used / core_area
    if "utilization" not in settings:
        check.report("utilization", True, f"{percent:.1f}% of the core (no target at this level)")
        return
    target = 100.0 * float(settings["utilization"])
    passed = target - UTILIZATION_BELOW <= percent <= target + UTILIZATION_ABOVE
    check.report("utilization", passed, f"{percent:.1f}% of the core, target {target:.0f}% "
                 f"(-{UTILIZATION_BELOW:.0f}/+{UTILIZATION_ABOVE:.0f} points while placed)")


def macro_boxes(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_keepouts(check, block, settings):
    halo_x, halo_y = (float(value) for value in settings["macro_halo"].split())
    macros = macro_boxes(block)
    core = block.getCoreArea()
    problems = []
    for inst in macros:
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{inst.getName()} leaves the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is not fixed ({inst.getPlacementStatus()})")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = macros[first].getBBox()
            b = macros[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                problems.append(f"{macros[first].getName()} overlaps {macros[second].getName()}")
    dbu = block.getDbUnitsPerMicron()
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        keepouts.append((box.xMin() - halo_x * dbu, box.yMin() - halo_y * dbu,
                         box.xMax() + halo_x * dbu, box.yMax() + halo_y * dbu, inst.getName()))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1, name in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders += 1
                if intruders <= 3:
                    problems.append(f"{inst.getName()} inside the keep-out of {name}")
                break
    check.report("macro keep-outs", not problems,
                 f"{len(macros)} macros, halo {halo_x} x {halo_y} um, {intruders} cells inside"
                 + ("; " + "; ".join(problems) if problems else ""))


def pin_facing(inst, block):
    """Return the side of its box on which a macro's signal pins lie, as placed."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        geometry = iterm.getBBox()
        middle_x = (geometry.xMin() + geometry.xMax()) / 2
        middle_y = (geometry.yMin() + geometry.yMax()) / 2
        distances = {"west": middle_x - box.xMin(), "east": box.xMax() - middle_x,
                     "south": middle_y - box.yMin(), "north": box.yMax() - middle_y}
        sides.add(min(distances, key=distances.get))
    return sides


def check_part_macros(check, block, settings):
    banks = sorted((inst for inst in macro_boxes(block) if inst.getMaster().getName() == "fakeram_256x128"),
                   key=lambda inst: inst.getBBox().xMin())
    problems = []
    if len(banks) != 4:
        problems.append(f"{len(banks)} banks")
    channel = float(settings["bank_channel"])
    for west, east in zip(banks[0::2], banks[1::2]):
        if pin_facing(west, block) != {"east"} or pin_facing(east, block) != {"west"}:
            problems.append(f"{west.getName()} and {east.getName()} do not face one channel")
        gap = microns(east.getBBox().xMin() - west.getBBox().xMax(), block)
        if abs(gap - channel) > 0.2:
            problems.append(f"channel of {gap:.2f} um, planned {channel}")
    core = block.getCoreArea()
    near = min((microns(inst.getBBox().xMin() - core.xMin(), block) for inst in banks), default=0)
    if near > 1.0:
        problems.append(f"banks stand {near:.2f} um off the far edge")
    orientations = " ".join(inst.getOrient() for inst in banks)
    check.report("macro orientation", not problems, f"banks west to east {orientations}"
                 + ("; " + "; ".join(problems) if problems else ""))


def check_top_macros(check, block, settings):
    problems = []
    parts = sorted((inst for inst in macro_boxes(block) if inst.getMaster().getName() == "pcl_part"),
                   key=lambda inst: inst.getName())
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    if len(parts) != 4:
        problems.append(f"{len(parts)} partitions")
    west = [inst for inst in parts if inst.getBBox().xMax() <= middle]
    east = [inst for inst in parts if inst.getBBox().xMin() >= middle]
    if len(west) != 2 or len(east) != 2:
        problems.append("partitions are not two by two either side of the spine")
    for inst in west:
        if inst.getOrient() != "R0" or pin_facing(inst, block) != {"east"}:
            problems.append(f"{inst.getName()} {inst.getOrient()} does not face the spine")
    for inst in east:
        if inst.getOrient() != "MY" or pin_facing(inst, block) != {"west"}:
            problems.append(f"{inst.getName()} {inst.getOrient()} does not face the spine")
    limit = float(settings["channel"])
    for pair in (west, east):
        if len(pair) == 2:
            low, high = sorted(pair, key=lambda inst: inst.getBBox().yMin())
            gap = microns(high.getBBox().yMin() - low.getBBox().yMax(), block)
            if gap > limit + 1e-3:
                problems.append(f"channel of {gap:.2f} um between {low.getName()} and {high.getName()}")
    spine_x0 = max((inst.getBBox().xMax() for inst in west), default=middle)
    spine_x1 = min((inst.getBBox().xMin() for inst in east), default=middle)
    for inst in macro_boxes(block):
        if inst.getMaster().getName() == "pcl_part":
            continue
        box = inst.getBBox()
        if box.xMin() < spine_x0 or box.xMax() > spine_x1:
            problems.append(f"{inst.getName()} outside the spine")
    lines = [inst for inst in macro_boxes(block) if inst.getMaster().getName() == "fakeregfile_64x64"]
    line_middle = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in lines) / max(len(lines), 1)
    for inst in lines:
        toward = "east" if (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < line_middle else "west"
        if pin_facing(inst, block) != {toward}:
            problems.append(f"{inst.getName()} does not face the window former")
    aspect = die.dx() / die.dy()
    if abs(aspect - float(settings["die_aspect"])) > 0.01:
        problems.append(f"die {aspect:.3f}:1")
    check.report("macro orientation", not problems,
                 f"die {microns(die.dx(), block):.1f} x {microns(die.dy(), block):.1f} um ({aspect:.3f}:1), "
                 f"partitions {' '.join(inst.getName() + ' ' + inst.getOrient() for inst in parts)}, "
                 f"{len(lines)} line buffers" + ("; " + "; ".join(problems) if problems else ""))


def pin_side(bterm, block):
    die = block.getDieArea()
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                         "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
            sides.add(min(distances, key=distances.get))
    return sides


def check_pins(check, block, block_name):
    if block_name == "pcl_part":
        expected = [(re.compile(r".*"), "east")]
    else:
        expected = [(re.compile(r"^s_axis_"), "west"), (re.compile(r"^m_axis_"), "east"), (re.compile(r".*"), "south")]
    problems = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next(side for pattern, side in expected if pattern.match(name))
        found = pin_side(bterm, block)
        counts[side] = counts.get(side, 0) + 1
        if found != {side}:
            problems.append(f"{name} on {sorted(found) or 'no pin'}, planned {side}")
    check.report("pin sides", not problems, ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
                 + ("; " + "; ".join(problems[:5]) if problems else ""))


def check_layers(check, block, block_name):
    signal_top, supply_top = BLOCK_LAYERS[block_name]
    problems = []
    for bterm in block.getBTerms():
        limit = supply_top if bterm.getSigType() in ("POWER", "GROUND") else signal_top
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer_rank(layer) > layer_rank(limit):
                    problems.append(f"pin {bterm.getName()} on {layer}")
    wires = 0
    for net in block.getNets():
        limit = supply_top if net.getSigType() in ("POWER", "GROUND") else signal_top
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                if layer_rank(box.getTechLayer().getName()) > layer_rank(limit):
                    problems.append(f"supply {net.getName()} on {box.getTechLayer().getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            wires += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == decoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer_rank(layer.getName()) > layer_rank(limit):
                    problems.append(f"net {net.getName()} on {layer.getName()}")
                    break
    check.report("routing layers", not problems,
                 f"signals up to {signal_top}, supplies up to {supply_top}, {wires} routed nets"
                 + ("; " + "; ".join(problems[:5]) if problems else ""))


def excluded(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def check_scan(check, block, settings):
    patterns = settings.get("scan_exclude", "").split()
    scan = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master):
            scan.append(inst)
        elif PLAIN_FLOP.match(master) and not excluded(inst.getName(), patterns):
            plain.append(inst.getName())
    enable = block.findBTerm("scan_en")
    unenabled = []
    for inst in scan:
        net = inst.findITerm("SE").getNet()
        if net is None or any(iterm.getMTerm().getMaster().getName().startswith("TIE")
                              for iterm in net.getITerms() if iterm.isOutputSignal()):
            unenabled.append(inst.getName())
    problems = []
    if not scan:
        problems.append("no scan flops")
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if enable is None:
        problems.append("no scan_en port")
    if unenabled:
        problems.append(f"{len(unenabled)} scan flops with SE tied or open, such as {unenabled[0]}")
    check.report("scan flops", not problems, f"{len(scan)} scan flops" + ("; " + "; ".join(problems) if problems else ""))
    check_chains(check, block, scan)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_of(net):
    """Follow a net back through buffers and inverters to the instance or port that drives it."""
    for _ in range(64):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if inst.getMaster().isBlock() or SCAN_FLOP.match(inst.getMaster().getName()) or len(inputs) != 1:
            return inst
        net = inputs[0].getNet()
    return None


def check_chains(check, block, scan):
    stitched = 0
    for inst in scan:
        source = source_of(inst.findITerm("SI").getNet())
        if source is not None and source.getName() != inst.getName():
            stitched += 1
    if stitched == 0:
        check.report("scan chains", True, "not stitched yet: every SI takes its own flop's output")
        return
    # Follow each chain from its scan_in port through buffers, inverters and lockup latches
    loads = {}
    for inst in scan:
        net = inst.findITerm("SI").getNet()
        if net is not None:
            loads.setdefault(net.getName(), []).append(inst)
    lengths = {}
    problems = []
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        net = bterm.getNet()
        length = 0
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            flops = loads.get(net.getName(), [])
            if len(flops) > 1:
                problems.append(f"chain {match.group(1)} forks at {net.getName()}")
                break
            if flops:
                length += 1
                net = flops[0].findITerm("QN").getNet()
                continue
            following = None
            for iterm in net.getITerms():
                if iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock():
                    outputs = [out for out in iterm.getInst().getITerms() if out.isOutputSignal()]
                    if len(outputs) == 1 and outputs[0].getNet() is not None:
                        following = outputs[0].getNet()
            net = following
        lengths[int(match.group(1))] = length
    if lengths:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        if longest == 0 or (longest - shortest) / longest > CHAIN_SKEW:
            problems.append(f"lengths {shortest} to {longest} differ by more than {100 * CHAIN_SKEW:.0f}%")
    else:
        problems.append("no scan_in ports")
    check.report("scan chains", not problems,
                 f"{len(lengths)} chains traced at this level, {stitched} flops stitched"
                 + ("; " + "; ".join(problems) if problems else ""))


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit scripts/check_floorplan.py BLOCK DATABASE")
        return 1
    block_name, database = sys.argv[1:]
    check = Check()
    try:
        print(f"check_floorplan: {block_name} from {database}", flush=True)
        block, settings = load(block_name, database)
        check_utilization(check, block, settings)
        check_keepouts(check, block, settings)
        if block_name == "pcl_part":
            check_part_macros(check, block, settings)
        else:
            check_top_macros(check, block, settings)
        check_pins(check, block, block_name)
        check_layers(check, block, block_name)
        check_scan(check, block, settings)
    except Exception:
        traceback.print_exc()
        print(f"check_floorplan: FAIL {block_name}: the check could not run")
        return 1
    print(f"{check.count - check.failures} passed, {check.failures} failed", flush=True)
    return 1 if check.failures else 0


sys.exit(main())
