import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift_netlist import PROJECT_MODELS, ROOT, NetlistError, write_cell_models

BENCH = ROOT / "checks" / "reset_x_bench.sv"
ORDERS = ["core", "ring"]
SIMULATION_SECONDS = 1800


def fail(name, reason):
    print(f"CHECK {name} FAIL: {reason}")
    sys.exit(1)


# a copy of one RTL file without the reset assignment of one register
def remove_reset(name, specification, work):
    file_name, _, register = specification.partition(":")
    source = ROOT / "rtl" / file_name
    if not source.is_file() or not register:
        fail(name, f"--remove-reset needs FILE:REGISTER of a file in rtl/, not '{specification}'")
    lines = source.read_text().splitlines(keepends=True)
    inside = False
    single = False
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*\w*reset\s*\)", line):
            inside = True
            single = not line.rstrip().endswith("begin")
            continue
        if inside and re.match(rf"\s*{re.escape(register)}\s*<=", line):
            del lines[number]
            copy = work / file_name
            copy.write_text("".join(lines))
            print(f"reset of {register} removed from line {number + 1} of a copy of {file_name}")
            return source, copy
        if inside and (single or re.match(r"\s*end\b", line)):
            inside = False
    fail(name, f"no reset assignment of {register} in {file_name}")


# Icarus can't read the RTL's named struct patterns, so read_slang elaborates the RTL and yosys writes
# it out as plain Verilog. An unknown select then gives an unknown result, as in a gate netlist, where
# an if statement in the RTL would take its else branch, so this is the more pessimistic reading.
def elaborate(name, work, replaced):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / path for path in design["files"]]
    if replaced:
        files = [replaced[1] if path == replaced[0] else path for path in files]
    elaborated = work / "mud_rtl.v"
    script = ["read_verilog -sv -lib " + " ".join(str(model) for model in PROJECT_MODELS),
              "read_slang --top mud " + " ".join(str(path) for path in files),
              "hierarchy -top mud",
              f"write_verilog -noattr {elaborated}"]
    (work / "rtl.ys").write_text("\n".join(script) + "\n")
    with open(work / "yosys.log", "w") as log:
        result = subprocess.run(["yosys", "-s", str(work / "rtl.ys")], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not elaborated.is_file():
        fail(name, f"yosys could not elaborate the RTL, see {work / 'yosys.log'}")
    return [elaborated] + PROJECT_MODELS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--remove-reset", metavar="FILE:REGISTER",
                        help="simulate the RTL with the reset of one register removed")
    parser.add_argument("--work")
    arguments = parser.parse_args()
    name = "reset_x_netlist" if arguments.netlist else "reset_x"
    work = Path(arguments.work or ROOT / "build" / "checks-scan" / name)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.netlist and arguments.remove_reset:
        fail(name, "--remove-reset applies to the RTL only")

    began = time.time()
    if arguments.netlist:
        netlist = Path(arguments.netlist)
        if not netlist.is_file():
            fail(name, f"no netlist at {netlist}")
        try:
            sources = [netlist] + write_cell_models(work)
        except NetlistError as error:
            fail(name, str(error))
        print(f"netlist {netlist}")
    else:
        replaced = remove_reset(name, arguments.remove_reset, work) if arguments.remove_reset else None
        sources = elaborate(name, work, replaced)
        print("RTL of design.json, elaborated by read_slang")

    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-s", "reset_x_bench", "-o", str(work / "reset_x.vvp"), str(BENCH)]
    with open(compile_log, "w") as log:
        result = subprocess.run(command + [str(source) for source in sources], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(name, f"iverilog failed, see {compile_log}")
    print(f"built in {time.time() - began:.0f} s")

    # both release orders run side by side
    started = time.time()
    runs = {}
    for order in ORDERS:
        log_file = work / f"order_{order}.log"
        with open(log_file, "w") as log:
            runs[order] = subprocess.Popen(["vvp", "-n", str(work / "reset_x.vvp"), f"+order={order}"],
                                           stdout=log, stderr=subprocess.STDOUT)
    returns = {}
    for order, run in runs.items():
        try:
            returns[order] = run.wait(timeout=max(1, SIMULATION_SECONDS - (time.time() - started)))
        except subprocess.TimeoutExpired:
            for other in runs.values():
                other.kill()
            fail(name, f"simulation with +order={order} ran past {SIMULATION_SECONDS} s")
    print(f"simulated in {time.time() - started:.0f} s")

    problems = []
    for order in ORDERS:
        log_file = work / f"order_{order}.log"
        text = log_file.read_text()
        summary = re.search(r"reset_x_bench: order (\w+), (\d+) unknown samples, finished at ([\d.]+) ns", text)
        if returns[order] != 0 or summary is None:
            fail(name, f"simulation with +order={order} did not finish, see {log_file}")

        # first unknown sample of each port in each phase
        first = {}
        counts = {}
        for port, bits, at, phase in re.findall(r"reset_x_bench: (\w+) is (\S+) at ([\d.]+) ns \(([^)]+)\)", text):
            key = (port, phase)
            counts[key] = counts.get(key, 0) + 1
            first.setdefault(key, f"{bits} at {at} ns")
        if sum(counts.values()) != int(summary.group(2)):
            fail(name, f"{log_file} lists {sum(counts.values())} unknown samples of {summary.group(2)}")
        for line in re.findall(r"reset_x_bench: ((?:s_axis|ring_in)_\S+ .*)", text):
            if " is " not in line:
                print(f"order {order}, last values: {line}")
        print(f"order {order}: {summary.group(3)} ns, {summary.group(2)} unknown samples")
        for (port, phase), count in counts.items():
            print(f"  {port} unknown in {count} samples during {phase}, first {first[(port, phase)]}")
        ports = sorted({port for port, _ in counts})
        if ports:
            problems.append(f"order {order}: {', '.join(ports)} unknown")

    if problems:
        fail(name, "; ".join(problems))
    print(f"CHECK {name} PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("reset_x", f"{type(error).__name__}: {error}")
