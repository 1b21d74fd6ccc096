"""Holds the floorplan and the placed design to the floorplan and scan targets of the specification."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

import odb

UTILISATION_PCT = 52.0
UTILISATION_TOLERANCE = 1.5
ASPECT_RATIO = 4.5
CHANNEL_UM = (7.0, 9.0)
ROUTING_LAYERS = ("M2", "M7")
CHAINS = 8
BUS_CHAIN = 7
ROW_ORDER = ["fakeram7_256x32"] * 8 + ["fakeram_256x64"] * 6 + ["fakeram7_256x32"] * 8
PIN_RULES = [
    # pattern, side, half-width of the centre window in um (None: anywhere on the edge)
    ("clk", "north", 5.0),
    ("rst_n", "north", 5.0),
    ("gs_*", "north", None),
    ("rs_*", "south", 35.0),
    ("h*", "east", None),
    ("scan_*", "east", None),
]

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match[1]] = match[2]
    return settings


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_settings(settings):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT_RATIO",
                "SCAN_CHAINS", "SCAN_BUS_CHAIN", "MACRO_CHANNEL_WIDTH"):
        if key not in settings:
            raise RuntimeError(f"the settings have no {key}")
    layers = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    report(layers == ROUTING_LAYERS, "routing layers",
           f"{layers[0]}..{layers[1]} in the settings, the specification's {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}")
    report(float(settings["FLOORPLAN_UTILIZATION"]) == UTILISATION_PCT, "utilisation setting",
           f"{settings['FLOORPLAN_UTILIZATION']}%, target {UTILISATION_PCT:g}%")
    report(float(settings["FLOORPLAN_ASPECT_RATIO"]) == ASPECT_RATIO, "aspect ratio setting",
           f"{settings['FLOORPLAN_ASPECT_RATIO']}:1, target {ASPECT_RATIO:g}:1")
    report(int(settings["SCAN_CHAINS"]) == CHAINS and int(settings["SCAN_BUS_CHAIN"]) == BUS_CHAIN, "scan settings",
           f"{settings['SCAN_CHAINS']} chains, hclk on chain {settings['SCAN_BUS_CHAIN']}")
    channel = float(settings["MACRO_CHANNEL_WIDTH"])
    report(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1], "channel setting", f"{channel:g} um")


def check_utilisation(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getType().startswith("ENDCAP"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    share = 100.0 * used / core_area
    report(abs(share - UTILISATION_PCT) <= UTILISATION_TOLERANCE, "utilisation at the start",
           f"{share:.1f}% of a {microns(block, core.dx()):.1f} x {microns(block, core.dy()):.1f} um core "
           f"(cells and macros {used:.0f} um2), target {UTILISATION_PCT:g}%")
    ratio = core.dx() / core.dy()
    report(abs(ratio - ASPECT_RATIO) <= 0.1, "aspect ratio", f"{ratio:.2f}:1")


def check_macros(block):
    macros = sorted(macros_of(block), key=lambda inst: inst.getBBox().xMin())
    masters = [inst.getMaster().getName() for inst in macros]
    report(masters == ROW_ORDER, "macro row", f"{len(macros)} macros west to east: "
           f"{masters.count('fakeram7_256x32')} banks and {masters.count('fakeram_256x64')} setup-store macros"
           + ("" if masters == ROW_ORDER else f", order {masters}"))
    if not macros:
        return

    core = block.getCoreArea()
    core_middle = (core.yMin() + core.yMax()) / 2
    bottoms = {inst.getBBox().yMin() for inst in macros}
    middle = (min(bottoms) + macros[0].getBBox().yMax()) / 2
    report(len(bottoms) == 1 and abs(middle - core_middle) <= 2.2 * block.getDbUnitsPerMicron(), "macro centre line",
           f"{len(bottoms)} row height(s), row centre {microns(block, middle - core_middle):+.2f} um from the core's")

    orientations = [inst.getOrient() for inst in macros]
    expected = ["MY", "R0"] * (len(macros) // 2)
    report(orientations == expected, "macro orientation",
           "left of each pair MY, right R0" if orientations == expected else f"found {orientations}")

    channels = [microns(block, right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(macros[0::2], macros[1::2])]
    report(all(CHANNEL_UM[0] <= width <= CHANNEL_UM[1] for width in channels), "pin channels",
           f"{len(channels)} channels of {min(channels):.2f} to {max(channels):.2f} um")

    banks = [inst.getName() for inst in macros if inst.getMaster().getName() == "fakeram7_256x32"]
    numbers = [int(match[1]) if (match := re.search(r"(\d+)", name)) else -1 for name in banks]
    report(numbers == list(range(16)), "bank order", f"west to east {numbers}")


def check_keepouts(block):
    macros = sorted(macros_of(block), key=lambda inst: inst.getBBox().xMin())
    halos = [inst for inst in macros if inst.getHalo() is not None]
    report(len(halos) == len(macros) and macros, "macro halos", f"{len(halos)} of {len(macros)} macros have a halo")

    blocked = []
    for left, right in zip(macros[1:-1:2], macros[2::2]):
        gap = (left.getBBox().xMax(), right.getBBox().xMin())
        covered = any(blockage.getBBox().xMin() <= gap[0] and blockage.getBBox().xMax() >= gap[1]
                      for blockage in block.getBlockages())
        blocked.append(covered)
    report(blocked and all(blocked), "blockages between pairs", f"{sum(blocked)} of {len(blocked)} gaps blocked")

    crossing = []
    for row in block.getRows():
        box = row.getBBox()
        for inst in macros:
            macro = inst.getBBox()
            halo = inst.getHalo()
            grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
            if (box.xMin() < macro.xMax() + grow[2] and macro.xMin() - grow[0] < box.xMax()
                    and box.yMin() < macro.yMax() + grow[3] and macro.yMin() - grow[1] < box.yMax()):
                crossing.append(row.getName())
    report(not crossing, "rows clear of macros and halos", f"{len(crossing)} rows cross a macro or its halo")


def side_of(block, box):
    die = block.getDieArea()
    sides = {"north": die.yMax() - box.yMax(), "south": box.yMin() - die.yMin(),
             "east": die.xMax() - box.xMax(), "west": box.xMin() - die.xMin()}
    return min(sides, key=sides.get)


def check_pins(block):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    tech_layers = [layer.getName() for layer in block.getDb().getTech().getLayers() if layer.getType() == "ROUTING"]
    allowed = tech_layers[tech_layers.index(ROUTING_LAYERS[0]):tech_layers.index(ROUTING_LAYERS[1]) + 1]
    misplaced, layers, counted = [], set(), defaultdict(int)
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        box = boxes[0]
        layers.add(box.getTechLayer().getName())
        rule = next((rule for rule in PIN_RULES if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            misplaced.append(f"{name} has no rule")
            continue
        pattern, side, window = rule
        counted[pattern] += 1
        found = side_of(block, box)
        middle = (box.xMin() + box.xMax()) / 2
        if found != side:
            misplaced.append(f"{name} on the {found} edge")
        elif window is not None and abs(middle - centre) > window * block.getDbUnitsPerMicron():
            misplaced.append(f"{name} {microns(block, middle - centre):+.1f} um from the centre")
    summary = ", ".join(f"{pattern} {rule[1]} ({counted[pattern]})" for rule in PIN_RULES for pattern in [rule[0]])
    report(not misplaced, "pin sides", summary if not misplaced else "; ".join(misplaced[:8]))
    report(layers <= set(allowed), "pin layers", ", ".join(sorted(layers)))


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB")) and inst.getMaster().getType() == "CORE"


def loads_through_buffers(net):
    """Scan inputs and ports that a net reaches, through buffers and inverters."""
    scan_inputs, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(inst)
            elif is_buffer(inst):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return scan_inputs, ports


def clock_of(inst):
    """The clock port that reaches a flop's clock pin, through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(200):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source else None
    return None


