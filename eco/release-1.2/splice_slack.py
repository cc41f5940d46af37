import argparse
import sys

# SPLICED SCAN LINKS
# The shift-mode hold slack at the fast corner of each scan input that the
# ECO's splice joined: the new flops in chain order and the flop after them.
parser = argparse.ArgumentParser()
parser.add_argument("splice")
parser.add_argument("timing")
args = parser.parse_args()

try:
    with open(args.splice) as splice:
        flops = [line.strip().replace("\\", "") for line in splice if line.strip()]
    with open(args.timing) as timing:
        rows = [line.rstrip("\n").split("\t") for line in timing]
except OSError as error:
    print(f"SPLICE FAIL: {error}")
    sys.exit(1)
if len(flops) < 2:
    print(f"SPLICE FAIL: {args.splice} names {len(flops)} flops")
    sys.exit(1)

hold = {}
for row in rows:
    if len(row) >= 6 and row[0] == "slack" and row[1] == "min" and row[2] == "hold":
        pin = row[5]
        value = float(row[4])
        hold[pin] = min(value, hold.get(pin, value))

failed = 0
for flop in flops:
    pin = f"{flop}/SI"
    if pin not in hold:
        print(f"SPLICE FAIL: no hold slack for {pin} in {args.timing}")
        failed += 1
        continue
    slack = 1000.0 * hold[pin]
    state = "PASS" if slack >= 0 else "FAIL"
    if slack < 0:
        failed += 1
    print(f"SPLICE {pin} shift hold at FF {slack:.1f} ps: {state}")
print(f"SPLICE {'FAIL' if failed else 'PASS'}: {len(flops)} spliced scan inputs")
sys.exit(1 if failed else 0)
