#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# Usage: equivalence.sh NETLIST WORK_DIR HINTS_DIR TOP LIBS RTL
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
hints=$(realpath "$3")
top=$4
libs=$5
rtl=$6

# eqcheck refuses links and inputs in its own folder: work in the real
# folder, with the inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Take the scan outputs off both sides: the RTL ties them low, the chains drive them
echo "equivalence: writing the reference of the RTL"
lib_words=()
for lib in $libs; do
    lib_words+=(--lib "$lib")
done
(cd "$OLDPWD" && gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.v.found" -o "$work/in/ref.v" $rtl) > ref.log 2>&1 \
    || { tail -20 ref.log; exit 5; }

echo "equivalence: copying the netlist without scan_out"
python3 - "$OLDPWD/$netlist" in/netlist.v <<'SCRIPT'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",") if port.strip() not in ("", "scan_out")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(ports)
rest = re.sub(r"^\s*output\s+\[19:0\]\s+scan_out;", " wire [19:0] scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
SCRIPT

liberty=$(printf "'%s', " $libs)
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'tap_tck']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_n: 0, tap_trst_n: 0}
reset_cycles: 4
hints: ['$hints']
threads: ${NUM_CORES:-4}
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
EOF

echo "equivalence: proving the netlist equal to the RTL"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: PASS" ;;
    1) echo "equivalence: FAIL, not equivalent" ;;
    2) echo "equivalence: FAIL, no answer" ;;
    *) echo "equivalence: FAIL, exit $status" ;;
esac
exit $status
