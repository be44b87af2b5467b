#!/bin/bash
# Scan shift through every chain of the routed netlist, simulated in Poppy
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${SCAN_NETLIST:?SCAN_NETLIST must name the routed netlist}
chain_report=${SCAN_CHAIN_REPORT:-$(dirname "$netlist")/scan_chains.txt}
out=${SCAN_DIR:?SCAN_DIR must name the output folder}
threads=${THREADS:-4}
time_limit=${SCAN_TIME_LIMIT:-600}

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

for tool in tclsh yosys poppy timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
for file in "$netlist" "$chain_report"; do
    [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$out"
(cd "$out" && rm -f trace.log chains.txt cells.v cells.log files.f sim.log)

# Chains traced in the netlist
timeout "$time_limit" tclsh "$root/scripts/scan_shift_sim.tcl" "$netlist" "$chain_report" "$out/chains.txt" \
    > "$out/trace.log" 2>&1
trace_status=$?
grep -E '^(PASS|FAIL|INFO) ' "$out/trace.log"
if [ "$trace_status" -gt 1 ] || ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$out/trace.log"; then
    fail "chain trace stopped with status $trace_status, see $out/trace.log"
fi
[ -s "$out/chains.txt" ] || fail "chain trace wrote no chain table"

# Cell models
CELLS_NETLIST=$netlist CELLS_OUT=$out/cells.v \
    timeout "$time_limit" yosys -q -l "$out/cells.log" -c "$root/tests/scan/cell_models.tcl" >/dev/null \
    || fail "no cell models, see $out/cells.log"

# Shift
cat > "$out/files.f" <<EOF
$root/tests/scan/scan_shift_tb.sv
$netlist
-v $out/cells.v
$root/tests/models/fakeram_256x64.sv
+chains=$out/chains.txt
EOF
timeout "$time_limit" poppy sim -f "$out/files.f" --top scan_shift_tb --seed 1 \
    --threads "$threads" --build-threads "$threads" > "$out/sim.log" 2>&1
sim_status=$?

# Verdict from the simulator's log. Lines of any other form than the
# testbench's own and its error report mean that the run went wrong
# somewhere, so they fail it.
grep -E '^(PASS|FAIL) chain [0-9]+ shift:' "$out/sim.log"
shift_passed=$(grep -cE '^PASS chain [0-9]+ shift:' "$out/sim.log")
unexpected=$(grep -vE '^((PASS|FAIL) chain [0-9]+ shift:|chain [0-9]+: shift [0-9]+ gave|SCAN SHIFT DONE)' "$out/sim.log" \
    | grep -vE '^ERROR: .*: scan shift failed on [0-9]+ chains$|^ +Time: [0-9]+ +Scope: scan_shift_tb$')
trace_passed=$(grep -c '^PASS' "$out/trace.log")
trace_failed=$(grep -c '^FAIL' "$out/trace.log")

status=0
if [ "$sim_status" -eq 124 ]; then
    echo "FAIL scan shift: simulation timed out after $time_limit s"
    status=1
elif [ "$sim_status" -ne 0 ]; then
    echo "FAIL scan shift: simulation ended with status $sim_status, see $out/sim.log"
    status=1
fi
if ! grep -q '^SCAN SHIFT DONE' "$out/sim.log"; then
    echo "FAIL scan shift: simulation did not finish"
    status=1
fi
if [ -n "$unexpected" ]; then
    echo "FAIL scan shift: $(echo "$unexpected" | wc -l) unexpected lines in $out/sim.log, first:"
    echo "$unexpected" | head -5 | sed 's/^/  /'
    status=1
fi
if [ "$shift_passed" -ne 16 ] || [ "$trace_status" -ne 0 ]; then
    status=1
fi

echo "$((trace_passed + shift_passed)) passed, $((trace_failed + 16 - shift_passed)) failed"
exit $status
