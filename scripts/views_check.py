"""Judges one level's hand-off views from what scripts/views_check.tcl read
back, reads the GDS itself, and writes the record to readback.txt beside the
views. Any view that was not read, or any line that cannot be parsed, fails."""

import argparse
import re
import statistics
import sys
from pathlib import Path

import klayout.db

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CLOCKS = ("clk", "hclk")
CHECKS = ("clock-to-output", "setup", "hold")
TIMED_ARCS = {"setup_rising", "hold_rising", "rising_edge"}
WARNING = re.compile(r"^\[?(WARNING|Warning)\b")
ERROR = re.compile(r"^\[?(ERROR|Error)\b")
TIMING = re.compile(r"^(clock-to-output|clock-to-output-min|setup|hold) (\S+) (\S+) (-?[\d.]+)$")
DIE_TOLERANCE = 0.001


class Record:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def say(self, text):
        self.lines.append(text)
        print(text, flush=True)

    def verdict(self, ok, text):
        self.say(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures += 1
        return ok


def findings(record, work, view):
    """The session's findings, or None when the session did not finish."""
    path = work / f"{view}.txt"
    if (work / f"{view}.failed").exists() or not path.exists():
        record.verdict(False, f"{view}: the read-back session failed, see {work / view}.log")
        return None
    return [line for line in path.read_text().splitlines() if line.strip()]


def read_messages(record, work, view):
    """Warnings and errors printed while the view itself was read."""
    log = work / f"{view}.log"
    if not log.exists():
        record.verdict(False, f"{view}: no log of its read-back session")
        return None
    inside = False
    seen = False
    messages = []
    for line in log.read_text(errors="replace").splitlines():
        if line == f"views-check: reading {view}":
            inside = seen = True
        elif line == f"views-check: read {view}":
            inside = False
        elif inside and (WARNING.match(line) or ERROR.match(line)):
            messages.append(line)
    if not seen:
        record.verdict(False, f"{view}: its read never started, see {log}")
        return None
    return messages


def clean_read(record, work, view, what):
    messages = read_messages(record, work, view)
    if messages is None:
        return
    if record.verdict(not messages, f"{view}: {what}, {len(messages)} warnings or errors while reading, limit 0"):
        return
    for message in messages[:5]:
        record.say(f"  {message}")


def parse(record, view, lines, patterns):
    """Lines sorted by their first word; an unknown line fails the view."""
    parsed = {name: [] for name in patterns}
    for line in lines:
        for name, pattern in patterns.items():
            match = re.match(pattern, line)
            if match:
                parsed[name].append(match.groups())
                break
        else:
            record.verdict(False, f"{view}: unparsed finding: {line}")
    return parsed


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def compare_pins(record, view, pins, ports, supplies):
    """Pins against the netlist's ports by name and direction; extra pins
    pass only where the LEF names them supply pins."""
    extra = set(pins) - set(ports)
    missing = set(ports) - set(pins)
    turned = {name for name in set(pins) & set(ports) if pins[name] != ports[name]}
    for name in sorted(extra - set(supplies)):
        record.verdict(False, f"{view}: pin {name} is no port of the netlist")
    for name in sorted(missing):
        record.verdict(False, f"{view}: port {name} of the netlist has no pin")
    for name in sorted(turned):
        record.verdict(False, f"{view}: pin {name} is {pins[name]}, the netlist's port {ports[name]}")
    matched = len(set(pins) & set(ports)) - len(turned)
    supplied = sorted(extra & set(supplies))
    beside = f"; beside them the LEF's supply pins {listed(f'{name} ({pins[name]})' for name in supplied)}" if supplied else ""
    record.verdict(not (extra - set(supplies) or missing or turned),
                   f"{view}: {matched} of {len(ports)} ports match by name and direction{beside}")


def read_die(path):
    units = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no DIEAREA with its units")


def check_gds(record, views, die):
    layout = klayout.db.Layout()
    layout.read(str(views / "binner.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    record.verdict(tops == ["binner"], f"binner.gds: top cells {', '.join(tops) or 'none'}, expected binner alone")
    if not tops:
        return
    box = layout.top_cells()[0].dbbox()
    extent = [box.left, box.bottom, box.right, box.top]
    off = max(abs(a - b) for a, b in zip(extent, die))
    record.verdict(off <= DIE_TOLERANCE,
                   f"binner.gds: extent ({box.left:g} {box.bottom:g}) ({box.right:g} {box.top:g}) um, "
                   f"{box.width():g} x {box.height():g} um, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, "
                   f"off by {off:.4f} um, limit {DIE_TOLERANCE} um")


def timing(parsed):
    return {(check, clock, port): float(value) for check, clock, port, value in parsed}


def compare_timing(record, corner, model, block, tolerance, ports):
    clocks = sorted(set(CLOCKS) | {clock for kind, clock, port in set(model) | set(block)})
    for check in CHECKS:
        for clock in clocks:
            model_ports = {port: value for (kind, name, port), value in model.items() if (kind, name) == (check, clock)}
            block_ports = {port: value for (kind, name, port), value in block.items() if (kind, name) == (check, clock)}
            label = f"{corner} {check} at {clock}"
            for port in sorted(set(model_ports) - set(block_ports)):
                record.verdict(False, f"{label}: {port} has an arc in the model and no path in the block")
            for port in sorted(set(block_ports) - set(model_ports)):
                record.verdict(False, f"{label}: {port} has a path in the block and no arc in the model")
            shared = sorted(set(model_ports) & set(block_ports))
            if not shared:
                record.verdict(False, f"{label}: no port timed on both sides, nothing compared")
                continue
            differences = {port: model_ports[port] - block_ports[port] for port in shared}
            over = [port for port in shared if abs(differences[port]) > tolerance]
            for port in over[:5]:
                record.verdict(False, f"{label}: {port} model {model_ports[port]:.2f} ps, block {block_ports[port]:.2f} ps, "
                                      f"off by {differences[port]:+.2f} ps, tolerance {tolerance} ps")
            worst = max(shared, key=lambda port: abs(differences[port]))
            typical = statistics.median(abs(value) for value in differences.values())
            record.verdict(not over, f"{label}: {len(shared)} ports, model less block worst {differences[worst]:+.3f} ps "
                                     f"({worst}), typical {typical:.3f} ps, tolerance {tolerance} ps"
                                     + (f", {len(over)} over" if over else ""))

    timed = {port for kind, clock, port in set(model) | set(block)}
    for direction in ("input", "output"):
        untimed = [name for name, way in ports.items() if way == direction and name not in timed]
        if untimed:
            record.say(f"not compared: {corner} {len(untimed)} {direction}s with no check or arc on either side ({listed(untimed)})")

    # the latest arrival is all that the model carries
    spreads = {}
    for (kind, clock, port), value in block.items():
        if kind == "clock-to-output-min" and ("clock-to-output", clock, port) in block:
            spreads[f"{port} at {clock}"] = block[("clock-to-output", clock, port)] - value
    if spreads:
        widest = max(spreads, key=spreads.get)
        record.say(f"not compared: {corner} earliest clock-to-output, which the model lacks; the block's is up to "
                   f"{spreads[widest]:.1f} ps before the latest ({widest}), typically {statistics.median(spreads.values()):.1f} ps")


def model_arcs(record, path):
    """Timing types in the model beyond the compared ones, said plainly."""
    kinds = {}
    for kind in re.findall(r"timing_type\s*:\s*(\w+)\s*;", path.read_text()):
        kinds[kind] = kinds.get(kind, 0) + 1
    others = {kind: count for kind, count in kinds.items() if kind not in TIMED_ARCS}
    if others:
        record.say(f"not compared: {path.name} arcs " + ", ".join(f"{kind} ({count})" for kind, count in sorted(others.items())))


def read_back(record, work, view, what, patterns):
    """The parsed findings of a view's session, or None when it did not finish."""
    lines = findings(record, work, view)
    if lines is None:
        return None
    clean_read(record, work, view, what)
    return parse(record, view, lines, patterns)


def check_netlist(record, work):
    parsed = read_back(record, work, "binner.v", "read and linked on the platform's cells", {"port": r"^port (\S+) (\w+)$"})
    if parsed is None:
        return {}
    ports = dict(parsed["port"])
    directions = list(ports.values())
    record.verdict(bool(ports), f"binner.v: {len(ports)} ports, {directions.count('input')} inputs, "
                                f"{directions.count('output')} outputs, {directions.count('inout')} inouts")
    return ports


def check_lef(record, work, ports, die):
    parsed = read_back(record, work, "binner.lef", "read on the technology LEF",
                       {"size": r"^size ([\d.]+) ([\d.]+)$", "pin": r"^pin (\S+) (\w+) (\w+)$"})
    if parsed is None:
        return {}
    pins = {name: direction for name, direction, use in parsed["pin"] if use == "signal"}
    supplies = {name: use for name, direction, use in parsed["pin"] if use in ("power", "ground")}
    record.say(f"binner.lef: {len(pins)} signal pins, supply pins "
               + (", ".join(f"{name} ({use})" for name, use in sorted(supplies.items())) or "none"))
    compare_pins(record, "binner.lef", pins, ports, {})
    for width, height in parsed["size"]:
        off = max(abs(float(width) - (die[2] - die[0])), abs(float(height) - (die[3] - die[1])))
        record.verdict(off <= DIE_TOLERANCE, f"binner.lef: outline {width} x {height} um against the die, "
                                             f"off by {off:.4f} um, limit {DIE_TOLERANCE} um")
    record.verdict(len(parsed["size"]) == 1, f"binner.lef: {len(parsed['size'])} outlines of the macro binner, expected 1")
    return supplies


def check_mode(record, work, mode):
    view = f"binner_{mode}.sdc"
    parsed = read_back(record, work, view, "read on the netlist", {"clocks": r"^clocks (\d+)$"})
    if parsed is not None:
        clocks = parsed["clocks"]
        record.verdict(bool(clocks) and int(clocks[0][0]) > 0, f"{view}: {clocks[0][0] if clocks else 'no'} clocks defined")


def check_corner(record, args, corner, ports, supplies):
    library = f"binner_{corner}.lib"
    model = read_back(record, args.work, library, "read and linked in the wrapper",
                      {"timing": TIMING.pattern, "pin": r"^pin (\S+) (\w+)$"})
    if model is not None:
        compare_pins(record, library, dict(model["pin"]), ports, supplies)
        model_arcs(record, args.views / library)

    spef = f"binner_{corner}.spef"
    block = read_back(record, args.work, spef, "read onto the database",
                      {"timing": TIMING.pattern, "annotation": r"^(unannotated|partially) (loaded|unloaded) (\S+)$"})
    if block is not None:
        loaded = [name for section, reach, name in block["annotation"] if section == "partially" or reach == "loaded"]
        unloaded = [name for section, reach, name in block["annotation"] if section == "unannotated" and reach == "unloaded"]
        record.verdict(not loaded, f"{spef}: {len(loaded)} drivers of nets with a load left without parasitics, limit 0"
                                   + (f" ({listed(loaded)})" if loaded else "")
                                   + f"; {len(unloaded)} drivers of nets without a load have none, as expected")

    if model is None or block is None:
        record.verdict(False, f"{corner}: port timing not compared, a session failed")
    else:
        compare_timing(record, corner, timing(model["timing"]), timing(block["timing"]), args.tolerance, ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()
    record = Record()
    record.say(f"views of {args.level} read back from {args.views}")

    ports = check_netlist(record, args.work)
    die = read_die(args.def_file)
    check_gds(record, args.views, die)
    supplies = check_lef(record, args.work, ports, die)
    for mode in MODES:
        check_mode(record, args.work, mode)
    for corner in CORNERS:
        check_corner(record, args, corner, ports, supplies)

    verdict = "PASS" if record.failures == 0 else f"FAIL, {record.failures} failed"
    record.say(f"views-check {args.level}: {verdict}")
    (args.views / "readback.txt").write_text("\n".join(record.lines) + "\n")
    return 0 if record.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
