#!/usr/bin/env python3
import re
import sys

SHARE = 0.95
COUNT = 500


def stage_slacks(path):
    """Setup slack (ps) of each endpoint in the clock tree stage's report."""
    slacks = {}
    for line in open(path):
        found = re.match(r"(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", line)
        if found:
            slacks.setdefault(found.group(1), float(found.group(4)))
    return slacks


def signoff_slacks(path):
    """Worst setup slack (ps) of each endpoint in sign-off's table."""
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max" and fields[2].endswith("setup"):
            value = float(fields[4]) * 1000
            slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    return slacks


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: slack_correlation.py STAGE_ENDPOINTS SIGNOFF_TSV MARGIN_PS [COUNT]")
    stage = stage_slacks(sys.argv[1])
    signoff = signoff_slacks(sys.argv[2])
    margin = float(sys.argv[3])
    count = int(sys.argv[4]) if len(sys.argv) == 5 else COUNT
    worst = sorted(stage, key=stage.get)[:count]
    missing = [name for name in worst if name not in signoff]
    if len(worst) < count or missing:
        sys.exit("SLACK FAIL: %d endpoints in the stage's report, %d of them not timed at sign-off (%s)" % (
            len(worst), len(missing), ", ".join(missing[:3])))
    lost = sorted(stage[name] - signoff[name] for name in worst)
    within = sum(1 for value in lost if value <= margin)
    share = within / len(worst)
    print("SLACK %d of %d endpoints lost at most %.1f ps (%.1f%%); median %+.1f ps, worst %+.1f ps" % (
        within, len(worst), margin, 100 * share, lost[len(lost) // 2], lost[-1]))
    if share < SHARE:
        sys.exit("SLACK FAIL: under %.0f%% within the margin" % (100 * SHARE))
    print("SLACK PASS")


if __name__ == "__main__":
    main()
