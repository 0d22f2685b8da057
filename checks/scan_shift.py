import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift_netlist import ROOT, Netlist, NetlistError, read_model_ports, write_cell_models

BENCH = ROOT / "checks" / "scan_shift_bench.sv"
SIMULATION_SECONDS = 1800


def fail(reason):
    print(f"CHECK scan_shift FAIL: {reason}")
    sys.exit(1)


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


# nets that carry scan_en through buffers and pairs of inverters
def enable_nets(netlist):
    start = (netlist.net("scan_en"), 0)
    found = {start}
    pending = [start]
    while pending:
        net, inversions = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port" or pin != "A":
                continue
            if is_buffer(instance.master):
                output = (netlist.net(instance.pins["Y"]), inversions)
            elif is_inverter(instance.master):
                output = (netlist.net(instance.pins["Y"]), 1 - inversions)
            else:
                continue
            if output not in found:
                found.add(output)
                pending.append(output)
    return {net for net, inversions in found if inversions == 0}


# the clock port behind a register, through buffers, inverters and clock gates
def clock_port(netlist, instance):
    net = instance.pins.get("CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        net = netlist.net(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        source, pin = driver
        if source == "port":
            return pin
        if is_buffer(source.master) or is_inverter(source.master):
            net = source.pins["A"]
        elif source.master.startswith("ICG"):
            net = source.pins["CLK"]
        else:
            return None
    return None


# scan inputs and scan outputs reached through buffers, inverters and the scan_en gate, each as
# (kind, flop instance or port name, inversions)
def reach(netlist, net, enables):
    ends = []
    seen = set()
    pending = [(netlist.net(net), 0)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out"):
                    ends.append(("port", pin, inversions))
                continue
            master = instance.master
            if pin == "SI":
                ends.append(("flop", instance, inversions))
            elif is_buffer(master) and pin == "A":
                pending.append((netlist.net(instance.pins["Y"]), inversions))
            elif is_inverter(master) and pin == "A":
                pending.append((netlist.net(instance.pins["Y"]), inversions + 1))
            elif re.match(r"AND2x", master) and pin in ("A", "B"):
                other = instance.pins["B" if pin == "A" else "A"]
                if other is not None and netlist.net(other) in enables:
                    pending.append((netlist.net(instance.pins["Y"]), inversions))
    return ends


def trace_chain(netlist, index, enables, placed):
    start = f"scan_in[{index}]"
    flops = []
    inversions = 0
    net = start
    where = start
    while True:
        ends = reach(netlist, net, enables)
        if not ends:
            return flops, inversions, f"reaches no scan input or scan output after {where}"
        if len(ends) > 1:
            names = ", ".join(end[1] if end[0] == "port" else end[1].name for end in ends[:3])
            return flops, inversions, f"forks after {where} into {names}"
        kind, target, count = ends[0]
        inversions += count
        if kind == "port":
            if target != f"scan_out[{index}]":
                return flops, inversions, f"ends at {target} instead of scan_out[{index}]"
            return flops, inversions, None
        if target.name in placed:
            return flops, inversions, f"reaches {target.name} again, which is on chain {placed[target.name]}"
        placed[target.name] = index
        flops.append(target)
        outputs = [pin for pin, kind in netlist.directions[target.master].items() if kind == "output"]
        if outputs not in (["QN"], ["Q"]):
            return flops, inversions, f"{target.name} ({target.master}) is not a scan flop with one output"
        if outputs == ["QN"]:
            inversions += 1
        net = target.pins[outputs[0]]
        where = target.name
        if net is None:
            return flops, inversions, f"{where} has an open output"


# a walking one, an alternating burst and a random burst in a field of zeros. The one sits at a
# different cycle on every chain and the random bursts differ, so an output that carries another
# chain's data can't match. Only a few flops of a chain toggle in a cycle, which keeps the gate-level
# simulation to minutes.
def stream(index, length):
    bits = [0] * length
    bits[4 + index] = 1
    for offset in range(64):
        bits[24 + offset] = (offset + index) % 2
    generator = random.Random(index + 1)
    for offset in range(64):
        bits[96 + offset] = generator.randint(0, 1)
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(ROOT / "build/flow/final/mud.v"))
    parser.add_argument("--work", default=str(ROOT / "build/checks-scan/scan_shift"))
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        fail(f"no netlist at {netlist_path}")
    print(f"netlist {netlist_path}")

    try:
        models = write_cell_models(work)
        directions, storage = read_model_ports(models)
        netlist = Netlist(netlist_path, directions)
    except NetlistError as error:
        fail(str(error))

    chains = sorted(int(port[8:-1]) for port in netlist.inputs if re.fullmatch(r"scan_in\[\d+\]", port))
    outputs = sorted(int(port[9:-1]) for port in netlist.outputs if re.fullmatch(r"scan_out\[\d+\]", port))
    if not chains or chains != outputs or "scan_en" not in netlist.inputs:
        fail(f"scan ports do not match: scan_in {chains}, scan_out {outputs}")

    # chains traced from the netlist
    problems = []
    enables = enable_nets(netlist)
    placed = {}
    lengths = {}
    parities = {}
    for index in chains:
        flops, inversions, problem = trace_chain(netlist, index, enables, placed)
        clocks = sorted({str(clock_port(netlist, flop)) for flop in flops})
        if problem is None and len(clocks) != 1:
            problem = f"flops on clocks {', '.join(clocks)}"
        if problem is not None:
            problems.append(f"chain {index} {problem}")
        else:
            lengths[index] = len(flops)
            parities[index] = inversions % 2
        first = flops[0].name if flops else "-"
        last = flops[-1].name if flops else "-"
        print(f"chain {index}: {len(flops)} flops, {inversions} inversions, clock {'/'.join(clocks) or '-'}, "
              f"first {first}, last {last}" + (f", {problem}" if problem else ""))

    registers = [instance for instance in netlist.instances.values() if instance.master in storage]
    left_out = [instance for instance in registers if instance.name not in placed]
    print(f"{len(registers)} registers, {len(placed)} on a chain")
    if left_out:
        names = ", ".join(f"{instance.name} ({instance.master})" for instance in left_out[:3])
        problems.append(f"{len(left_out)} registers on no chain, first {names}")

    if not lengths:
        fail("; ".join(problems))

    # shift
    cycles = max(lengths.values()) + 168
    streams = {index: stream(index, cycles) for index in chains}
    with open(work / "patterns.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(chains)) + "\n")
    result_file = work / "scan_out.txt"
    if result_file.exists():
        result_file.unlink()
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", str(work / "scan_shift.vvp"),
               str(BENCH), str(netlist_path)] + [str(model) for model in models]
    began = time.time()
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"iverilog failed, see {compile_log}")
    compiled = time.time()
    simulation_log = work / "simulation.log"
    command = ["vvp", "-n", str(work / "scan_shift.vvp"), f"+patterns={work / 'patterns.mem'}",
               f"+cycles={cycles}", f"+output={result_file}"]
    try:
        with open(simulation_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_SECONDS} s")
    finished = time.time()
    print(f"{cycles} shift cycles, compile {compiled - began:.0f} s, simulation {finished - compiled:.0f} s")
    if result.returncode != 0 or not result_file.is_file():
        fail(f"simulation failed, see {simulation_log}")
    lines = result_file.read_text().split()
    if len(lines) != cycles or any(len(line) != len(chains) for line in lines):
        fail(f"{result_file} holds {len(lines)} lines of {cycles}")

    # compare every output with its own input, delayed by the chain length and inverted by its parity
    for index in chains:
        if index not in lengths:
            continue
        column = len(chains) - 1 - chains.index(index)
        length = lengths[index]
        mismatches = 0
        unknown = 0
        first = None
        for cycle in range(length, cycles + 1):
            seen = lines[cycle - 1][column]
            expected = str(streams[index][cycle - length] ^ parities[index])
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                mismatches += 1
            else:
                continue
            if first is None:
                first = f"edge {cycle}: {seen} for {expected}"
        compared = cycles + 1 - length
        print(f"scan_out[{index}]: {compared} bits compared, {mismatches} wrong, {unknown} unknown"
              + (f", first at {first}" if first else ""))
        if mismatches or unknown:
            problems.append(f"scan_out[{index}] has {mismatches} wrong and {unknown} unknown bits, first at {first}")

    if problems:
        fail("; ".join(problems))
    print("CHECK scan_shift PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
