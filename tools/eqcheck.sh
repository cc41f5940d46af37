#!/bin/sh
set -eu
level=$1
netlist=$2
stages=$3
libs=$4
shift 4

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. A failing
# case names its own folder in EQUIVALENCE_DIR, so that it leaves the real
# proof's report alone.
work=$(realpath build)/$level/${EQUIVALENCE_DIR:-eqcheck}
rm -rf "$work"
mkdir -p "$work/in"
lib_flags=""
lib_list=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $(realpath "$lib")"
    lib_list="$lib_list, '$(realpath "$lib")'"
done

# REFERENCE
# The RTL ties the scan outputs low and the chains drive them, so both sides
# lose those ports, and scan_en is held at 0.
gatesyn ref --top "$level" $lib_flags --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\)', ')', text, count=1)
text = re.sub(r'\bscan_out,\s*', '', text, count=1)
text = re.sub(r'^\s*output(\s*\[\d+:\d+\])?\s+scan_out;', r' wire\1 scan_out;', text, count=1, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY
cp -r "$stages" "$work/in/stages"

# Where the reference holds an x (a read past the end of an array, an
# undriven net, a full or parallel case), the netlist may give any value.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi

# JOB
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list#, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1500
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
status=0
eqcheck --config job.yaml || status=$?

# VERDICT
# One line of our own for make to read. Exit 1 stands only for differences
# that the report lists, and a missing or unread report is never a pass.
python3 - "$level" "$status" report.json <<'PY'
import json, sys
level, status, path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
try:
    report = json.load(open(path))
    verdict = report["verdict"]
    differences = report["comparison"]["differences"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"EQUIVALENCE {level}: ERROR, exit {status}, report not read ({error})")
    sys.exit(status if status > 1 else 5)
if status == 0 and verdict == "EQUIVALENT" and not differences:
    print(f"EQUIVALENCE {level}: PASS")
    sys.exit(0)
if status == 1 and verdict == "NOT-EQUIVALENT" and differences:
    points = ", ".join(f"{point.get('golden')} in frame {point.get('frames')}" for point in differences[:8])
    print(f"EQUIVALENCE {level}: FAIL, differs at {points}")
    sys.exit(1)
if status == 2:
    print(f"EQUIVALENCE {level}: NO ANSWER ({report.get('why') or verdict})")
    sys.exit(2)
print(f"EQUIVALENCE {level}: ERROR, exit {status}, verdict {verdict}")
sys.exit(status if status > 1 else 5)
PY
