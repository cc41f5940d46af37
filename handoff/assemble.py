#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import struct
import subprocess
import sys
import tomllib

# Tools write their name and version into a comment, a header field or the
# GDS library name. These are taken out or fixed, so that the same layout
# gives the same bytes whatever tool version wrote it.
BANNER = re.compile(r"generated-by:")
SPEF_HEADER = re.compile(r'^\*(DATE|VENDOR|PROGRAM|VERSION) ".*"$')


def fail(message):
    sys.exit("HANDOFF FAIL: %s" % message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# TEXT VIEWS
def copy_text(source, target):
    spef = target.endswith(".spef")
    header = spef
    with open(source) as lines, open(target + ".new", "w") as out:
        for line in lines:
            if header:
                if line.startswith("*NAME_MAP") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                    header = False
                else:
                    field = SPEF_HEADER.match(line.rstrip("\n"))
                    if field:
                        line = '*%s ""\n' % field.group(1)
            if BANNER.search(line):
                if spef:
                    fail("%s: banner outside the SPEF header: %s" % (source, line.strip()))
                continue
            out.write(line)
    os.replace(target + ".new", target)


# GDS
# The library name record takes the level's name, and the dates of the
# library and of every structure are zeroed.
def copy_gds(source, target, name):
    with open(source, "rb") as data:
        stream = bytearray(data.read())
    position = 0
    libraries = []
    while position < len(stream):
        length, kind = struct.unpack_from(">HH", stream, position)
        if length < 4:
            fail("%s: bad record at byte %d" % (source, position))
        if kind in (0x0102, 0x0502):
            stream[position + 4:position + length] = bytes(length - 4)
        elif kind == 0x0206:
            libraries.append((position, length))
        elif kind == 0x0400:
            break
        position += length
    if len(libraries) != 1:
        fail("%s: %d library name records" % (source, len(libraries)))
    start, length = libraries[0]
    text = name.encode() + (b"\0" if len(name) % 2 else b"")
    stream[start:start + length] = struct.pack(">HH", len(text) + 4, 0x0206) + text
    if BANNER.search(stream.decode("latin-1")):
        fail("%s: a banner is left in the stream" % source)
    with open(target + ".new", "wb") as out:
        out.write(stream)
    os.replace(target + ".new", target)


# SDC
# The mode's SDC with its interface file in line and the sign-off helper's
# budgets resolved: to the reference pins that the layout gives, or to the
# clock port's edge for the integration check.
def write_sdc(arguments):
    folder = os.path.dirname(arguments.sdc)
    with open(arguments.sdc) as text:
        lines = text.read().splitlines()
    references = {}
    if arguments.references:
        with open(arguments.references) as listing:
            for line in listing:
                clock, pin = line.split()
                references[clock] = pin
    out = []
    for line in lines:
        include = re.match(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$", line)
        if include:
            with open(os.path.join(folder, include.group(1))) as text:
                lines_in = text.read().splitlines()
            out.extend(resolve(line_in, references, arguments) for line_in in lines_in)
        else:
            out.append(resolve(line, references, arguments))
    out = [line for line in out if line is not None]
    if arguments.drop_lib_cells:
        out = [line for line in out if "get_lib_cells" not in line]
    left = [line for line in out if re.search(r"\bsource\b|at_mean_arrival|mean_clock_arrival", line)]
    if left:
        fail("%s: unresolved lines: %s" % (arguments.sdc, "; ".join(left)))
    with open(arguments.out, "w") as text:
        text.write("\n".join(out) + "\n")


def resolve(line, references, arguments):
    if line == "source /opt/signoff/sdc.tcl":
        return None
    budget = re.match(r"^set (\w+) \[at_mean_arrival (\w+)\]$", line)
    if not budget:
        return line
    name, clock = budget.groups()
    if arguments.port_edge:
        return "set %s {-clock %s}" % (name, clock)
    if clock not in references:
        fail("no reference pin for %s" % clock)
    pin = re.sub(r"([\[\]])", r"\\\1", references[clock])
    return "# %s budgets count from the register nearest the mean clock arrival at\n" \
           "# every corner of the routed layout.\n" \
           "set %s [list -clock %s -reference_pin [get_pins {%s}]]" % (clock, name, clock, pin)


# SCAN CHAINS
def write_scan(arguments):
    with open(arguments.chains) as text:
        rows = [line.split() for line in text if line.strip()]
    level = rows[0][1]
    chains = [row for row in rows if row[0] == "chain"]
    if not chains:
        fail("%s lists no chain" % arguments.chains)
    order = {}
    with open(arguments.order) as text:
        for line in text:
            index, place, flop = line.split(None, 2)
            order.setdefault(int(index), []).append((int(place), flop.strip()))
    with open(arguments.out, "w") as out:
        out.write("# Scan chains of %s, shifted with scan_en and test_mode at 1. Each chain runs\n" % level)
        out.write("# from scan_in[N] to scan_out[N]; flops are listed from scan_in onwards.\n")
        out.write("# An inverting chain gives its data out inverted.\n")
        out.write("# chain clock length scan_in scan_out inversion\n")
        for _, index, clock, length, inverting in chains:
            out.write("chain %s %s %s scan_in[%s] scan_out[%s] %s\n" % (
                index, clock, length, index, index, "inverting" if inverting == "1" else "in_phase"))
        out.write("# chain place flop\n")
        for _, index, clock, length, _ in chains:
            flops = sorted(order.get(int(index), []))
            if len(flops) != int(length) or [place for place, _ in flops] != list(range(len(flops))):
                fail("chain %s: %d flops in order, %s in the chain list" % (index, len(flops), length))
            for place, flop in flops:
                out.write("%s %d %s\n" % (index, place, flop.replace("\\", "")))


# SPARE CELLS
# Every spare of the final layout, by island, with its cell, place and
# orientation, for a later metal-only change. The prefix and the island plan
# come from the flow's settings and its islands file; a spare missing from the
# layout, or one that the plan does not name, fails.
def write_spares(arguments):
    with open(arguments.def_file) as text:
        layout = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M)
    start = layout.find("\nCOMPONENTS ")
    end = layout.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        fail("%s: no units or no COMPONENTS section" % arguments.def_file)
    scale = float(units.group(1))
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", layout[start:end], re.M | re.S):
        name, cell, rest = match.groups()
        if not name.startswith(arguments.prefix):
            continue
        where = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not where:
            fail("%s: spare %s is not placed" % (arguments.def_file, name))
        placed[name] = (cell, int(where.group(2)) / scale, int(where.group(3)) / scale, where.group(4))
    islands = []
    with open(arguments.islands) as text:
        for line in text:
            if line.strip():
                index, x0, y0, x1, y1, members = line.split()
                islands.append((int(index), [float(v) for v in (x0, y0, x1, y1)], members.split(",")))
    planned = set()
    with open(arguments.out, "w") as out:
        out.write("# Spare cells of %s, by island. Gate inputs and flop data inputs are tied low\n" % arguments.level)
        out.write("# to the island's tie cells (%s<island>_tie<row>), each flop is clocked by the\n" % arguments.prefix)
        out.write("# base tree and sits on a scan chain, and M4 is obstructed over the gate rows.\n")
        out.write("# island x0 y0 x1 y1 (um)\n# instance cell level x y orientation\n")
        for index, box, members in islands:
            out.write("island %d %.3f %.3f %.3f %.3f\n" % (index, *box))
            ties = sorted(name for name in placed if name.startswith("%s%d_tie" % (arguments.prefix, index)))
            for name in members + ties:
                if name not in placed:
                    fail("spare %s of island %d is not in %s" % (name, index, arguments.def_file))
                planned.add(name)
                cell, x, y, orientation = placed[name]
                out.write("%s %s %s %.3f %.3f %s\n" % (name, cell, arguments.level, x, y, orientation))
    unplanned = sorted(set(placed) - planned)
    if unplanned or not planned:
        fail("%s: %d spares, %d outside the plan (%s)" % (arguments.def_file, len(placed), len(unplanned), ", ".join(unplanned[:3])))


# FEED POINTS
# The [power] sources of the sign-off configuration, which must be what the
# feed point script writes for the final grid.
def write_feed(arguments):
    with open(arguments.toml, "rb") as data:
        sources = tomllib.load(data)["power"]["sources"]
    with open(arguments.generated, "rb") as data:
        fresh = tomllib.loads("[power]\n" + data.read().decode())["power"]["sources"]
    if fresh != sources:
        fail("the [power] sources of %s are not those of the final grid" % arguments.toml)
    with open(arguments.out, "w", newline="") as text:
        table = csv.writer(text, lineterminator="\n")
        table.writerow(["net", "layer", "x_um", "y_um"])
        for net in sorted(sources):
            for layer, x, y in sources[net]:
                table.writerow([net, layer, "%.3f" % x, "%.3f" % y])


# POWER
def write_power(arguments):
    with open(arguments.report) as data:
        report = json.load(data)
    for path in arguments.layout:
        if report["inputs"].get(path) != sha256(path):
            fail("%s was read by no sign-off run whose report is %s" % (path, arguments.report))
    power = report["checks"]["power"]
    if power["status"] != "pass":
        fail("sign-off's power check reads %s" % power["status"])
    figures = power["figures"]
    run = [item["text"] for item in power["items"] if item["name"] == "total"]
    units = {}
    with open(arguments.instances) as data:
        for row in csv.DictReader(data, delimiter="\t"):
            name = row["instance"]
            if re.search(r"[./]", name):
                unit = re.split(r"[./]", name)[0]
            elif re.search(r"_ASAP7_75t_[A-Z]+$", row["cell"]):
                unit = "cells_at_the_top"
            else:
                unit = name
            units[unit] = units.get(unit, 0.0) + float(row["total_w"])
    with open(arguments.out, "w") as out:
        out.write("# Power of %s from sign-off's power check (%s), on the layout of\n" % (report["name"], report["verdict"]))
        out.write("# %s.\n" % ", ".join(arguments.layout))
        out.write("# %s\n" % (run[0] if run else "run not named"))
        for note in power["notes"]:
            out.write("# %s\n" % note)
        out.write("figure mW\n")
        for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                     "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            if name not in figures:
                fail("sign-off's power check has no %s" % name)
            out.write("%s %.3f\n" % (name[:-3], figures[name]["value"]))
        out.write("# Instance power by unit from the run's instance table, which leaves out the\n")
        out.write("# fixed power that the limits give each SRAM and shows a hardened block at 0.\n")
        out.write("unit mW\n")
        for unit in sorted(units):
            out.write("%s %.3f\n" % (unit, units[unit] * 1000))


# MANIFEST
def write_manifest(arguments):
    top = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True, check=True).stdout.strip()
    manifest = os.path.relpath(os.path.abspath(arguments.out), top)
    # The newest commit that changed anything but the manifest and the
    # documents, so that committing the manifest or a note leaves it as it was.
    paths = ["--", ".", ":(exclude)" + manifest, ":(exclude)doc", ":(exclude)runs", ":(exclude)*.md", ":(exclude)*.rst"]
    commit = subprocess.run(["git", "log", "-1", "--format=%H"] + paths,
                            capture_output=True, text=True, check=True, cwd=top).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"] + paths,
                             capture_output=True, text=True, check=True, cwd=top).stdout.split("\n")
    changed = sorted(line[3:] for line in changed if line.strip())
    lines = ["# Hand-off views in %s, made from commit %s%s." % (arguments.folder, commit,
                                                                 " with local changes to " + ", ".join(changed) if changed else "")]
    lines.append("# Generated by make handoff (handoff/assemble.py); check with sha256sum -c from that folder.")
    for path in sorted(arguments.files):
        lines.append("%s  %s" % (sha256(path), os.path.relpath(path, arguments.folder)))
    text = "\n".join(lines) + "\n"
    if os.path.exists(arguments.out) and open(arguments.out).read() == text:
        return
    with open(arguments.out, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("text")
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("gds")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("name")
    command = commands.add_parser("sdc")
    command.add_argument("sdc")
    command.add_argument("out")
    command.add_argument("--references")
    command.add_argument("--port-edge", action="store_true")
    command.add_argument("--drop-lib-cells", action="store_true")
    command = commands.add_parser("scan")
    command.add_argument("chains")
    command.add_argument("order")
    command.add_argument("out")
    command = commands.add_parser("feed")
    command.add_argument("toml")
    command.add_argument("generated")
    command.add_argument("out")
    command = commands.add_parser("power")
    command.add_argument("report")
    command.add_argument("instances")
    command.add_argument("out")
    command.add_argument("--layout", nargs="+", required=True)
    command = commands.add_parser("spares")
    command.add_argument("def_file")
    command.add_argument("islands")
    command.add_argument("level")
    command.add_argument("prefix")
    command.add_argument("out")
    command = commands.add_parser("manifest")
    command.add_argument("out")
    command.add_argument("folder")
    command.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "text":
        copy_text(arguments.source, arguments.target)
    elif arguments.command == "gds":
        copy_gds(arguments.source, arguments.target, arguments.name)
    elif arguments.command == "sdc":
        write_sdc(arguments)
    elif arguments.command == "scan":
        write_scan(arguments)
    elif arguments.command == "feed":
        write_feed(arguments)
    elif arguments.command == "power":
        write_power(arguments)
    elif arguments.command == "spares":
        write_spares(arguments)
    elif arguments.command == "manifest":
        write_manifest(arguments)


if __name__ == "__main__":
    main()
