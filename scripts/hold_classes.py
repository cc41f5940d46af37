#!/usr/bin/env python3
import argparse
import collections
import os
import sys

CLASSES = [
    ("scan_leaf", "scan link within a leaf group"),
    ("scan_between", "scan link between leaf groups"),
    ("scan_block", "scan link into or out of a slice"),
    ("scan_port", "scan link from scan_in or to scan_out"),
    ("ts_value", "timestamp inputs ts_value"),
    ("port", "other functional inputs and outputs"),
    ("block", "functional pins of a slice"),
    ("sram", "SRAM inputs"),
    ("internal", "internal functional paths"),
]


def plain(name):
    return name.replace("\\", "")


def read_slacks(path):
    """{endpoint: (slack, startpoint)} of the hold checks in one sta.tsv."""
    if not os.path.isfile(path):
        sys.exit(f"HOLD FAIL: missing {path}")
    found = {}
    with open(path) as text:
        for line in text:
            if not line.startswith("slack\tmin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                sys.exit(f"HOLD FAIL: unparsed line in {path}: {line.strip()}")
            found[fields[5]] = (float(fields[4]), fields[6])
    if not found:
        sys.exit(f"HOLD FAIL: no hold slack in {path}")
    return found


def read_buffers(path):
    buffers = []
    with open(path) as text:
        header = text.readline()
        if not header.startswith("buffer\t"):
            sys.exit(f"HOLD FAIL: {path} is no buffer list")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"HOLD FAIL: unparsed line in {path}: {line.strip()}")
            name, master, source, sinks = fields
            source = source.split(",", 2)
            sinks = [item.split(",", 2) for item in sinks.split(" ") if item]
            buffers.append((name, master, source, sinks))
    return buffers


def classify(source, sinks, start):
    """Class of one buffer, from the pins beside it and the worst path's startpoint."""
    kind, name, leaf = source
    scan_sinks = [sink for sink in sinks if sink[0] in ("flop", "block") and sink[1].rsplit("/", 1)[-1].startswith(("SI", "scan_in"))]
    scan_out = [sink for sink in sinks if sink[0] == "port" and sink[1].startswith("scan_out")]
    if scan_sinks or scan_out:
        if kind == "block" or any(sink[0] == "block" for sink in scan_sinks):
            return "scan_block"
        if kind == "port" or scan_out:
            return "scan_port"
        if kind == "flop" and scan_sinks:
            return "scan_leaf" if all(sink[2] == leaf for sink in scan_sinks) else "scan_between"
    start = plain(start or "")
    if start.startswith("ts_value") or name.startswith("ts_value"):
        return "ts_value"
    if kind == "port" or any(sink[0] == "port" for sink in sinks) or ("/" not in start and start):
        return "port"
    if any(sink[0] == "macro" for sink in sinks):
        return "sram"
    if kind == "block" or any(sink[0] == "block" for sink in sinks):
        return "block"
    return "internal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("buffers")
    parser.add_argument("timing", help="sign-off's timing folder of the level")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--tie", type=float, default=0.002, help="ns within which both modes count")
    parser.add_argument("--detail", help="TSV of every buffer with its class and mode")
    args = parser.parse_args()

    modes = args.modes.split(",")
    slacks = {mode: read_slacks(os.path.join(args.timing, mode, args.corner, "sta.tsv")) for mode in modes}
    buffers = read_buffers(args.buffers)
    counts = collections.Counter()
    detail = open(args.detail, "w") if args.detail else None
    if detail:
        detail.write("buffer\tclass\tmode\tendpoint\tstartpoint\t" + "\t".join(f"{mode}_slack" for mode in modes) + "\n")
    for name, master, source, sinks in buffers:
        # The endpoint with the least hold slack among those the buffer feeds
        worst = None
        for sink in sinks:
            pin = plain(sink[1])
            found = {mode: slacks[mode].get(pin) for mode in modes}
            if not any(found.values()):
                continue
            least = min(value[0] for value in found.values() if value)
            if worst is None or least < worst[0]:
                worst = (least, pin, found)
        if worst is None:
            start = ""
            mode = "none"
            endpoint = ",".join(plain(sink[1]) for sink in sinks)
            found = {}
        else:
            least, endpoint, found = worst
            start = next(value[1] for value in found.values() if value)
            binding = [m for m in modes if found[m] and found[m][0] <= least + args.tie]
            mode = binding[0] if len(binding) == 1 else "both"
        kind = classify(source, sinks, start)
        counts[kind, mode] += 1
        if detail:
            row = [name, kind, mode, endpoint, start] + [f"{found[m][0]:.4f}" if found.get(m) else "-" for m in modes]
            detail.write("\t".join(row) + "\n")
    if detail:
        detail.close()

    columns = modes + ["both", "none"]
    print("| class | " + " | ".join(columns) + " | total |")
    print("|---|" + "---|" * (len(columns) + 1))
    for key, label in CLASSES:
        row = [counts[key, column] for column in columns]
        print(f"| {label} | " + " | ".join(str(value) for value in row) + f" | {sum(row)} |")
    total = [sum(counts[key, column] for key, _ in CLASSES) for column in columns]
    print("| all | " + " | ".join(str(value) for value in total) + f" | {sum(total)} |")
    if sum(total) != len(buffers):
        sys.exit("HOLD FAIL: a buffer fell in no class")


if __name__ == "__main__":
    main()
