#!/bin/sh
# Sustained workload at each accepted lane count, held to the throughput and latency goals.
# The bench itself never overrides LANES, so a copy of it here sets the parameter on dut.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_LANES_DIR:-$root/build/bench_lanes}
jobs=${JOBS:-2}
cycles_goal=25.0
latency_goal=58

cd "$root"
sources=$(python3 scripts/bench_sources.py --exclude tb/kt_trg_tb.sv)
status=0

for lanes in 2 3 4; do
    dir=$out/lanes$lanes
    mkdir -p "$dir"
    sed "s/^\( *\)kecapi_trg dut (/\1kecapi_trg #(.LANES($lanes)) dut (/" tb/kt_trg_tb.sv > "$dir/kt_trg_tb.sv"
    if ! grep -q "kecapi_trg #(.LANES($lanes)) dut" "$dir/kt_trg_tb.sv"; then
        echo "LANES $lanes: no dut instance found in tb/kt_trg_tb.sv"
        exit 1
    fi

    # Splitting the C++ keeps the bench's large functions from compiling for many minutes.
    if ! verilator --binary --timing -Wno-fatal -j "$jobs" --output-split-cfuncs 1000 --output-groups 4 \
            -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
            --Mdir "$dir/obj" --top kt_trg_tb $sources "$dir/kt_trg_tb.sv" > "$dir/build.log" 2>&1; then
        echo "LANES $lanes: build failed, see $dir/build.log"
        status=1
        continue
    fi
    "$dir/obj/Vkt_trg_tb" +test=workload +period_ns=1.0 > "$dir/run.log" 2>&1 || true

    cycles=$(awk '$1 == "FIGURE" && $2 == "cycles_per_event" { print $3 }' "$dir/run.log")
    latency=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" { print $3 }' "$dir/run.log")
    verdict=pass
    if ! grep -q '^BENCH PASS' "$dir/run.log"; then
        verdict="bench failed, see $dir/run.log"
    elif [ -z "$cycles" ] || [ -z "$latency" ]; then
        verdict="figures missing, see $dir/run.log"
    elif ! awk -v c="$cycles" -v l="$latency" -v cg="$cycles_goal" -v lg="$latency_goal" \
            'BEGIN { exit !(c <= cg && l <= lg) }'; then
        verdict="goal missed (cycles per event at most $cycles_goal, latency at most $latency_goal)"
    fi
    printf 'LANES %d  cycles_per_event %s  latency_cycles %s  %s\n' "$lanes" "${cycles:--}" "${latency:--}" "$verdict"
    [ "$verdict" = pass ] || status=1
done

exit $status
