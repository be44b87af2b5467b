#!/bin/sh
# The top-level bench takes the REVISION value that the layout under test must
# read from the bench define KT_REVISION in design.json. This script shows the
# bench failing when the define is absent and when it names another value than
# the RTL reads, and passing with design.json's value. Each case builds the
# bench with Verilator, as the sign-off bench check does, and runs +test=apb.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_REVISION_DIR:-$root/build/bench_revision}
jobs=${JOBS:-2}
cd "$root"

sources=$(python3 scripts/bench_sources.py | grep -v '^+define+KT_REVISION=')
given=$(python3 scripts/bench_sources.py | sed -n 's/^+define+KT_REVISION=//p')
if [ -z "$given" ]; then
    echo "FAIL bench-revision: design.json sets no bench define KT_REVISION"
    exit 1
fi

# case name, define argument (empty: none), expected verdict, pattern the log must hold
run_case() {
    name=$1 define=$2 expect=$3 text=$4
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing -Wno-fatal -j "$jobs" --output-split-cfuncs 1000 --output-groups 4 \
            -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
            --Mdir "$dir/obj" --top kt_trg_tb $sources $define > "$dir/build.log" 2>&1; then
        echo "FAIL bench-revision $name: the bench did not build, see $dir/build.log"
        return 1
    fi
    "$dir/obj/Vkt_trg_tb" +test=apb +period_ns=1.0 > "$dir/run.log" 2>&1 || true
    # Verilator prints its own report after the bench's last line
    if grep -q '^BENCH PASS' "$dir/run.log" && ! grep -q 'BENCH FAIL\|%Error' "$dir/run.log"; then
        verdict=pass
    else
        verdict=fail
    fi
    if [ "$verdict" != "$expect" ]; then
        echo "FAIL bench-revision $name: the bench gave $verdict, expected $expect, see $dir/run.log"
        return 1
    fi
    if ! grep -qE -- "$text" "$dir/run.log"; then
        echo "FAIL bench-revision $name: the log lacks \"$text\", see $dir/run.log"
        return 1
    fi
    echo "ok   bench-revision $name: $verdict as expected (\"$text\")"
}

# a wrong value: design.json's value plus one, as a 32-bit hex number
wrong=$(python3 -c "import sys; w, _, v = sys.argv[1].partition(\"'h\"); print('%08x' % (int(v, 16) + 1))" "$given")

status=0
run_case absent "" fail "the bench define KT_REVISION" || status=1
run_case wrong "+define+KT_REVISION=32'h$wrong" fail "REVISION reads [0-9a-f]{8}, expected $wrong" || status=1
run_case given "+define+KT_REVISION=$given" pass "BENCH PASS" || status=1
exit $status
