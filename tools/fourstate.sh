#!/usr/bin/env bash
# Four-state reset simulation of a netlist with poppy

set -u
netlist=${1:?netlist}
build=${2:?build folder}
shift 2
mkdir -p "$build"
rm -f "$build/judged.txt"

# Further options (--idcode, --release, --watch) go to the inputs script
echo "fourstate: inputs for $netlist"
python3 scripts/fourstate_inputs.py --netlist "$netlist" --build "$build" "$@" || { echo "FOURSTATE FAIL: no inputs"; exit 1; }
judged=$(cat "$build/judged.txt")
gate_options=()
while read -r gate; do
    [ -n "$gate" ] && gate_options+=(--two-state-module "$gate")
done < "$build/clock_gates.txt"
if [ ${#gate_options[@]} -eq 0 ]; then
    echo "FOURSTATE FAIL: the netlist has no clock gate"
    exit 1
fi

# Run with every clock gate closed at the start, then with the gates unknown
# like the rest. Closed gates run in two states from 0, so an unknown enable
# keeps them closed until the reset opens them.
status=0
for start in closed unknown; do
    if [ $start = closed ]; then
        options=(--two-state=0 "${gate_options[@]}" +gates_closed)
    else
        options=()
    fi
    echo "fourstate: clock gates $start at the start"
    log=$build/fourstate_$start.log
    begin=$(date +%s)
    poppy sim -f "$build/fourstate.f" -nospecify --top fourstate_tb --build-threads 2 --threads 2 \
        --cache "$build/cache" "${options[@]}" > "$log" 2>&1
    code=$?
    sed -e '/^poppy: note/d' -e 's/^/  /' "$log" | tail -40
    echo "fourstate: gates $start, exit $code, $(( $(date +%s) - begin )) s"
    if [ $code -ne 0 ] || ! grep -qx "FOURSTATE PASS" "$log"; then
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "FOURSTATE PASS: $judged: IDCODE read back, no control output or watched register unknown after the reset, gates closed or unknown at the start"
else
    echo "FOURSTATE FAIL: $judged: see $build/fourstate_*.log"
fi
exit $status
