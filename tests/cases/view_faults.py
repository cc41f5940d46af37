#!/usr/bin/env python3
import os
import re
import sys

views, out = sys.argv[1], sys.argv[2]
level = "lock_coordinator"


def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    sys.exit("unbalanced braces after byte %d" % start)


def shift_values(text, amount):
    def shift(table):
        return re.sub(r"-?\d+(?:\.\d+)?", lambda number: "%.2f" % (float(number.group()) + amount), table.group())
    return re.sub(r"values\(.*?\);", shift, text, flags=re.S)


def shift_groups(text, pin, kind, tables, amount):
    start = text.index('pin("%s")' % pin)
    end = block(text, start)
    body = text[start:end]
    groups = [found.start() for found in re.finditer(r"timing\(\) \{", body)]
    shifted = body
    changed = 0
    for group in reversed(groups):
        stop = block(shifted, group)
        timing = shifted[group:stop]
        if "timing_type : %s;" % kind not in timing:
            continue
        for table in tables:
            timing = re.sub(r"(%s\(\w+\) \{.*?\})" % table, lambda found: shift_values(found.group(1), amount), timing, flags=re.S)
        shifted = shifted[:group] + timing + shifted[stop:]
        changed += 1
    if not changed:
        sys.exit("%s has no %s group" % (pin, kind))
    return text[:start] + shifted + text[end:]


# LIBERTY
# 40 ps more setup at hdr_data[7] and 40 ps more clock to output at rsp_valid.
with open(os.path.join(views, level, "%s_slow.lib" % level)) as source:
    liberty = source.read()
liberty = shift_groups(liberty, "hdr_data[7]", "setup_rising", ("rise_constraint", "fall_constraint"), 40.0)
liberty = shift_groups(liberty, "rsp_valid", "rising_edge", ("cell_rise", "cell_fall"), 40.0)
os.makedirs(os.path.join(out, "timing"), exist_ok=True)
with open(os.path.join(out, "timing", "%s_slow.lib" % level), "w") as target:
    target.write(liberty)

# 40 ps more hold at scan_in[8] and 40 ps more clock to output at scan_out[5]
# in shift mode.
with open(os.path.join(views, level, "%s_shift_fast.lib" % level)) as source:
    liberty = source.read()
liberty = shift_groups(liberty, "scan_in[8]", "hold_rising", ("rise_constraint", "fall_constraint"), 40.0)
liberty = shift_groups(liberty, "scan_out[5]", "rising_edge", ("cell_rise", "cell_fall"), 40.0)
with open(os.path.join(out, "timing", "%s_shift_fast.lib" % level), "w") as target:
    target.write(liberty)

# LEF
# hdr_valid moved to the north edge on M3, rsp_data[3] drawn on M5.
with open(os.path.join(views, level, "%s.lef" % level)) as source:
    lef = source.read()
height = float(re.search(r"SIZE \S+ BY (\S+) ;", lef).group(1))
pins = re.sub(r"(  PIN hdr_valid\n.*?LAYER )M4( ;\n\s+RECT ).*?( ;)",
              lambda found: "%sM3%s100 %.3f 100.018 %.3f%s" % (found.group(1), found.group(2), height - 0.038, height, found.group(3)),
              lef, count=1, flags=re.S)
pins = re.sub(r"(  PIN rsp_data\[3\]\n.*?LAYER )M4", r"\1M5", pins, count=1, flags=re.S)
if pins.count("M5 ;") == lef.count("M5 ;") or pins == lef:
    sys.exit("the pin faults were not applied")
os.makedirs(os.path.join(out, "pins"), exist_ok=True)
with open(os.path.join(out, "pins", "%s.lef" % level), "w") as target:
    target.write(pins)

# An abstract without rsp_ready.
missing = re.sub(r"  PIN rsp_ready\n.*?  END rsp_ready\n", "", lef, count=1, flags=re.S)
if missing == lef:
    sys.exit("rsp_ready was not removed")
os.makedirs(os.path.join(out, "agreement"), exist_ok=True)
with open(os.path.join(out, "agreement", "%s.lef" % level), "w") as target:
    target.write(missing)
