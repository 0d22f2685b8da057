#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (.+?)\s*$")


def read_saif(path):
    duration = None
    timescale = None
    scopes = []
    activity = {}
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            entry = ENTRY.match(line)
            if entry:
                key = (tuple(scopes), entry.group(1))
                activity[key] = (int(entry.group(3)), int(entry.group(4)))
                continue
            instance = INSTANCE.match(line)
            if instance:
                scopes.append(instance.group(1))
                continue
            stripped = line.strip()
            if stripped.startswith("(DURATION "):
                duration = int(stripped[10:].rstrip(")"))
            elif stripped.startswith("(TIMESCALE "):
                timescale = stripped[11:].rstrip(")")
            elif stripped == "(NET":
                scopes.append(None)
            elif stripped == ")":
                if scopes:
                    scopes.pop()
            elif stripped and not stripped.startswith(("//", "(SAIFILE", "(SAIFVERSION", "(DIRECTION",
                                                       "(PROGRAM_NAME", "(DIVIDER")):
                raise ValueError(f"{path}:{number}: unexpected line: {stripped}")
    if duration is None or timescale is None:
        raise ValueError(f"{path}: no DURATION or TIMESCALE")
    return duration, timescale, activity


def write_saif(path, duration, timescale, activity):
    # entries are grouped by scope, in the order they were read
    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        saif.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        current = []
        net_open = False
        for (scopes, name), (high, toggles) in activity.items():
            path_names = [scope for scope in scopes if scope is not None]
            if path_names != current:
                common = 0
                while common < min(len(current), len(path_names)) and current[common] == path_names[common]:
                    common += 1
                if net_open:
                    saif.write(")\n")
                    net_open = False
                for _ in range(len(current) - common):
                    saif.write(")\n")
                for scope in path_names[common:]:
                    saif.write(f"(INSTANCE {scope}\n")
                current = path_names
            if not net_open:
                saif.write("(NET\n")
                net_open = True
            saif.write(f"({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
        if net_open:
            saif.write(")\n")
        saif.write(")\n" * len(current))
        saif.write(")\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("head", help="dump closed as soon as it opened, at the window start")
    parser.add_argument("whole", help="dump opened with the head and closed at the window end")
    parser.add_argument("output")
    arguments = parser.parse_args()

    head_end, head_scale, head = read_saif(arguments.head)
    whole_end, whole_scale, whole = read_saif(arguments.whole)
    if head_scale != whole_scale:
        sys.exit(f"timescales differ: {head_scale} and {whole_scale}")
    if whole_end <= head_end:
        sys.exit(f"window ends at {whole_end}, not after its start at {head_end}")
    if head.keys() != whole.keys():
        sys.exit(f"the two dumps hold different signals ({len(head)} and {len(whole)})")

    duration = whole_end - head_end
    window = {}
    for key, (high, toggles) in whole.items():
        head_high, head_toggles = head[key]
        # the head holds one sample, so at most the opening transition
        if head_high != 0 or head_toggles > 1:
            sys.exit(f"the head dump of {'/'.join(s for s in key[0] if s)}/{key[1]} holds more than its opening")
        high -= head_high
        toggles -= head_toggles
        if high < 0 or high > duration or toggles < 0:
            sys.exit(f"inconsistent activity for {'/'.join(s for s in key[0] if s)}/{key[1]}")
        window[key] = (high, toggles)

    write_saif(arguments.output, duration, whole_scale, window)
    toggled = sum(1 for high, toggles in window.values() if toggles)
    print(f"WINDOW {arguments.output}: {duration} {whole_scale} from {head_end} to {whole_end}, "
          f"{len(window)} signals, {toggled} toggled")


if __name__ == "__main__":
    main()
