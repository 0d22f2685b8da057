import argparse
import re
import sys
from pathlib import Path

from scan_shift import enable_nets, trace_chain
from scan_shift_netlist import Netlist, read_model_ports, write_cell_models


def connection(text, instance, pin):
    start, end = instance.span
    found = re.findall(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if len(found) != 1:
        sys.exit(f"{instance.name} has no single {pin} connection")
    return found[0]


def connect(text, instance, pin, value):
    start, end = instance.span
    statement = re.sub(r"\." + pin + r"\([^)]*\)", lambda match: f".{pin}({value})", text[start:end])
    return text[:start] + statement + text[end:]


# copies of a netlist with one scan fault, for the must-fail runs of the scan shift check:
#   swap    the scan inputs of the tenth flops of chains 0 and 1 are exchanged
#   open    the scan input of the tenth flop of chain 2 is left open
#   enable  the scan enable of the tenth flop of chain 3 is tied low
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mode", choices=["swap", "open", "enable"], required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)

    directions, _ = read_model_ports(write_cell_models(output.parent))
    netlist = Netlist(arguments.netlist, directions)
    enables = enable_nets(netlist)
    chains = [trace_chain(netlist, index, enables, {})[0] for index in range(4)]
    text = netlist.text
    first = chains[0][9]
    second = chains[1][9]
    third = chains[2][9]
    fourth = chains[3][9]

    # edits go from the end of the file backwards, so earlier spans stay valid
    if arguments.mode == "swap":
        edits = [(first, "SI", connection(text, second, "SI")), (second, "SI", connection(text, first, "SI"))]
    elif arguments.mode == "open":
        edits = [(third, "SI", "")]
    else:
        edits = [(fourth, "SE", "1'b0")]
    for instance, pin, value in sorted(edits, key=lambda edit: -edit[0].span[0]):
        text = connect(text, instance, pin, value)
        print(f"{instance.name}.{pin} now on '{value.strip()}'")
    output.write_text(text)


if __name__ == "__main__":
    main()
