import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY_GROUPS = ["AO_{}_211120.lib.gz", "INVBUF_{}_220122.lib.gz", "OA_{}_211120.lib.gz",
                  "SEQ_{}_220123.lib", "SIMPLE_{}_211120.lib.gz"]
PROJECT_MODELS = [ROOT / "sim" / "clock_gate_cells.sv", ROOT / "sim" / "fakeram7_64x256.sv",
                  ROOT / "sim" / "fakeram_256x64.sv"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# the clock gate's Liberty view is a state table that yosys can't model, so the project's own model
# stands in for it, next to the project's macro models.
def write_cell_models(work):
    platform = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
    script = []
    for vt in ["L", "R", "SL"]:
        for group in LIBRARY_GROUPS:
            library = platform / ("asap7sc7p5t_" + group.format(vt + "VT_SS_nldm"))
            if not library.is_file():
                raise NetlistError(f"no Liberty file {library}")
            script.append(f"read_liberty -ignore_miss_func {library}")
    models = work / "cells.v"
    script.append(f"write_verilog -noattr {models}")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(work / "cells.ys")], capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        raise NetlistError("yosys could not write the cell models: " + result.stderr.strip()[-400:])
    return [models] + PROJECT_MODELS


# pin directions of every model, and the models that hold state
def read_model_ports(paths):
    directions = {}
    storage = set()
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;,)]*(?:,\s*(?!input|output)[A-Za-z_]\w*)*)", body):
                kind, rest = declaration.groups()
                rest = re.sub(r"\b(logic|wire|reg)\b|\[[^]]*\]", " ", rest)
                for pin in re.findall(r"[A-Za-z_]\w*", rest):
                    pins[pin] = kind
            directions[name] = pins
            if re.search(r"\breg\b", body) and "GCLK" not in pins:
                storage.add(name)
    return directions, storage


class Instance:
    __slots__ = ("name", "master", "pins", "span")

    def __init__(self, name, master, pins, span):
        self.name = name
        self.master = master
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path, directions):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.directions = directions
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self._parse()
        self.drivers = {}
        self.loads = {}
        for port in self.inputs:
            self.drivers[self.net(port)] = ("port", port)
        for port in self.outputs:
            self.loads.setdefault(self.net(port), []).append(("port", port))
        for instance in self.instances.values():
            pins = directions.get(instance.master)
            if pins is None:
                raise NetlistError(f"no model of {instance.master} (instance {instance.name})")
            for pin, net in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{instance.master} has no pin {pin} (instance {instance.name})")
                if net is None:
                    continue
                net = self.net(net)
                if pins[pin] == "output":
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _parse(self):
        # comments are blanked, not removed, so that offsets stay those of the file
        text = re.sub(r"//[^\n]*", lambda comment: " " * len(comment.group()), self.text)
        names = [(match.group().lstrip("\\"), match.start()) for match in TOKEN.finditer(text)]
        position = 0
        count = len(names)

        def statement_end(start):
            end = start
            while end < count and names[end][0] != ";":
                end += 1
            return end

        def signal(start):
            name = names[start][0]
            if start + 3 < count and names[start + 1][0] == "[" and names[start + 3][0] == "]":
                return name + "[" + names[start + 2][0] + "]", start + 4
            return name, start + 1

        while position < count and names[position][0] != "module":
            position += 1
        if position == count:
            raise NetlistError(f"{self.path} holds no module")
        position = statement_end(position) + 1
        while position < count:
            word = names[position][0]
            end = statement_end(position)
            if word == "endmodule":
                break
            if end == count:
                raise NetlistError(f"{self.path}: statement at offset {names[position][1]} has no end")
            if word in ("input", "output"):
                width = None
                cursor = position + 1
                if names[cursor][0] == "[":
                    width = (int(names[cursor + 1][0]), int(names[cursor + 3][0]))
                    cursor += 5
                for name, _ in names[cursor:end]:
                    if name == ",":
                        continue
                    if width is None:
                        bits = [name]
                    else:
                        low, high = min(width), max(width)
                        bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                    (self.inputs if word == "input" else self.outputs).extend(bits)
            elif word == "assign":
                target, cursor = signal(position + 1)
                if names[cursor][0] != "=":
                    raise NetlistError(f"{self.path}: unparsed assign at offset {names[position][1]}")
                source, cursor = signal(cursor + 1)
                if cursor != end:
                    raise NetlistError(f"{self.path}: unparsed assign at offset {names[position][1]}")
                self.alias[target] = source
            elif word not in ("wire", "supply0", "supply1"):
                self._instance(names, position, end, signal)
            position = end + 1

    def _instance(self, names, start, end, signal):
        master = names[start][0]
        name = names[start + 1][0]
        if names[start + 2][0] != "(":
            raise NetlistError(f"{self.path}: unparsed statement '{master} {name}' at offset {names[start][1]}")
        pins = {}
        cursor = start + 3
        while cursor < end and names[cursor][0] == ".":
            pin = names[cursor + 1][0]
            if names[cursor + 2][0] != "(":
                raise NetlistError(f"{self.path}: unparsed pin {pin} of {name}")
            cursor += 3
            if names[cursor][0] == ")":
                pins[pin] = None
                cursor += 1
            elif names[cursor][0] == "{":
                depth = 0
                while True:
                    if names[cursor][0] == "{":
                        depth += 1
                    elif names[cursor][0] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                pins[pin] = None
                cursor += 2
            else:
                net, cursor = signal(cursor)
                pins[pin] = net
                if names[cursor][0] != ")":
                    raise NetlistError(f"{self.path}: unparsed connection of {name}.{pin}")
                cursor += 1
            if names[cursor][0] == ",":
                cursor += 1
        if names[cursor][0] != ")" or cursor + 1 != end:
            raise NetlistError(f"{self.path}: unparsed instance {name} ({master})")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = Instance(name, master, pins, (names[start][1], names[end][1] + 1))
