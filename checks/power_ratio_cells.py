#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
NETLIST_CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "ff": None, "other": []} if name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        pin = cell["pins"].setdefault(name, {})
                    elif cell is not None and kind == "ff" and len(stack) == 3:
                        cell["ff"] = {"states": [state.strip() for state in name.split(",")]}
                    elif cell is not None and kind in ("latch", "statetable") and len(stack) == 3:
                        cell["other"].append(kind)
                    if line.rstrip().endswith("}"):
                        stack.pop()
                    continue
                if cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if len(stack) == 3 and stack[-1] == "pin" and key in ("direction", "function"):
                            pin[key] = value.strip()
                        elif len(stack) == 3 and stack[-1] == "ff":
                            cell["ff"][key] = value.strip()
                closes = line.count("}") - line.count("{")
                for _ in range(max(closes, 0)):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell":
                            cell = None
                        elif kind == "pin":
                            pin = None
    return cells


def expression(function):
    # the Liberty functions use ! for not, * for and, + for or
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^]+", function):
        raise ValueError(f"unsupported function {function}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def model(name, cell):
    if cell["other"]:
        raise ValueError(f"{name} has {', '.join(cell['other'])}, which needs a model of its own")
    pins = {pin: data for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")}
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {pins[pin]['direction']} {pin}" for pin in pins))
    lines.append(");")
    flop = cell["ff"]
    if flop:
        unsupported = set(flop) - {"states", "clocked_on", "next_state", "power_down_function"}
        if unsupported:
            raise ValueError(f"{name} flip-flop has {', '.join(sorted(unsupported))}")
        state, complement = flop["states"]
        clock = flop["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!')})")
        lines.append(f"    {state} <= {expression(flop['next_state'])};")
    for pin, data in pins.items():
        if data["direction"] == "output":
            if "function" not in data:
                raise ValueError(f"{name} output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(data['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--modelled", action="append", default=[], help="a cell that has a model of its own")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    used = set()
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = NETLIST_CELL.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                used.add(match.group(1))
    used.discard("mud")
    wanted = used - set(arguments.modelled)

    cells = read_cells(arguments.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"no Liberty cell for {', '.join(missing)}")
    with open(arguments.output, "w") as output:
        for name in sorted(cells):
            try:
                output.write(model(name, cells[name]))
            except ValueError as error:
                sys.exit(str(error))
    print(f"CELLS {len(cells)} models written to {arguments.output}")


if __name__ == "__main__":
    main()
