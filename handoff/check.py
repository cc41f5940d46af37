#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys

# A model that is off by less than the 5 ps of hold that each level keeps for
# the difference between its own and flat timing (flow(hold_margin)) moves no
# port path by more than the flow already allows for. A lost wire, derate or
# driver shows as 20 ps or more.
TOLERANCE_PS = 5.0


# SHELL
# A module that places the level as one instance, u_LEVEL, with each signal
# pin of its abstract tied to a port of the same name.
def write_shell(arguments):
    with open(arguments.lef) as text:
        lef = text.read()
    macro = re.search(r"^MACRO %s$(.*?)^END %s$" % (arguments.level, arguments.level), lef, re.M | re.S)
    if not macro:
        sys.exit("HANDOFF FAIL: %s has no macro %s" % (arguments.lef, arguments.level))
    buses = {}
    for name, body in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", macro.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        bit = re.match(r"(\w+)\[(\d+)\]$", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = buses.setdefault(base, (direction, []))
        if entry[0] != direction:
            sys.exit("HANDOFF FAIL: %s mixes directions" % base)
        if index is not None:
            entry[1].append(index)
    lines = ["module %s_shell (%s);" % (arguments.level, ", ".join(buses))]
    for base, (direction, indices) in buses.items():
        width = " [%d:%d]" % (max(indices), min(indices)) if indices else ""
        lines.append("  %s%s %s;" % (direction, width, base))
    lines.append("  %s u_%s (%s);" % (arguments.level, arguments.level, ", ".join(".%s(%s)" % (base, base) for base in buses)))
    lines.append("endmodule")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")


# LIBERTY AGAINST FLAT TIMING
def read_slacks(path):
    slacks = {}
    if not os.path.isfile(path):
        sys.exit("HANDOFF FAIL: missing %s" % path)
    with open(path) as text:
        for line in text:
            fields = line.split()
            try:
                slacks[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                sys.exit("HANDOFF FAIL: %s: cannot read '%s'" % (path, line.strip()))
    return slacks


def compare(arguments):
    flat = read_slacks(arguments.flat)
    model = read_slacks(arguments.liberty)
    label = "%s %s" % (arguments.level, arguments.corner) if arguments.mode == "func" else \
        "%s %s %s" % (arguments.level, arguments.mode, arguments.corner)
    failures = 0
    for group in arguments.groups:
        names = sorted(name for name in flat if fnmatch.fnmatchcase(name, group))
        others = sorted(name for name in model if fnmatch.fnmatchcase(name, group))
        if not names or names != others:
            print("HANDOFF %s %s: FAIL the ports differ, %d in flat timing, %d with the Liberty" % (
                label, group, len(names), len(others)))
            failures += 1
            continue
        for side, column in (("setup", 0), ("hold", 1)):
            # Ports held by case analysis have no path on either side.
            untimed = [name for name in names if math.isinf(flat[name][column]) or math.isinf(model[name][column])]
            if untimed:
                ok = all(math.isinf(flat[name][column]) and math.isinf(model[name][column]) for name in names)
                failures += not ok
                print("HANDOFF %s %s %s: %s no path through %d of %d ports in flat timing, %d with the Liberty" % (
                    label, group, side, "PASS" if ok else "FAIL",
                    sum(math.isinf(flat[name][column]) for name in names), len(names),
                    sum(math.isinf(model[name][column]) for name in names)))
                continue
            worst = min(names, key=lambda name: flat[name][column])
            modelled = min(names, key=lambda name: model[name][column])
            farthest = max(names, key=lambda name: abs(flat[name][column] - model[name][column]))
            difference = model[farthest][column] - flat[farthest][column]
            ok = abs(difference) <= TOLERANCE_PS
            failures += not ok
            print("HANDOFF %s %s %s: %s worst slack %.1f ps flat, %.1f ps with the Liberty; "
                  "largest difference %+.1f ps at %s (at most %.0f), %d ports" % (
                      label, group, side, "PASS" if ok else "FAIL",
                      flat[worst][column], model[modelled][column], difference, farthest, TOLERANCE_PS, len(names)))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("shell")
    command.add_argument("level")
    command.add_argument("lef")
    command.add_argument("out")
    command = commands.add_parser("compare")
    command.add_argument("level")
    command.add_argument("corner")
    command.add_argument("flat")
    command.add_argument("liberty")
    command.add_argument("groups", nargs="+")
    command.add_argument("--mode", default="func")
    arguments = parser.parse_args()
    if arguments.command == "shell":
        write_shell(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
