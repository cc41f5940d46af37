#!/usr/bin/env python3
import os
import re
import sys

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|\w+_buffer\d*|scan_out_buffer_\d+)$")
ROWS = [
    ("synthesized", "synthesized cells"),
    ("flop_count", "  of them flops"),
    ("logic", "logic cells (synthesized cells as placed, scan flops, clock gates)"),
    ("added_logic", "  of them added after synthesis (restructured logic, ties)"),
    ("taps", "taps and end caps"),
    ("clock", "clock buffers"),
    ("hold", "hold buffers"),
    ("repair", "other repair buffers"),
    ("port", "port and scan-out buffers"),
    ("instances", "instances, without fill"),
    ("fill", "fill and decap cells (not counted)"),
    ("sram", "SRAM macros"),
]


class InputError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise InputError("missing %s" % path)
    return open(path)


def lef_masters(paths):
    """Class and output pins of each macro."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in read(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "outputs": set()}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def synthesized(path):
    """Instance names and masters of the flat synthesized netlist."""
    instances = {}
    for line in read(path):
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
            instances[found.group(2).lstrip("\\")] = found.group(1)
    if not instances:
        raise InputError("no instance in %s" % path)
    return instances


def layout(path):
    """Instances (master, source) and the clock nets' drivers of a DEF."""
    components = {}
    clock_pins = set()
    declared = {}
    section = None
    header = ""
    statement = ""
    with read(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
                nets = 0
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS" and header:
                    clock_pins.update(net_pins(header))
                if section == "COMPONENTS" and statement:
                    raise InputError("%s: component not ended: %s" % (path, statement[:60]))
                if section == "NETS" and nets != declared["NETS"]:
                    raise InputError("%s: %d nets read of %d" % (path, nets, declared["NETS"]))
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                found = re.match(r"\s*- (\S+) (\S+)(.*);$", statement)
                if not found:
                    raise InputError("%s: component not understood: %s" % (path, statement[:60]))
                source = re.search(r"\+ SOURCE (\w+)", found.group(3))
                components[found.group(1).replace("\\", "")] = (found.group(2), source.group(1) if source else "")
                statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    if header:
                        clock_pins.update(net_pins(header))
                    header = line
                    nets += 1
                elif header and (words[0] == "(" or words[:2] == ["+", "USE"]):
                    header += line
    if len(components) != declared.get("COMPONENTS", -1):
        raise InputError("%s: %d components read of %s" % (path, len(components), declared.get("COMPONENTS")))
    return components, clock_pins


def net_pins(header):
    """The (instance, pin) pairs of a clock net."""
    if not re.search(r"\+ USE CLOCK", header):
        return set()
    connections = header.split("+")[0]
    return {(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)}


def count(level, masters, levels):
    synth = synthesized("build/%s/1_synth.v" % level)
    components, clock_pins = layout("build/%s/10_final.def" % level)
    figures = dict.fromkeys([key for key, _ in ROWS], 0)
    figures["blocks"] = {}
    for name, (master, source) in components.items():
        if master not in masters:
            raise InputError("%s: master %s of %s is in no LEF" % (level, master, name))
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            if master in levels:
                figures["blocks"][master] = figures["blocks"].get(master, 0) + 1
            else:
                figures["sram"] += 1
            continue
        if kind == "CORE SPACER":
            figures["fill"] += 1
            continue
        figures["instances"] += 1
        if kind in ("CORE WELLTAP", "ENDCAP") or kind.startswith("ENDCAP"):
            figures["taps"] += 1
        elif BUFFER.match(master) and any((name, pin) in clock_pins for pin in masters[master]["outputs"]):
            figures["clock"] += 1
        elif BUFFER.match(master) and re.match(r"hold\d+$", name):
            figures["hold"] += 1
        elif BUFFER.match(master) and name not in synth and not re.match(r"remap\d+$", name):
            figures["port" if PORT_BUFFER.match(name) else "repair"] += 1
        else:
            figures["logic"] += 1
            if name not in synth:
                figures["added_logic"] += 1

    # Synthesis
    cells = [name for name, master in synth.items() if masters.get(master, {}).get("class", "CORE").startswith("CORE")]
    figures["synthesized"] = len(cells)
    owners = {}
    for name in cells:
        if FLOP.match(synth[name]):
            owner = name.split(".")[0] if "." in name else "(level)"
            owners[owner] = owners.get(owner, 0) + 1
    figures["flops"] = owners
    figures["flop_count"] = sum(owners.values())
    return figures


def main():
    levels = sys.argv[1:]
    if not levels:
        sys.exit("usage: instances.py LEVEL...")
    try:
        kit = {}
        for line in read("build/kit/kit.mk"):
            found = re.match(r"(\w+) := (.*)$", line)
            if found:
                kit[found.group(1)] = found.group(2).split()
        if "KIT_LEFS" not in kit:
            raise InputError("no KIT_LEFS in build/kit/kit.mk")
        views = ["build/%s/%s.lef" % (level, level) for level in levels if os.path.isfile("build/%s/%s.lef" % (level, level))]
        masters = lef_masters(kit["KIT_LEFS"] + views)
        figures = {level: count(level, masters, levels) for level in levels}
    except InputError as error:
        sys.exit("INSTANCES FAIL: %s" % error)

    # The whole block: each level with the levels placed in it
    def whole(level):
        total = {key: figures[level][key] for key, _ in ROWS}
        for inner, copies in figures[level]["blocks"].items():
            for key, value in whole(inner).items():
                total[key] += copies * value
        return total
    top = [level for level in levels if not any(level in figures[other]["blocks"] for other in levels)]
    columns = levels + ["block"]
    table = {level: figures[level] for level in levels}
    table[columns[-1]] = whole(top[0]) if len(top) == 1 else None
    if table[columns[-1]] is None:
        sys.exit("INSTANCES FAIL: no single top among %s" % ", ".join(levels))

    width = max(len(text) for _, text in ROWS)
    print("%-*s %s" % (width, "", " ".join("%16s" % column for column in columns)))
    for key, text in ROWS:
        print("%-*s %s" % (width, text, " ".join("%16s" % "{:,}".format(table[column][key]) for column in columns)))
    for level in levels:
        flops = figures[level]["flops"]
        ranked = sorted(flops.items(), key=lambda item: -item[1])
        print("flops of %s by module: %s" % (level,
            ", ".join("%s %s" % (owner, "{:,}".format(value)) for owner, value in ranked)))
    inner = ", ".join("%d of %s" % (copies, name) for name, copies in figures[top[0]]["blocks"].items())
    print("block: %s%s" % (top[0], " with " + inner if inner else ""))


if __name__ == "__main__":
    main()
