#!/bin/sh
# Model self-test and unit benches, one after another, each reported as pass or
# FAIL with its time; any failure, a build that fails among them, fails the
# whole. SIM is the simulator command that every bench's run.sh takes, and
# SIM_DIR its build folder, UNIT_OUT/NAME unless the bench names its own. Names
# may be given as arguments, otherwise every bench runs.
set -eu
cd "$(dirname "$0")/../.."
if [ -z "${SIM:-}" ]; then
    echo "run.sh: set SIM to the simulator command" >&2
    exit 2
fi
out=${UNIT_OUT:-build/unit}
export UNIT_OUT=$out
mkdir -p "$out"

benches=${*:-"model apb aes ghash lz frame top"}
passed=0
failed=""
start=$(date +%s)
for bench in $benches; do
    case "$bench" in
    model) script=tests/model/run.sh ;;
    *) script=tests/unit/$bench/run.sh ;;
    esac
    log=$out/$bench.run.log
    began=$(date +%s)
    if [ -f "$script" ] && SIM_DIR=$out/$bench sh "$script" > "$log" 2>&1; then
        echo "$bench: pass ($(( $(date +%s) - began )) s)"
        passed=$((passed + 1))
    else
        echo "$bench: FAIL ($(( $(date +%s) - began )) s, log in $log)"
        [ -f "$script" ] || echo "no $script" >> "$log"
        grep -E "FAIL|rror|failed" "$log" | head -8 | sed 's/^/    /'
        failed="$failed $bench"
    fi
done

count=0
for bench in $failed; do count=$((count + 1)); done
echo "unit: took $(( $(date +%s) - start )) s"
echo "unit: $passed passed, $count failed"
if [ -n "$failed" ]; then
    echo "unit: failed:$failed"
    exit 1
fi