def check_scan(block, settings):
    first_stage = settings.get("SCAN_SYNC_FIRST_STAGE", "*.stage1*")
    plain_pattern = settings.get("SCAN_PLAIN_FLOPS", "*reset_sync*")
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    stray = [name for name in plain if not fnmatch.fnmatchcase(name, plain_pattern)]
    report(not stray, "plain flops", f"{len(plain)} without scan, all in the reset synchroniser"
           if not stray else f"{len(stray)} outside the reset synchroniser, such as {stray[:3]}")

    placed, faults = set(), []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            faults.append(f"chain {index} has no scan_in")
            continue
        chain, net, ending = [], bterm.getNet(), []
        while True:
            scan_inputs, ports = loads_through_buffers(net)
            if len(scan_inputs) > 1:
                faults.append(f"chain {index} forks after {len(chain)} flops")
                break
            if not scan_inputs:
                ending = ports
                break
            flop = scan_inputs[0]
            if flop.getName() in placed:
                faults.append(f"chain {index} loops at {flop.getName()}")
                break
            placed.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        if f"scan_out[{index}]" not in ending:
            faults.append(f"chain {index} ends at {ending or 'nothing'}")
        clocks = {clock_of(flop) for flop in chain}
        wanted = "hclk" if index == BUS_CHAIN else "clk"
        if clocks != {wanted}:
            faults.append(f"chain {index} has clocks {sorted(map(str, clocks))}, wants {wanted}")
        if chain and fnmatch.fnmatchcase(chain[-1].getName(), first_stage):
            faults.append(f"chain {index} ends on the synchroniser first stage {chain[-1].getName()}")
        print(f"     chain {index}: {len(chain)} flops on {wanted}")
    missing = len(scan_flops) - len(placed)
    if missing:
        faults.append(f"{missing} scan flops on no chain")
    report(not faults, "scan chains", f"{CHAINS} chains hold all {len(scan_flops)} scan flops" if not faults else "; ".join(faults[:6]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()

    steps = [
        ("settings", lambda: check_settings(read_settings(args.settings))),
        ("floorplan database", lambda: check_utilisation(read_block(args.floorplan))),
    ]
    for label, step in steps:
        try:
            step()
        except Exception as error:
            report(False, label, f"cannot be read: {error}")
    try:
        placed = read_block(args.placed)
        settings = read_settings(args.settings)
        for step in (check_macros, check_keepouts, check_pins):
            step(placed)
        check_scan(placed, settings)
    except Exception as error:
        report(False, "placed database", f"cannot be read: {error}")

    print(f"{len(failures)} of the floorplan and scan items failed" if failures else "all floorplan and scan items passed")
    sys.exit(1 if failures else 0)


main()
