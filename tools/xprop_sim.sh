#!/bin/bash
# Reset of the routed netlist from an unknown start, simulated in four states in Poppy
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${XPROP_NETLIST:?XPROP_NETLIST must name the routed netlist}
out=${XPROP_DIR:?XPROP_DIR must name the output folder}
threads=${THREADS:-4}
time_limit=${XPROP_TIME_LIMIT:-600}
control_outputs=6

fail() {
    echo "FAIL reset from unknown: $*"
    exit 1
}

for tool in yosys poppy timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -r "$netlist" ] || fail "cannot read $netlist"
mkdir -p "$out"
(cd "$out" && rm -f cells.v cells.log files.f sim.log)

# Cell models
CELLS_NETLIST=$netlist CELLS_OUT=$out/cells.v \
    timeout "$time_limit" yosys -q -l "$out/cells.log" -c "$root/tests/scan/cell_models.tcl" >/dev/null \
    || fail "no cell models, see $out/cells.log"

# Reset and idle. Every flop and the SRAM outputs start unknown because
# nothing initializes them.
cat > "$out/files.f" <<EOF
$root/tests/scan/reset_xprop_tb.sv
$netlist
-v $out/cells.v
$root/tests/models/fakeram_256x64.sv
EOF
timeout "$time_limit" poppy sim -f "$out/files.f" --top reset_xprop_tb --seed 1 \
    --threads "$threads" --build-threads "$threads" > "$out/sim.log" 2>&1
sim_status=$?

# Verdict from the simulator's log. Lines of any other form than the
# testbench's own and its error report mean that the run went wrong
# somewhere, so they fail it.
grep -E '^(PASS|FAIL|INFO) ' "$out/sim.log"
passed=$(grep -cE '^PASS [a-z_]+:' "$out/sim.log")
unexpected=$(grep -vE '^((PASS|FAIL) [a-z_]+:|INFO |RESET XPROP DONE)' "$out/sim.log" \
    | grep -vE '^ERROR: .*: [0-9]+ control outputs unknown after reset$|^ +Time: [0-9]+ +Scope: reset_xprop_tb$')

status=0
if [ "$sim_status" -eq 124 ]; then
    echo "FAIL reset from unknown: simulation timed out after $time_limit s"
    status=1
elif [ "$sim_status" -ne 0 ]; then
    echo "FAIL reset from unknown: simulation ended with status $sim_status, see $out/sim.log"
    status=1
fi
if ! grep -q '^RESET XPROP DONE' "$out/sim.log"; then
    echo "FAIL reset from unknown: simulation did not finish"
    status=1
fi
if ! grep -qE '^INFO start: [1-9]' "$out/sim.log"; then
    echo "FAIL reset from unknown: no control output was unknown at the start"
    status=1
fi
if [ -n "$unexpected" ]; then
    echo "FAIL reset from unknown: $(echo "$unexpected" | wc -l) unexpected lines in $out/sim.log, first:"
    echo "$unexpected" | head -5 | sed 's/^/  /'
    status=1
fi
if [ "$passed" -ne "$control_outputs" ]; then
    status=1
fi

echo "$passed passed, $((control_outputs - passed)) failed"
exit $status
