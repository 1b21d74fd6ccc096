"""Shifts a pseudo-random pattern through every scan chain of the binner's netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CHAINS = 8
LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")
ICG_MODEL = "ICGx1_ASAP7_75t_R"
BUILD_LIMIT_S = 300
RUN_LIMIT_S = 900

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg"}


class ScanError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        for statement in Path(path).read_text().split(";"):
            match = ASSIGN.match(statement)
            if match:
                self.aliases[match[2]].append(match[1])
                continue
            match = STATEMENT.match(statement)
            if not match or match[1] in KEYWORDS:
                continue
            master, instance, body = match[1], match[2], match[3]
            self.masters[instance] = master
            self.pins[instance] = {pin: net for pin, net in PIN.findall(body) if net}
            for pin, net in self.pins[instance].items():
                self.loads[net].append((instance, pin))

    def scan_flops(self):
        return [name for name, master in self.masters.items() if master.startswith("SDF")]


def repeater(master):
    """Inversion of a buffer or inverter master, None for any other cell."""
    if re.match(r"(BUF|HB\d)", master):
        return 0
    if re.match(r"(INV|CKINV)", master):
        return 1
    return None


def next_hops(netlist, net):
    """Scan inputs and ports that net reaches through buffers and inverters."""
    hops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            hops.append((current, inversions))
        for alias in netlist.aliases.get(current, []):
            pending.append((alias, inversions))
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.masters[instance]
            if master.startswith("SDF") and pin == "SI":
                hops.append((instance, inversions))
            elif repeater(master) is not None and pin == "A" and "Y" in netlist.pins[instance]:
                pending.append((netlist.pins[instance]["Y"], inversions + repeater(master)))
    return hops


def trace(netlist, chain, on_chains):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        hops = next_hops(netlist, net)
        if not hops:
            raise ScanError(f"chain {chain} is cut after {len(flops)} flops: {net} reaches no scan input")
        if len(hops) > 1:
            names = ", ".join(name for name, _ in hops)
            raise ScanError(f"chain {chain} forks after {len(flops)} flops: {net} reaches {names}")
        name, hop_inversions = hops[0]
        inversions += hop_inversions
        if name.startswith("scan_out"):
            if name != f"scan_out[{chain}]":
                raise ScanError(f"chain {chain} ends on {name}")
            return len(flops), inversions % 2
        if name in on_chains:
            raise ScanError(f"chain {chain} runs into {name}, already on chain {on_chains[name]}")
        on_chains[name] = chain
        flops.append(name)
        inversions += 1
        net = netlist.pins[name].get("QN")
        if net is None:
            raise ScanError(f"chain {chain} is cut after {len(flops)} flops: {name} drives nothing")


def run(command, log, limit):
    # yosys can hang with a long TMPDIR
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as text:
        try:
            status = subprocess.run(command, stdout=text, stderr=subprocess.STDOUT, env=environment,
                                    timeout=limit).returncode
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} did not finish in {limit} s, see {log}")
    if status != 0:
        raise ScanError(f"{command[0]} stopped with status {status}, see {log}")


def write_models(netlist, work):
    """Cell models from the platform's Liberty, and the clock gates' models."""
    if "FLOW_HOME" not in os.environ:
        raise ScanError("FLOW_HOME is not set")
    library_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    commands = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise ScanError(f"no {group} {threshold} library in {library_dir}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    cells = work / "cells.v"
    commands.append(f"write_verilog -noattr {cells}")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "models.log", BUILD_LIMIT_S)

    # read_liberty leaves the clock gates out, so each size and threshold
    # is mapped to the one latch model
    gates = sorted({master for master in netlist.masters.values() if master.startswith("ICG")} - {ICG_MODEL})
    wrappers = work / "clock_gates.v"
    with open(wrappers, "w") as text:
        for master in gates:
            text.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                       f"  {ICG_MODEL} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                       f"endmodule\n")
    return [cells, wrappers, PROJECT / f"tb/cells/{ICG_MODEL}.sv", *sorted((PROJECT / "tb/macros").glob("*.sv"))]


def simulate(netlist_path, models, chains, work):
    image = work / "scan_shift.vvp"
    sources = [PROJECT / "tb/scan_shift_tb.sv", netlist_path, *models]
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), *map(str, sources)], work / "build.log",
        BUILD_LIMIT_S)

    plusargs = []
    for chain, (length, parity) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={parity}"]
    started = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True,
                                timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise ScanError(f"vvp did not finish in {RUN_LIMIT_S} s")
    print(f"simulated in {time.time() - started:.0f} s")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist with the stitched chains")
    parser.add_argument("--work", required=True, help="scratch folder")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        netlist = Netlist(arguments.netlist)
        flops = netlist.scan_flops()
        if not flops:
            raise ScanError(f"{arguments.netlist} holds no scan flops")
        on_chains = {}
        chains = [trace(netlist, chain, on_chains) for chain in range(CHAINS)]
        if len(on_chains) != len(flops):
            raise ScanError(f"the chains hold {len(on_chains)} of the {len(flops)} scan flops")
        print(f"traced {CHAINS} chains through {len(flops)} scan flops")
        models = write_models(netlist, work)
        result = simulate(Path(arguments.netlist).resolve(), models, chains, work)
    except ScanError as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    print(result.stdout, end="")
    lines = [line for line in result.stdout.splitlines() if re.match(r"chain \d+ ", line)]
    passed = [line for line in lines if line.endswith("PASS")]
    verdict = re.search(r"^scan shift: .*PASS$", result.stdout, re.M)
    if result.returncode != 0 or len(lines) != CHAINS or len(passed) != CHAINS or not verdict:
        print(result.stderr, end="")
        print(f"scan shift: FAIL, {len(passed)} of {CHAINS} chains passed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
